# Engine protocol models

The Murphi models of the lookup engine protocol pass with Rumur v2025.02.02
on the 15-core development host, compiled with `cc -O2 -mcx16`, each run
with eight verifier threads (`make -C model all`, which `make model` calls).
Rumur's deadlock check is off, because the environment always has an
enabled rule. Progress is checked instead by the liveness property that
every request gets its result from every reachable state. The figures are
from the model files of commit 894ff9c, with up to three of our runs side
by side on a host whose load from other jobs rose from 11 to over 40 during
the runs. The message model is unchanged since before the chain.

| Run | States | Rules fired | Time | Before (f384b94) |
|---|---|---|---|---|
| engine_messages | 6,741,014 | 23,593,048 | 153 s | same states, 224 s |
| engine_messages_scrub | 7,001,509 | 24,406,603 | 155 s | same states, 177 s |
| engine_pipeline | 288,401 | 5,432,088 | 181 s | 270,048 states, 132 s |
| engine_pipeline_scrub | 344,201 | 6,608,440 | 296 s | 316,579 states, 197 s |
| engine_pipeline_loss | 311,101 | 5,510,536 | 136 s | 222,770 states, 85 s |
| engine_pipeline_sets | 60,162 | 936,608 | 26 s | 55,192 states, 22 s |

Every run stays under the make file's limit of five minutes, but
`engine_pipeline_scrub` only just. It ran at a load of 35 to 44, for two
minutes beside a first attempt at the unfolded run below, which we stopped,
and took 296 s, against 205 s for the same states in a first pass at a load
of about 12 on the model before it had room for a fourth operation. On a
busy host that run can reach the limit. The four pipeline runs took
11 min 30 s of wall time with compiling. The message runs were made from
the unchanged model file in the same tree, in 6 min 2 s together with the
first four message faults. A later `make model` in the same tree, after the
landing had touched the model file, ran the pipeline runs again beside the
unfolded run and gave the same state counts in 192 s (`engine_pipeline`),
230 s (`_scrub`) and 160 s (`_loss`).

## Several operations in the chain

Since f384b94 the engine no longer waits for every token (commits 2eeef5f
and dbd8a24). Each token carries the operation of its last packet, and the
sequencer waits only for the token of a read or a victim copy. A commit's
hold on its set and the result loader still wait for the commit's token.
The lookup behind an install goes round the chain right behind it, and the
read now leaves the centre with the check. The model waited for every token,
so it no longer described the engine.

The pipeline model now follows the RTL's sequencer (`lookup_engine.sv`,
states `SEQ_IDLE` to `SEQ_MISS_END`).

- The sequencer waits only while a read or a victim copy is in the chain.
  So a commit and installs can be on their way ahead of a read.
- An install frees its slot and marks its request for the lookup when it
  is issued, not on its token. The lookup goes next, before a pending
  commit, after a cycle's wait that stands for the engine's seven cycles
  between the install packet and the read packet. A lookup whose epoch has
  changed meanwhile is decided unresolved without a read, as the RTL's
  check does.
- A commit is issued and the sequencer goes on. Its set stays held, and the
  result register is not loaded again, until its token is back, as before.
- The chain gets a beat for writes. With a beat, commits and installs stand
  still and the operations behind them close up, so the gap between two
  operations can shrink as well as grow, but none passes another. Reads
  and victim copies never have anything behind them, so this covers an
  in-order queue with any stalls.
- New assertion "a bank reads and writes one set in the same cycle". A
  bank writes a commit or an install into its RAM in the cycle after the
  packet, and a read one cycle behind samples the same address at that
  edge, which the RAMs' `no_rw_check` attribute leaves undefined. The model
  fails if a read or victim copy is issued in the cycle after a commit or
  install of its set.

The first run of `engine_pipeline_loss`, with room for three operations in
the chain, stopped at "chain overflow" after 234,507 states in 9 s. Three
writes miss and are filled, and the link is lost after the first install.
Each lookup behind an install is then decided unresolved without a read, so
the sequencer has no token to wait for and issues the next install at
once, and three installs and a read are in the chain together while it
stands still. The engine does the same (a stale lookup goes from
`SEQ_CHECK` to `SEQ_DECISION_WRITE`), and its chain is a line of registers
that cannot overflow, so this is a limit of the model, which now has room
for four operations. With three requests no more can be in the chain: a
commit is issued only after its own read's token, so at most three installs
or a commit and two installs come before the read.

The fold of the request streams (see the earlier step below) relied on the
two ways being alike, which held while one operation was in the chain at a
time. Now way 0 is passed before way 1 while other operations are on their
way, so the two are alike in what each sees, since every way sees the same
operations in the same order, but not in timing. To see that the fold hides
nothing from the engine's run, we ran `engine_pipeline` once by hand with
the fingerprints unfolded (the first request may use either fingerprint and
later ones any, the buckets still folded). It passed with 1,272,232 states
and 24,209,728 rules fired in 865 s, beside the repeated `make model` runs, so
it is too slow for the make file and is not in it. The copies with planted
faults were not run unfolded.

The model found no fault of the engine as built. The engine runs pass with
a few more states than before (288,401 against 270,048 for
`engine_pipeline`), since only commits and installs can overlap other
operations.

What the model showed about the guards is below. With the sequencer no
longer waiting for commits, the hold until the commit's token is what keeps
a stalled read of the set out of the bank's write cycle: `pipe_hold_at_issue`,
which was a copy that had to pass while one operation was in the chain at a
time, now fails on the new assertion. Its counterexample: write X to bucket
0, missed, filled, installed and decided new; its result is taken, and in
the next cycle an identical write of X arrives and is stalled by the pending
commit. The commit is issued and, with the fault, releases the set, and in
the following cycle the stalled write's read is issued right behind it. In
the RTL the sequencer's states put seven cycles between a commit packet and
the next read packet (`SEQ_COMMIT_WRITE`, `SEQ_IDLE`, `SEQ_ROB_READ` to
`SEQ_CHECK`), so there the collision cannot happen even without the hold.
We read that from the RTL and did not run it. The model gives each of the
sequencer's steps one cycle, so in the model the hold is the guard.

## Planted faults

`make -C model -k planted` makes a copy of a run with one protocol fault and
requires the verifier to fail with the named message. Results on the model
files of 894ff9c. The state count of a failing run varies a little from
run to run, because the verifier's threads meet the error in a different
order.

| Fault | Run | Failed with | States | Time |
|---|---|---|---|---|
| msg_no_stall: no same-set stall | engine_messages | invariant "one lookup holds a set" | 15,283 | 0 s |
| msg_no_victim_wb: dirty victim not written back | engine_messages | invariant "index equals the sequential reference" | 117,097 | 1 s |
| msg_no_reissue: lost write-back not sent again | engine_messages | invariant "index equals the sequential reference" | 663,529 | 4 s |
| msg_ready_early: responses taken before the reset's are drained | engine_messages | assertion "unexpected clear done" | 117 | 0 s |
| msg_fill_not_failed: fills not failed when the SDRAM goes away | engine_messages | liveness "every request gets its result" violated | 8,786,678 | 479 s |
| pipe_no_stall: no same-set stall | engine_pipeline | invariant "one lookup holds a set" | 4,643 | 0 s |
| pipe_miss_while_not_ready: misses go to the SDRAM while it is away | engine_pipeline | invariant "index equals the sequential reference" | 170,733 | 8 s |
| pipe_commit_not_held: the pending commit does not hold its set | engine_pipeline | assertion "commit without its bucket" | 146,876 | 5 s |
| pipe_read_overtakes_commit: the chain as the review broke it, reads passing commits | engine_pipeline | assertion "verdict differs from the reference" | 277,674 | 15 s |
| pipe_victim_overtakes_commit: the same, victim copies passing commits | engine_pipeline | assertion "way and count of a victim copy disagree" | 243,023 | 13 s |
| pipe_victim_overtakes_release: the same, with the stream fixed to write, release, same-set miss | engine_pipeline | assertion "way and count of a victim copy disagree" | 493 | 0 s |
| pipe_load_during_commit: the result register loaded with a commit pending or in the chain | engine_pipeline_sets | invariant "index equals the sequential reference" | 54,142 | 3 s |
| pipe_hold_at_issue: a commit's set released when it is issued | engine_pipeline | assertion "a bank reads and writes one set in the same cycle" | 136,811 | 7 s |
| pipe_replay_at_once: the lookup behind an install issued in the next cycle | engine_pipeline | assertion "a bank reads and writes one set in the same cycle" | 21,951 | 0 s |
| pipe_replay_passes_install: the lookup behind an install passing it | engine_pipeline | assertion "verdict differs from the reference" | 210,726 | 13 s |

msg_fill_not_failed needs its own limit of 1,800 s, because a failing
liveness proof runs far longer than a passing one (681 s at f384b94). The
message faults ran on the unchanged message model beside the message runs,
and the pipeline faults in 3 min 3 s of wall time with compiling, beside
two of the other runs. Every fault was caught.

The three new faults are the engine's new rules taken away one at a time.

- pipe_hold_at_issue: a commit releases its set when it is issued. The
  stalled identical write reads set 0 a cycle behind the commit (above).
- pipe_replay_at_once: the lookup behind an install is issued in the very
  next cycle. Write X to bucket 0, which misses; the fill lands, the install
  is issued, and its lookup follows a cycle later into the banks' write
  cycle.
- pipe_replay_passes_install: the lookup behind an install may pass it while
  the install takes a beat. Write X to bucket 0 misses; the install is
  issued, its lookup closes up on a beat and passes it at bank 0, finds both
  ways holding the entries left in the banks before the index was cleared,
  and is decided duplicate. The reference says new.

The chain faults of the review's broken chain (the sequencer issuing without
waiting for tokens, a commit releasing its set at issue, and a commit taking
extra beats on a path of its own) now have the new assertion switched off,
because a read one cycle behind the commit of its set meets it in the RAM
before it can pass it, and they are there to show what overtaking does.
They also get room for five operations in the chain: with three, the first
runs of `pipe_read_overtakes_commit` and `pipe_victim_overtakes_commit`
stopped at "chain overflow" after 117,898 and 124,334 states, because with
installs no longer waited for, a sequencer that waits for nothing fills the
chain faster. They fail with the same messages as in the earlier step, and
we did not read their new traces. The traces of the earlier step, read step
by step, were these:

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

In the earlier step the release case first passed. The model kept a bucket as one count per
fingerprint, and the victim copy built each way's value from the way's flag
and its count, so X present with a count of zero came out as zero, that is
absent, which is what the reference holds. In the engine the entry goes
back with its valid bit, and a lookup takes it for a hit whatever its
count. The victim copy now requires each way's flag and count to agree, and
the fault fails on that at once. The pipeline runs and planted faults were
run again after that change, with the same state counts for the runs.

pipe_load_during_commit runs on the three-set run. Its counterexample has
writes of X, Y and a release of Z in three sets, all missing. X and Y are
decided new, X's result is taken while the sequencer is installing Z's fill,
so X's commit waits in the commit register, and without the rule Y's result
is loaded and taken meanwhile. Y's change overwrites X's pending commit and
X never reaches the index. The RTL's result loader waits for the commit's
token, so a test of this case can only show that Y's result waits.

## Copies that must pass

The engine has two guards against a bank operation overtaking another: a
commit's hold until its token is back, and the in-order chain. `make -C
model equivalent` runs copies without one of them, which must pass. Results
on the model files of 894ff9c.

| Copy | Guard left | Result | States | Time |
|---|---|---|---|---|
| pipe_in_order_only: no wait for any token, set released at issue, RAM check off | in-order chain | pass | 364,991 | 232 s |
| pipe_hold_only: no wait for any token, reads, victim copies and installs may pass commits | hold until the commit's token | pass | 354,943 | 313 s |

So in the model the in-order chain alone keeps the index right, and so does
the hold alone. The waits for a read's and a victim copy's token stay,
because the model moves a whole operation through a bank in one step, while
in a bank the raw entry and the key must hold until a read's outcome is
decoded. Both copies get room for five operations. The first of them needs
the RAM check off, because without the hold it fails as `pipe_hold_at_issue`
does. `pipe_hold_at_issue` itself was a copy of this list while the engine
had one operation in the chain at a time, with exactly the states of the
engine's run, and it is now a planted fault. The make file's limit for these
copies is 1,800 s, and they were run with a limit of 600 s, at a load of 35
to 44 beside the pipeline runs (10 min 28 s of wall time for both).
`pipe_hold_only` took longer than five minutes there. A first pass on the
model before it had room for a fourth operation gave the same state counts
(232 s and 254 s).

Earlier results of this target (f384b94, one operation at a time in the
engine): pipe_hold_at_issue 270,048 states in 129 s, pipe_in_order_only
323,132 in 176 s, pipe_hold_only 318,128 in 194 s, all passing. A first
attempt then listed pipe_commit_not_held (the commit register not holding
its set) among these copies. It failed with "commit without its bucket": in
the cycle in which a result is taken, the sequencer can still issue a
younger miss to the set, so the pending commit must hold the set from that
cycle on. It is a planted fault again.

## Not checked

The models leave out ways other than one per fingerprint, replacement,
recency, ECC and count parity, release block matching, immediate and gap
requests, `lookup_enable`, a full reorder buffer, and more than one link
loss or SDRAM reset. The pipeline model does not run link loss and an SDRAM
reset together, has two banks instead of eight and no relay, moves a whole
operation through a bank in one step, and gives the sequencer's own steps
one cycle each, including the seven cycles between an install and the
lookup behind it. A read meeting a write in a bank's RAM is found only from
the issue cycles, not from the banks' pipeline, and the RTL's seven-cycle
gap after a commit is read from its states, not checked. Those are left to
simulation against the reference model. The planted faults were not run on
the `SCRUB` copies, and a run in which some absent releases commit and
others do not is not explored.

## Earlier step: the pipeline model brought up to the bank chain

At commit f384b94 the engine reached its banks only through the bank chain,
one operation at a time, with a set's hold released on its commit's token (engine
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

