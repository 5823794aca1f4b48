# Congestion in the variant B hash region

Variant B's hash region needed 64 to 107 router2 passes in its unit runs,
and with the digest links one seed stopped converging. These runs find where
the overuse lies, try to move it out of the lane, and place the region's
block RAMs on fixed sites (design review B2). Every run is the unit
target's nextpnr command (`--out-of-context --freq 120 --placer static
--router router2`, `flow/region_only.py` with `REGION` hash) with
`--router2-heatmap` added, one seed to a process, on netlists made by the
flow's synthesis script. "Before" is main at 4e75303 with the netlist of
`make unit`, which is also the lane as landed. The row `b` netlist was
synthesized from the package, the lane, the sender and the region file
alone. `make unit UNIT=hash_region REGION=hash VARIANT=B UNIT_SEEDS="1 2"`
on the row `b` RTL made the same netlist and gave the same placements,
passes and Fmax on both seeds.

## Cause

Router2 writes the overuse of every net and tile at each pass. Grouping the
nets by name, the `c + d` chain of stage 2 and the nets around it carried
most of it, and after pass 20 the chain outputs alone held a quarter to a
third of what was left:

| Net group (seed 1, before) | Pass 10 | Pass 30 |
|---|---|---|
| all | 3,352 | 130 |
| `c_round` (chain outputs) | 463 (13.8%) | 48 (36.9%) |
| `s2_d` (chain inputs) | 316 (9.4%) | 11 (8.5%) |
| `s1_b` and the LUTs ahead of it | 484 (14.4%) | 30 (23.1%) |

Each `c_round` bit fed the XOR of row `b` in its own unit and, through the
select that moved row `b` one unit at every step end, the same XOR in the
neighbouring unit, with the rotations by 7 and 12 spreading the loads over
the word. Both worst paths were this chain, with most of the cycle in
routing and one net looping back into its own tile:

```
routing  3.48  3.88 Net g_lane[3].u_lane.s2_d[4] (43,86) -> (44,85)
routing  2.86  8.10 Net g_lane[3].u_lane.c_round[30] (48,85) -> (48,85)
routing  1.29  9.57 Net g_lane[3].u_lane.s1_b_TRELLIS_FF_Q_15_DI_LUT4_Z_5_D[2] (48,85) -> (52,85)
ERROR: Max frequency for clock 'clk': 101.37 MHz (FAIL at 120.00 MHz)
```

## Row `b` kept in its unit

We kept row `b` in its unit. Rows `a`, `c` and `d` move instead, and each
move starts at a register: `a` ahead of the `a + m` adder (3:1), `c` between
`s1_c` and `s2_c` (3:1) and `d` between `s2_d` and `s1_d` (2:1). Every round
then starts with the state in place, unit `u` works on G number `u` in a
column step and `4 + (u + 3) mod 4` in a diagonal step, and the load half's
constants and the feed-forward's `c` word follow the new moves (hash
specification, "Rows of the state", would change to match). The `c + d`
chain then feeds one LUT in its own unit and a flip-flop. The region grew by
973 LUTs (two levels for the 3:1 selects of `a` and `c`, less the select of
`b`) and 128 flip-flops. It passed the hash region test at 256 and 4,096
bytes (107 and 116 passed, 0 failed) and `tests/run.sh ci` (115 passed, 0
failed, `JOBS=2`).

## Results

Fmax after routing in MHz against 120, with router2's passes and its
overused wires at passes 10, 20 and 30.

| RTL | Seed | Fmax | Passes | Overused 10 / 20 / 30 | Worst path |
|---|---|---|---|---|---|
| before (4e75303) | 1 | 101.37 | 75 | 1,664 / 246 / 65 | `c + d`, XOR, row `b` select |
| before | 2 | 109.65 | 84 | 1,423 / 193 / 54 | `c + d`, XOR, row `b` select |
| row `b` fixed | 1 | 116.01 | 69 | 1,409 / 176 / 39 | loader bookkeeping, 7 levels |
| row `b` fixed | 2 | 110.52 | 73 | 1,734 / 227 / 69 | `s1_b`, `a + b`, XOR into `d` |
| row `b` fixed | 3 | 110.01 | 67 | 1,534 / 212 / 62 | `c + d` into the XOR of `b` |

| Region | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|
| before | 20,691 | 18,128 | 32 |
| row `b` fixed | 21,664 | 18,256 | 32 |

With row `b` in place no net group held more than 13% of the overuse left
at pass 30, and `c_round` fell from 13.8% to 5.2% of it at pass 10. The
target was still not met. What remains is placement density at the west
edge of the rectangle: in every run with free sites, before and after, most
of the overuse after pass 20 lay in
columns 42 to 53. The static placer filled 76% to 88% of the LUT sites of
columns 39 to 47, more than in any other band of six columns (59% to 82%),
and every failing path above lies in columns 40 to 52. The datapath paths
there are single carry chains with one LUT on either side, and 6.9 to 7.8
ns of each path is routing:

```
routing  2.92  3.31 Net g_lane[5].u_lane.s2_d[64] (43,67) -> (46,66)
routing  4.74  8.79 Net g_lane[5].u_lane.c_round[68] (46,66) -> (48,67)
ERROR: Max frequency for clock 'clk': 110.01 MHz (FAIL at 120.00 MHz)
```

## Message RAM sites

The floorplan now fixes the 32 message RAMs, lanes 0 to 3 on row 70 and
lanes 4 to 7 on row 82, four sites each in the middle of a quarter of the
row from column 46 to 116 (design review B2). With `UNIT_INSTANCE=hash_region`
the unit run takes the same sites, and the placer then puts each lane
around its RAMs, in boxes of about 17 columns by 19 rows. The unit runs
above leave the RAMs free inside the rectangle. With the landed lane and
sites, router2 needed fewer passes but the region was no faster, and with
row `b` in its unit it routed worse:

| RTL, sites | Seed 1 | Seed 2 |
|---|---|---|
| before, free | 101.37 (75 passes) | 109.65 (84 passes) |
| before, quarters as landed | 101.41 (57 passes) | 103.85 (67 passes) |
| before, quarters one EBR column further west | 35 overused at pass 386, stopped | 97.19 (98 passes) |
| row `b` fixed, free | 116.01 (69 passes) | 110.52 (73 passes) |
| row `b` fixed, quarters as landed | 442 overused at pass 161, stopped | 106.20 (92 passes) |
| row `b` fixed, three tiers | 6,231 overused at pass 23 and rising, stopped | 111.19 (76 passes) |

With the landed lane and sites, both seeds failed on the `c + d` chain and
the select of row `b`, in lanes 3 and 6, away from the west edge, with 8.1
and 8.2 ns of routing:

```
routing  4.29  7.44 Net g_lane[3].u_lane.c_round[21] (112,55) -> (112,56)
routing  1.94  9.56 Net g_lane[3].u_lane.s1_b_TRELLIS_FF_Q_7_DI_LUT4_Z_2_C_LUT4_D_Z_LUT4_Z_6_D[1] (112,56) -> (121,56)
ERROR: Max frequency for clock 'clk': 101.41 MHz (FAIL at 120.00 MHz)
```

The three-tier layout copied what the placer chose with free sites (three
lanes above row 70, two across it, three around row 82). In the other runs
with sites the worst lane was again a west lane. Their seed 2 runs failed
on the stage 1 chain of lane 4 (8.39 ns of routing) with the sites one
column further west, and with row `b` in place on the stage 1 chain of lane
0 (7.60 ns) with quarters and on a load control into the set-reset of
`s2_d` in lane 0 (8.13 ns) with tiers. The floorplan keeps the quarters,
which is the simpler rule.

## Full-size placement

We placed the whole of each variant with the floorplan's sites, seed 1,
with `make pnr`'s nextpnr command and `--no-route` in place of the
pre-route step. A (4e75303) legalised in about three minutes and B with the
lane of 4e75303 in about five. B with row `b` kept in its unit stayed in
strict legalisation for 64 minutes on seed 1 (with the sites one column
further west) and 11 minutes on seed 2, when we stopped both. The floorplan's fill report gives the hash
rectangle 20,678 LUTs (68%) with the landed lane and 21,670 (72%) with row
`b` in place, with the same control sets, so we take the 992 extra LUTs as
the cause. Row `b` therefore stays out of the design.

In B's placement all 32 message RAMs sit on their sites, and the other EBRs
on theirs, in rows 22 and 46 (engine, SDRAM controller, framer) and the
first 16 columns of rows 70 and 82 (staging). `check_shell_lock.py` on the
placed images of A and B compared 288 fixed shell cells and found none on
another site. It also listed 28 cells of A and 6 of B outside their regions,
which is what placement leaves before `flow/region_fix.py` runs as the
pre-route step, and no routed image was made. `make pin-probe` with the new
floorplan passed its timing and its shell-lock comparison (110 fixed shell
cells, 0 differences).

## Tried and dropped

With row `b` in its unit, we also removed the pipeline hold, whose clock enable loads about 1,900
flip-flops a lane (15,232 endpoints, 2,538 of them routed over 3 ns): a
finished chunk that found the digest register full would stay in its slot
with its feed-forward off until the register was free. It passed the hash
region test at 256 and 4,096 bytes, but seed 1 stopped converging (2,519
overused wires at pass 94 and rising), and seed 2 and both runs with fixed
sites stayed in strict legalisation for over ten minutes, so it was not
kept.

## Not run

- Seeds 3 and 4 of the landed lane, and seed 4 with row `b` in its unit.
- Variant A's region. A has no hash RAMs, so the new sites do not touch
  it, and `digest_sender` and the region files are unchanged.
- A full-size placement with the engine's new EBR layout (banks as strips
  across rows 22 and 46), which landed after these runs. Its tables share
  no site with the hash RAMs, and `make pin-probe` passed again on it.
- A full-size route of either variant, so the shell-lock comparison of
  routed images and the region check after the pre-route step were not run
  with the new sites.
- Hold time was not reviewed.
