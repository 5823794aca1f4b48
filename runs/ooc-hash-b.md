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
estimate of about 2,400 LUTs a lane.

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
