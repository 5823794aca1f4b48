# Results held until sent

A probe at the pins found a chunk's result leaving the return link as
decided after a link loss. After `ready`, with 4,096-byte chunks and an
index clear of 64 buckets: a write of payload X as s at block P (new), an
idle word naming s + 1, and X again as s + 401 at block Q, so 400 lost
results went ahead of it. When the host had the lost result of s + 360, 40
bad words between frames made the receiver declare a link loss. The result
of s + 401 came back duplicate at P with `fp_valid` set in both variants,
and P's count was raised. The engine compared the epoch only as it loaded a
result into its result register and committed the change at the transfer to
the store, so a result already there, in the store or in a frame buffer went
out as decided.

We now tag each result with its request's epoch, compare the tag on the tx
side as each result frame starts and in every byte of a frame sent as
decided, and hold the engine's change until the framer reports how the
result went (engine specification, "Link loss"; shell specification, "Link
epoch"). The runs below were made in clean exports of the commits named, on
a machine shared with place-and-route runs. They were made before the branch
was rebased onto 74ad881, and each commit is named with its rebased
counterpart: cf8472e (8f29465), 34bf5e2 (c37f458), a51645b (d4ff20a) and
2ae9841 (e300c0e). The base f32f426 is the commit the work started from. The scenario for the probe's
case, `w6_link_loss_decided`, is not part of these runs.

## Unit test of the framer

The framer's unit test now steps the epoch every 0.3 to 2 us (scaled with
the tx period) during 40 us of traffic, with a tx reset after one step in
four. It passes at tx periods of 6.667, 3.0 and 20 ns, with 16, 29 and 10
results sent as decided and 91, 160 and 55 as link among those with the
report bit. Each of three planted faults made it fail at 6.667 ns:

| Planted fault | Result |
|---|---|
| no spoiling of a frame under way | `result_framer: 0 passed, 1 failed` |
| no conversion at the frame start | `result_framer: 0 passed, 1 failed` (no report at all) |
| `sent_link` never pulses | `result_framer: 0 passed, 1 failed` |

The checker's new rule that a result arriving after the status frame that
shows a loss must be `link` fails in the model's self-test on a log with a
duplicate there (`LinkRuleTest`):

```
FAIL frame f2: seq 1002 duplicate flags[fp_valid] block 0x40000000 tenant 0 arrived after the link loss, want unresolved/link
```

## What failed on the way

`tests/run.sh ci` with three jobs on cf8472e gave 113 passed, 2 failed.
`w2_digest_order` overran staging in A (294 passed, 49 failed) and B (302
passed, 41 failed), because the store now takes one result with a verdict
during a stall instead of 64, and the scenario's 95 chunks no longer fit.
Runs with 40, 41, 42 and 44 chunks left the chunk after the fortieth waiting
in lane 4, so the scenario now sends 40 and wants lane 4, and it passes in A
and B on a51645b.

`make check-boundaries VARIANT=A` on cf8472e found four new violations, all
on the new ports: the reports passed the edge detector in the framer and a
reset mask in the engine, and `framer_tx_rst` reached the report toggles
through the report's AND and the source mask. On 34bf5e2 the engine
registers the reports without logic and the framer's reports are flops, and
the check finds only the listed `res_valid` path, in A and in B:

```
check_boundaries: res_valid (1 of 1 bits) from engine to result_framer: 2 LUT levels (0 before the boundary, 2 after)
check_boundaries: 89 boundary nets (1873 bits) between 8 blocks of mildew_top, 1 violations
```

In the engine harness, whose results now go through a behavioural store and
return link, `sequence_gaps` and `v4_gap_latency` failed the latency limit
with 0 lost results ahead, because results with a verdict now leave one per
report round trip and the checker's run of back-to-back results (under
0.45 us apart) broke after each one. The checker now counts the lost results
that arrive between a result's frame end and its own arrival. The message of
cf8472e (8f29465) says the engine harness passed on 45 scenarios; it passed
43 of its 45 steps (the build and 44 scenarios) before that checker change
and the other two after it, and the whole harness passed within `tests/run.sh
ci` on 2ae9841 (e300c0e) and e8d2453 (ab6a209).

## Figures

| Figure | f32f426 | a51645b |
|---|---|---|
| A `full_rate`, 4,096 bytes, worst and mean latency | 54.1 us, 51.8 us | 54.1 us, 51.8 us |
| A `w5_line_rate_group`, worst and mean | 56.1 us, 54.0 us | 56.1 us, 54.0 us |
| B `full_rate`, 4,096 bytes, worst and mean | 66.3 us, 64.0 us | 66.3 us, 64.0 us |
| B `w5_line_rate_group`, worst and mean | 68.4 us, 66.3 us | 68.4 us, 66.3 us |
| checks of those four runs | 270, 148, 270, 148 passed, 0 failed | the same |
| spacing of results with a verdict draining after a stall (`w2_digest_order`) | one per return-link slot | 0.933 us in A and B |
| chunks that fill the store, the engine and the request register | 95 | 40 |
| A synthesized (`make synth VARIANT=A`), LUT4 / TRELLIS_FF / CCU2C | 40,284 / 42,036 / 3,163 | 40,403 / 42,141 / 3,165 |
| A DP16KD / TRELLIS_DPR16X4 | 125 / 401 | 125 / 401 |

The latencies did not change, because a result leaves as soon as it is
decided. The report round trip only delays the next result with a verdict,
and at full rate and in a line-rate group that comes 6.83 us or 4.59 us
later. The change costs 119 LUTs and 105 flip-flops in A. `make
check-fanout VARIANT=A` still passes (20,960 flip-flops in the engine, none
over 48 loads).

## After the rebase

On e8d2453 (ab6a209), rebased onto 9e404e0 with the bank's packet rules and
the rx counters, `tests/run.sh ci` with three jobs gave 115 passed, 0 failed in 20
minutes, with `w2_digest_order` passing in A and B and the port-rules mode
passing. `make check-boundaries` finds only the listed `res_valid` path in
A and in B (`1 of 1 violations allowed by tests/known_issues.md`), and `make
check-fanout VARIANT=A` passes. A synthesizes to 39,837 LUT4 and 36,837
flip-flops there. The 4,096-byte latency runs were not repeated after the
rebase.

On 1bde263 (029c4c8), rebased onto e54c177 with the leaner cache banks, the engine
harness passed all 44 scenarios, and `link_loss_idle`, `link_loss_mid_frame`,
`w2_digest_order`, `w3_each_reset_alone` and `w1_twins_in_chain` passed at
the top level in A, as did the model's self-test and the framer's unit test
at its three tx periods. The whole of `tests/run.sh ci` was not repeated
there.

A crude planted fault in the engine, a change committed at the transfer
while the report is still awaited, made 19 of the 44 engine-harness
scenarios fail, but only on the verdict counters, because the loads and the
reports then fall out of step. No test in this tree checks the index after a
result sent as `link` directly.

## Not run

The protocol models were not changed or run, and they do not have the
report (engine specification, "Protocol models"). No place and route, no
crossing check on a routed netlist, no gate-level run and no four-state run
of the full variants were made for this change.

## Review fixes

The review of this change (design review, "Review of results held until
sent") found that a result could still go out as decided if the link epoch
went round 256 times while it waited (H1), and left open whether a tx reset
in the cycle of a give-back could lose or double a report. Reading the RTL
confirmed both. The load and the tx side only compared 8-bit epochs, and
the forwarded clock stopping for 0.75 us at a time steps the epoch every
0.85 us, so 256 steps fit into the wait behind a long gap. The give-back
toggle and the report's `cdc_pulse` were two flops that the tx reset cleared
asynchronously, so a clear that reached them on either side of one clock
edge would let one through and stop the other.

We now mark results instead of comparing epochs once they are in the engine.
Each reorder buffer entry and the result register have a mark that every
step sets, the result register's mark goes to the framer on the new
`res_stale` port, the store keeps a count of stale slots from its feed
pointer (results go stale in order), and each frame buffer has a mark that
tx takes through `stale_sync` in place of the Gray epoch. The reports are
now made in the core from the give-back toggle and a synchronized copy of
how the frame went, so one give-back is one report. The other review rows
(H2, H4 to H6) and the open points changed only the documents. Requests in
front of the engine still carry only their epoch, and the wrap case there is
not fixed (engine specification, "Link loss", last corner).

The runs below were made on 7602c66 in its worktree, on the machine shared
with place-and-route runs, before the branch was rebased onto 40d2993. Its
commits are 2d19b72, 97c1394 and 7602c66 there and 98c65ac, 1b46ad2 and
9c13638 after the rebase. The "before" runs used the same testbenches with
the framer or the engine of 7bf3313 put back (the engine with `res_stale`
added and tied low so that the bench builds), or with only `res_stale` tied
low in the new engine.

| Run | Before | After |
|---|---|---|
| framer unit test, tx 6.667 ns | `result_framer: 0 passed, 1 failed` (30 failures, the first `result 479 went as decided 256 epoch steps after its hand-over`) | `result_framer: 1 passed, 0 failed`, wrap phase 7 decided and 35 link |
| framer unit test, tx 3.0 ns | `0 passed, 1 failed` | `1 passed, 0 failed`, 9 decided and 33 link |
| framer unit test, tx 20 ns | `0 passed, 1 failed` | `1 passed, 0 failed`, 7 decided and 35 link |
| engine harness, `link_loss_epoch_wrap`, previous engine | `807 passed, 2 failed` | `809 passed, 0 failed` |
| the same, `res_stale` tied low | `808 passed, 1 failed` (the duplicate in the result register) | `809 passed, 0 failed` |
| engine harness, every scenario | not run | 46 passed, 0 failed (45 scenarios and the build) |

The failing lines of the engine harness before the fix:

```
FAIL frame f1: seq 1201 duplicate flags[fp_valid] block 0x40000000 tenant 0 arrived after the link loss, want unresolved/link
FAIL frame f2: seq 1265 duplicate flags[fp_valid] block 0x40000000 tenant 0 arrived after the link loss, want unresolved/link
```

The framer's new give-back phase starts tx resets with the give-back, on the
edge that ends it, just after and just before, and counts one report per
result (87 decided at 6.667 ns). It also passed on the previous framer,
because in simulation the reset clears every flop in the same instant. The
race it guards against is between two flops in the device, and no test here
shows it.

`tests/run.sh ci` with three jobs gave `116 passed, 0 failed` in 16
minutes, with the framer's unit test at its three tx periods, the engine
harness on every scenario, `link_loss_mid_frame` and
`r02_tx_reset_mid_frame` at the top level in A and the port-rules mode
passing. `make check-boundaries` finds only the listed `res_valid` path in
A and in B, now over 90 boundary nets (1,874 bits), one more for
`res_stale`:

```
check_boundaries: 90 boundary nets (1874 bits) between 8 blocks of mildew_top, 1 violations
check_boundaries: 1 of 1 violations allowed by tests/known_issues.md, 0 allowances without a violation
```

`make check-fanout VARIANT=A` passes (15,874 flip-flops in the engine, none
over 48 loads), and `make lint` passes for A and B. `make synth VARIANT=A`
gives 39,575 LUT4, 37,033 TRELLIS_FF and 3,173 CCU2C, against 39,516, 37,013
and 3,165 on 7bf3313 (a clean export, synthesized beside it), with 125
DP16KD and 401 TRELLIS_DPR16X4 in both. The marks cost 59 LUTs and 20
flip-flops, since the Gray crossing, the frame's epoch and two report
crossings went.

On 9c13638, rebased onto 40d2993 with the leaner banks' last steps and the
four-state run's new window, `tests/run.sh ci` with two jobs again gave
`116 passed, 0 failed`, and `make check-boundaries` again found only
`res_valid` in A and in B over 90 boundary nets.

The branch then landed on ea75d7d as 6f22d6c, c5e8bca, 69931a3, 3510052
and d94eadf. That rebase brought the protocol models' held commit,
`w6_link_loss_decided`, `soft_reset_bits` and the floorplan's relay move, and
it went onto main before the rerun below, which should have come first. On
d94eadf `tests/run.sh ci` with four jobs gave `121 passed, 0 failed`, with
`w6_link_loss_decided` passing at the top level in A and B, and `make
check-boundaries` found only `res_valid` in A and in B over 90 boundary
nets.

Not run: `link_loss_epoch_wrap` at the top level (it is in the `full` tier
only, because 512 stops of the forwarded clock and two 360 us stalls make a
long run), the protocol models, place and route, the crossing check on a
routed image, the gate-level run and the four-state run of the full
variants. No test covers the wrap case in front of the engine.
