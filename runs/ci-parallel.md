# CI with its steps side by side

CI ran its five steps one after another and took 31 to 32 minutes in clean
clones of ffa9846 and 7696087 (tests 817 and 859 s, synthesis of both
variants 401 and 473 s, planted faults 474 and 426 s). The test suite
already spreads its scenarios over the cores, but synthesis and the planted
faults use one core each for most of their time, so the machine sat mostly
idle while they ran. `.ci/run` now starts every step at once: lint, the test
suite, synthesis of each variant with its own checks after it, the pin
probe, and the planted faults. The fault runner in turn runs every clean
check and every planted copy side by side (`JOBS=4` for each Verilator
build). Steps other than the test suite run at `nice 10`, because the test
suite is the longest and should keep the cores it asks for. Each step's
time is printed.

## Run of 48643ff

`env -i HOME=/tmp/ci-home PATH=$PATH CI=true bash -c 'cd CLONE && time bash
.ci/run'` in a fresh clone of 48643ff, which ran lint first and the rest
side by side, without `nice`, and had the engine's fanout check after
synthesis of A. Other engineers' place-and-route runs, unit runs and
simulations shared the machine, with a load average of 37 to 55 on 15 cores
through the whole run, so every step took two to four times as long as on
the machine alone.

| Step | Result | Time |
|---|---|---|
| lint | passed | 152 s |
| test | failed, 86 passed and 5 failed | 2,291 s |
| synth A (synthesis, pin check, packing) | passed | 1,392 s |
| fanout A | failed, `reset_local[6]` drives 50 loads | 10 s |
| synth B | passed | 1,938 s |
| pin probe | passed | 145 s |
| faults | passed, 3 caught and 0 missed | 708 s |
| total | 5 passed, 2 failed | 40 min 43 s |

The five failing tests and the fanout check belong to RTL that landed in
main during this work (the reset stages and the engine's bank chain), not to
the flow: `stub` and `receive-A-256-build` do not build because the
testbench probes reset nets that the stand-in and the receive-path top do
not have, `top-A-256-full_rate` fails 5 checks, and `v3_paced_releases`
fails 16 checks in A and 17 in B.

The test suite is the critical path. Under this load it alone took 38
minutes, against 14 minutes in the earlier clean-clone runs, so the total
says little about the twenty-minute aim. Run by themselves earlier the same
day, synthesis took 5 min 47 s (A) and 7 min 28 s (B) at a load average of
up to 28, and the fault runner 8 min 4 s at 40 to 55, all shorter than the
test suite, so CI should take about as long as the test suite. That has not
been measured, because the machine was never idle during this work.

## Run of 54f54ef

The same command in a fresh clone of 54f54ef, which runs lint beside the
rest, every step but the test suite at `nice 10`, and the boundary checks of
both variants and the engine's fanout check after synthesis. The known-miss
rows for those three checks landed after this run, so here they count as
failures. The load average from other engineers' jobs was 15 to 30.

| Step | Result | Time |
|---|---|---|
| lint | passed | 342 s |
| test | failed, 112 passed and 3 failed | 2,104 s |
| synth A | passed | 2,345 s |
| boundaries A | failed, `res_valid` | 6 s |
| fanout A | failed, `reset_local[6]` at 51 loads | 3 s |
| synth B | passed | 2,495 s |
| boundaries B | failed, `res_valid` and `hash_rst` | 7 s |
| pin probe | passed | 836 s |
| faults | passed, 3 caught and 0 missed | 1,903 s |
| total | 5 passed, 4 failed | 41 min 43 s |

At `nice 10` on a machine that other jobs kept busy, synthesis and the
planted faults got little processor time and outlasted the test suite, so
the lower priority only helps when CI has the machine to itself, as it does
after a session ends. The three failing tests are `top-A-256-full_rate` and
`v3_paced_releases` in A and B, from RTL outside the flow. CI near twenty
minutes is therefore still unmeasured.
