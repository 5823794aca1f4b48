# Known misses of the test run

A test listed here still runs and its failure is still printed, but it does not fail `tests/run.sh` or `.ci/run`. A listed test that passes fails the run until its row is removed, so the list only holds misses that are still open. Each row names the test as `tests/run.sh` or `.ci/run` prints it and gives the reason.

| Test | Reason |
|---|---|
| `boundaries-A` | `scripts/check_boundaries.py` on the netlist of 65fc507: `res_valid` from the engine reaches the result framer's `res_ready` flop through two LUT levels, one more than the block boundary rule allows. |
| `boundaries-B` | The same `res_valid` path in variant B, the only violation left on the netlist of 65fc507. |
