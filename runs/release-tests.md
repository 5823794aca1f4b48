# Release tests

Every run below was made from a clean export of one commit, so that edits in
progress in the working tree did not reach it. The RTL of commits d77903a,
ee02808, 5c102a0 and 073e6b5 is the same, and so is that of f9cd4aa and
65ecd62 (the crossing FIFO's instantiated block RAMs and the cache bank's
shorter compare are in both). The machine was shared with place-and-route
runs (load average 20 to 37 on 15 cores), and we kept to four jobs of our
own.

## DP16KD model against Yosys's mapping

The gate-level test needs a model of the ECP5 block RAM, because Yosys's cell
library declares DP16KD as a black box. The `primitives-ram` check maps a
small design (`tests/primitives/ram_shapes.sv`) with `synth_ecp5` and runs it
beside its own RTL on the model, comparing every read word. The design holds
a 512 x 36 RAM with byte enables, written and read on one clock, and a
1,024 x 36 RAM written on one clock and read on another, as the staging
buffers are.

The first run failed on its own shape check, since Yosys writes the DP16KD
parameters one a line in name order and the check looked only three lines
past the instance. With the parameters read from the whole block, the check
passed on the test commit ee02808:

```
block RAMs in the netlist: 2 x 18/18, 1 x 36/36
DP16KD model: 20000 wide and 27397 narrow reads compared
47397 passed, 0 failed
```

Each bad input below was made in a copy of the tree, and the check failed on
every one:

| Bad input | Result |
|---|---|
| 36-bit shape takes the upper byte enables from ADA1 and ADA0 | failed, wide reads differ (`RTL 0716c5f96, netlist 1296c5f96`) |
| 18-bit shape addressed one bit off on port B | failed, narrow reads differ |
| 36-bit read returns its halves swapped | failed, wide reads differ |
| 1,024 x 36 RAM made 2,048 deep, which Yosys maps to 9-bit ports | failed, `1 x 36/36, 4 x 9/9` |
| DP16KD model left out of the Verilator build | failed, the black box was elaborated |

At d77903a the full design of variant A (gate-level run below) mapped to
exactly the two parameter sets that `ram_shapes` gives: 91 block RAMs of 36
bits on both ports with `RESETMODE` ASYNC and the default write mode, and 32
of 18 bits with `WRITEMODE` READBEFOREWRITE on both ports, all with `REGMODE`
NOREG. Since f9cd4aa the crossing FIFOs of depth 128 and more instantiate
their blocks directly, 18 bits wide with port B's output register on, and no
RTL simulation reaches that code, because it sits behind `SYNTHESIS`. The new
step `unit-cdc-fifo-7-dp16kd` runs the crossing FIFO bench on that branch with
the DP16KD model (Verilator, since Icarus rejects the black box the branch
declares beside the model). It passed at 3a95a86 and 65ecd62 with 74,646
checks, and failed on each bad input below.

| Bad input (DP16KD model) | Result |
|---|---|
| output register loads on every clock, whatever OCEB | failed, `rd_data changed from 0 to 1 while held` |
| output register bypassed | failed, `entry 0, written at 177.0 ns, was lost without a reset` |
| model left out of the build | failed, the block RAM branch or the model was not elaborated |

## Gate-level smoke test

`tests/run.sh gate` synthesizes variant A with the flow's own `make synth`
(so `flow/synth.tcl`, `synth_ecp5 -nowidelut`) for 256-byte chunks and a
clear of 64 buckets, the settings of the short scenarios, writes the netlist
out as Verilog, and runs the smoke scenario on it in Verilator with Yosys's
ECP5 cell models and ours. The 4,096-byte netlist of a release build was not
simulated.

The mode as committed at 1d73c46 did not run. Its netlist check read the
module name up to the first blank, which took in the port list
(`mildew_top(clk_25m,`), so every netlist was refused as not flat. With the
name read up to the parenthesis, the clean netlist of d77903a passed the smoke
scenario, 82 checks with 15 results. That run used the tests of ee02808 with
this one fix and had no planted counterpart.

A planted run used to mean a second build of the netlist, and the build takes
over an hour here, so the mode now builds once. One LUT output of the result
path goes through an XOR with a flag set by `+plant_fault`, and the clean and
planted runs go side by side on the same binary. On 65ecd62:

```
netlist: modules ['mildew_top'], cells {'LUT4': 39321, 'TRELLIS_FF': 32386, 'DP16KD': 125, 'CCU2C': 3018}
DP16KD x 32: DATA_WIDTH_A=18 DATA_WIDTH_B=18 REGMODE_A=NOREG REGMODE_B=NOREG RESETMODE=ASYNC WRITEMODE_A=READBEFOREWRITE WRITEMODE_B=READBEFOREWRITE
DP16KD x 4: DATA_WIDTH_A=18 DATA_WIDTH_B=18 REGMODE_A=NOREG REGMODE_B=OUTREG RESETMODE=SYNC WRITEMODE_A=NORMAL WRITEMODE_B=NORMAL
DP16KD x 89: DATA_WIDTH_A=36 DATA_WIDTH_B=36 REGMODE_A=NOREG REGMODE_B=NOREG RESETMODE=ASYNC
plant point: output \engine.out_verdict_LUT4_B_Z [331] of \engine.out_verdict_LUT4_B
82 passed, 0 failed
FAIL frame f0: got seq 1000 8 flags[fp_valid] block 0x40000800 tenant 0, want seq 1000 new flags[fp_valid] block 0x40000000 tenant 0; ...
the planted fault was caught: 17 failed checks
```

| Commit | Netlist | Clean run | Planted run |
|---|---|---|---|
| d77903a | 41,343 LUT4, 37,330 FF, 123 DP16KD | 82 passed, 0 failed | not run |
| 65ecd62 | 39,321 LUT4, 32,386 FF, 125 DP16KD | 82 passed, 0 failed | 65 passed, 17 failed, as it must |

The LUT that Yosys names after `engine.out_verdict` selects bit 331 of the
result framer's data, so the planted run sends every result with wrong
verdict, block and fingerprint bits. The four crossing FIFO blocks with their
output register, which no RTL simulation reaches, ran in this netlist on the
DP16KD model.

The whole mode took 85 min on 65ecd62: synthesis 8 min, Verilator's
elaboration 6 min, the C++ build 68 min with four jobs (3.5 GB), and the two
simulations 2 min 40 s side by side for 502 us (3.2 us/s, against about
9 us/s for the RTL with coverage). One of the four compile groups took 68
min of CPU time alone while groups of the same size took 6 to 20, so one
of its 21 files is far slower to compile than the rest. We did not find which
one. The simulation has no delays, so it checks the logic of the netlist, not
its timing.

## Unit benches

`tests/run.sh unit` on d77903a gave 9 passed and 2 failed. On 65ecd62,
with the bench below fixed and the FIFO step added, `primitives` gave 3
passed and `unit` 11 passed, 0 failed.

`unit-result-framer` passed at all three tx periods, so the result framer
fix of commit 7526274 holds where the bench had failed before it. Its row
left the known misses, since a listed test that passes fails the run.

| tx period | Results | Status frames | Hold checks |
|---|---|---|---|
| 6.667 ns | 417 | 696 | 14 |
| 3.0 ns | 451 | 1,081 | 40 |
| 20 ns | 396 | 496 | 5 |

`unit-entry-code` did not build. The cache bank lost its install and window
ports when fills and victim copies moved onto the shift chains (commit
d77903a), and its bench still drove them:

```
%Error-PINNOTFOUND: tests/unit/entry_code_tb.sv:37:6: Pin not found: 'install_word'
```

The bench now shifts each stored word into the bank through the fill chain
(twelve 32-bit steps, the word on top of 24 bits of padding), installs it,
and after the decode shifts it out again through the victim chain, where it
must come back raw. It passed with 4,482 checks. A copy of the bank with the
victim chain's output one bit low failed 821 checks, and one with the fill
chain entering at the bottom failed 3,071.

## CI

`tests/run.sh ci` on 65ecd62, with two jobs beside our own gate build, passed
with 101 passed and 0 failed in 30 min 21 s, and no known miss listed. It now
takes `primitives-ram` and `unit-cdc-fifo-7-dp16kd` as well.

On 26dbeed, with three jobs, it gave 100 passed and 1 failed in 24 min.
`unit-entry-code` failed 3,113 of 4,482 checks, because the cache bank of
e3df3ac registers every control input once more on arrival, so the bench fed
its fill words a cycle early and read the victim chain a cycle early. The
bench now states the bank's control delay (two cycles) in one place and
waits longer for the decode. On c676497, whose RTL and `run.sh` are those of
26dbeed, `tests/run.sh unit` gave 11 passed and 0 failed, with the entry code
bench at 4,482 passed. The bench with the victim chain's output one bit low
failed 821 checks and with the fill chain entering at the bottom 3,071, as
before.

## Variant B

| Run | Commit | Result |
|---|---|---|
| four-state (Icarus), `VARIANT=B tests/run.sh four-state rtl` | 073e6b5 | passed, every output pin sampled 2,500 times, none unknown (32,500 passed, 0 failed) |
| `full_rate` with 4,096-byte chunks | 073e6b5 | passed, 270 checks, worst latency 65.6 us, mean 63.5 us |
| line coverage, `VARIANT=B tests/run.sh coverage`, every short scenario | 073e6b5 | passed, 97.8% of RTL lines (2,249 of 2,299) against 90%, and all 40 scenarios passed their checks |

```
latency: 65.6 us at most, 63.5 us on average over 62 results
rate: 62 frames in 416.4 us, 600 MB/s, 1.000 of the pacing limit
```

The worst latency rose from 64.2 us (commit aae2fbe, run record "Landing
checks") to 65.6 us. The same case for A on the same commit gave 53.5 us at
most and 51.3 us on average, exactly as at aae2fbe. The engine's shift chains
thus add nothing measurable here, and the 1.4 us must come from B's hash path,
where the BLAKE2s lane has changed three times since. The margin to 100 us is still 34 us. The
simulation took 187 s of wall time for 947 us.

| Variant | aae2fbe worst / mean | 073e6b5 worst / mean | c676497 worst / mean |
|---|---|---|---|
| A | 53.5 us / 51.3 us | 53.5 us / 51.3 us | 53.5 us / 51.4 us |
| B | 64.2 us / 62.0 us | 65.6 us / 63.5 us | 65.7 us / 63.6 us |

On c676497, with the engine's longer hit (21 cycles) and the newer BLAKE2s
lane, both variants still kept 1.000 of the pacing limit with 270 checks
passed.

Line coverage was at 97.1% for A at aae2fbe. The lines B's scenarios miss
are mostly in the lookup engine (18 of 534) and the receive aligner (17 of
261). The coverage step judges the merged figure only, so we read the 40
scenario logs for their results. The run took 30 min with two jobs.

Not run for B: the other scenarios with 4,096-byte chunks, its hash lanes at
4,096 bytes (`unit-hash-B-4096`) and any gate-level run, since the gate mode
synthesizes variant A only.

## Release modes on ffa9846

These runs test commit ffa9846, the first with the engine's result port in
six 64-bit words, the SDRAM controller's readies as flops and the staging
read port registered at both ends. Each ran in a clean export of that commit,
or of 14ec5c0 where the table says so (same RTL, test changes only), with at
most six jobs of our own, beside two to four place-and-route runs
(load average 7 to 14 on 15 cores). Commit 18c3631 adds run records only.

| Run | Result | Time |
|---|---|---|
| `VARIANT=A tests/run.sh four-state rtl` | passed, every output pin sampled 2,500 times after reset, none unknown (32,500 passed, 0 failed) | 11 min |
| `VARIANT=B tests/run.sh four-state rtl` | passed, 32,500 passed, 0 failed | 14 min |
| `VARIANT=A tests/run.sh coverage` | passed, 97.6% of RTL lines (2,656 of 2,721) against 90%, and all 40 short scenarios passed their checks | 20 min |
| `VARIANT=B tests/run.sh coverage` | passed, 98.1% of RTL lines (2,672 of 2,724) against 90%, and all 40 short scenarios passed their checks | 22 min |
| `tests/run.sh gate` | failed before simulation, no plant point (below) | 6 min |
| `tests/run.sh gate` with the plant point on the result word select | passed, clean netlist 82 passed and 0 failed, planted run 15 checks failed as it must | 29 min, synthesis reused |
| `tests/run.sh gate` on 14ec5c0, which carries that change, with its own synthesis | passed, clean netlist 82 passed and 0 failed, planted run 15 checks failed | 36 min |

The gate mode synthesized variant A (39,655 LUT4, 37,408 flip-flops, 125
DP16KD, 3,040 CCU2C) and wrote it out as one flat module, and then stopped:

```
DP16KD x 36: DATA_WIDTH_A=18 DATA_WIDTH_B=18 REGMODE_A=NOREG REGMODE_B=OUTREG RESETMODE=SYNC WRITEMODE_A=NORMAL WRITEMODE_B=NORMAL
DP16KD x 89: DATA_WIDTH_A=36 DATA_WIDTH_B=36 REGMODE_A=NOREG REGMODE_B=NOREG RESETMODE=ASYNC
no LUT of the engine's verdict logic to plant a fault in
0 passed, 1 failed
```

The mode plants its fault in the first LUT that Yosys names after
`engine.out_verdict`. Since the engine of 9db11a8 the verdict reaches the
result only through the result register, `out_verdict` feeds the counter
events alone, and the netlist names just its 25 flip-flops after it. The
netlist itself was therefore never simulated by the mode as committed.

We moved the plant point to the first LUT named after `engine.word_data`,
the select of the result words, and changed nothing else. In a copy of the
export with that one line, reusing the synthesis above, the clean netlist
passed the smoke scenario and the planted run failed on every result:

```
plant point: output \engine.word_data [33] of \engine.word_data_LUT4_Z
82 passed, 0 failed
FAIL frame f0: got seq 1002 new flags[fp_valid] block 0x40020000 tenant 0, want seq 1000 new flags[fp_valid] block 0x40000000 tenant 0; ...
the planted fault was caught: 15 failed checks
```

Bit 33 of a result word is bit 1 of the sequence number in word 0, a
fingerprint bit in words 1 to 4 and bit 17 of the block address in word 5.
The change went into commit 14ec5c0, and `gate` was a listed miss only
until then. A clean export of 14ec5c0 then ran the whole mode, synthesis
included, with the same netlist, plant point and figures. There the
synthesis took 6 min, Verilator and the C++ build 29 min with four jobs
(68 min for the build alone on 65ecd62), and the two simulations 1.6 min
side by side.

The 32 staging blocks now show up with their output register on, beside the
four of the crossing FIFOs.

Coverage of A was 97.1% at aae2fbe (2,220 of 2,286 lines) and of B 97.8%
at 073e6b5 (2,249 of 2,299). The lookup engine misses 15 of its 849 lines
with A and 21 with B, the receive aligner 17 of 261 with either, and the
SHA-256 lane 17 of 216, while B's BLAKE2s lane has every line covered. The
staging RAMs' block RAM branch sits behind `SYNTHESIS` and is not counted
here, because the RTL simulation uses the behavioural RAM.

### Hold rule of the result port

No test checked that the engine keeps a result word in place while the
framer does not take it. The engine bench only checks `res_first` against
the word count and the zero bytes of word 5, and the top level checks whole
results, which a word changed during a stall need not spoil. The bench now
binds `tests/unit/result_port_rules.sv` into the engine. It takes the rule
from *Interface of the fingerprint engine* ("Internal unit ports") and
fails if a word offered and not taken is gone or changed in the next cycle,
except in a core reset and the three cycles after it, since the engine takes
its reset a cycle late.

| Run (engine mode, variant A) | Result |
|---|---|
| ffa9846 with the check, all 40 scenarios | 41 passed, 0 failed, 7,384 stalled cycles checked (at least 2 a scenario) |
| the same with `word_advance` ignoring `res_ready` | smoke 54 failed, r12_ordering_stalls 93 failed |
| clean export of 14ec5c0, with the check committed | 41 passed, 0 failed, the same 7,384 stalled cycles, 3.7 min with two jobs |

```
FAIL testbench at 9.716 us: result port: word changed while not taken, 0 38ede6d11d2df666 to 0 8fb1cd5e2c5aa764
FAIL testbench at 11.083 us: result word 5 does not end in two zero bytes
```

On that fault the older word checks fail as well. The check runs wherever
the engine mode runs, CI included, and not in the top-level builds.

`tests/run.sh ci` on a clean export of 14ec5c0 then gave 103 passed and
0 failed in 25.7 min with two jobs, with no known miss listed.
