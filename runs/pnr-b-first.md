# Variant B at full size: strict legalisation and the hash region's set/reset nets

Variant B had not got through the static placer's strict legalisation since
the cache banks became strips. These runs looked for the cause, found one in
the hash region's flip-flop set/reset nets, and got B through legalisation
with a synthesis change that was not kept, because B then did not route.
B has still not routed at full size.

Every run is variant B (`PAYLOAD_BYTES` 4096, the full clear) on the RTL of
6be693b, with the nextpnr command of `make pnr` run by hand with
`--router2-heatmap` added, in clean exports with the floorplan of 20b63ea
unless the table says otherwise. "Stuck" means the log stayed at `Strict
legalising 58,758 cells` (58,899 for the t runs) for the time given, after
which the run was stopped.

| Run | Change | Seeds | Result |
|---|---|---|---|
| jB3, jB4, jB1, jB6, jB8 | none | 3, 4, 1, 6, 8 | stuck 10 to 14 minutes |
| hB2, hB4 | hash region also over columns 31 to 38, rows 59 to 93 | 2, 4 | stuck over 20 minutes |
| uB2, uB4 | the upper shell's rectangle kept from every other region | 2, 4 | stuck over 15 minutes |
| wB2, wB4 | hash region over the whole lower half (columns 2 to 124) | 2, 4 | stuck over 20 minutes |
| sB2, sB4 | every synchronous set/reset of the hash region mapped to logic except the region reset | 2, 4 | legalised on both; sB2 lowest 24,252 overused wires at pass 8, passes of several minutes, stopped; sB4 in annealing refinement, stopped |
| tB2, tB3, tB4 | as s, but the chaining value's loads (`s2_h`) and the d rows (`s2_d`) keep theirs | 2, 3, 4 | stuck over 17 minutes |
| vB2, vB3, vB4 | as s, but `s2_h` keeps its own | 2, 3, 4 | legalised on all three; vB3 lowest 30,000 at pass 7, stopped; vB2 and vB4 in annealing refinement for over 10 minutes, stopped |

Neither a hash region over the whole lower half (w) nor an upper shell kept
for its own cells (u) helped, so the cause lay in the hash region's own
cells and not in its size or in a shell region.

## Cause

Every flip-flop of an ECP5 logic tile shares one clock and one set/reset
net. The floorplan's fill report counts the distinct pairs a region needs
("tile sets"): B's hash region needs 258, against 106 for A's. Almost all of
them are synchronous loads of constants that synthesis maps to the
flip-flops' set/reset input, each with its own net made in logic:

| Group | Flip-flops a net | Nets |
|---|---|---|
| `s2_c`, `s2_d` (the G units' c and d rows loaded with IV words, one net per byte) | 16 | 128 |
| `s2_h` (the chaining value loaded with h_init at a chunk's first block) | 64 | 32 |
| stage steps, addresses, the digest sender's count and beat | 1 to 38 | 87 |
| the region reset, `hash_rst` | 1,648 in all | a few |

The strict legaliser places a LUT and the flip-flop on its output as one
cluster and never rips a cluster up, so once the region's tiles are taken
by such pairs, each tile holding one set/reset net, a lone flip-flop of a
net that no free tile carries has no legal site, and the search for it has
no limit (our reading of nextpnr's source; the placer logs no cell).

## Trials

Mapping a group's set/reset to logic in front of a plain flip-flop removes
its nets. Done in `flow/synth.tcl` for variant B only, between
`synth_ecp5 -run :map_ffs` and the rest, with `dfflegalize` restricted to
the hash region's `$_SDFF*` cells less those on `rst` (and less `s2_h` or
`s2_d` in t and v):

| Run set | LUT4 (B) | Hash region LUTs | Tile sets | Legalised |
|---|---|---|---|---|
| as committed | 41,002 | 20,700 (69%) | 258 | no |
| t (keep `s2_h`, `s2_d`) | 41,446 | 21,146 (70%) | 163 | no |
| v (keep `s2_h`) | 42,326 | 22,026 (73%) | 35 | yes, 3 of 3 seeds |
| s (keep only the reset) | 44,335 | 24,033 (80%) | 3 | yes, 2 of 2 |

The `s2_c` loads cost almost nothing, because their LUT had a free input;
the `s2_d` loads follow an adder and `s2_h` already uses four inputs, so
each of their bits takes a LUT more.

Router2 then found B's hash region far over capacity. vB3's heat map at
pass 6 put the overuse in columns 32 to 63, rows 48 to 87, the west end of
the hash region, on the staging read data (`rd_data`, 3,885) that all
eight lanes read from the staging RAMs in columns 4 to 37, and on the
lanes' own state (`s2_h`, `s1_b`, `s2_d`, `s1_h`, `s1_c`). A's runs i5 and i11
had 7,366 and 6,813 overused wires at pass 6, B's vB3 32,103.

The change also broke the registered boundary of the hash region:
`make check-boundaries VARIANT=B` on v's netlist failed on `hash_rst`,
which now passed two LUTs into the digest sender's counter, whose reset had
been merged with another term. The check's failure is the reason given
there.

## Outcome

The flow keeps B's synthesis as committed, since the change gets B through
legalisation but not through routing and breaks a boundary. What B needs
is room or fewer wires at the west end of the hash region: the staging
reads of all eight lanes leave the staging RAMs at the west end, and lanes
0 and 4 sit beside them. Neither was tried here.

## Not run

- No B run routed, so B has no timing, crossing or region figure and the
  A/B shell-lock comparison with the strips was not made.
- The synthesis change was not run through the test suite or the gate-level
  test.
