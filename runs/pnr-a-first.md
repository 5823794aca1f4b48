# First full-size place and route of variant A

The netlist is variant A at `PAYLOAD_BYTES` 4096, synthesized by `make synth`
from a clean export of commit e262f74 (the first with the top level and every
unit). Both runs below used nextpnr-ecp5 0.11.1 with the static placer,
router2 and seed 1 on the shared machine, whose load average stayed between
30 and 40 on 15 cores, so the wall times are long.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 50,415 | 83,640 | 60% |
| Flip-flops | 25,995 | 83,640 | 31% |
| Distributed RAM write ports | 402 | 10,455 | 3% |
| EBRs | 123 | 208 | 59% |
| PLLs | 3 | 4 | 75% |

Per block from the synthesized netlist, with carry cells counted as two
LUTs and distributed RAM as three, the engine takes about 20,600 LUTs
(plan 17,000), the hash region 20,900 (plan 20,800), the receive link with
staging and collector 4,700 and the rest of the shell about 1,700.

## Floorplan: two changes before the run could place

The plan's engine region, the rows between the EBR rows 22 and 46, holds
21,648 LUTs, so the engine filled it to 95%. The static placer ran 1,185
iterations with the overlap stuck near 41% and a rising penalty, and was
stopped:

```
Info: overlap: COMB=41.7%, FF=18.2%, RAM=0.0%, MUL=0.0%
Info: iter=1185 steplen=1.846588 a=595.094238 penalty=[707.63, 707.63, 707.63, 707.63]
```

The engine's region now also takes rows 11 to 21 west of column 97 (68%
full), and the small upper-shell blocks (clocks and resets, registers,
result framer, return-link gearing) moved to the top-right corner next to
bank 2. With that, global placement converged, but strict legalisation
then ran for more than 20 minutes without finishing, with the hash region
at about 80% of its LUTs. We widened the hash region to column 39 (69%) and
narrowed the lower shell to columns 2 to 38 (36%), keeping the 32 staging
EBRs in columns 4 to 37 of rows 70 and 82. Both changes move the plan's
floorplan and must go through the design review.

## Results

Neither run finished in this session, so this record claims no timing
figure.

The run with the widened regions reached strict legalisation of 53,739
cells and stayed there for more than 20 minutes. Our guess was that the 402
distributed RAMs, which each need three free slices of one tile, run out of
room late in a dense region, so the floorplan now leaves distributed-RAM
clusters out of the regions. The run on that floorplan (commit 030bcb8)
reached strict legalisation again and had not finished it after 27 minutes,
when we stopped it, so the guess is not confirmed, and the cause of the
stall is open.

A second run with the fixed sites only (`FLOORPLAN_REGIONS=0`, PLLs, edge
clocks and EBRs locked, no rectangles) legalised within about eight
minutes, spent 938 s in SA refinement, and then did not converge in
routing. Router2's overuse fell for ten iterations and then grew again:

```
Info:     iter=1 wires=926549 overused=79811 overuse=99744 archfail=NA
Info:     iter=5 wires=1003907 overused=22310 overuse=23067 archfail=NA
Info:     iter=10 wires=1037003 overused=16521 overuse=16850 archfail=NA
Info:     iter=13 wires=1053496 overused=18973 overuse=19326 archfail=NA
Info:     iter=14 wires=1059600 overused=19395 overuse=19769 archfail=NA
```

We stopped it after iteration 14, 1 h 41 min after it started.

So the placement without regions does not relieve the congestion, which the
engine's and the hash region's own out-of-context records also report. The
next step is router2's congestion heat map (`--router2-heatmap`) on this
placement, to find which nets crowd where, before any more floorplan change.

## Not run

The three other seeds, variant B, the crossing check on a routed image, the
shell-lock comparison of A and B and the bitstream of the full design were
not run in this session. The crossing list was checked against the
synthesized variant A netlist instead (573 crossing endpoints, all matched
to the documented list), which finds every crossing but cannot check a
routed bound.
