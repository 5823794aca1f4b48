# Register block's rx counters beside the receiver

The full-size placements of the fifth record estimated the receive clock at
72 to 92 MHz against its 150 MHz target. Two kinds of rx path crossed the
device there. The register block's 360 rx-clock flops (the input register
`rx_event_seen`, the 21 eight-bit counters, their snapshot and the rx half
of the snapshot handshake) were placed with the rest of the block in the
upper shell, while the receiver's flops that raise the events lie in the
lower shell. And two pieces of `clock_reset` on the rx clock had no region
of their own and stayed in the upper shell: the rx side of the rx soft-reset
pulse (`rx_soft_pulse.toggle_sync`, `toggle_last`) and the OR gate of the rx
reset request (`clock_reset.rx_request_LUT4_Z`).

We moved every rx-clock flop of the register block into `rx_event_counters`
(instance `registers.rx_counters`), which synthesis keeps as a module and
the floorplan places in the lower shell (commit 83d0d6d). The placement of
that netlist still estimated 70.46 MHz, because the OR gate of the rx reset
request sat in the upper shell between the link-loss and soft-reset
stretches and the rx reset synchronizer, all three in the lower shell. That
is a round trip across the device in one rx cycle, into the synchronizer's
asynchronous set, which nextpnr times like a data input. The floorplan now
gives the gate and the rx side of the soft-reset pulse the lower shell as
well (commit ffc673b), and the estimate rose to 197.39 MHz.

## Runs

Every run is variant A (`PAYLOAD_BYTES` 4096), the nextpnr command of
`make pnr` with `--no-route` added, `--placer static`, in a clean export of
the commit named, with nextpnr 0.11.1 and Yosys 0.69. Synthesis of 5785313
took 200 s. The netlist of run c2 is that of run c1, because 88a2e04
changes only the floorplan and the content stamp of synthesis was the same.
Before landing, 5785313 and 88a2e04 were rebased onto f83fcd9, which
changes the sdram soft-reset crossing in `clock_reset`, and then onto
dee1f36, which changes the engine's cache bank. In the history they are
83d0d6d and ffc673b. Run d1 ran on 4251c87, the first rebase with the
documents, so its design is that of ffc673b without dee1f36. Run e1 ran on
ffc673b itself, after landing (synthesis 255 s).

| Run | Netlist | Floorplan | Seed | Placement time |
|---|---|---|---|---|
| b1 | f32f426 (as c2193da) | f32f426 | 1 | 7 min 17 s |
| c1 | 5785313 (counters in their own module) | 5785313 | 1 | 8 min 17 s |
| c2 | 5785313 | 88a2e04 (gate and pulse in the lower shell) | 1 | 11 min 44 s |
| c2, seed 2 | 5785313 | 88a2e04 | 2 | about 13 min, beside the tests |
| d1 | 4251c87 | 4251c87 | 1 | 8 min 15 s |
| e1 | ffc673b | ffc673b | 1 | 10 min 9 s |

```
b1  Info: Max frequency for clock               '$glbnet$rx_sclk': 72.04 MHz (FAIL at 150.01 MHz)
c1  Info: Max frequency for clock               '$glbnet$rx_sclk': 70.46 MHz (FAIL at 150.01 MHz)
c2  Info: Max frequency for clock               '$glbnet$rx_sclk': 197.39 MHz (PASS at 150.01 MHz)
c2  Info: Max frequency for clock              '$glbnet$core_clk': 98.74 MHz (PASS at 90.00 MHz)
```

| Estimate after placement (MHz) | Target | b1 | c1 | c2 | c2, seed 2 | d1 | e1 |
|---|---|---|---|---|---|---|---|
| rx_sclk | 150 | 72.04 | 70.46 | 197.39 | 203.92 | 203.96 | 196.00 |
| core_clk | 90 | 96.38 | 96.38 | 98.74 | 106.56 | 104.49 | 98.74 |
| sdram_ctrl_clk | 125 | 201.65 | 209.78 | 202.59 | 201.45 | 177.46 | 183.52 |
| tx_sclk | 150 | 230.47 | 234.14 | 218.58 | 234.14 | 221.29 | 226.91 |
| HPWL after legalisation | | 512,185 | 535,752 | 535,727 | 534,159 | 535,100 | 503,273 |

Run b1 repeats the 72.04 MHz of the fifth record's placement of c2193da
exactly. In the floorplan's fill report the upper shell goes from 3,087
LUTs (78%) and 2,432 flip-flops in b1 to 2,817 (71%) and 2,069 in c2, and
the lower shell from 5,492 (42%) and 4,492 to 5,767 (45%) and 4,855.

## What set the rx estimate

A placement-only run prints no critical path, and its JSON report holds no
net timings, so we traced the rx paths from the placed images instead. For
every rx-clock flop input we followed the logic back to the rx-clock flop
or I/O register that launches it, and ranked the paths by tile distance
with a fixed cost per LUT, which is nextpnr's kind of estimate but not its
exact figure. A short script outside the repository did this on the placed
JSON. In b1 and c1 the longest was the gate's round trip:

```
c1  clock_reset.link_loss_stretch.active_TRELLIS_FF_Q (35, 48)
    -> clock_reset.rx_request_LUT4_Z (98, 21)
    -> clock_reset.rx_reset_sync.rst_out_TRELLIS_FF_Q.LSR (36, 52)
```

In b1 the next were the counters' inputs, from the receiver at (29, 64)
and (36, 57) to `registers.rx_event_seen` at (107, 21) and (113, 15), and
the soft-reset pulse from (107, 21) to the stretch at (36, 47). So the
counters alone did not set the 72 MHz, which the fifth record could not
tell without a path. In c2 every rx-clock cell but the receive pins' input
registers (column 0) lies in the lower shell or the collector's band, and
the longest traced paths are the receiver's own: the aligner's skew and run
logic and the deframer's header checks, three to eight logic levels inside
rows 47 to 87. Runs d1 and e1 give the same picture.

## Crossings and boundaries

The snapshot of the counters now crosses from the lower shell to
`snapshot_core` in the upper shell. Its bound stays at one core period,
11.111 ns, which the handshake leaves with a core period in hand (shell
specification, "Crossings of the shell units"). There is no routed image,
so the bound was not checked by `make crossings`. The placement-time arc
estimate of nextpnr's ECP5 code (`predictDelay`, 76 ps for speed grade 8
times 3 plus the tile distance, with the first five tiles of each axis
counted twice), as read in its source and not confirmed against the
installed binary, gives the 168 snapshot arcs of c2 8.06 to 9.12 ns, so
9.62 ns with the check's 0.5 ns of clock to output, against 11.111 ns. The
longest runs from (32, 48) to (106, 15). Seed 2 of c2 and run d1 give the
same longest arc, 9.12 ns, and run e1 gives 9.35 ns, so 9.85 ns. A routed
net can take longer than that estimate, so the margin of 1.3 to 1.5 ns is
not a routed figure. The acknowledge's arc is
estimated at 7.98 ns and the request's at 7.83 ns, which need no bound.

`scripts/check_crossings.py` on Yosys's netlist of 5785313 lists 543
crossing endpoints, the same count as for f32f426, with the same three
errors that a netlist before packing always gives (the two pin rows that
only exist in I/O cells, and no routed report). Run against the old row
(`^registers\.rx_snapshot`), it reports each of the 168 snapshot bits as an
undocumented crossing, so the new row is the one that matches.

`make check-boundaries` on the netlists of 5785313 reports, for A and B
alike:

```
check_boundaries: res_valid (1 of 1 bits) from engine to result_framer: 2 LUT levels (0 before the boundary, 2 after); deepest from engine.res_valid_TRELLIS_FF_Q to result_framer.res_ready_LUT4_C_Z_TRELLIS_FF_Q
check_boundaries: 87 boundary nets (1861 bits) between 8 blocks of mildew_top, 1 violations
```

That is the known res_valid violation and no other. On 4251c87, whose
check reads the known issues by net, `make check-boundaries` passes for A
and B with `1 of 1 violations allowed by tests/known_issues.md, 0
allowances without a violation`, and the crossing list of A's netlist is
the same (543 endpoints, the same three errors). Both checks pass the same
way on ffc673b.

## Tests

`tests/run.sh unit` on 5785313 passed 14 of 14, with the unit run of the
register block (`unit-spi-regs`) now building `rx_event_counters` as well.
`JOBS=3 tests/run.sh ci` on 88a2e04 ended with `115 passed, 0 failed` in
22 min 27 s, beside the seed 2 placement. On 4251c87 in the same build
folder it ended with `113 passed, 2 failed`: `primitives-ram` and
`unit-cdc-fifo-7-dp16kd` found Verilator's object folders of the earlier
run up to date, so Verilator elaborated nothing and printed no duplicate
declaration of DP16KD, which both steps look for. With those two folders
removed, `tests/run.sh primitives` gave 3 passed, 0 failed and
`tests/run.sh unit` 14 passed, 0 failed. The two steps fail whenever they
are rerun over their own earlier output, whatever the design. In a clean
export of 9e404e0, the landed branch, with a fresh build folder,
`JOBS=3 tests/run.sh ci` ended with `115 passed, 0 failed` in 20 min 54 s,
beside run e1.

## What was not run

Nothing was routed, so there is no routed rx figure, hold check, crossing
check with routed delays or region check of a routed image. Variant B was
not placed. The OR gate of the rx reset request has no instance of its own
and is matched by the name that synthesis gives it after its net. If
synthesis names it otherwise it goes back to the upper shell without an
error, and only the rx estimate would show it.
