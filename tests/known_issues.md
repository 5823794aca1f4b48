# Known misses of the test run

A test listed here still runs and its failure is still printed, but it does not fail `tests/run.sh` or `.ci/run`. A listed test that passes fails the run until its row is removed, so the list only holds misses that are still open. Each row names the test as `tests/run.sh` or `.ci/run` prints it and gives the reason.

| Test | Reason |
|---|---|
| `boundaries-A` | `scripts/check_boundaries.py` on the netlist of be8d8b3: `res_valid` from the engine reaches the result framer's `res_ready` flop through two LUT levels, one more than the block boundary rule allows. |
| `boundaries-B` | As `boundaries-A`, and the hash region's reset `hash_rst` reaches a flop of a BLAKE2s lane through three LUT levels (be8d8b3). |
