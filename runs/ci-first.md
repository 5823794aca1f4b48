# First complete CI run

We ran `.ci/run` in a fresh clone of the repository at commit 93ec4f9, the
first with the top level and every unit, with `CI=true`, on
the shared development machine while other place-and-route and simulation
jobs ran beside it (load average about 37 on 15 cores). The run took 37 min
9 s wall time, so the step times below are longer than CI will see on an
idle machine, and the twenty-minute aim was missed here.

| Step | Result | Time |
|---|---|---|
| lint (Verilator `-Wall`, A and B) | passed | 10 s |
| test (`tests/run.sh ci`) | failed, 99 passed and 3 failed | 1,268 s |
| synth (A and B side by side, pin check, `--pack-only`) | passed | 782 s |
| pin-probe | passed | 18 s |
| faults | failed, 1 caught, 2 not judged, 1 listed as equivalent | 151 s |

```
failed: unit-entry-code engine-A-full_rate top-A-256-r02_tx_reset_mid_frame
99 passed, 3 failed
fault 3: not judged, its check fails without the fault
fault 4: not judged, its check fails without the fault
3 passed, 2 failed
```

The three failing tests belong to other units. `unit-entry-code` does not
build, because its testbench connects a port of the cache bank that the
engine has since turned into a variable. `top-A-256-r02_tx_reset_mid_frame`
shows results shifted by one frame after a tx reset (frame f1 received with
sequence 1000), and `engine-A-full_rate` has one failing check of 258.

The two RTL faults of the table name the whole unit suite as their check,
so the broken `unit-entry-code` makes the suite fail on the clean tree, and
the runner refuses to judge them. That is the intended behaviour, since a
check that fails without the fault proves nothing, but it means the fault
step stays red until the unit suite is green. In an earlier run by hand,
when the suite still passed, rows 3 and 4 were both caught, by the B and A
hash-lane testbenches. That run copied the live working tree, and
`unit-entry-code` failed in the planted copies only, because another
engineer's edit landed between the clean copy and the planted ones. The
runner now copies every tree from one commit.

Row 2 (`snapshot_ack_last` power-up value in the SPI register unit) was
missed by the unit suite in the first run. Its power-up value only gates a
snapshot in the first cycle, when the synchronized acknowledge is still
zero, so the fault is equivalent. It stays in the table with that note, and
row 4 was drawn in its place.

Synthesis and packing of both variants passed, with the pin check on the
real top. The short top-level run built and passed for variant B as well.

## Fault step after the unit suite was repaired

Once the entry-code testbench followed the cache bank's new read latency,
we ran `tests/faults/run.sh` again on commit afcf5c8, with every copy taken
from that commit. The unit suite passed on the clean copy, and each planted
fault was caught by the testbench of its own unit:

```
fault 1: caught by 'make pin-probe'            (check_pins: rx_clk: IO_TYPE LVCMOS25, planned LVDS)
fault 2: listed as equivalent
fault 3: caught by 'bash tests/run.sh unit'    (failed: unit-hash-B-256)
fault 4: caught by 'bash tests/run.sh unit'    (failed: unit-hash-A-256)
faults: 3 caught, 0 missed
```

The whole `.ci/run` was not repeated after that, so its total time on the
current tree is not known.

## Second complete run

`.ci/run` in a fresh clone of commit 182c177, at lower priority on the same
loaded machine, passed every step in 25 min 40 s:

| Step | Result | Time |
|---|---|---|
| lint | passed | 33 s |
| test | passed | 604 s |
| synth | passed | 417 s |
| pin-probe (now two seeds and the shell-lock comparison) | passed | 52 s |
| faults | passed, 3 caught, 1 listed as equivalent | 432 s |

```
5 passed, 0 failed
```

That is still above the twenty minutes CI aims at, and an idle machine was
not available to measure the real figure.
