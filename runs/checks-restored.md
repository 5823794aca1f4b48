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

Variant B gave the same three lines with `boundaries-B`. Both exit 0. The
RTL as committed at the end of this work gives the same result in both
variants (`make check-boundaries`, 40,283 LUT4 in A and 41,348 in B, one
fewer than before because the sdram soft-reset crossing lost its mask).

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

## SDRAM read capture in the crossing check

The crossing list's row for the SDRAM read data matched
`^(sdram_dq\[\d+\]\$tr_io\$IOL$|sdram_controller\.phy\.in_dq)` with no bound.
The second alternative was meant for the synthesized netlist, but there it
never matches: the pins are still `$_TBUF_` cells, so the capture flops see
only their own clock (on A's netlist of f32f426 the check lists 543 endpoints
and reports both pin rows, SDRAM and receive, as not found). On a routed image
it matched exactly the case the SDRAM window forbids, a capture flop that
packing left in the fabric, and accepted it without a bound. The row now names
the I/O cell alone, so such a flop is an undocumented crossing.

There is no routed image of the current design, so we made two small ones:
`tests/cases/crossing_sdram_capture.sv` puts the real `sdram_phy` under
`sdram_controller.phy`, with the SDRAM PLL's settings, a counter on its inputs
and the read data fed back into the write data, and `make crossing-cases`
places and routes it with the design's constraint file (nextpnr-ecp5 0.11.1,
static placer, router2), once as it is and once from a copy of
`sdram_phy.sv` whose `in_dq` lacks `syn_useioff`. Both route in a few seconds,
and the check runs on each with the SDRAM row alone:

| Image | Capture cells | Row before | Row now |
|---|---|---|---|
| as it is | 32 `SIOLOGIC` in `IREG_OREG` mode | 0 errors, exit 0 | 0 errors, exit 0 |
| `in_dq` without `syn_useioff` | 32 `TRELLIS_FF` in the fabric | 0 errors, exit 0 | 33 errors, exit 1 |

```
check_crossings: undocumented crossing pin -> sdram into sdram_controller.phy.in_dq_TRELLIS_FF_Q.M from sdram_dq[31]$tr_io
check_crossings: documented crossing pin -> sdram (SDRAM read data into the I/O input registers (external interface)) not found
check_crossings: 32 crossing endpoints, 1 documented crossings, 33 errors
```

The target passes only when the first image passes and the second fails with
all 32 flops named, and `.ci/run` runs it as its own step (about 15 s).

What the check has run on: these two small images, and A's synthesized
netlist of f32f426 without a report (which cannot pass). It has not run on a
routed image of the full design with this row, because no netlist of the
current design routes. The last full-size image it ran on, that of d77903a
(run record *Floorplan by hierarchy, with reset stages and the bank chain*),
had all 32 SDRAM data inputs captured in their I/O cells.

## Sdram soft reset written with the core bit

A `SOFT_RESET` write of `0xC` to `0xF` ran the core and rx resets (and tx for
`0xF`) and raised `sdram_stop` for its 32 core cycles, but the sdram domain
never went into reset. `clock_reset` delays the sdram request by four core
flops so that `sdram_stop` leads it, and then crossed it through
`sdram_soft_pulse` with the core reset as `src_rst`. The core soft reset of
the same write raises the core reset two core cycles after the pulse, so when
the delayed request reached the crossing its source was in reset, and
`cdc_pulse` masked it.

The crossing no longer takes the core reset. The mask was never needed there,
because the register block's reset stage follows the core reset and its
`soft_reset` flops are cleared asynchronously, so no request enters the delay
while the core is in reset. We went through the other soft-reset paths: the rx
and tx requests cross undelayed in the cycle of the write, before the core
reset rises, the core request starts its stretch in that cycle too, and the
register block makes all four bits in one cycle from one write. None of them is
delayed behind a reset of its own source. A first version masked the request at
the delay's input instead, which Verilator's lint rejected (`SYNCASYNCNET`, the
core reset used both as a flop input and as an asynchronous set).

A short Icarus run of `clock_reset` alone with the primitive models (power-on
cut to 64 cycles, not committed) wrote the bits one after another, 20 us
apart, and counted rising edges of each domain's stage output:

| Write | sdram rises before | sdram rises now | `sdram_stop` rises | core, rx, tx rises |
|---|---|---|---|---|
| `0x4` | 1 | 1 | 1 | 0, 0, 0 |
| `0x8` | 0 | 0 | 0 | 1, 1, 0 |
| `0xC` | 0 | 1 | 1 | 1, 1, 0 |
| `0xD` | 0 | 1 | 1 | 1, 1, 0 |
| `0xE` | 0 | 1 | 1 | 1, 1, 1 |
| `0xF` | 0 | 1 | 1 | 1, 1, 1 |
| `0x4` | 1 | 1 | 1 | 0, 0, 0 |
| `0xA` | 0 | 0 | 0 | 1, 1, 1 |
| `0x9` | 0 | 0 | 0 | 1, 1, 0 |

The sdram reset rose 5.3 to 5.8 core cycles after `sdram_stop` in every write
that set bit 2, against at least five in the shell specification. The sdram
controller's unit bench (which runs `clock_reset`) passed 153 checks, and the
port-rules mode passed all 19 rules with the clean run at 115 passed, 0 failed.
No top-level scenario writes `0xC` yet.

## Four-state run through the index clear

The four-state testbench watched the pins from 150 to 250 us. Power-on holds
every reset for 4,096 oscillator cycles (163.8 us), and the SDRAM controller
then waits 12,500 cycles (100 us) with NOP before its first PRECHARGE ALL, so
the window held no SDRAM command, no status byte with `sdram_ready` and none of
the index clear.

The testbench now decodes status frames from the return-link pins, sampling
each pair a quarter period after every edge of the forwarded clock as the host
does, and watches every output pin from 150 us until 10 us after the first
status frame with `ready` (about 344 us with `CLEAR_BUCKETS` 64). A run that
reaches 600 us without `ready` fails, and on the design a run without any SDRAM
command other than NOP fails too (the stand-in has none, so its CI run does not
ask for them). It also counts the commands by kind.

Both variants first had to compile in Icarus again. Since the last four-state
run (98683d9), `blake2s_lane.sv` resets an unpacked array with
`'{default: '0}`, which Icarus 13 rejects (and crashes on as `'{'0, '0}`), and
`rx_align.sv` assigns a conditional of two enum constants, which Icarus wants
cast. Variant A failed too, because the file list reads every lane. The
conditionals now carry a cast to their own enum type, which Yosys reads as
the same RTLIL as before (compared with the source attributes left out). We
first wrote the array reset element by element, but synthesis of that form
put `hash_rst` through four LUT levels into `slot_current`, a new boundary
violation in B (the lane alone: three levels from `rst` against none), so the
element form is now only what Icarus reads (`__ICARUS__`) and synthesis keeps
the whole-array form. An if/else form of the conditionals, also tried first,
changed `rx_align` alone from 1,356 to 1,352 LUT4, so the cast took its place
and synthesis of the receive logic is as it was.

`bash tests/run.sh four-state rtl` (Icarus 13, 256-byte chunks, `CLEAR_BUCKETS`
64), on a machine with a load average near 20:

| Variant | First command (PRECHARGE ALL) | First `sdram_ready` | First `ready` | Samples | Commands | Result | Wall time |
|---|---|---|---|---|---|---|---|
| A | 263.9 us | 264.1 us | 334.3 us | 4,859 of each of 13 pins, 150.0 to 344.3 us | 65 precharge, 1 mode, 14 refresh, 64 active, 8,192 write | 63,169 passed, 0 failed | 5 min 14 s |
| B | 263.9 us | 264.1 us | 334.3 us | 4,859 of each of 13 pins, 150.0 to 344.3 us | the same | 63,169 passed, 0 failed | 7 min 30 s |

These are the runs of this work's last commit on top of 5394a9f (with the
results held until sent, the register block's rx counters and the cache bank
of 8808f5c). Runs on top of 74ad881 and 9e404e0 and on f32f426, first with the
Icarus forms that we replaced (above) and then with the committed ones, gave
the same figures in 5 min 9 s to 12 min 29 s, with the machine more or less
loaded.

No pin was unknown in either window. The status byte read `0a` (hold_off and
`sdram_ready`) from 264.1 us and `0c` (`ready` and `sdram_ready`) from
334.3 us. `aligned` never rose, because the testbench sends only a training
pattern, not the link's training words. No read command came, since nothing
was looked up. A run of 5 to 12.5 minutes per variant, depending on the
load, is too long for CI, so the runs stay in the `full` mode of
`tests/run.sh` (the release runs), while CI runs the stand-in through the
same testbench in a few seconds.

Each new part of the check was seen to fail once:

- Variant B with `+limit_us=250`, the old window's end: `FAIL no status with
  ready by 250.0 us` (32,514 passed, 1 failed). In that window the pins carried
  10,770 NOPs and no other command.
- The stand-in with `+sdram_commands`: `FAIL no SDRAM command in the run`.
- A copy of the stand-in that drives `sdram_a` unknown from 155 us:
  `FAIL sdram_a[0] unknown at 155027000000` (126 samples failed).

The four-state run writes no `SOFT_RESET` and sends no frame, so it says
nothing about the pins after a soft reset or under traffic.

## What else ran, and what did not

`JOBS=4 bash tests/run.sh ci` on f32f426 with every change of this work gave
115 passed, 0 failed in 15 min 36 s, including the boundary cases, the
four-state run of the stand-in and the port-rules mode. After the rebase
onto 9e404e0, `make lint`, `make check-boundaries` on B (res_valid alone) and
the four-state run of the stand-in passed, and after the one onto 5394a9f
both four-state runs above and `make check-boundaries` on A (89 boundary nets,
res_valid alone).
`.ci/run` as a whole was not run, because its steps side by side need more
than the four cores that were this work's share of a shared machine. Its new
summary was tried on made-up step results, and its new `crossing-cases` step
ran on its own. The pin probe and the planted-fault
check were not run, since nothing they use changed (`plant_faults.py check`
finds every row of the fault table where it was).

