# Out-of-context runs of the BLAKE2s lane and the variant B hash region

These runs time one `blake2s_lane` (`PAYLOAD_BYTES` 4096) alone and try the
eight-lane `hash_region` of variant B in the floorplan's hash rectangle. The
settings, commands and 120 MHz target are those of the SHA-256 lane's record:
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context --freq 120
--placer static --router router2` on seeds 1 to 4, and
`make unit UNIT=hash_region REGION=hash VARIANT=B` for the region.

## Results

The lane alone, Fmax after routing in MHz:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUTs | RAM LUTs | FFs |
|---|---|---|---|---|---|---|---|
| first lane (45b7535) | 92.69 | 87.24 | | | 4,265 | 256 | 1,896 |
| message read a cycle ahead, one carry chain in stage 1 | 118.18 | 110.05 | 113.02 | 97.61 | 4,235 | 256 | 2,027 |
| entry decided a cycle ahead (6d378be) | 123.96 | 125.82 | 126.81 | 118.68 | 4,262 | 256 | 2,036 |
| last set-up known a cycle ahead | 131.30 | 124.27 | 131.29 | 132.82 | 4,254 | 256 | 2,043 |

LUTs are `TRELLIS_COMB` as nextpnr counts them, and include the 256 that the
128 distributed RAM cells (16 x 4) occupy. Seeds 3 and 4 of the first lane
were not run.

The region was synthesized at 34,111 LUTs and 16,288 flip-flops. The hash
rectangle holds 26,048 LUTs, so the eight lanes need 131% of it, and the
static placer had not legalized the placement (65% overlap) when we stopped
it. Variant B does not fit a region sized from the main specification's
estimate of about 2,400 LUTs a lane. The lane has since been rebuilt, and
the last section places the rebuilt region in its rectangle.

## First lane: the message read in the stage

The first lane read its message word from distributed RAM inside stage 1 and
added `a + b + m` with two carry chains in series. The RAM's address bit for
the block parity fanned out to every RAM cell of the lane.

```
clk-to-q  0.40  0.40 s1_block_TRELLIS_FF_Q.Q
routing   4.07  4.47 s1_block[0] (59,47) -> (37,56)
logic     0.18  4.64 g_message[1].message.0.0_DO_1_LUT4_B_Z_LUT4_Z.F
...
ERROR: Max frequency for clock 'clk': 92.69 MHz (FAIL at 120.00 MHz)
```

The word is now read in the stage 2 cycle before it is needed and
registered, and `a + b + m` goes through a carry-save stage and one carry
chain. Yosys then took the registered read for a block RAM (four DP16KD a
lane), so the RAM carries `ram_style = "distributed"` to keep it in LUTs, as
the specification's design of variant B and its EBR budget assume.

## Second step: the set-up select

With the message path fixed, the worst path ran from the slot bookkeeping
through the entry decision into the set-up select, which switches all 512
state bits of stage 1 between the round and the next block's state.

```
routing   3.89  7.94 s1_valid_LUT4_A_Z_LUT4_D_Z[2] (81,50) -> (71,60)
ERROR: Max frequency for clock 'clk': 110.05 MHz (FAIL at 120.00 MHz)
```

Entry is now decided a cycle ahead and the select is registered with one copy
per G unit. Seed 4 then missed 120 MHz by 1.1%, on the enable of the digest
register.

```
clk-to-q  0.40  0.40 s1_final_TRELLIS_FF_Q.Q
...
logic     0.18  5.06 digest_TRELLIS_FF_Q_CE_LUT4_Z.F
routing   3.37  8.43 digest_TRELLIS_FF_Q_CE (81,56) -> (80,69)
ERROR: Max frequency for clock 'clk': 118.68 MHz (FAIL at 120.00 MHz)
```

A chunk's last set-up is now known a cycle ahead and the enable has a copy
per word, and a redundant term left the stage 2 shuffle select. All four
seeds then pass, the slowest at 124.27 MHz.

## Where the LUTs go

We removed one feature at a time from a copy of the lane and synthesized it,
to see which parts exceed the estimate (Yosys LUT4 counts, 3,106 for the
whole lane):

| Removed | LUT4 saved | Other cells saved |
|---|---|---|
| word shuffle at the end of each step | 636 | |
| message RAM and its read multiplexers | 356 | 128 DPR16X4 (256 LUTs) |
| release path into the digest register | 250 | |

The shuffle and the message RAM are parts of the specified structure (four G
units on columns, four read ports), and the release path is needed by the
interface. A region that holds B at the specification's 80% fill needs about
34,100 / 0.8 = 42,600 LUTs, or 5,330 logic tiles. Moving the message blocks
into block RAM would save about 610 LUTs a lane at the cost of 32 EBRs. Both
change the architecture and are left open.

## Not checked

The region was not placed, so nothing is known of B's timing in it. Hold
time was not reviewed. The lane's function was checked in simulation against
Python's `hashlib`, with 64-, 128-, 256- and 4,096-byte chunks, release
frames, stalled digests, random start gaps and a reset in mid-chunk in
Icarus, and through the eight-lane region with 128-byte chunks. A run with
stalled digests also passed in Verilator.

## Moving rows and message words in block RAM

The lane was then rebuilt in three steps (4aafb4c, e6e3df7, 9c996ea). The
rows of the state move by fixed amounts at step ends instead of the whole
state turning, so each state bit has one 2:1 select. A block's set-up runs
through the pipeline as a feed-forward half and a load half. The message
words sit in one DP16KD per G unit, `a + m` is added on the way into
stage 1, and row `d` is held rotated for its next stage 1. Yosys gives 1,996
LUT4 and 223 carry cells a lane. The block takes 84 cycles instead of 82.

We placed the eight-lane region in its rectangle, X 39 to 124 and Y 47 to
93, which holds 3,784 logic tiles (30,272 LUTs and as many flip-flops) and
the 72 EBR sites of rows 70 and 82 from column 40 on. The first two rows of
the table were run with the flow's `make unit` target (`UNIT=hash_region
REGION=hash UNIT_MHZ=120 VARIANT=B`), one seed at a time. The later rows
used the same nextpnr command line (`--out-of-context --freq 120 --placer
static --router router2`, `flow/region_only.py` with `REGION` hash) on a
netlist made by the flow's synthesis commands (`read_slang`, `hierarchy`,
`synth_ecp5 -nowidelut`) from the package, the lane and the region file
alone.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUTs | FFs | EBRs |
|---|---|---|---|---|---|---|---|
| moving rows, message words in block RAM (9c996ea) | 119.35 | 118.13 | 121.18 | 125.05 | 20,198 | 16,680 | 32 |
| read address carried ahead, new `b` for the next unit computed in stage 2 | 89.82 | 116.75 | | | 19,034 | 16,912 | 32 |
| read address carried ahead only | 118.60 | | | | 20,061 | 16,944 | 32 |
| row 2 with control copies per byte | stopped | 81.77 | | | 19,123 | 17,488 | 32 |
| row 4 with the entry wait registered | 103.36 | | | | 19,128 | 17,504 | 32 |
| read address carried ahead, control copies per byte, entry wait registered (24bb64e) | 131.48 | 117.22 | 111.16 | 114.57 | 20,137 | 17,632 | 32 |
| row 6 without the copies per byte (not committed) | 123.76 | 113.87 | 107.18 | 118.91 | 20,066 | 16,960 | 32 |

Fmax after routing in MHz. LUTs are `TRELLIS_COMB` as nextpnr counts them,
carry cells included. Seed 1 of the fourth row was stopped in routing at
iteration 68 with 2,641 overused wires and rising. Seeds left blank were not
run, because the next row replaced that RTL.

### Fill

Variant B now fits its region. The committed lane (24bb64e) takes 20,137
LUTs (67% of 30,272), 17,632 flip-flops (58%) and 32 of the 72 EBR sites,
against the 80% the region was sized for. Variant A's region takes 19,637
LUTs and 11,240 flip-flops and no EBR (record of the SHA-256 lane). In every
run the 32 RAMs went to rows 70 and 82, 18 to 24 of them in row 70. Yosys
counts 15,915 LUT4, 1,778 CCU2C and 17,632 flip-flops for the region (1,989,
222 and 2,204 a lane).

The whole of B, synthesized with `make synth VARIANT=B`, has 157 DP16KD (engine 87, receiver 32, hash
region 32, SDRAM controller 4, result framer 2), A to 125. The floorplan fixes
the sites of the shell's and the engine's 125 by name before placement in
both variants, so B's RAMs can only take free sites and the shell's fixed
cells stay where A has them. It gives the hash region no sites, so in the
full device its RAMs may also land on the ten sites left in rows 22 and 46.

### Paths

The first row failed on two kinds of path. On seeds 1 and 4 the message
read address was decoded from the current step through seven LUT levels:

```
clk-to-q  0.40  0.40 g_lane[1].u_lane.s1_step_TRELLIS_FF_Q_6.Q
routing   1.77  2.17 g_lane[1].u_lane.finish_ahead_LUT4_Z_D[0] (47,86) -> (56,67)
...
logic     0.18  8.26 g_lane[1].u_lane.next_address_LUT4_Z_15.F
routing   0.12  8.38 g_lane[1].u_lane.next_address[5] (58,71) -> (58,71)
ERROR: Max frequency for clock 'clk': 119.35 MHz (FAIL at 120.00 MHz)
```

On seeds 2 and 3 the path ran from `s2_d` through the `c + d` chain, the
XOR into `b` and the select that moves row `b`:

```
routing   3.49  3.88 g_lane[7].u_lane.s2_d[44] (43,61) -> (44,59)
...
routing   2.11  6.69 g_lane[7].u_lane.c_round[47] (45,59) -> (45,56)
logic     0.18  6.87 g_lane[7].u_lane.s1_b_TRELLIS_FF_Q_DI_LUT4_Z_7_D_LUT4_Z.F
routing   1.30  8.17 g_lane[7].u_lane.s1_b_TRELLIS_FF_Q_DI_LUT4_Z_7_D[2] (45,56) -> (40,55)
ERROR: Max frequency for clock 'clk': 118.13 MHz (FAIL at 120.00 MHz)
```

The step two halves ahead and its word indices now travel with the chunk in
registers, so the address register is loaded through one LUT. For `b` we
first let unit u compute the new `b` of unit u + 1 from that unit's `c`,
which leaves one LUT after the chain and saved 1,150 LUT4. The router did
not cope. On the worst seeds it needed 129 and 153 iterations, against 48 to
72 otherwise, and the `c` outputs that feed the next unit straight after
their chain were routed 4 to 8 ns over two to four tiles:

```
routing   7.84 11.93 g_lane[1].u_lane.c_round[19] (74,73) -> (70,75)
ERROR: Max frequency for clock 'clk': 81.77 MHz (FAIL at 120.00 MHz)
```

All five runs with this change failed, three of them on these nets and one
stopped in routing, with and without the fixes below, so it was dropped. Two more paths showed up on the way. One copy per G
unit of the row `a` select was routed 5.43 ns across 13 tiles to the select
ahead of the `a + m` adder (116.75 MHz), so the stage controls now have one
copy per byte. The entry decision was five LUT levels from the slot
bookkeeping to the control copies (118.60 MHz), so whether a slot may enter
is now registered a cycle late, which delays entry by one cycle.

With all three (24bb64e), seed 1 reaches 131.48 MHz and is limited by the
loader's bookkeeping. Seeds 2 to 4 fail on the `b` path as before, at 111.16
to 117.22 MHz, and on seed 3 most of it is routing across EBR row 70:

```
routing   3.40  3.80 g_lane[0].u_lane.s2_d[52] (109,71) -> (106,69)
...
routing   2.87  8.70 g_lane[0].u_lane.s1_b_TRELLIS_FF_Q_11_DI_LUT4_Z_6_D[2] (107,68) -> (101,68)
ERROR: Max frequency for clock 'clk': 111.16 MHz (FAIL at 120.00 MHz)
```

To see whether the copies per byte earn their 672 flip-flops, we also ran
the committed RTL without them (last row). Seed 3 then failed on a copy per
G unit of the half select, routed 7.32 ns to the select of row `b`, so the
copies stay:

```
clk-to-q  0.40  0.40 g_lane[4].u_lane.half2_copy_TRELLIS_FF_Q.Q
routing   7.32  7.71 g_lane[4].u_lane.half2_copy[0] (48,88) -> (50,85)
ERROR: Max frequency for clock 'clk': 107.18 MHz (FAIL at 120.00 MHz)
```

| Worst path | 9c996ea | 24bb64e | without copies |
|---|---|---|---|
| message read address | seeds 1 and 4 | none | none |
| `c + d`, XOR and row `b` select | seeds 2 and 3 | seeds 2, 3 and 4 | seeds 2 and 4 |
| control copy per G unit | | | seed 3 |
| loader bookkeeping | | seed 1 | seed 1 |

The committed lane meets 120 MHz on one seed of four (9c996ea met it on
two), and its slowest seed stays 23% above the 90 MHz core clock. On these
four seeds it is no faster than 9c996ea. With the address path gone, every
failing seed fails on the `b` path, between 111.16 and 118.91 MHz over the
last two rows, and there the seed moves the result more than the changes
did. Most of those paths is routing (6.6 to 8.1 ns of 8.5 to 9.0 ns on the
committed lane), as in the SHA-256 region. The next step is to keep row `b` in place and move rows `a`,
`c` and `d` instead, so that only one LUT follows the `c + d` chain and every
move starts from a register. A floorplan that keeps each lane on one side of
EBR row 70 would help too. Neither was tried.

### Not checked

These are unit runs without the rest of the device, and hold time was not
reviewed. B has not been placed in the full device, so the RAM sites and the
shell-lock comparison with A are argued from the floorplan's tables and the
synthesized netlist, not checked on routed images. The function of the
committed lane was checked with the hash region test against the model at
256 and 4,096 bytes (58 passed, 0 failed each), with all 40 top-level B
scenarios at 256 bytes (`VARIANT=B tests/run.sh top`, 41 passed with the
build), and in a single-lane Icarus bench (not in the tree) at 64, 128, 256
and 4,096 bytes with releases, stalled digests, a reset in mid-chunk and
random starts and back-pressure. That bench also found no read and write of
one RAM word in the same cycle while a chunk was in stage 2. The region's
gate-level netlist at 256 bytes (Yosys's `synth_ecp5 -nowidelut`, written
out as Verilog, on the DP16KD model of the test tree) passed the hash region
test, 58 passed and 0 failed, with no planted fault run to show that this
check can fail. No top-level run at 4,096 bytes and no top-level run in
Icarus was made with the committed lane.

## Staging read port registered

The staging RAMs now drive `rd_data` from their output register, and the
lane drives `rd_addr` from a flop, so a word comes back two core cycles
after its address. The loader therefore writes the message RAM from count 3
to 18 instead of 1 to 16, a block takes 19 cycles instead of 17, and a
release copies its fingerprint in 9 cycles instead of 7. The pipeline is not
touched. We first also took the word into a 64-bit register at the lane's
input, so that the loader's write data would leave a flop too, and the
loader wrote from count 4 to 19.

Both forms ran with `make unit UNIT=hash_region REGION=hash UNIT_MHZ=120
VARIANT=B`, seeds 1 to 4 side by side, each in a clean export of the tree.
The first row is the committed lane of the section above.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUTs | FFs | router2 passes | wire length after placement |
|---|---|---|---|---|---|---|---|---|
| before (24bb64e) | 131.48 | 117.22 | 111.16 | 114.57 | 20,137 | 17,632 | 55 to 107 | 168,000 to 175,000 |
| with a register at the lane's input | 93.66 | 93.90 | 98.37 | stopped | 20,094 | 18,224 | 107 to 129 | 180,000 to 189,000 |
| registered port, committed | 123.70 | 106.71 | 109.52 | 108.03 | 20,133 | 17,712 | 64 to 82 | 167,000 to 175,000 |

With the input register the region routed badly. router2 needed 107 to 129
passes, the routed Fmax fell 40 to 50 MHz below the placement's estimate
(143.86 MHz placed on seed 1), and seed 4 still had 3,785 overused wires
after 56 passes when we stopped it. The worst paths lay in three different
parts of the lane, each with one net routed far beyond its distance:

```
routing   5.44  5.83 g_lane[2].u_lane.s1_b[45] (116,76) -> (115,68)
routing   4.21  7.40 g_lane[0].u_lane.enter (41,86) -> (44,85)
routing   7.74  8.14 g_lane[6].u_lane.half2_copy[5] (47,49) -> (49,52)
```

In these unit runs `rd_data` is a port that nextpnr leaves unrouted, so the
register adds 512 routed nets and 592 flip-flops that the other two forms do
not have, and the placement's wire length grew by about 7%. Part of that
cost would be paid in the full device anyway, where the port's nets are
routed in every form. We did not keep the register, because the output
register of the block RAM already starts the long wire at a flop and only
the loader's byte select (one LUT) follows it.

The committed form meets 120 MHz on seed 1 only, as before, and every seed
fails on the `c + d` chain into the select of row `b`, as in the section
above, with one net of 3.0 to 5.8 ns:

```
routing   5.82  8.13 g_lane[0].u_lane.c_round[97] (47,57) -> (49,55)
ERROR: Max frequency for clock 'clk': 106.71 MHz (FAIL at 120.00 MHz)
routing   3.75  8.96 g_lane[5].u_lane.s1_b_..._C[2] (121,68) -> (121,72)
ERROR: Max frequency for clock 'clk': 108.03 MHz (FAIL at 120.00 MHz)
```

The logic of that path did not change, and the flop count grew by 80 (the
address registers), so we read the lower figures on seeds 2 to 4 as the
seed-to-seed spread this region has shown before, not as a cost of the
change. Four seeds cannot show that, and we ran no more for B.

The hash region test passes at 256 and 4,096 bytes (58 passed, 0 failed)
with a staging model of two read cycles, and fails with a model of one or
of three cycles (16 and 18 of 58 checks failed). The loader's counts were measured in a
single-lane bench: `free_valid` 84 B - 123 cycles, the digest 84 B + 26
(5,253 and 5,402 at 4,096 bytes), one cycle more when the chunk waits for its
phase.

On a clean export of ffa9846, which holds this change, `tests/run.sh unit`
gave 13 passed and 0 failed (the staging test in both forms included),
`VARIANT=A` and `VARIANT=B tests/run.sh top` 41 passed and 0 failed each,
and `make lint` was clean. The full-rate scenario with 4,096-byte chunks
(`VARIANT=B PAYLOAD_BYTES=4096 tests/run.sh top
tests/cases/full_rate.yaml`) passed its 270 checks at 1.000 of the pacing
limit, with a worst latency of 65.8 us against 65.7 us before and 63.6 us on average. A chunk's
digest now comes two core cycles (22 ns) later (84 B + 26 against 84 B + 24
from an idle lane), which moves the rounded worst figure. A block still
takes 84 cycles.

Not checked: the read path from the staging RAM to the loader is not part
of these runs, and no full-size run was made with it, so its routed delay in
the device is unknown. Hold time was not reviewed, and the lane was not
placed alone.
