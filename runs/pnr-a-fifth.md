# Fifth full-size place and route of variant A

These runs place and route the design after the revision for wire demand:
every signal between blocks registered at both ends, the engine's banks
reached through the bank chain, 32-bit digest links from the lanes, reset
stages at each region's edge, and synthesis that keeps each block as a
module until after mapping. No run routed. Router2 falls to between about
4,900 and 9,500 overused wires by pass 11 to 15 and then climbs, with the
overuse over the engine's banks along EBR rows 22 and 46. So there is no
timing, crossing, region or shell-lock figure of a routed image of these
netlists, and the figures below are router2's counts and nextpnr's
estimates after placement.

Every run is variant A (`PAYLOAD_BYTES` 4096) with `--placer static
--router router2`, on a machine shared with the other runs and tests of the
day (load average 5 to 45 on 15 cores, so a router2 pass took about a
minute). Runs c1 to f1 are the nextpnr command of `make pnr` run by hand in
clean exports of the commit named, with `--router2-heatmap` added, and the
floorplan named. The seeds runs are `make seeds VARIANT=A` in a clean export
of a3bb90f (40,277 LUT4, 3,163 CCU2C, 42,036 flip-flops, 401 distributed
RAMs and 125 EBRs after synthesis; 50,480 of 83,640 LUT sites, 60%).

| Run | Netlist | Floorplan | Seed | Result |
|---|---|---|---|---|
| c1 | 3fe1355 (bank chain, digest port still 8 x 256 bits) | as 3fe1355, where the count RAMs, renamed `g_count`, fell to free sites in the middle of row 22 | 1 | 10,858 overused wires at pass 10, 11,407 at pass 12, stopped |
| d1 | 53ac339 (digest links) | reset-stage rectangles shared with the blocks' regions | 1, 2 | stayed in strict legalisation for over 40 minutes, stopped |
| e1 | 0069082 | stage rectangles reserved, the chain's loop by hierarchy names | 1, 2, 3 | lowest 9,473, 7,659 and 7,253 at passes 11 to 13, then rising; stopped at passes 15 and 16 |
| e2 | 0069082 | e1 with the engine's region extended over rows 47 to 57 from column 39 | 1 | legalised to 540,479 of HPWL (e1: 474,414), annealing stalled for 25 minutes, stopped |
| seeds | a3bb90f | as committed at a3bb90f (e1's) | 1, 2, 3, 4 | lowest 7,645, 7,351, 8,223 and 7,553 at passes 13 and 14, then rising; stopped at passes 16 to 18, so `make seeds` reports no summary for any seed |
| f1 | a3bb90f | the collector's band moved below row 46, rows 47 to 57 | 1 | lowest 4,946 at pass 15, 6,911 at pass 23, stopped |

## Where the overuse lies

Router2's congestion table, summed over blocks of 16 by 16 tiles (rows of
the table are y, so EBR row 22 is in the second row and row 46 in the
third):

```
e1, seed 3, pass 16, total 15,658
        x 0    16    32    48    64    80    96   112
y  0:      0     0    38    24   171   190    88     0
y 16:     30    40   298   368  1163  1574  1095   188
y 32:    210   322  1225  2090  2349  1880  1015    96
y 48:      0     8   170   362   400   216    32     0
f1, seed 1, pass 16, total 9,941
y  0:      6     2    27    14   250   287   102     2
y 16:     54    98   226   200  1312  1644  1141    48
y 32:    132   224   504   992  1042   649   254    16
y 48:      0     0   173   208   218    56     6     4
```

By net, the chain's hops lead (`engine.packet_from`, 3,156 in e1 and 1,952
in f1), then each bank's RAM output, raw entry, write-register shift and
first decode stage (`ram_data`, `rd_entry`, `fill_next`, `group_low_next`),
each about 500 to 1,200. The star of the earlier engine put the overuse in
the left half of the engine's region, next to its control centre. The chain
moved it onto the banks themselves. Banks 4 to 7 sit on the engine region's
lower edge at EBR row 46, with fabric only above them, and in e1 the
collector's band (rows 36 to 58) shared those rows too. The engine's own
run out of context found the same split ("Lookup engine with the bank chain
out of context").

Moving the collector's band below row 46 (f1) halved the overuse in rows 32
to 47 and lowered router2's lowest count by about a third against the
seeds runs of the same netlist, but the overuse over banks 2 and 3 along
row 22, under the upper shell and the SDRAM controller, stayed, and
routing did not converge. The committed floorplan takes f1's band.
Extending the engine's region below row 46 instead (e2) spoiled
legalisation.

The cause is the engine's wire demand along its two EBR rows, which the
floorplan cannot spread: every hop carries 352 bits of packet and 93 of
token along the row, through the fabric that the bank's own 360-bit RAM
outputs, raw register and decoders already fill. What would lower it is in
the engine: a hop narrower than the key (the key sent ahead in two or
three beats, which the engine's record found to place badly in ten), the
key register folded into the chain register it copies, or banks 4 to 7
given fabric on both sides of row 46.

## Estimates after placement

| Clock | Target | seeds 1 to 4 (a3bb90f) | f1 | fourth record, run c (routed, a459d33) |
|---|---|---|---|---|
| core_clk | 90 | 85.18, 84.29, 84.73, 80.33 | 98.74 | 49.49 |
| rx_sclk | 150 | 87.66, 91.12, 91.64, 89.61 | 89.61 | 113.52 |
| sdram_ctrl_clk | 125 | 178.00, 175.72, 186.22, 215.10 | 205.17 | 172.98 |
| tx_sclk | 150 | 233.48, 237.93, 251.64, 221.29 | 224.67 | 179.50 |

These are nextpnr's estimates before routing, not routed figures. The core
clock's estimate rose from about 50 MHz routed to 80 to 99 MHz placed with
the registered boundaries. The receive clock's estimate is set by two paths
that cross the device on the 6.7 ns rx clock. A placement of seed 1
(`--no-route`) puts the register block's 360 rx-clock flops (the rx event
counters and their snapshot) at columns 105 to 122, rows 2 to 20, while the
receiver's rx flops lie at columns 2 to 38, rows 47 to 87. And the rx reset
synchronizer's output flop, which synthesis names after clock_reset's net
`rx_reset` instead of after the synchronizer's instance, fell into the
upper shell (column 112, row 12) between the synchronizer and the reset
stage in the lower shell. The first needs the rx counters beside the
receiver or a registered relay between, which has not been made. For the
second, synthesis now keeps the reset synchronizers as modules (c2193da),
and a placement of that netlist (seed 1, placement only) puts all three
flops of each rx synchronizer in the lower shell, next to the receiver.
That placement estimated 72.04 MHz for the rx clock and 96.38 MHz for the
core clock. A placement-only run prints no path, so it is not confirmed
that the register block's counters set the rx figure.

The placement picture (`runs/pnr-a-fifth-placement.png`, seed 1 of the
seeds runs' netlist and floorplan, placement only) shows the engine (light
green) over the whole upper half, the collector (blue) spread over rows 36
to 55, the hash region (magenta) in the lower right and the receiver (cyan)
in the lower left, with the upper shell's blocks in the top-right corner.

## Variant B placed beside A

With the floorplan of 87e5eac (f1's band), seed 1, both variants were
placed without routing (`--no-route`) from the netlists of the same RTL
(A from a3bb90f, B from the CI clone of 753432a), to see whether B fits the
shell and regions that A uses. B placed, with 61% of the LUT sites, 57% of
the flip-flops and 157 of 208 EBRs, but legalisation moved its cells much
further than A's (704,794 of HPWL after legalising against A's 516,666,
with a legalisation delta of 199,512 against 66,098), because B's hash
region is fuller in flip-flops and its 32 message RAMs still have no sites
(design review B2).

| Estimate after placement | A | B |
|---|---|---|
| core_clk (90) | 98.74 | 86.30 |
| rx_sclk (150) | 89.61 | 88.14 |
| sdram_ctrl_clk (125) | 205.17 | 205.17 |
| tx_sclk (150) | 224.67 | 190.01 |

The shell-lock check on the two placements compared 288 fixed shell cells
and found every one on the same site in both. Its other 64 differences are
cells left outside their regions by placement (34 in A, 30 in B), which the
pre-route region step moves inside and which this placement-only run did
not reach. No routed image of B exists.

## What was not run

No run routed, so there is no routed timing, hold check, crossing check,
region check of a routed image, shell-lock comparison of A and B, or
bitstream of these netlists. Variant B was placed once without routing.
Only one seed ran with f1's floorplan. The runs were stopped by hand once router2 had climbed
for several passes; none was left to run for hours. The cell moves of the
pre-route region step were not counted.
