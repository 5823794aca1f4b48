# Sixth full-size place and route of variant A

The fifth record left the full device unroutable, with router2's overuse
over the cache banks along EBR rows 22 and 46. These runs first tried the
floorplan alone on the netlist of f32f426, then the leaner banks of the
engine's out-of-context record ("Lookup engine out of context with leaner
cache banks") with the old and a new layout of the banks, and then the
netlists that followed. One run routed: the netlist of dee1f36 with each
bank laid out as a strip over both EBR rows and the upper shell from
column 92 (run gA). It met the core, SDRAM and transmit clocks with no
hold violation and missed the receive clock on the rx reset request's
gate, which the floorplan of ffc673b had already moved to the lower shell.
The design as committed (3fd0ef0) came close on some runs but did not route
on any seed.

Every run is variant A (`PAYLOAD_BYTES` 4096) with `--placer static
--router router2` unless the table says otherwise: the nextpnr command of
`make pnr` run by hand in a clean export of the commit named, with
`--router2-heatmap` added and the floorplan named. Runs were stopped once
router2 had climbed for several passes. The machine carried a load of 3 to
25 on 15 cores, and a router2 pass took 10 to 30 s.

| Run | Netlist | Floorplan | Seed | Result |
|---|---|---|---|---|
| g1 | f32f426 | fifth record's, with the SDRAM controller's RAMs at the west end of row 22 and banks 0 to 3 moved west | 1 | lowest 5,788 at pass 16, 6,545 at pass 18, stopped |
| g2 | f32f426 | committed at f32f426, `--placer heap --placer-heap-beta 0.6` | 1 | 6,923 at pass 13, stopped |
| g5 | dee1f36 (leaner banks) | committed at f32f426 | 1 | lowest 4,667 at pass 16 |
| g3 | f32f426 | strips | 1 | annealing refinement stalled for over 20 minutes, stopped |
| g6, g10 | dee1f36 | strips, upper shell from column 98 | 1, 2 | lowest 143 at pass 78 and 126 at pass 58, then climbing to 1,159 and 3,014, stopped |
| gB | dee1f36 | g6's with the SDRAM controller's RAMs on row 46 | 1 | 222 at pass 48, stopped; core estimate 70.78 MHz |
| **gA** | dee1f36 | strips, upper shell from column 92 | 1 | **routed at pass 107** |
| g7, g8 | 5394a9f with the relay on bank 7's way back | strips, centre RAMs on row 46, upper shell from column 86 | 1, 2 | g7 stalled in annealing refinement; g8 lowest 4,389 at pass 14 |
| g9 | dee1f36 | g8's | 1 | lowest 2,099 at pass 18 |
| gD | as g7 | g6's | 1 | lowest 3,429 at pass 17 |
| gG, gH | as g7 | gA's, rx counters in the lower shell (83d0d6d) | 1, 2 | lowest 4,256 and 2,500 at passes 14 and 17 |
| gI, gJ | as g7 | gG's with the rx counters in the upper shell | 1, 2 | lowest 2,774 and 953 at passes 16 and 21 |
| x1a | 68b24fc with the rx event relay | gA's, rx event input register in the lower shell | 1 | lowest 1,399 at pass 18 |
| b1, b1s2 | x1a's with the relay back between banks 3 and 4 | as x1a | 1, 2 | lowest 1,986 and 1,648 at passes 19 and 18 |
| b2, b2s2 | x1a's with the cache bank of dee1f36 | as x1a | 1, 2 | lowest 139 at pass 52, and 17 at pass 158 after some 50 passes between 17 and 26, then climbing |
| b3, b3s2 | both of the above | as x1a | 1, 2 | lowest 1,616 and 587 at passes 18 and 27 |
| seeds | 3fd0ef0 (b2's netlist with the key hold of 173c706) | as committed | 1 to 4 | `make seeds VARIANT=A`: seed 1 stayed in the annealing refinement for over 20 minutes; seeds 2 to 4 lowest 976, 621 and 416 at passes 21, 26 and 33, then climbing; all stopped, so no summary |

| fa, fb | 3fd0ef0 | as committed, upper shell from column 88 | 1, 2 | fa stalled in annealing refinement; fb 1,854 at pass 17, stopped for CPU |
| fc | 3fd0ef0 | as committed, SDRAM controller's RAMs on row 46 | 1 | stopped after pass 1 for CPU |
| e1, e2 | 3fd0ef0 | as committed, with the control centre's RAMs at the east end of row 46 | 1, 2 | lowest 1,978 and 1,332 at passes 19 and 21, then climbing, stopped |

Runs gE, gF (the centre confined to the east of rows 23 to 57), x1b, x2a
and x2b (gF's region on x1a's netlist) were stopped in placement: the
annealing refinement or the strict legaliser did not finish within 20
minutes.

## Cause and fix

Banks on one EBR row each. The fifth record's layout put banks 0 to 3 along
row 22 and banks 4 to 7 along row 46. Row 46 is the engine region's lower
edge, so banks 4 to 7 had only the eleven rows above their RAMs, while a
bank needs about 1,540 LUTs and, before the leaner banks, 1,880 flip-flops.
The floorplan alone did not help: moving the SDRAM controller's RAMs to
free row 22 for banks 2 and 3 (g1) and the heap placer with a density cap of
0.6 (g2) bottomed out at 5,788 and 6,923 overused wires. The leaner banks
(one entry register, the read's key held in the chain register, 663
flip-flops fewer a bank) with the old layout (g5) still bottomed out at
4,667.

Strips. Each bank now takes five EBR columns, with five RAMs on row 22 and
five directly below on row 46, so that every bank has the fabric between
the two rows and above row 22, about 390 tiles, where the old layout gave a
bank on row 46 about 260. Bank 0 is the easternmost strip, next to the
control centre's RAMs at the east end of row 22, and the chain runs west to
bank 7, whose way back to the centre carries only the victim words and the
token. On the same netlist as g5 this brought router2 down to 143 and 126
overused wires on two seeds (g6, g10), with what was left in the upper
shell's corner above the east end of row 22 (`res_data`, the result
store's capture register, the register block), and then climbing.
Starting the upper shell at column 92 instead of 98 (gA) gave that corner
six more columns, and seed 1 routed at pass 107:

```
Info:     iter=100 wires=... overused=2
Info:     iter=107 wires=... overused=0
Info: Max frequency for clock              '$glbnet$core_clk': 98.40 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock        '$glbnet$sdram_ctrl_clk': 179.34 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$tx_sclk': 166.03 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock               '$glbnet$rx_sclk': 118.22 MHz (FAIL at 150.01 MHz)
```

With gA's image (nextpnr's report, and `scripts/check_crossings.py` and
`scripts/check_shell_lock.py` with one image run by hand on its routed
netlist, with the crossing table and floorplan of its export):

| Check | Result |
|---|---|
| Hold | 0 violations reported by nextpnr, every clock |
| core_clk, 90 MHz | 98.40 MHz, 0.948 ns of slack, on the collector's request queue count |
| sdram_ctrl_clk, 125 MHz | 179.34 MHz |
| tx_sclk, 150 MHz | 166.03 MHz |
| rx_sclk, 150 MHz | 118.22 MHz, failed |
| Crossings | 587 endpoints, 43 documented crossings, 0 errors |
| Regions | 86,956 cells in their regions, 0 outside |

The rx path that failed is the rx reset request's OR gate, which that
netlist still put in the upper shell, a round trip across the device
between the lower shell's stretches and the rx reset synchronizer:

```
Info:    routing  3.84  4.24 Net clock_reset.link_loss_active (37,50) -> (92,21)
Info:    routing  3.76  8.17 Net clock_reset.rx_request (92,21) -> (38,49)
Info: 0.86 ns logic, 7.60 ns routing
```

The floorplan of ffc673b puts that gate in the lower shell. The placement
picture (`runs/pnr-a-sixth-placement.png`) is gA's: the engine (light
green) over the upper half with its banks as strips, the register block
and result framer in the top-right corner, the collector (blue) in its band
below row 46, the receiver (cyan) in the lower left and the hash region
(magenta) in the lower right.

## The netlists after dee1f36

Every netlist after dee1f36 routed worse with the same floorplan, and none
of the later runs routed. Four changes came between: the quad decode of the
banks (8808f5c), the rx counters in the lower shell (83d0d6d), the results
held until sent (8f29465 and its review fixes) and the relay moved to bank
7's way back (43dac99). The heat maps put the overuse of the later
netlists over banks 1 to 3 along row 22 (`bank.entry`, `ram_data`,
`packet_from`), with the rx counters' snapshot (`registers.rx_snapshot`,
168 wires from the lower shell to the upper) crossing the same rows in gG
and gH. We took two of the changes back on the evidence of paired runs:

- the rx counters went back to the upper shell with a relay register for
  the events (a42fc25): gI and gJ against gG and gH, 2,774 and 953
  against 4,256 and 2,500;
- the banks went back to the group XORs of dee1f36 (e942602): b2 against
  x1a, 139 and 17 against 1,399, and b3 against b1, 1,616 and 587 against
  1,986 and 1,648, on the same seeds.

The relay on the way back stays: b1 and b3, with the relay back between
banks 3 and 4, did worse than x1a and b2. The results held until sent stay,
because they mend a fault. What is left is a design at the edge of
routability: b2s2 held between 17 and 26 overused wires for some 50
passes, in the corner above the east end of row 22, where the banks 0 to 2
meet the control centre's request RAM (`g_request_part`), and then
climbed.

The rx estimate after placement is 128 to 143 MHz on every netlist with the
event relay, against 190 to 200 MHz with the whole rx half in the lower
shell. A placement run names no path, so whether the estimate comes from
the relay's route, which the estimator prices higher than gA's router
delivered for a similar distance (3.84 ns for 55 columns and 29 rows), is
not known.

## What was not run

- No netlist after dee1f36 routed, so there is no routed timing, hold,
  crossing or region figure of the design as committed, and the routed
  figures above are of dee1f36, which has neither the results held until
  sent nor the rx-clock changes.
- Variant B was not routed. Placed alone with the committed floorplan
  (9b7d1a7, `--no-route`), it stayed in the static placer's strict
  legalisation for over 35 minutes on seed 2 and 15 minutes on seed 1 and
  was stopped, while A placed on seed 2 of the same floorplan (estimates
  core 105.50, rx 132.89, sdram 127.60, tx 218.01 MHz). So the shell-lock
  comparison of A and B has not been made with the strips.
- No bitstream was packed from gA's image, and its seeds 2 to 4 were not
  run.
- The stopped runs were not left to finish; router2 sometimes comes down
  again after climbing, which these runs cannot rule out.
