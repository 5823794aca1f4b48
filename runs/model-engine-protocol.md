# Engine protocol models

Both Murphi models of the lookup engine protocol pass with Rumur v2025.02.02
on the 15-core development host, compiled with `cc -O2 -mcx16`. The target is
`make -C model all`. Rumur's deadlock check is off, because the environment
always has an enabled rule. Progress is checked instead by the liveness
property that every request gets its result from every reachable state.

| Model | States | Rules fired | Time | Of which liveness |
|---|---|---|---|---|
| engine_messages.m | 6,741,014 | 23,593,048 | 141 s | about 120 s |
| engine_pipeline.m | 2,202,078 | 26,516,560 | 210 s | about 165 s |

`make all` took 6 min 6 s of wall time for both.

## The pipeline model was cut down once

The first pipeline model chose each request's content (kind, bucket,
fingerprint and epoch) inside the clock rule, which gave 768 rule instances
per state. It had explored 2.86 million states in 513 s and was stopped at
600 s, past the five-minute limit. We moved the request stream into the start
state (576 start states, with the first request fixed to fingerprint 0 and
set 0 or 1 by symmetry) and gave every request the current epoch. Requests of
an older epoch are left to the message model, which has them. The cut model
runs in about 4 minutes. A later change, replaying a request straight after
its fill is installed instead of through a separate replay state, brought it
to the figures above.

## Planted faults

`make -C model -k planted` makes a copy of a model with one protocol fault
and requires the verifier to fail with the named message. The result of the
last run:

| Fault | Model | Failed with | Caught |
|---|---|---|---|
| msg_no_stall: no same-set stall | messages | invariant "one lookup holds a set" | yes |
| msg_no_victim_wb: dirty victim not written back | messages | invariant "index equals the sequential reference" | yes |
| msg_no_reissue: lost write-back not sent again | messages | invariant "index equals the sequential reference" | yes |
| msg_ready_early: responses taken before the reset's are drained | messages | assertion "unexpected clear done" | yes |
| pipe_no_stall: no same-set stall | pipeline | invariant "one lookup holds a set" | yes |
| pipe_commit_not_held: the pending commit does not hold its set | pipeline | assertion "commit without its bucket" | yes |
| pipe_miss_while_not_ready: misses go to the SDRAM while it is away | pipeline | invariant "index equals the sequential reference" | yes |
| msg_fill_not_failed: fills are not failed when the SDRAM goes away | messages | liveness "every request gets its result" violated, after 791 s | yes, with its own 1,800 s limit |
| pipe_load_during_commit: the result register refills with a commit pending | pipeline | no error found | no |

msg_fill_not_failed first ran into the 300 s limit with about 6.8 million
liveness constraints still open, and counted as not caught. Exploration ends
in about 20 s, but a failing liveness proof iterates far longer than a
passing one. With a 1,500 s limit it failed as expected after 791 s
(8,786,678 states), so the fault now has its own limit of 1,800 s. This one
fault makes `make -C model planted` take about 14 minutes.

The remaining miss stays in the list. pipe_load_during_commit needs a second
result loaded and taken while the first one's commit is still waiting for a
busy sequencer. With three requests the model cannot reach that, because the
third request would have to be decided while the first two are retiring. The
RTL never loads the result register with a commit pending, but no model run
shows that this block is needed.

## Run with uncorrectable-way clearing

Clearing an uncorrectable way at commit lets an absent release commit and
dirty its set, which is the only protocol change it brings, since the models
have no ways. `make -C model all` now also runs each model with the constant
`SCRUB` set, so every absent release commits. All four runs passed on a clean
export of commit aae2fbe, one after another, on the shared machine (load
average about 13), in 11 min 10 s of wall time:

| Model | States | Rules fired | Time |
|---|---|---|---|
| engine_messages.m | 6,741,014 | 23,593,048 | 145 s |
| engine_messages.m, `SCRUB` set | 7,001,509 | 24,406,603 | 139 s |
| engine_pipeline.m | 2,202,078 | 26,516,560 | 155 s |
| engine_pipeline.m, `SCRUB` set | 2,506,722 | 30,124,192 | 188 s |

The planted faults were not run again for the `SCRUB` copies, and a run in
which some absent releases commit and others do not is not explored.

## Counterexamples kept as tests

Each caught fault became a top-level scenario that sets up the same
collision. The pipe_commit_not_held trace was read step by step. The others
were written from the fault and the property it broke, without reading their
traces line by line. msg_fill_not_failed has no scenario of its own, because
engine_cex_miss_not_ready already drops the SDRAM with fills out. All six
build with the reference model's frame builder (`python3 -m tests.model
build`), and CI runs all six on the lookup engine's testbench (they passed in
the clean-clone CI run of commit 4539029, run record "Landing checks").

| Scenario | Faults |
|---|---|
| tests/cases/engine_cex_same_set.yaml | msg_no_stall, pipe_no_stall |
| tests/cases/engine_cex_commit_held.yaml | pipe_commit_not_held |
| tests/cases/engine_cex_dirty_victim.yaml | msg_no_victim_wb |
| tests/cases/engine_cex_writeback_reissue.yaml | msg_no_reissue |
| tests/cases/engine_cex_miss_not_ready.yaml | pipe_miss_while_not_ready |
| tests/cases/engine_cex_reset_during_clear.yaml | msg_ready_early |

## Not checked

The models leave out ways, replacement, recency, ECC and count parity,
release block matching, immediate and gap requests, `lookup_enable`, a full
reorder buffer, and more than one link loss or SDRAM reset. Those are left to
simulation against the reference model.
