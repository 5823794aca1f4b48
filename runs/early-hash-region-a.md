# Early run: variant A hash region alone in its floorplan region

Before the top level existed we placed and routed the variant A hash region
(`hash_region` with eight `sha256_lane`, `PAYLOAD_BYTES` 4096, RTL as of the
commit that added the SHA-256 lane) out of context, with every cell confined
to the floorplan's hash rectangle, X 51 to 124 and Y 47 to 93 (3,256 logic
tiles). The command was `make unit UNIT=hash_region REGION=hash UNIT_MHZ=120`
with seed 1 and the static placer. We wanted the fill of the region, the run
time, and a first look at the lane's critical path in a packed region.

| Figure | Value |
|---|---|
| LUTs (TRELLIS_COMB) | 18,693 (72% of the region's 26,048) |
| Flip-flops | 9,248 (35% of the region) |
| Fmax after placement | 112.87 MHz |
| Fmax after routing | 96.47 MHz |
| Target of the run | 120 MHz (90 MHz plus a third) |
| Wall time, peak memory | 8 min 56 s (SA refinement 339 s, routing 69 s), 1.3 GB |

```
Info: SA placement time 339.13s
Info: Router2 time 66.28s
Info: Max frequency for clock 'clk': 112.87 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 96.47 MHz (FAIL at 120.00 MHz)
```

![placement](early-hash-region-a.png)

The region holds the eight lanes at 72% of its LUTs, under the 80% the
specification sizes it for, and each lane took a compact patch (picture
above, one colour a lane). The run missed its 120 MHz target and met 90 MHz
by 7%, which is less than the third that a unit run should keep for the full
device. The critical path runs from the lane's `feed_forward` register
through four LUT levels into the carry chain of `a_next`, with 2.79 ns of
routing on its first net. That path belongs to the lane's own timing work, and later RTL
has already changed the lane, so this figure is not the lane's current one.

For the flow we learned that one region of this size takes about nine
minutes, so the full device (about 49,000 LUTs) will take well over half an
hour a seed, and four seeds must run side by side. Nothing here was tuned.
