# Fourth full-size place and route of variant A

Until now the full device routed only without its floorplan regions (run a
of "Third full-size place and route of variant A"). With the regions,
router2 levelled off between about 6,000 and 19,000 overused wires. These
runs find the cause and route variant A with the engine, the hash lanes and
the shell in their regions.

Runs a to k place the netlist of a459d33 (variant A, `PAYLOAD_BYTES` 4096,
39,826 LUT4, 37,240 flip-flops after synthesis), and the later runs the
netlists named, with `--placer static --router router2` unless named, on a
machine shared with out-of-context runs and tests (load average 3 to 30 on
15 cores). Runs a to f and i to k ran the
nextpnr command of `make pnr` by hand with `--router2-heatmap`, which only
writes the congestion tables, and the floorplan named. Runs g and h are
`make pnr VARIANT=A` in clean exports of c66c155, whose RTL is that of
a459d33, run h with the floorplan change named.

| Run | Floorplan | Seed | Result |
|---|---|---|---|
| a | as a459d33 (engine region of 65ecd62, collector in the lower shell) | 1 | 16,754 overused wires after 6 passes, stopped |
| b | engine region the whole upper half, collector in the lower shell | 1 | 17,242 after 6 passes, stopped |
| c | engine region the whole upper half, collector band (97d1fa7) | 1 | routed in 137 passes |
| d | as c | 3 | 11 to 55 overused wires from pass 100 to 420, stopped |
| e | as c | 2 | 2 overused wires at pass 258, stopped |
| f | engine region as a459d33, collector band | 1 | fell to 321 at pass 40, then rose to 1,181 at pass 76, stopped |
| g | c66c155 (as c, cells moved back into their regions, receive resets with the receiver) | 1 | fell to 29 at pass 319, rose to 4,274 at pass 471, stopped |
| h | as g, tag and count RAMs one site apart | 2 | 543 at pass 30, 6,759 at pass 59, stopped |
| i, j, k | as g, collector band from column 39 | 1, 2, 3 | 3,649, 2,832 and 2,644 at pass 15 (run c: 1,046), stopped |
| l to z3 | later netlists, see "The current engine at full size" | | did not route |

## Cause: the digest nets met on the lower shell's edge

The collector takes 256 bits of digest from each of the eight lanes and
sends the engine its requests. As part of the receiver it was confined to
the lower shell, columns 2 to 38 of rows 47 to 93, while the lanes fill the
hash region to its right. Router2's congestion table of run a after pass 4
shows the overuse where these 2,076 digest nets reach the lower shell's
edge. Summed over 16 by 16 tiles (overuse per block, after pass 4):

```
run a (collector in the lower shell), total 45,810
           x 0    16    32    48    64    80    96   112
y 48:     309   373  4990  1680  1139   678   405   140
y 64:     746   536  5676  1671   852   591   350   145
run c (collector band), total 32,287
y 48:     122   172   982   925  1036   726   552   233
y 64:     303   875  1216   753   505   504   503   259
```

The engine's own region was not the limit. Giving the engine the whole
upper half (run b) left routing as it was in run a. The collector's band,
rows 36 to 58 across the whole width, is shared with the engine above and
the hash region and lower shell below, so the placer can put each digest
multiplexer next to its lanes and each request register next to the
engine. With it, routing fell about twice as fast and converged:

| Pass | a | b | c | d | f |
|---|---|---|---|---|---|
| 4 | 22,501 | 22,807 | 16,023 | 15,951 | 16,530 |
| 6 | 16,754 | 17,242 | 7,942 | 8,362 | 8,467 |
| 10 | - | - | 3,030 | 3,284 | 3,235 |
| 30 | - | - | 160 | - | 431 |
| last | 16,754 (6) | 17,242 (6) | 0 (137) | 50 (420) | 1,181 (76) |

The earlier collector region of d2485c4 (columns 40 to 85 of rows 35 to
45) was narrow and sat on the engine's banks 4 to 7, which we take to be
why it made routing worse. Run f keeps the old engine region with the band and
diverged after pass 40, so both changes of 97d1fa7 are kept. Runs d and e
show that seed 1's convergence is narrow: the last overused wires in runs
d and e lay in columns 1 to 34 of rows 36 to 47, where the engine's tag,
count and write-back RAMs sit at the left end of EBR row 46 and the engine's
control logic gathers round them. The nets there were the engine's own
(recency positions, first-hit flags, tag and count RAM data). Spreading the
tag and count RAMs towards the edge (run h) and keeping the collector out of
that corner (runs i to k) both made routing worse, and run g, which differs
from run c in 186 cells moved back into their regions and in the receive
resets, diverged after 319 passes. Router2 can thus fall to a few dozen
overused wires and then climb again, so a run counts only when it ends with
none.

## Run c: routed with regions

Placement took 508 s of annealing after the static placer, router2 714 s,
and the whole run 26 min 26 s at 2.53 GB.

```
Info:     iter=1 wires=984351 overused=75702 overuse=92175 archfail=NA
Info:     iter=10 wires=1068266 overused=3030 overuse=3036 archfail=NA
Info:     iter=50 wires=1080682 overused=38 overuse=38 archfail=NA
Info:     iter=137 wires=1082098 overused=0 overuse=0 archfail=0
Info: Router2 time 713.70s
```

| Clock | Target MHz | Routed MHz | Setup slack ns | Result |
|---|---|---|---|---|
| clk_25m | 25.00 | 294.90 | 36.609 | met |
| core_clk | 90.00 | 49.49 | -9.094 | missed |
| rx_sclk | 150.01 | 113.52 | -2.143 | missed |
| sdram_ctrl_clk | 125.00 | 172.98 | 2.219 | met |
| tx_sclk | 150.01 | 179.50 | 1.095 | met |
| rx_eclk, tx_eclk, sdram_out_clk | | | | I/O cells only |

nextpnr reported no hold violation. `ecppack --compress` packed the image
into 1,437,641 bytes, which shows that the image is complete and nothing
more, since its timing fails.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 49,637 | 83,640 | 59% |
| Flip-flops | 37,156 | 83,640 | 44% |
| Distributed RAM write ports | 405 | 10,455 | 4% |
| EBRs | 125 | 208 | 60% |
| PLLs | 3 | 4 | 75% |

```
floorplan: region      tiles    LUTs  LUT%     FFs  FF%  carry  tile sets  slice sets  FF tiles  tile%
floorplan: sdram         400    1085   34%     701  22%    262         26          72       106    26%
floorplan: upper_shell   361    1197   41%    1115  39%    364         23          64       156    43%
floorplan: engine       5043   19589   49%   19978  50%    830        105         263      2548    51%
floorplan: lower_shell  1628    4455   34%    2899  22%    932         38         142       398    24%
floorplan: hash         3784   19658   65%   11264  37%   4656         67         386      1429    38%
floorplan: collector    2583    3601   17%    1191   6%    292         11          27       151     6%
```

The engine's and collector's fills count against regions that they share
with other blocks, so the percentages are of each rectangle alone.

The core clock's path runs from the engine's state through its queue-room
and free-slot logic to `index_ready`, whose LUT the placer put next to the
upper shell at (107,16) because the port also leaves the engine, back to
the engine's request write and through the request's kind into an entry
register. Nine LUT levels carry 18.4 ns of routing:

```
clk-to-q  0.40  0.40 Source engine.state_TRELLIS_FF_Q_3.Q
routing   4.21 10.73 Net engine.any_free_q_..._Z[3] (29,28) -> (107,16)
routing   4.65 15.56 Net index_ready (107,16) -> (19,36)
routing   2.67 18.41 Net engine.request_write (19,36) -> (10,49)
setup     0.00 20.20 Sink engine.entry_state_TRELLIS_FF_Q_16.DI
1.84 ns logic, 18.37 ns routing
```

The receive clock's path is the synchronized core reset, from the clock
and reset block in the upper shell at (117,21) to the deframer at (25,57),
8.13 ns of routing. c66c155 moves the receive clock's reset synchronizers
into the receiver's region.

`scripts/check_crossings.py` found 577 crossing endpoints, none missing
from the crossing list, and 47 errors. The descriptor FIFO's 102 bound
misses of run a are gone with the receiver in its region. 46 errors are the
rx counter snapshot into the core-side capture registers (worst 13.85 ns
against 11.111 ns), and one is the SDRAM read data from the pins, which the
check does not follow through the I/O registers.

The region check of `scripts/check_shell_lock.py`, run on this image alone,
found 184 of 87,138 regioned cells outside their regions, 180 of them LUTs,
170 within four tiles of an edge and none more than 34 tiles away. The floorplan
and the check give each cell the same region (the assignment rebuilt from
the routed image matched the one the floorplan made for every cell), so
these are cells that nextpnr's placement did not hold to their regions.
c66c155 adds a pre-route step that moves each such cell to the nearest free
legal site inside its region.

![Placement of run c, with regions](pnr-a-fourth-regions.png)

## Names and regions

The floorplan takes a cell's block from its name, and synthesis names many
LUTs and flip-flops after a neighbouring net. In this netlist the register
block's hold-off and status flip-flops carry names of the collector, and
counters of the register block carry names of the engine's events, so they
were placed in the collector band and the engine's region. The crossing
check's counter-snapshot misses run into such cells. Taking the block from
the synthesized cell's own hierarchy would be more faithful, and has not
been done.

## The current engine at full size

Between these runs the engine's wide controls got copies of at most 48 loads
each and its result leaves as six 64-bit words (9db11a8, 9bf1bc8), the SDRAM
controller's readies became flip-flops (14ef327), and the staging read port
was registered at both ends (ffa9846). These netlists were placed with the
floorplan of c66c155. None of them routed. Router2 fell to its lowest count
near pass 20 and then climbed, while run c of a459d33 kept falling:

| Run | Netlist | Seed | Pass 10 | Pass 20 | Pass 30 | Last |
|---|---|---|---|---|---|---|
| c | a459d33 | 1 | 3,030 | 441 | 160 | 0 (137) |
| l | 9db11a8 | 1 | 5,104 | 3,193 | - | 7,844 (28) |
| m | 9db11a8 | 2 | 4,865 | 2,784 | 9,283 | 9,283 (30) |
| n | 9db11a8 | 3 | 4,529 | 2,427 | 5,682 | 6,608 (31) |
| q | ffa9846 | 1 | 3,343 | 1,188 | 1,748 | 9,784 (43) |
| r | ffa9846 | 2 | 3,205 | 1,671 | 3,242 | 10,060 (38) |
| s | ffa9846 | 3 | 3,309 | 1,166 | 1,659 | 4,524 (38) |
| t | ffa9846 | 4 | 3,710 | 1,719 | 3,580 | 6,181 (34) |
| u | ffa9846 | 5 | 3,336 | 1,349 | 2,024 | 4,996 (37) |

The placement estimates of the core clock rose from 44 to 47 MHz (a459d33)
to 63 to 65 MHz (9db11a8) and 54 to 56 MHz (ffa9846). Router2's congestion
table of run r after pass 30 puts the overuse in the left half of the
engine's region, columns 24 to 72 of rows 8 to 47, on the engine's result
and commit nets (first-hit block copies, reorder buffer read entries,
install flags, result load and word select, bank 1's write register). In
run c these nets had few overused wires. The result's word multiplexer,
which the result framer's shift register used to do in the upper shell, now
sits with them in the engine's crowded middle. Two runs with nextpnr's
analytic placer at a maximum density of 0.7 (runs o and p, netlists of
9db11a8 and a459d33) started with twice the overuse of the static placer
(19,900 after 7 passes) and were stopped.

Runs v to y take the netlist of ffa9846 with the engine, the result framer
and the top level of a459d33, so that only the shell changes remain
(netlist of 39,802 LUT4 and 37,373 flip-flops). They fall as run c did to
pass 30 and then climb as well, so the shell changes and the pre-route step
are not the whole cause, and the margin of run c was small:

| Run | Seed | Pre-route step | Pass 10 | Pass 20 | Pass 30 | Last |
|---|---|---|---|---|---|---|
| v | 1 | yes | 3,017 | 631 | 320 | 3,321 (67) |
| w | 2 | yes | 3,303 | 930 | 721 | 2,700 (46) |
| x | 3 | yes | 2,876 | 630 | 276 | 35 at pass 100, 1,128 (189) |
| y | 1 | no | 3,117 | 880 | 469 | 811 (47) |

Their placement estimates of the core clock were 57.9 to 59.6 MHz, against
44 to 47 MHz for a459d33, from the registered SDRAM handshakes and the
receive resets next to the receiver.

Runs z1 to z3 (netlist of ffa9846, seeds 1 to 3) gave the engine the top of
the lower shell as well, columns 2 to 38 of rows 47 to 58, next to the
crowded left half. Their annealing, which took about 8 minutes in the other
runs, had not got past its fifth report after 30 minutes, and they were
stopped unrouted.

## What was not run

Of 28 runs with regions, only run c routed, so the netlist of the current
commit has no routed image, no routed clock figures and no crossing check.
The crossing check's SDRAM read-data row, a timed image, variant B at full
size and the shell-lock comparison of A and B were not run. Runs l to y ran
on a machine with load averages of 3 to 30.
