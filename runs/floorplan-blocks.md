# Floorplan by hierarchy, with reset stages and the bank chain

With synthesis by block, every cell's name starts with its instance path, so
the floorplan assigns regions by that prefix alone. Two things were added
for the block boundaries: a shell rectangle of two by two tiles for each of
the thirteen reset stages at the edge of the region it feeds, and the
engine's block RAMs laid out as a loop for the bank chain (centre RAMs at
the west end, banks 0 to 3 east along EBR row 22, banks 4 to 7 back west
along row 46).

## A placement that never left strict legalisation

The first full-size placement with the stage rectangles (netlist of
3fe1355, seed 1, static placer) finished its analytic iterations and then
printed `Strict legalising 59243 cells...` and nothing more for over 50
minutes (31 minutes of processor time under a load average near 40), where
earlier runs of the same size finished that step. In nextpnr's static
placer a cell is searched for at random sites around its spot until it
fits, with no limit, and a cell may only displace cells that belong to no
cluster. The stage rectangles lay inside the engine's, the collector's and
the other blocks' regions, so the blocks' LUT and flip-flop pairs, which
are clusters and are legalised first, could take every tile of a
rectangle. A stage's flip-flops have their own clock and reset, which a
tile cannot share with other flip-flops, so they had no legal site left.

Every other region now leaves the 52 tiles of the stage rectangles out
(nextpnr has no holes in a rectangle, so each region is built from one tile
and then bel by bel). With the netlist of 8f1df4d, the same seed and this
floorplan, strict legalisation of 58,851 cells took about ten minutes, and
the pre-route step found 32 cells outside their regions, moved all 32
inside and left none.

| Region | Tiles | LUTs | LUT % | FFs | FF % |
|---|---|---|---|---|---|
| sdram | 388 | 924 | 30% | 769 | 25% |
| upper shell | 497 | 3,088 | 78% | 2,433 | 61% |
| engine | 5,007 | 19,929 | 50% | 20,924 | 52% |
| lower shell | 1,616 | 4,590 | 36% | 2,961 | 23% |
| hash | 3,780 | 19,977 | 66% | 12,016 | 40% |
| collector | 2,567 | 1,316 | 6% | 1,198 | 6% |
| each reset stage | 4 | 0 | 0% | 2 | 6% |

Only one cluster still had cells of two regions, against about 630 when
cells were named after neighbouring nets.

Routing of that placement (router2) did not converge. The overused wires
fell from 78,436 in the first pass to 9,111 in pass 12, then climbed again
to 13,211 in pass 20, where we stopped it, about fifty minutes after
routing began. Where the overuse lies was not examined, and no timing or
region check of a routed full-size image came out of this run.

| Router2 pass | 1 | 4 | 8 | 12 | 14 | 16 | 18 | 20 |
|---|---|---|---|---|---|---|---|---|
| Overused wires | 78,436 | 21,871 | 10,832 | 9,111 | 9,154 | 10,417 | 11,858 | 13,211 |

## Checks on routed images

The pin probe, which carries the shell's instance names, routed on seeds 1
and 2 with the new names and floorplan, met timing and passed the
shell-lock comparison and the region check (397 cells in regions, none
outside, 110 fixed shell cells equal).

The crossing check now treats an I/O cell with an input register or input
gearing as the capture point of its pad. On the routed image of d77903a
(no regions, from the earlier full-size runs) it found the 32 SDRAM data
inputs and the 12 receive pins as crossings from pins into their I/O
cells, and with the two new rows of the crossing list the error that the
SDRAM read data was not found went away (153 errors left, all bound
misses of the descriptor FIFO and the counter snapshot on that old image).
