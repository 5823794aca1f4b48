# Protocol models with the commit held until sent

The engine now holds a result's change, and its set, from the transfer until
the result framer reports how the result left the return link. A decided
report hands the change to the sequencer, and a `link` report drops it
(engine specification, "Commit at retire" and "Link loss"). Both models
still wrote the change at the transfer, so the hold and the drop were not
model-checked. Both now follow the engine.

## What changed in the models

In the pipeline model the framer's report is a new input of the cycle,
decided or `link`, and it can come only while a change is held. It may say
`link` only once the epoch has moved on from the request's, and decided at
any time. A result with a verdict other than unresolved sets the held change
and its report wait at the transfer. The sequential reference takes the
change, and the verdict is checked against it, at a decided report. The
sequencer issues the commit only from the cycle after that report, and a
`link` report, or a decided one without a change, releases the set. The
commit register's hold on the set is unchanged, so it covers the wait too.
The liveness property now also asks for the last report. The result port's
ready is now offered only in cycles with a result in the register, because
in the other cycles it changed nothing. That only removes duplicate
transitions, and it is why fewer rules fire than before.

In the message model a retired result with a verdict goes to the framer as
a message, and the framer's report comes back as another. The reference
takes the change when the framer sends the result as decided, and the
engine writes it to the cache when it takes the report. A report that the
engine does not wait for fails an assertion ("unexpected report"). No result
retires while a change is held, the held change holds its set, and the
ownership invariant covers it.

## Runs

All runs were made with `make -C model THREADS=4 all` (what `make model`
calls, with four verifier threads instead of the make file's eight, to keep
within our share of the host), Rumur v2025.02.02, `cc -O2 -mcx16`, at a load
of 14 to 19 from other jobs, on the model files of 9b42b3e. The "before"
figures are from the run record "Engine protocol models" (eight threads,
model files of 894ff9c). The unchanged `engine_pipeline_loss` run
again on this host with four threads gave its old 311,101 states in 112 s.

| Run | States before | States now | Rules fired now | Time now |
|---|---|---|---|---|
| engine_messages | 6,741,014 | 8,859,562 | 31,814,092 | 199 s |
| engine_messages_scrub | 7,001,509 | 9,197,261 | 32,882,475 | 207 s |
| engine_pipeline | 288,401 | 314,331 | 3,667,524 | 141 s |
| engine_pipeline_scrub | 344,201 | 370,823 | 4,274,740 | 189 s |
| engine_pipeline_loss | 311,101 | 339,261 | 3,898,844 | 111 s |
| engine_pipeline_sets | 60,162 | 69,450 | 663,280 | 22 s |
| engine_pipeline_victim (new) | | 37,394 | 442,088 | 12 s |

Every run passes, and none needed cutting. `engine_pipeline_victim` is a
new make file entry on the same model file (below). The message runs are
now the slowest. In `engine_messages` the exploration took 73 s and the liveness
proof, which runs on one thread, the other 127 s, so more threads would not
bring it down much. On a busier host the two message runs could come closer
to the limit of five minutes. The first six runs took 9 min 40 s of wall
time for the pipeline runs and the first message run, and 6 min 53 s for
the two message runs again.

After the rebase onto 40d2993, which changed no model file, `make model
THREADS=4` from the top level ran the first six runs again in 14 min 46 s,
with the same state counts in 205, 188, 138, 194, 111 and 22 s
(`engine_pipeline_victim` was up to date). The branch was then rebased onto
ec54f12, which moved the chain's relay and changed no model file and none of
the engine's result or commit code, and the runs were not repeated there.

## A victim copy during the wait

With three buckets only set 0 holds two buckets, so only set 0 can have a
dirty victim, and a victim copy of another set could never go round the
chain while a change waited for its report. The new run
`engine_pipeline_victim` puts bucket 3 in set 1 and fixes the stream to a
write to bucket 1, any request to bucket 0 and any request to bucket 3, with
one link loss. To see that it reaches the case, we ran a copy with
`assert !(commit & report_wait)` where the sequencer issues a victim copy.
It failed after 25,918 states in 2 s, with the write to bucket 1 committed,
the request to bucket 0 taken and waiting, and the request to bucket 3
copying set 1's victim. The run itself passes (37,394 states in 12 s), and a
copy of it with the change kept on a `link` report (the sed script of
`pipe_commit_on_link`) fails with "index equals the sequential reference"
after 12,085 states.

## Planted faults

`make -C model THREADS=4 planted` ran all twenty faults, the fifteen old
ones on the changed models and five new ones for the held change. Every
fault was caught.

| Fault | Run | Failed with | States | Time |
|---|---|---|---|---|
| msg_no_stall | engine_messages | invariant "one lookup holds a set" | 1,033 | 0 s |
| msg_no_victim_wb | engine_messages | invariant "index equals the sequential reference" | 1,831,833 | 15 s |
| msg_no_reissue | engine_messages | invariant "index equals the sequential reference" | 136,581 | 1 s |
| msg_ready_early | engine_messages | assertion "unexpected clear done" | 6,617 | 0 s |
| msg_fill_not_failed | engine_messages | liveness "every request gets its result" violated | 11,343,562 | 686 s |
| pipe_no_stall | engine_pipeline | invariant "one lookup holds a set" | 4,966 | 0 s |
| pipe_miss_while_not_ready | engine_pipeline | invariant "index equals the sequential reference" | 196,000 | 11 s |
| pipe_commit_not_held | engine_pipeline | assertion "commit without its bucket" | 177,534 | 9 s |
| pipe_read_overtakes_commit | engine_pipeline | assertion "verdict differs from the reference" | 330,906 | 23 s |
| pipe_victim_overtakes_commit | engine_pipeline | assertion "way and count of a victim copy disagree" | 271,190 | 17 s |
| pipe_victim_overtakes_release | engine_pipeline | assertion "way and count of a victim copy disagree" | 487 | 0 s |
| pipe_load_during_commit | engine_pipeline_sets | invariant "index equals the sequential reference" | 48,598 | 2 s |
| pipe_hold_at_issue | engine_pipeline | assertion "a bank reads and writes one set in the same cycle" | 185,244 | 8 s |
| pipe_replay_at_once | engine_pipeline | assertion "a bank reads and writes one set in the same cycle" | 34,448 | 1 s |
| pipe_replay_passes_install | engine_pipeline | assertion "verdict differs from the reference" | 323,355 | 19 s |
| msg_commit_on_link: the change written on a `link` report | engine_messages | invariant "index equals the sequential reference" | 43,565 | 0 s |
| msg_no_report_hold: the held change holds no set | engine_messages | invariant "one lookup holds a set" | 22,709 | 0 s |
| pipe_commit_at_transfer: the commit issued without waiting for the report | engine_pipeline_loss | invariant "index equals the sequential reference" | 184,501 | 10 s |
| pipe_commit_on_link: the change kept on a `link` report | engine_pipeline_loss | invariant "index equals the sequential reference" | 176,183 | 10 s |
| pipe_report_releases_set: the hold ended at a decided report | engine_pipeline | assertion "commit without its bucket" | 173,149 | 11 s |

msg_fill_not_failed has its own limit of 1,800 s. It took 686 s, against
479 s in the earlier record, because the message model has grown.

We read the traces of the five new faults.

- msg_commit_on_link. Write X to bucket 0, which misses, is filled and is
  decided new. The result retires and X's change is held. The link is lost,
  the framer sends the result as `link`, and the engine writes X's count of
  one anyway, where the reference has none.
- msg_no_report_hold. Write X to bucket 0, decided new and retired, then a
  write to bucket 2, which shares set 0. With the hold gone the second write
  misses and evicts set 0 while X's change is held.
- pipe_commit_at_transfer. Write X to bucket 0, decided new. In the cycle
  after the transfer the sequencer issues X's commit, before any report, so
  the index holds X while its result may still go out as `link`.
- pipe_commit_on_link. As above, with the link lost in the cycle of the
  transfer and a `link` report in the next cycle. The change stays pending,
  so the index is owed X's count, which the reference does not have.
- pipe_report_releases_set. Write X to bucket 0, decided new and taken,
  then a write to bucket 2. In the cycle of X's decided report the hold
  ends, the sequencer picks up the second write, which misses and evicts
  set 0, and X's commit in the next cycle finds the set gone.

The first, third and fourth show the engine's rule that a change is written only
after a decided report. The second and the fifth show that the hold must
last from the transfer to the commit's token. The scenario
`w6_link_loss_decided` has the first case with a duplicate in place of the
new entry: the count must stay at one after the `link` result. The form with
a new entry and the second case have no top-level scenario yet. A test of
the first would send X, lose the link while X's result waits, and send X
again, which must be new. A test of the second
would send X and then a write to another bucket of the same set while X's
report is awaited, and then X again, which must be a duplicate with a count
of two.

## Copies that must pass

`make -C model THREADS=4 equivalent` ran the two copies without one of the
engine's guards against overtaking. Both still pass with the held change.

| Copy | States before (894ff9c) | States now | Time now |
|---|---|---|---|
| pipe_in_order_only | 364,991 | 390,965 | 194 s |
| pipe_hold_only | 354,943 | 380,917 | 195 s |

## What failed on the way

The first planted run expected `pipe_report_releases_set` to fail with
"verdict differs from the reference", for a read of the set issued in the
report's cycle. It failed with "commit without its bucket" instead, because
a miss gets there sooner, and the make file stopped on the wrong message. We
read the trace (above) and changed the expected message, and the fault then
passed the target. The first message runs were made on a version in which
the engine took the reference's change with the report rather than the
framer. They gave the same state counts as the final one.

## Not checked

The planted faults were not run on the `SCRUB` copies. The framer is not
modelled: its report may say decided at any time after the transfer, which
is more than the framer allows, and its epoch rule is left to its unit test.
No core reset in operation, no tx reset and no second loss are in the
models. The runs used four verifier threads, not the make file's eight.
