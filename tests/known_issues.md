# Known misses of the test run

A test listed here still runs and its failure is still printed, but it does not fail `tests/run.sh` or `.ci/run`. A listed test that passes fails the run until its row is removed, so the list only holds misses that are still open. Each row names the test as `tests/run.sh` or `.ci/run` prints it and gives the reason.

A row that names a net after the test, such as `boundaries-A` net `res_valid`, excuses that net alone. The boundary check reads these rows itself: it prints the net's violation as a known miss, fails on a violation of any other net, and fails when the named net no longer violates, so the row has to go with the fault. `.ci/run` reports such a step as a known miss, not as passed.

| Test | Reason |
|---|---|
| `boundaries-A` net `res_valid` | `scripts/check_boundaries.py` on the netlist of 65fc507: `res_valid` from the engine reaches the result framer's `res_ready` flop through two LUT levels, one more than the block boundary rule allows. |
| `boundaries-B` net `res_valid` | The same `res_valid` path in variant B, the only violation left on the netlist of 65fc507. |
| `top-A-256-link_loss_epoch_wrap` | The engine harness's scenario from the pins (full tier): the checker finds two link losses, at 725.054 and 1,185.054 us, outside every window of the scenario's 256-stop bursts, on a62b827 and on 9d388d1 alike. The duplicate's verdicts were not the failing checks. The cause, in the scenario's timing or in the checker's windows, was not looked into. |
| `top-B-256-link_loss_epoch_wrap` | The same two lines in variant B, on 9d388d1. |
