# Out-of-context runs of the SHA-256 lane and the variant A hash region

These runs time one `sha256_lane` (`PAYLOAD_BYTES` 4096) alone, and the
eight-lane `hash_region` of variant A inside the floorplan's hash rectangle.
The target is 120 MHz, the 90 MHz core clock plus the third that the full
device is expected to take back. Every run used the flow's settings,
`--placer static --router router2`, except the first row of the first table,
which used nextpnr's default placer and router, and one region run with the
default placer that is named in the text.

The lane alone was synthesized with `synth_ecp5 -nowidelut` and placed with

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json lane.json \
    --freq 120 --seed N --placer static --router router2
```

for seeds 1 to 4 side by side. The region was run with
`make unit UNIT=hash_region REGION=hash UNIT_MHZ=120 SEED=N` (seeds 1 to 4),
which confines every cell to the rectangle X 51 to 124, Y 47 to 93.

## Results

The lane alone, Fmax after routing:

| RTL | Placer | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUTs | FFs |
|---|---|---|---|---|---|---|---|
| first lane (d2abdfc) | default | 133.90 | 125.45 | 128.72 | 130.77 | 2,337 | 1,156 |
| first lane (d2abdfc) | static | 102.09 | 104.34 | 93.91 | 101.75 | 2,337 | 1,156 |
| two-cycle feed-forward (d546349) | static | 118.26 | 135.17 | 124.12 | 123.15 | 2,476 | 1,216 |
| registered enables (6d378be) | static | 132.84 | 128.62 | 127.94 | 120.37 | 2,496 | 1,269 |
| per-byte flags on the p path (c7c1387) | static | 127.37 | 135.70 | 126.60 | 132.17 | 2,498 | 1,283 |
| two-stage K, registered slot decode (6511959) | static | 125.41 | 126.60 | 126.49 | 130.82 | 2,549 | 1,344 |
| K by table quarter (33d0353) | static | 122.12 | 132.29 | 126.50 | 126.12 | 2,456 | 1,409 |
| next d and h left in c and h (1a56349) | static | 136.28 | 133.80 | 126.20 | 133.58 | 2,455 | 1,405 |

The region, eight lanes in the hash rectangle, Fmax after routing:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUTs | FFs |
|---|---|---|---|---|---|---|
| first lane (early run of the region) | 96.47 | | | | 18,693 | 9,248 |
| two-cycle feed-forward (d546349) | 113.52 | 90.42 | 115.13 | 109.41 | 19,832 | 9,728 |
| registered enables (6d378be) | 111.28 | 117.47 | 107.04 | 119.23 | 19,932 | 10,152 |
| per-byte flags on the p path (c7c1387) | 103.25 | 116.47 | 109.48 | 115.15 | 19,934 | 10,264 |
| two-stage K, registered slot decode (6511959) | 104.03 | stopped | 82.52 | stopped | 20,298 | 10,752 |
| K by table quarter (33d0353) | 120.26 | 116.43 | 119.36 | 113.13 | 19,634 | 11,272 |
| next d and h left in c and h (1a56349) | 118.88 | 118.79 | 104.62 | 107.24 | 19,637 | 11,240 |

LUTs are `TRELLIS_COMB` as nextpnr counts them, carry cells included, and
the figures are in MHz.

## First lane: a gating flag in the round loop

The first lane computed the feed-forward through the round adders by gating
the round terms with one `feed_forward` register. That register fanned out to
every gated term, about 450 LUTs, and the static placer left 2.5 to 4.2 ns of
routing on that one net. The chaining value also had a multiplexer after the
carry chain, because release frames shift their fingerprint into it.

```
clk-to-q  0.40  0.40 feed_forward_TRELLIS_FF_Q.Q
routing   4.15  4.54 a_next_CCU2C_S0_B0_..._B[1] (89,16) -> (84,15)
...
logic     0.29  9.51 a_next_CCU2C_S1_7$CCU2_COMB1.F
routing   0.84 10.35 a_next[26] (91,13) -> (92,14)
logic     0.18 10.53 ..._LUT4_Z_58.F
ERROR: Max frequency for clock 'clk': 93.91 MHz (FAIL at 120.00 MHz)
```

Copying the flag per term helped less than expected (107 to 112 MHz alone),
because the copies still sat in the loop. We then took the feed-forward out
of the loop. It now has its own adder for every word, clears the state, and
passes the next block's `a` and `e` through `p_a` and `p_e`, so the round
that follows returns them unchanged. This costs one cycle a block (66
instead of 65), which is the specification's budget. Nothing but the carry
chain and four LUT levels is left between the `a` register and itself.

## Two-cycle feed-forward: the region's control paths

Alone, the lane then met 120 MHz on three seeds of four. In the region it
did not, and its worst paths had moved out of the round. They were the slot
counter's decode reaching the datapath (the index of `K`, the padding word
and the clock enable), the message schedule's four-term adder, and the
chaining-value select, one register per word fanning out to about 100 LUTs.

```
clk-to-q  0.40  0.40 g_lane[6].u_lane.slot_cycle_TRELLIS_FF_Q_1.Q
routing   2.82  3.22 ... (58,51) -> ...
routing   1.78  5.70 ... (73,49) -> (74,49)
routing   2.62  8.50 ...
routing   1.74 10.76 ... (115,49) -> ...
ERROR: Max frequency for clock 'clk': 90.42 MHz (FAIL at 120.00 MHz)
```

The fixes were registers, not logic. The clock enable is computed a cycle
ahead and copied twenty times, the index of `K` and the padding word are
registered a cycle ahead, three of the schedule's four terms are added a
cycle ahead, and the chaining-value select has one copy per byte.

## Registered enables and after: the region stays below its target

With the enables registered, the lane alone met 120 MHz on every seed, and it
has stayed at 120 to 136 MHz since. The region did not follow. Its worst
paths differ from seed to seed (the round loop itself, the load path into
`p_a` and `p_e`, the lookup of `K`, the enable copies' input), and each
failing path has one or two nets routed far longer than their distance:

```
clk-to-q  0.40  0.40 g_lane[7].u_lane.slot_cycle_TRELLIS_FF_Q_2.Q
routing   1.88  3.08 ... (53,62) -> ...
routing   5.02  8.28 ..._C_LUT4_C_Z[0] (57,62) -> (53,54)
ERROR: Max frequency for clock 'clk': 104.03 MHz (FAIL at 120.00 MHz)
```

The router needed 25 to 89 iterations to clear overused wires in the region
runs, and the region is 75% to 78% full in LUTs (19,634 to 20,298 of
26,048). We read this as congestion in a region filled close
to the specification's 80%, which detours single nets by several
nanoseconds, rather than as a path that logic changes can shorten.

One change made things worse. Splitting the lookup of `K` into two table
halves let the mapper build each half six LUT levels deep, and seed 3 of
that version fell to 82.52 MHz, below the core clock. The lookup now takes
the four table quarters by the index's low four bits, one LUT a bit, and
selects the quarter a cycle later. Seeds 2 and 4 of the version with halves
were stopped before routing, because the next version replaced it.

With the quarters, the region reached 113 to 120 MHz, and seed 1 passed
120 MHz. The worst paths of seeds 2 and 4 were then the load cycle's path
into `p_e`, through the chaining-value select, the select between the
chaining value and `g`, a carry-save stage, the adder and the feed-forward
select. The feed-forward cycle now leaves the next block's `d` and `h` in the
`c` and `h` registers, which the load cycle's zero round does not read, so
that path has one select fewer.

That change raised the lane alone to 126 to 136 MHz, but the region came out
at 105 to 119 MHz, no better than before. Its two worst seeds now fail in the
round loop itself, each on a first net routed 3.6 ns over two to six tiles:

```
clk-to-q  0.40  0.40 g_lane[1].u_lane.e_TRELLIS_FF_Q_29.Q
routing   3.57  3.97 g_lane[1].u_lane.e[2] (100,91) -> (102,92)
...
logic     0.33  9.44 g_lane[1].u_lane.a_next_CCU2C_S0$CCU2_COMB0.F
ERROR: Max frequency for clock 'clk': 104.62 MHz (FAIL at 120.00 MHz)
```

From run to run the region's Fmax moves by up to 15 MHz with the seed, more
than any of the last three changes moved it. On seed 1 of the version with
table halves, nextpnr's default placer (`--placer heap`, everything else
unchanged) gave 116.40 MHz where the static placer gave 104.03 MHz. That is
one run, not a comparison of the placers.

The region misses its 120 MHz target, at 105 to 119 MHz with the committed
RTL, and this stays open. It meets the 90 MHz core clock by 16% or more on
every seed of the committed RTL. The lane alone meets 120 MHz on every seed.

Two fixes are left to try: a lower fill for the hash region, or one
sub-rectangle per lane in the floorplan, and absorbing the last carry-save
stage of the round into the CCU2C's own LUTs, which would take one LUT level
out of the loop. The first is a floorplan change, and the second instantiates
CCU2C directly and needs a model for simulation.

## Not checked

These are unit runs without the rest of the design, so they say nothing of
the routing congestion or the clock skew of the full device. Hold time was
not reviewed here. The lane's function was checked in simulation against
Python's `hashlib`, with 64-, 128-, 256- and 4,096-byte chunks, release
frames, stalled digests, random start gaps and a reset in mid-chunk in
Icarus, and through the eight-lane region with 128-byte chunks. The cases
without a reset also ran in Verilator. The case with a reset did not pass
there, because the bench's handshake sampling races under Verilator's
scheduling, and the bench was not fixed.

## Widened region, and a feed-forward spread over four rounds

Since the runs above, the floorplan's hash rectangle has been widened to
X 39 to 124 (Y 47 to 93). We reran the committed lane in it and timed a
rework of the lane that spreads the feed-forward over the last four rounds.
The rework keeps one adder on `a` and one on `e`, holds the chaining value in
two shift registers of four words, drops the `d` and `h` registers, holds the
lane in cycle 65 instead of cycle 1 while a digest waits, and copies a
release frame's fingerprint in 12 cycles instead of 7. Every run used
`make unit UNIT=hash_region REGION=hash UNIT_MHZ=120 VARIANT=A SEED=N`, each
seed in a build folder of its own, and the "before" runs used a clean export
of the committed tree.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUTs | FFs | router2 passes |
|---|---|---|---|---|---|---|---|
| committed lane (d77903a) | 125.58 | 125.28 | 117.08 | 124.21 | 19,637 | 11,240 | 21 to 43 |
| rework as first written | 107.74 | 108.11 | 112.85 | | 14,826 | 11,016 | 32 to 55 |
| rework without the kept round nets | 106.94 | 108.31 | | | 14,146 | 11,016 | 37, 45 |
| rework, one `K` index for all quarters | 116.43 | 121.05 | | | 14,778 | 10,888 | 40, 54 |
| the same, `e`'s terms last in the `a` tree | 117.50 | 121.33 | 113.33 | | 14,789 | 10,888 | 45 to 78 |
| the same, copies of `a` and `e` for `b`, `f` and the adders | 99.98 | 99.18 | 107.68 | | 15,269 | 11,400 | 50 to 81 |
| one `K` index, round nets not kept | 115.07 | 117.73 | | | 14,083 | 10,888 | 41, 55 |
| one `K` index, `e` last, round nets not kept | 118.58 | | | | 13,997 | 10,888 | 37 |
| one `K` index, `e` last, one clear for each of `a` and `e` | 113.91 | 112.89 | | | 14,746 | 10,872 | 37, 46 |
| the same, round nets not kept | 114.23 | | | | 13,961 | 10,872 | 66 |
| committed lane, `e` last, round nets kept | 128.63 | 120.54 | | | 20,321 | 11,240 | 21, 22 |
| committed lane, `e` last | 127.60 | | | | 19,513 | 11,240 | 26 |

The lane alone, with the same flags and no region:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUTs | FFs |
|---|---|---|---|---|---|---|
| committed lane | 136.28 | 133.80 | 126.20 | 133.58 | 2,455 | 1,405 |
| rework as first written | 120.76 | 129.32 | 125.47 | 122.62 | 1,862 | 1,377 |
| one `K` index, `e` last, round nets not kept | 131.51 | 122.53 | 142.67 | 123.53 | 1,744 | 1,361 |

Figures in MHz after routing, LUTs and FFs as `TRELLIS_COMB` and
`TRELLIS_FF` in nextpnr's count. Seed 3 of the first rework row was a rerun
of the seed 1 netlist with router2's congestion maps written out.

In the wider rectangle the committed lane meets 120 MHz on seeds 1, 2 and 4,
which is the unit target, so the region's earlier miss (105 to 119 MHz) was
the narrow rectangle's. Seed 3 fails at 117.08 MHz in the round loop.

The rework takes 25% fewer LUTs, passes the hash region bench at 256 and
4,096 bytes with held digests (see below), and is slower in every form we
tried. As first written it gave 107.74 and 108.11 MHz, although placement
estimated 139.63 and 141.96 MHz:

```
clk-to-q  0.40  0.40 Source g_lane[1].u_lane.e_TRELLIS_FF_Q_21.Q
routing  2.90  3.29 Net g_lane[1].u_lane.e[27] (60,80) -> (56,80)
logic  0.18  3.47 Source g_lane[1].u_lane.a_tree1_LUT4_Z_24_C_LUT4_Z.F
...
ERROR: Max frequency for clock 'clk': 107.74 MHz (FAIL at 120.00 MHz)
```

router2's congestion map of the first pass named the cause of the worst
part. The rework had given each quarter of the `K` table its own copy of the
index, and those 16 nets a lane were the second most overused group
(4,775 wire uses, against 3,031 for the slot counter that the committed lane
uses there). With one index again the rework reached 116.43 and 121.05 MHz.

Nearly every critical path we read starts at `e` and runs through
`Sigma1(e)` or `Ch` and the carry-save stages into the adder of `a`, with
6.0 to 7.4 ns of routing in the rework against 5.3 to 6.1 ns in the
committed lane. Entering `e`'s terms last in the `a` tree leaves three LUT
levels from `e`, and the worst path then started at `a` instead, with no gain
(117.50, 121.33, 113.33 MHz). On the committed lane the same reordering moved
seed 1 up by 2 to 3 MHz and seed 2 down by 4.7 MHz, which is within the
spread between seeds, so we left it out. A netlist with the same logic as the
first rework and other register names gave 106.99 and 113.86 MHz, which shows
how far a seed's result moves for reasons other than the logic. Copies of `a`
and `e` for the loads that are not part of the round were worse, because
synthesis then mapped the clear of the round's own registers into a LUT in
front of their flip-flops, inside the loop.

The rework also clears each half of `a` and `e` from its own copy of the
clear flag. The adder's carry cells pair bits 15 and 16 in one slice, whose
two flip-flops share one reset, so bit 15 of `a` and of `e` lost its place
beside the adder in every lane (and in one lane seven bits of `e` did) and
took a route of about 0.7 ns to a flip-flop elsewhere. One clear a word put
them back, but the region did not get faster (113.91, 112.89 and
114.23 MHz), and its worst paths moved to the load cycle's path into `p_e`
and to `Maj`.

We read the rest as placement density. The static placer fills the tiles it
uses, so the rework's region took about 2,700 tiles against 3,400, with 4.0
flip-flops a tile against 3.3, since the shift stages of the chaining value
have no LUT of their own. Its first routing pass has fewer overused wires
(about 19,000 against 23,500), but router2 needed 32 to 81 passes against 21
to 43 to clear them, and the routed Fmax fell 12 to 39 MHz below the
placement estimate, against at most 6 MHz for the committed lane. Even alone
the rework is slower (120.76 to 129.32 MHz against 126.20 to 136.28 MHz).

The rework is therefore not committed, and the lane stays as it is. What it
would save, about 600 LUTs a lane, is not needed by variant A, whose region
is 65% full.

The hash region bench never held a digest long enough to reach the lane's
hold, so it passed (57 of 57) with the hold taken out of the rework. It now
leaves about one digest in four for 40 to 199 cycles and fails unless at least
one digest waits more than 70 cycles. With the hold taken out, 4 digests of
the 20 come out wrong. The committed lane and the rework pass it at 256 and
4,096 bytes, and so does the committed BLAKE2s lane.

Not checked: the rework was not run in the top-level testbench. Hold time
was not reviewed. We made no run with a lower fill or with one rectangle per
lane, and none of the full device.

## Staging read port registered

The staging RAMs now drive `rd_data` from their output register, and the
lane drives `rd_addr` from a flop, so a word comes back two core cycles
after its address. The lane decides its addresses three cycles ahead of the
words, from cycle 64 of the slot before, and moves on to the next block in
cycle 63 instead of 65. The digest hold moved from cycle 1 of the next slot
to cycle 64, where no word is on its way, an idle lane starts a chunk in
cycle 64 of an empty slot, and a release takes 9 cycles instead of 7. The
round loop, the schedule window and the feed-forward are not touched. We
first also took the word into a 64-bit register at the lane's input
(`staging_word`), with the addresses four cycles ahead and the hold in
cycle 63.

Every run used `make unit UNIT=hash_region REGION=hash UNIT_MHZ=120
VARIANT=A`, each form in a clean export of the tree. Because the first four
seeds of the committed form came out below those of the lane before, we also
ran seeds 5 to 8 of both, the lane before on the current tree, whose SHA-256
lane is that of d77903a.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | LUTs | FFs | router2 passes |
|---|---|---|---|---|---|---|---|---|---|---|---|
| before (d77903a) | 125.58 | 125.28 | 117.08 | 124.21 | 112.28 | 112.89 | 123.40 | 125.94 | 19,637 | 11,240 | 19 to 43 |
| with a register at the lane's input | 123.52 | 115.82 | 110.66 | 120.51 | | | | | 19,671 | 11,832 | 17 to 27 |
| registered port, committed | 118.37 | 123.64 | 126.47 | 107.52 | 119.18 | 123.30 | 122.68 | 123.67 | 19,707 | 11,320 | 19 to 47 |

Seeds 1 to 4 of the first row are those of the section above. Figures in
MHz after routing, LUTs and FFs as `TRELLIS_COMB` and `TRELLIS_FF` in
nextpnr's count.

Every failing seed of both new forms fails in the round loop, from `e`
through `Sigma1` or `Ch` and the carry-save stages into the adder of `a`,
which the change does not touch. The worst, seed 4 of the committed form,
spreads that path over 15 columns:

```
clk-to-q  0.40  0.40 g_lane[6].u_lane.e_TRELLIS_FF_Q_24.Q
routing   2.32  2.71 g_lane[6].u_lane.e[8] (51,57) -> (54,56)
routing   1.93  5.16 g_lane[6].u_lane.e_next_..._D[3] (54,56) -> (65,59)
routing   1.10  8.50 g_lane[6].u_lane.a_next_CCU2C_S1_14_B1 (66,56) -> (61,55)
ERROR: Max frequency for clock 'clk': 107.52 MHz (FAIL at 120.00 MHz)
```

Over the eight seeds both forms meet 120 MHz on five, with a mean of
120.6 MHz for the committed form and 120.8 MHz for the lane before. The
committed form's slowest seed is lower (107.52 against 112.28 MHz), and its
first four seeds alone looked worse than they are. We read the region as
unchanged within the seed-to-seed spread, which is larger than either
difference, and A stays where it was: 120 MHz on most seeds, and the 90 MHz
core clock with 19% or more to spare on every seed.

The input register did not help A and cost B much (record of the BLAKE2s
lane), so it is not used. In these unit runs `rd_data` and `rd_addr` are
ports that nextpnr leaves unrouted, so the runs say nothing of the read path
itself.

The hash region test passes at 256 and 4,096 bytes (58 passed, 0 failed)
with a staging model of two read cycles, and fails with a model of one or of
three cycles (16 and 18 of 58 checks failed). With the hold put back in
cycle 0 it fails too (3 digests wrong), so the bench reaches the hold. A
single-lane bench measured `free_valid` at 66 B - 45 cycles and the digest
at 66 (B + 1) + 7 from an idle lane, two cycles later than before, and
4,290 cycles from digest to digest for chunks back to back, as before.

The rework that spreads the feed-forward over four rounds (section above) was
not taken up again. It was slower in every form we ran, and it holds the lane
in cycle 65, where a staging word is now on its way.

On a clean export of ffa9846, which holds this change, `tests/run.sh unit`
gave 13 passed and 0 failed (the staging test in both forms included),
`VARIANT=A` and `VARIANT=B tests/run.sh top` 41 passed and 0 failed each,
and `make lint` was clean. The full-rate scenario with 4,096-byte chunks
(`VARIANT=A PAYLOAD_BYTES=4096 tests/run.sh top
tests/cases/full_rate.yaml`) passed its 270 checks at 1.000 of the pacing
limit, with a worst latency of 53.6 us against 53.5 us before and 51.5 us
on average. A lane that starts idle now gives its digest two core cycles
(22 ns) later, at 66 (B + 1) + 7 against 66 (B + 1) + 5, which moves the
rounded worst figure. Chunks back to back take as long as before.

Not checked: no full-size run was made with the registered port, so the
routed delay of the read path in the device is unknown. Hold time was not
reviewed, and the lane was not placed alone.
