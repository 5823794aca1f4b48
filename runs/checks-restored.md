# Three checks held to their documents, and the sdram soft reset with the core bit

## Boundary check with allowances by net

The known issues listed the steps `boundaries-A` and `boundaries-B` for one
net, `res_valid` from the engine into the result store's ready flops. `.ci/run`
turns any failure of a listed step into a known miss, and the check had no
notion of which net it failed on, so a second violating net from a later change
would have been printed the same way and CI would still have passed.

The rows now name the net (`boundaries-A` net `res_valid`), and
`scripts/check_boundaries.py` reads them itself (`--known-issues
tests/known_issues.md --step boundaries-A` from `make check-boundaries`). A
violation of a named net is printed as a known miss, any other violation fails,
and a named net that no longer violates fails too. `.ci/run` reports a step that
passed with known-miss lines as a known miss. Since the row is the allowance,
the two cannot drift apart.

On the netlists of the RTL of f32f426 (synthesized in this worktree, 4,096-byte
chunks and the full clear):

```
known miss: res_valid (1 of 1 bits) from engine to result_framer: 2 LUT levels (0 before the boundary, 2 after); deepest from engine.res_valid_TRELLIS_FF_Q to result_framer.res_ready_LUT4_C_Z_TRELLIS_FF_Q, allowed by `boundaries-A` net `res_valid` in tests/known_issues.md
check_boundaries: 87 boundary nets (1861 bits) between 8 blocks of mildew_top, 1 violations
check_boundaries: 1 of 1 violations allowed by tests/known_issues.md, 0 allowances without a violation
```

Variant B gave the same three lines with `boundaries-B`. Both exit 0.

To see the check fail on a second net, we copied A's netlist and put two
pass-through LUT4s inside the engine in front of the flop that captures
`req_valid` (a short script run by hand, not committed). The check then exits 1:

```
known miss: res_valid (1 of 1 bits) from engine to result_framer: 2 LUT levels ...
check_boundaries: req_valid (1 of 1 bits) from receiver to engine: 3 LUT levels (0 before the boundary, 3 after); deepest from receiver.logic_behind_pins.requests.req_valid_TRELLIS_FF_Q to engine.g_request_part[0].write_TRELLIS_FF_Q
check_boundaries: 87 boundary nets (1861 bits) between 8 blocks of mildew_top, 2 violations
check_boundaries: 1 of 2 violations allowed by tests/known_issues.md, 0 allowances without a violation
```

Before the change the same copy would have failed the step as a whole, which
the known issues excused. The boundary cases of `tests/run.sh ci` now also run
the check with the allowances of `tests/cases/boundary_allowances.md`:

| Case | Allowed | Exit | Expected |
|---|---|---|---|
| `boundary_bad`, one net allowed | `bad_two_levels` | 1, the other four nets printed as violations | 1 |
| `boundary_bad`, all five allowed | all five | 0 | 0 |
| `boundary_good`, a stale allowance | `bad_two_levels` | 1, the allowance reported without a violation | 1 |

The step printed `12 passed, 0 failed`.
