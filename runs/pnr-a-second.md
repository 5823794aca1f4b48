# Second full-size place and route of variant A

The first full-size runs (the run record "First full-size place and route of
variant A") never reached a timing figure. Legalisation with the floorplan's
regions stalled, and the run with fixed sites only did not route. Between
those runs and these, the engine lost its read-first bypass registers after
every bank RAM (2,573 LUT4 and 5,848 flip-flops), got real per-bank copies of
its read enable and install select (one flip-flop had driven 2,968 loads),
and registered the first level of its SECDED decode next to each RAM. We
wanted to know whether that was enough for the full device to route.

All runs are variant A at `PAYLOAD_BYTES` 4096, synthesized by `make synth`
from a clean export of the named commit, and placed with
`FLOORPLAN_REGIONS=0` (PLLs, edge clocks, dividers and block RAMs at their
fixed sites, no logic rectangles) and router2. The machine was shared with
other runs (load average 8 to 46 on 15 cores).

| Run | Commit | Placer, seed | Placement | Routing when stopped |
|---|---|---|---|---|
| a | 6e9efbc | heap, 1 | 567 s of SA refinement | pass 9, 31,471 wires overused |
| b | 6e9efbc | static, 2 | 717 s of SA refinement | pass 13, 19,633 wires overused |
| c | 786814e | static, 1 | 579 s of SA refinement | pass 15, 20,252 wires overused |
| d | 786814e | static, 1, `--no-route` | as c | not routed, placement written for the picture |
| e | 786814e | static, 1, router1 | as c | 35,916 of 228,339 arcs left after 47 min, ended with the session |

Runs a and b were stopped about 55 minutes after they started, with about
half an hour of routing, and run c after 33 minutes of routing, because the
overuse had stopped falling. No run produced a routed
timing figure, a hold check, a crossing bound or a bitstream.

## Figures

Utilization of run c, from nextpnr's report:

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 50,757 | 83,640 | 61% |
| Flip-flops | 36,982 | 83,640 | 44% |
| Distributed RAM write ports | 406 | 10,455 | 4% |
| EBRs | 123 | 208 | 59% |
| PLLs | 3 | 4 | 75% |
| I/O pins, IOLOGIC and SIOLOGIC | 79, 15, 54 | 365, 224, 141 | |

Placement estimates of run c (nextpnr's figure after placement, before
routing; these are not routed results):

```
Info: Max frequency for clock               '$glbnet$tx_sclk': 245.16 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock        '$glbnet$sdram_ctrl_clk': 162.95 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$rx_sclk': 91.03 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 48.18 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock '$glbnet$clk_25m$TRELLIS_IO_IN': 344.59 MHz (PASS at 25.00 MHz)
```

Routing of run c:

```
Info:     iter=1 wires=998407 overused=80604 overuse=98725 archfail=NA
Info:     iter=4 wires=1066501 overused=25291 overuse=26016 archfail=NA
Info:     iter=8 wires=1099907 overused=16933 overuse=17203 archfail=NA
Info:     iter=12 wires=1124584 overused=17553 overuse=17823 archfail=NA
Info:     iter=15 wires=1141423 overused=20252 overuse=20556 archfail=NA
```

| Figure | First record (e262f74, no regions) | Run b (6e9efbc) | Run c (786814e) |
|---|---|---|---|
| core_clk after placement | 44.98 MHz | 49.07 MHz | 48.18 MHz |
| rx_sclk after placement | 91.08 MHz | 98.30 MHz | 91.03 MHz |
| Overused wires, pass 1 | 79,811 | 53,181 (pass 2) | 80,604 |
| Overused wires, lowest seen | 16,521 (pass 10) | 17,881 (pass 8) | 16,933 (pass 8) |

Run e takes the same placement to nextpnr's older router, router1, which
rips up and reroutes arc by arc instead of in passes. It had not finished
when this record was written. Its progress (iterations, arcs rerouted,
arcs remaining, seconds):

```
Info: Routing 228339 arcs.
Info:      40000 |     4858      35141 |  153   847 |    202430|       2.78      64.59|
Info:     120000 |    14857     104951 |  155   842 |    150957|       4.07     357.76|
Info:     200000 |    30113     169454 |  166   823 |    106236|       4.20     680.47|
Info:     280000 |    53778     225324 |  376   624 |     78678|       8.26    1169.01|
Info:     384000 |    90264     291274 |  368   632 |     53416|       7.72    1942.53|
Info:     494000 |   133826     357365 |  305   689 |     35916|       4.92    2838.85|
```

The remaining arcs fell by about 1,900 a minute early on and by about 1,200
a minute at the end, as rip-ups grew. Run e ended unfinished, so it gives no
routed figure either. Whether router1 converges on this placement, and in
what time, is the first thing to find out next; it is the only router that
was still making progress.

## Cause

router2's congestion map of run c (pass 12) puts 90% of the overuse in rows
0 to 47, which is where the engine sits (picture below, blue). The most
congested nets are the engine's bank write controls and its fill path:

```
engine.g_bank[2].bank.wr_clear_q[0],136
engine.g_bank[1].bank.wr_install_q[0],114
engine.g_bank[1].bank.wr_clear_q[0],114
engine.g_bank[2].bank.wr_install_q[0],112
engine.install_capture_LUT4_D_1_Z_LUT4_D_1_Z[1],99
engine.install_word[24],80
engine.window_index[5],79
```

The bypass removal and the per-bank copies moved the worst nets but did not
change the total. The engine still spreads over the whole upper half of the
device, and each bank gathers its own 360-bit way from the 32-bit fill words,
so the fill word and its word index still reach all 80 RAMs. The core
clock's placement estimate of about 48 MHz is consistent with nets that
cross that half. nextpnr prints no critical path before routing, so no path
was read. The receive clock's estimate of 91 MHz has the same limit. With no
regions, the receiver's logic is pulled away from bank 6 and from its
staging RAMs in rows 70 and 82 (magenta in the picture).

## Picture

Run d, one colour a block: engine blue, hash region green, receiver with
staging and collector magenta, SDRAM controller violet, result framer
orange, clocks and resets red, registers cyan.

![placement](pnr-a-second.png)

## What follows

The engine has to carry less wiring into its RAM rows before the device can
route. The fill path should write whole 36-bit RAM words from a small
staging buffer next to each bank row rather than gather 360-bit ways in
every bank. The bank write controls should come from registers placed in
the RAM rows. The engine's region then needs a size that its flip-flops fit
in as well as its LUTs. Until a run routes, the core, receive and hold
figures of the full device are unknown.

## Not run

The committed floorplan with regions (it stalls in legalisation, as the first
record shows), the three other seeds, variant B, the routed crossing check,
the shell-lock comparison of A and B, and the bitstream of the full design.
