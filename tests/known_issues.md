# Known misses of the test run

A test listed here still runs and its failure is still printed, but it does not fail `tests/run.sh`. A listed test that passes fails the run until its row is removed, so the list only holds misses that are still open. Each row names the test as `tests/run.sh` prints it and gives the reason.

| Test | Reason |
|---|---|
| `unit-cdc-fifo-4` | Entries are lost after a reset has ended. A reset that lasts longer than one handshake round trip (here a read reset of four 36 ns cycles against a 6 ns write clock) leaves its side's pending bit set, so a second handshake follows the end of the reset. The other side leaves hold as soon as it sees the reset level low and the first echo closed, takes writes, and then clears its pointer for the second handshake, which drops them. The checker reports `entry N ... was lost without a reset` in the phases with the write clock as fast as or faster than the read clock. With resets of at most three cycles (`+longest_reset=3`) the test passes, which fits that cause. The crossing FIFO's handshake has to be changed so that the other side cannot leave hold while a handshake is still due. |
| `unit-cdc-fifo-7` | The same loss with the output register of a deep FIFO. |
