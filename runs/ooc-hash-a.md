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
