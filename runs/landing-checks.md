# Landing checks

Before landing we ran CI from a fresh clone of commit 4539029, and the
full-length rate and latency runs, line coverage and the four-state run from
a clean export of commit aae2fbe, whose RTL and tests are the same. The
machine was shared with place-and-route runs (load average 8 to 40 on 15
cores), so the times are longer than on an idle machine.

## CI

`bash .ci/run` with `CI=true` and an empty HOME:

| Step | Result | Time |
|---|---|---|
| lint (A and B) | passed | 9 s |
| test (`tests/run.sh ci`) | passed, 91 passed and 0 failed | 580 s |
| synth, pin check and pack (A and B side by side) | passed | 470 s |
| pin probe and shell-lock check on it | passed | 48 s |
| faults | passed, 3 caught and 0 missed | 310 s |
| total | 5 passed, 0 failed | 23 min 37 s |

```
--- top-B-256-twins_in_flight passed
91 passed, 0 failed
faults: 3 caught, 0 missed
5 passed, 0 failed
```

Synthesis gave 41,000 LUT4, 37,086 flip-flops and 123 DP16KD for A, and
50,832 LUT4, 42,190 flip-flops and 123 DP16KD for B.

## Full-length rate and latency

`PAYLOAD_BYTES=4096 VARIANT=A bash tests/run.sh top tests/cases/full_rate.yaml`
and the same for B: 62 frames of 4,096 bytes at the controller's pacing
limit with every lookup missing and a few duplicates, through the real pins.

| Variant | Rate | Worst latency | Mean latency | Checks |
|---|---|---|---|---|
| A | 600 MB/s, 1.000 of the pacing limit | 53.5 us | 51.3 us | 270 passed, 0 failed |
| B | 600 MB/s, 1.000 of the pacing limit | 64.2 us | 62.0 us | 270 passed, 0 failed |

```
latency: 53.5 us at most, 51.3 us on average over 62 results
rate: 62 frames in 416.4 us, 600 MB/s, 1.000 of the pacing limit
```

A's simulation took 113 s of wall time for 937 us. Only this scenario ran at
full length. The rest of the `full` mode (every scenario at 4,096 bytes,
variant B's coverage and four-state run) was not run.

## Coverage and four-state run

`VARIANT=A bash tests/run.sh coverage` gave 97.1% of RTL lines (2,220 of
2,286) over every short scenario, against the 90% target. `bash tests/run.sh
four-state rtl` (Icarus, variant A) sampled every output pin 2,500 times
after reset and found none unknown (32,500 passed, 0 failed). Neither was run
for variant B, and no test ran on the synthesized netlist.
