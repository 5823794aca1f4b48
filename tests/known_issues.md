# Known misses of the test run

A test listed here still runs and its failure is still printed, but it does not fail `tests/run.sh`. A listed test that passes fails the run until its row is removed, so the list only holds misses that are still open. Each row names the test as `tests/run.sh` prints it and gives the reason.

| Test | Reason |
|---|---|
