# Engine protocol models

The Murphi models of the lookup engine protocol pass with Rumur v2025.02.02
on the 15-core development host, compiled with `cc -O2 -mcx16`, each run
with eight verifier threads and one run at a time (`make -C model all`, which
`make model` calls). Rumur's deadlock check is off, because the environment
always has an enabled rule. Progress is checked instead by the liveness
property that every request gets its result from every reachable state. The
host carried a load of 30 to 47 from other jobs during these runs, so the
times below are long against an idle machine. The figures are from the
model files of commit f384b94. The message model is unchanged since before
the chain.

| Run | States | Rules fired | Time |
|---|---|---|---|
| engine_messages | 6,741,014 | 23,593,048 | 224 s |
| engine_messages_scrub | 7,001,509 | 24,406,603 | 177 s |
| engine_pipeline | 270,048 | 4,255,144 | 132 s |
| engine_pipeline_scrub | 316,579 | 5,113,288 | 197 s |
| engine_pipeline_loss | 222,770 | 3,238,360 | 85 s |
| engine_pipeline_sets | 55,192 | 705,920 | 22 s |

The six runs took 837 s of verifier time. The four pipeline runs took
8 min 1 s of wall time with compiling, and the two message runs, made
earlier from the same model file, 401 s of verifier time. A first pass of
the pipeline runs, before the victim copy checked its counts (below), gave
the same state counts in 144, 261, 90 and 21 s, the 261 s with the planted
faults running beside it. `make model` installs Rumur from its Debian
package when the command is missing, which we saw once with the package
removed. With `RUMUR` set to a name that does not exist, the target stopped
at the version check, as it must.

## The pipeline model brought up to the bank chain

The engine now reaches its banks only through the bank chain, one operation
at a time, with a set's hold released on its commit's token (engine
specification, "Bank chain"). The pipeline model now has the bank RAMs as
one flag per way, fingerprint f in way f, and every bank operation (read,
victim copy, commit, install) goes round two banks as an in-order queue. A
read and a victim copy collect each way's flag, and a commit and an install
write their way as they pass. The counts stay in the centre and are read
when a read or victim copy is issued. A commit and an install write the
counts and the tag at issue. The result register waits for the commit's
token, as the RTL's loader does.

It took several cuts to get the model under five minutes.

| Version | Chain | States | Time | Result |
|---|---|---|---|---|
| 1 | one operation issued a cycle, each operation moving or waiting on its own, one cycle's wait at most | more than 5.7 million | stopped at 600 s in exploration | none |
| 2 | as 1, with the chain moving or standing still as a whole and a commit taking a second beat | 7,442,624 | 688 s for the invariants alone, which held; with liveness stopped at 900 s, 7.2 million constraints open | invariants only |
| 3 | one operation at a time, as the engine specification now says | 6,190,000 explored in 577 s | stopped at 900 s, 5.8 million liveness constraints open | none |
| 4 | as 3, link loss and the SDRAM reset in separate runs | about 1,200,000 and 1,050,000 | stopped in the liveness proof after about six minutes | none |
| 5 | as 4, a chain wait of any length | about 800,000 and 680,000 | stopped in the liveness proof for version 6 | none |
| 6 | as 5, request streams folded by symmetry | 270,048 and 222,770 | 191 s and 132 s, three runs at a time | pass |

Version 1 issued the next operation while others were still in the chain,
which the engine does not do, and gave every operation its own choice of
moving or waiting, so each cycle had up to eight chain choices. The engine's
specification then settled on one operation at a time with the sequencer
waiting for each token. Version 3 follows it and keeps room for three
operations only for the planted faults. What still made the states explode
was the product of the chain's position with everything else in flight, and
the liveness proof, which advanced at about 700 constraints a second.

We split link loss and the SDRAM reset into separate runs and dropped the
one-cycle bound on a chain wait. With one operation in the chain, a wait of
any length covers every bounded delay of the RTL, and the bound only added a
state bit. Then we folded the request streams. Buckets 0 and 2 are
interchangeable until one of them is used, and so are the two fingerprints
of a bucket, so each stream is mapped onto the first of its kind in the
start state and the copies fall together: 232 of the 1,728 streams of three
requests remain, where the model had 576 before. The fold relies on the two
ways being alike, which holds for the engine, since it has one operation in
the chain at a time and the ways start alike. A planted chain fault can tell
way 0 from way 1, so the fold may hide some of its counterexamples, though
each of them was caught. Run three at a time on the
loaded host, the first runs through `make model` reached the five-minute
limit, so it now runs them one at a time.

The three-set run is new. With two sets a result cannot retire while an
older commit waits for the sequencer, so the planted fault that loads the
result register with a commit pending was never reached (the known miss of
the first model). Three sets with one bucket each reach it in about 51,000
states.

The earlier figures below were taken on a lighter load with a verifier
thread per core, so only the state counts compare directly.

| Run | Before (first models, commit aae2fbe) | Now |
|---|---|---|
| engine_messages | 6,741,014 states, 145 s | 6,741,014 states, 224 s (model unchanged) |
| engine_messages_scrub | 7,001,509 states, 139 s | 7,001,509 states, 177 s |
| engine_pipeline, link loss and SDRAM reset | 2,202,078 states, 155 s, no chain | split into the two runs below |
| engine_pipeline, SDRAM reset only | | 270,048 states, 132 s |
| engine_pipeline, link loss only | | 222,770 states, 85 s |
| engine_pipeline_scrub | 2,506,722 states, 188 s | 316,579 states, 197 s (SDRAM reset only) |
| engine_pipeline_sets | | 55,192 states, 22 s |

## Planted faults

`make -C model -k planted` makes a copy of a run with one protocol fault and
requires the verifier to fail with the named message. A fault of the first
pipeline model whose line is gone from the new one follows its rule into the
new model. Results on the models of f384b94 (the message faults on the
unchanged message model, run earlier). The state count of a failing run
varies a little from run to run, because the verifier's threads meet the
error in a different order.

| Fault | Run | Failed with | States | Time |
|---|---|---|---|---|
| msg_no_stall: no same-set stall | engine_messages | invariant "one lookup holds a set" | 974 | 0 s |
| msg_no_victim_wb: dirty victim not written back | engine_messages | invariant "index equals the sequential reference" | 35,358 | 0 s |
| msg_no_reissue: lost write-back not sent again | engine_messages | invariant "index equals the sequential reference" | 2,151,900 | 25 s |
| msg_ready_early: responses taken before the reset's are drained | engine_messages | assertion "unexpected clear done" | 10,546 | 0 s |
| msg_fill_not_failed: fills not failed when the SDRAM goes away | engine_messages | liveness "every request gets its result" violated | 8,786,678 | 681 s |
| pipe_no_stall: no same-set stall | engine_pipeline | invariant "one lookup holds a set" | 3,107 | 0 s |
| pipe_miss_while_not_ready: misses go to the SDRAM while it is away | engine_pipeline | invariant "index equals the sequential reference" | 172,500 | 12 s |
| pipe_commit_not_held: the pending commit does not hold its set | engine_pipeline | assertion "commit without its bucket" | 131,041 | 10 s |
| pipe_read_overtakes_commit: the chain as the review broke it, reads passing commits | engine_pipeline | assertion "verdict differs from the reference" | 282,040 | 31 s |
| pipe_victim_overtakes_commit: the same, victim copies passing commits | engine_pipeline | assertion "way and count of a victim copy disagree" | 219,323 | 24 s |
| pipe_victim_overtakes_release: the same, with the stream fixed to write, release, same-set miss | engine_pipeline | assertion "way and count of a victim copy disagree" | 415 | 0 s |
| pipe_load_during_commit: the result register loaded with a commit pending or in the chain | engine_pipeline_sets | invariant "index equals the sequential reference" | 40,313 | 2 s |

msg_fill_not_failed still needs its own limit of 1,800 s, because a failing
liveness proof runs far longer than a passing one. It failed after 681 s at
the same 8,786,678 states as before.

The three chain faults give the design that the review broke: the sequencer
issues without waiting for tokens, a commit's set is released when the
commit is issued, and a commit can take any number of extra beats on a path
of its own, on which a younger read (or victim copy) can pass it. Their
counterexamples, read step by step:

- pipe_read_overtakes_commit. Write X to bucket 0, which misses in an empty
  set 0, is filled, installed, looked up and decided new. Its result is
  taken, and in the next cycle its commit goes into the chain, the set is
  free at once, and an identical write of X arrives. The second X hits, and
  its read enters the chain a cycle behind the commit. The commit takes a
  second beat at bank 0 and the read passes it, finds way 0 empty and is
  decided new. Expected duplicate with a count of two.
- pipe_victim_overtakes_commit. Write X to bucket 0 as above, decided new,
  result taken, then a write to bucket 2, which shares set 0. The commit of
  X is issued and the set is free, so the second write misses on a dirty set
  and its victim copy enters the chain a cycle behind the commit. The copy
  passes the commit at bank 0 and finds way 0 empty, while the count RAM
  already holds X's count of one, so the write-back of bucket 0 would lose
  X.
- pipe_victim_overtakes_release. Write X to bucket 0, then release X, then
  write to bucket 2. The release is decided released and its commit clears
  way 0 and writes X's count as zero at issue. The miss's victim copy passes
  the commit at bank 0 and still finds X there, so the write-back would
  carry X with no count, and a later fill of bucket 0 and a write of X would
  be answered duplicate at a block the controller may have reused.

The first corresponds to `w1_twins_in_chain` and the third to
`w1_release_then_miss`. The second has a new entry where that scenario has
a release and has no scenario of its own yet.

The release case first passed. The model kept a bucket as one count per
fingerprint, and the victim copy built each way's value from the way's flag
and its count, so X present with a count of zero came out as zero, that is
absent, which is what the reference holds. In the engine the entry goes
back with its valid bit, and a lookup takes it for a hit whatever its
count. The victim copy now requires each way's flag and count to agree, and
the fault fails on that at once. The pipeline runs and planted faults above
were run again after this change, with the same state counts for the runs.

pipe_load_during_commit runs on the three-set run. Its counterexample has
writes of X, Y and a release of Z in three sets, all missing. X and Y are
decided new, X's result is taken while the sequencer is installing Z's fill,
so X's commit waits in the commit register, and without the rule Y's result
is loaded and taken meanwhile. Y's change overwrites X's pending commit and
X never reaches the index. The RTL's result loader waits for the commit's
token, so a test of this case can only show that Y's result waits.

## Copies that must pass

The engine has three guards against a bank operation overtaking another:
one operation at a time, a set held by a commit until its token is back,
and the in-order chain. `make -C model equivalent` runs copies without some
of them, which must pass.

| Copy | Guard left | Result | States | Time |
|---|---|---|---|---|
| pipe_hold_at_issue: a commit's set released when it is issued | one operation at a time, in-order chain | pass | 270,048 | 129 s |
| pipe_in_order_only: no wait for tokens, set released at issue | in-order chain | pass | 323,132 | 176 s |
| pipe_hold_only: no wait for tokens, reads and victim copies may pass commits | hold until the commit's token | pass | 318,128 | 194 s |

pipe_hold_at_issue has exactly the states of the engine's run, because with
one operation at a time the sequencer never looks at a set while a commit is
in the chain. So in the model the in-order chain alone and the hold alone
each keep the index right, and one operation at a time leaves nothing to
overtake. With `pipe_no_stall` put in the list, the target failed, as it
must. We keep all three because the
model moves a whole operation through a bank in one step, while in the RTL
a read and a commit act in different cycles of a bank's pipeline, and one
operation at a time is what keeps the raw entry and the key still while the
outcome is decoded. These copies were run again after the victim copy's
check came in, on the model of f384b94 before one comment in it was
reworded, with the same state counts (the first run took 173, 232 and
203 s). A first attempt listed pipe_commit_not_held (the commit
register not holding its set) among these copies. It failed with "commit
without its bucket": in the cycle in which a result is taken, the sequencer
can still issue a younger miss to the set, so the pending commit must hold
the set from that cycle on. It is a planted fault again.

## Not checked

The models leave out ways other than one per fingerprint, replacement,
recency, ECC and count parity, release block matching, immediate and gap
requests, `lookup_enable`, a full reorder buffer, and more than one link
loss or SDRAM reset. The pipeline model does not run link loss and an SDRAM
reset together, has two banks instead of eight and no relay, moves a whole
operation through a bank in one step, and gives the sequencer's own steps
one cycle each. Those are left to simulation against the reference model.
The planted faults were not run on the `SCRUB` copies, and a run in which
some absent releases commit and others do not is not explored.
