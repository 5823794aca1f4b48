# Allowances for the boundary check's own cases

Rows in the format of the known issues, read by `tests/run.sh` with `scripts/check_boundaries.py --step`.

| Test | Reason |
|---|---|
| `one-allowed` net `bad_two_levels` | `boundary_bad` with one of its five bad nets allowed, which must still fail on the other four |
| `all-allowed` net `bad_two_levels` | `boundary_bad` with every bad net allowed, which must pass |
| `all-allowed` net `bad_carry` | as above |
| `all-allowed` net `bad_ram_read` | as above |
| `all-allowed` net `bad_reset` | as above |
| `all-allowed` net `bad_lock` | as above |
| `stale` net `bad_two_levels` | `boundary_good`, where no net violates, so the allowance must fail |
