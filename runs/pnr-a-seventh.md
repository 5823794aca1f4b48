# Seventh full-size place and route of variant A

The sixth record left the design as committed unroutable: router2 came
down to a few tens of overused wires over the strips of banks 0 to 2 along
EBR row 22 and then climbed. These runs take the netlist of 6be693b, which
adds the collector's step marks (link specification, "Step marks") to the
RTL of the sixth record's committed design, and give the engine's request
RAM a region of its own. With that region seed 4 routed and met every clock
with no hold violation, and its routed image passed the crossing and region
checks.

Every run is variant A (`PAYLOAD_BYTES` 4096, the full clear) with
`--placer static --router router2`, the nextpnr command of `make pnr` run by
hand in a clean export with `--router2-heatmap` added, except run m4, which
is `make pnr bit VARIANT=A SEED=4` itself in a clean export of 20b63ea. The machine carried a load of 8
to 14 on 15 cores, and a router2 pass took 5 to 20 s.

| Run | Floorplan | Seed | Result |
|---|---|---|---|
| i1, i2 | as committed at a62b827 | 2, 4 | lowest 1,433 and 1,062 overused wires at passes 18 and 19, then climbing to 4,230 and 4,238, stopped |
| i3 | as committed, `--router2-alt-weights` | 2 | lowest 1,373 at pass 116, 1,825 at pass 177, stopped |
| **i5** | request RAM in its region (84, 23 to 124, 45) | 4 | **routed at pass 121, every clock met** |
| **m4** | as i5, `make pnr bit` | 4 | **the same as i5 pass for pass; timing summary PASS; bitstream packed** |
| i11 | as i5 | 8 | routed at pass 100; core clock 88.84 MHz, failed by 0.145 ns on the collector's intake (below); the other clocks met, no hold violation |
| i9 | as i5 | 6 | annealing refinement at iteration 5 for over 15 minutes, stopped |
| i10 | as i5 | 7 | strict legalisation did not finish in 20 minutes, stopped |
| i4, i6 | as i5 (i6 with `--router2-alt-weights`) | 2 | strict legalisation did not finish in 25 minutes, stopped |
| i7, i8 | as i5 | 3, 5 | strict legalisation did not finish in 20 minutes, stopped |
| k2, k3 | request RAM region (80, 7 to 124, 45) | 2, 3 | k2 lowest 1,355 at pass 20, 6,156 at pass 38; k3 in annealing refinement for over 15 minutes; both stopped |
| jB4, jB3 | variant B, as i5 | 4, 3 | strict legalisation did not finish in 13 minutes, stopped |

## Cause and fix

On the sixth record's best run of the committed netlist (b2s2) router2's
last 17 to 30 overused wires lay in columns 64 to 80, rows 16 to 23, over
the strips of banks 1 and 2 at row 22, on the banks' own nets (`entry`,
`ram_data`, the hot and mismatch groups) and on the request RAM's
(`g_request_part` write data, read data and write strobes). In the routed
image of run gA the request RAM's 2,244 cells lay between columns 56 and 90
(tenth to ninetieth percentile), straight above the collector's request
register (columns 60 to 90, rows 47 to 52), which writes it, and so over
the strips of banks 0 to 2, while the control centre that reads it had its
median at column 101.

The floorplan now keeps `engine.g_request_part` in a region of its own,
columns 84 to 124 between EBR rows 22 and 46, which the engine's region
also covers. In run i5 the request RAM lay between columns 84 and 117, the
request register followed it east (columns 78 to 102), and bank 0's cells
moved west by six columns. Router2 went down steadily and routed at pass
121:

```
Info:     iter=120 wires=1072994 overused=2 overuse=2 archfail=NA
Info:     iter=121 wires=1073006 overused=0 overuse=0 archfail=0
Info: Max frequency for clock        '$glbnet$sdram_ctrl_clk': 180.64 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$rx_sclk': 185.01 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock               '$glbnet$tx_sclk': 168.32 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$clk_25m$TRELLIS_IO_IN': 254.91 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 100.68 MHz (PASS at 90.00 MHz)
```

The same netlist with the floorplan before the region bottomed out at 1,433
and 1,062 overused wires on seeds 2 and 4 (i1, i2). Router2's alternate
weights, which keep the present congestion cost fixed and leave the work to
the history cost, came down more slowly and no further (i3).

The seeds that stopped in strict legalisation all have the request RAM's
region. In nextpnr's source (the static placer's strict legalisation) a
cell of a cluster, such as a carry chain or a distributed RAM with its
write port, is placed only where it can rip up no other cluster and inside
its region, and the search for it has no limit, so a region whose free
sites are too few for the clusters that must go there keeps the placer
searching. That is our reading of the source, not a measured cause: the
placer does not log which cell it is placing. The larger region of k2 and
k3 got through legalisation but gave the request RAM back some of the
banks' area, and k2 climbed.

## Figures of run i5

From `scripts/timing_report.py` on i5's report and log, and
`scripts/check_crossings.py` and `scripts/check_shell_lock.py` (one image)
on its routed netlist, with the crossing list and floorplan of 20b63ea:

| Check | Result |
|---|---|
| Hold | 0 violations reported by nextpnr |
| core_clk, 90 MHz | 100.68 MHz, 1.179 ns of slack, in the register block (the SPI command compare into the ready logic) |
| sdram_ctrl_clk, 125 MHz | 180.64 MHz, 2.464 ns |
| tx_sclk, 150 MHz | 168.32 MHz, 0.725 ns |
| rx_sclk, 150 MHz | 185.01 MHz, 1.261 ns, on the rx event relay |
| Crossings | 592 endpoints, 46 documented crossings, 0 errors |
| Regions | 87,179 cells in their regions, 0 outside |
| Utilisation | 50,249 TRELLIS_COMB (60.1%), 36,562 TRELLIS_FF (43.7%), 401 TRELLIS_RAMW, 125 DP16KD |
| Run time | 18 min 18 s, 2.6 GB; router2 320.6 s |

The receive clock's worst path is the one that the placement estimate of
128 to 143 MHz in the sixth record pointed at, the rx event input register
in the lower shell to its relay register in the upper shell:

```
Info:   clk-to-q  0.40  0.40 Source registers.rx_counters.rx_event_seen_TRELLIS_FF_Q_11.Q
Info:    routing  5.01  5.41 Net registers.rx_counters.rx_event_seen[10] (38,49) -> (101,13)
Info: 0.40 ns logic, 5.01 ns routing
```

At the first try the crossing check failed on two lines: the capture flop
of the frame keep flag is named after its input net in this netlist
(`result_framer.buffer_keep_LUT4_C_Z_TRELLIS_FF_DI`), so the row that named
`frame_keep` found nothing and the crossing counted as undocumented. The
row now also matches the source end, `buffer_keep`, as the check's fallback
to the source name allows, and the check passes.

Run m4, `make pnr bit VARIANT=A SEED=4` in a clean export of 20b63ea with
the synthesized netlist of the same RTL, gave the same router passes, the
same figures and `timing_report: PASS, 0 problems`, and ecppack packed its
image (1,431,593 bytes, not committed). `make crossings VARIANT=A SEED=4`
and `scripts/check_shell_lock.py` on its routed image gave the same check
results as above. With seed 4 committed as `PNR_SEED`, `make pnr bit
VARIANT=A` is this run.

Seed 8 (i11) routed and missed the core clock on the collector's intake,
from the held descriptor through the push decision into the queue RAM's
write data, with 9.96 ns of its 11.26 ns in routing across 55 columns of
the collector's band:

```
Info:    routing  4.29  4.69 Net receiver.logic_behind_pins.requests.held[113] (42,57) -> (82,57)
Info:    routing  1.99  9.91 Net receiver.logic_behind_pins.requests.push_entry[4] (84,57) -> (99,54)
Info: 1.29 ns logic, 9.96 ns routing
```

The placement picture (`runs/pnr-a-seventh-placement.png`) is m4's, the
same as i5's: the
engine (light green) over the upper half, the register block and result
framer in the top-right corner, the collector (blue) in its band below row
46, the receiver (cyan) in the lower left and the hash region (magenta) in
the lower right.

## A change to the collector's intake, not kept

To take the seed 8 path apart, the intake's hashed and mark tests were
registered at the take beside the epoch test (the same behaviour, one LUT
and the long wire from the intake register less on the path). On that
netlist seeds 4 and 8 stayed in strict legalisation for over 15 minutes
(runs c4, c8) and seed 5 fell to 186 overused wires at pass 39 and climbed
to 7,897 at pass 83 (c5), so the change was not kept: it lost the one seed
that closes.

## What was not run

- Only seed 4 met every clock. Seed 8 routed and missed the core clock by
  0.145 ns. Seeds 2, 3, 5 and 7 did not get through the static placer's
  strict legalisation in 20 to 25 minutes with the new region, and seed 6
  stayed in annealing refinement, so `make seeds VARIANT=A` (seeds 4, 2, 3
  and 8) cannot pass its rule of the committed seed and one other; it was
  not run as a whole.
- Variant B did not get through strict legalisation on seeds 3 and 4, so B
  has not routed and the A/B shell-lock comparison was not made.
- The out-of-context unit runs were not repeated.
