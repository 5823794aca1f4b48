# Lookup engine out of context

The target is the core clock, 90 MHz, with about a third in hand for the full
device, so the engine alone is run at 120 MHz. Every run here is
`synth_ecp5 -nowidelut` on `lookup_engine` (Yosys 0.69 with read_slang) and
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120`.
Synthesis takes 3 to 12 minutes, depending on the load. The development host
carried a load of 30 to 60 on 15 cores during these runs, so the wall times
are long.

**The target is not met.** Versions 1 to 9 never finished routing (best
placed estimate 87.5 MHz, version 8). From version 10 on, the engine routes
in its region with its EBR sites, and the best routed figure is 112.26 MHz
(version 13, seed 2, in the engine region as it stood before the collector
took part of it). In the region as it now stands, no version routes (last
section).

## Runs

| Version | Change | LUT4 | FF | EBR | Placed estimate | Routing |
|---|---|---|---|---|---|---|
| 1 | first RTL | 18,738 | 9,986 | 87 | 58.0 to 59.9 MHz (static, 3 seeds) | router1, 65,000 to 67,000 overused wires after 23 min, stopped |
| 2 | fabric registers after the bank, count and fill RAMs, registered bank write bus, tag and same-set checks a cycle early, decision in three stages | 21,474 | 14,315 | 87 | 66.3 to 67.7 MHz (static, 3 seeds) | router1, 59,000 to 72,000 overused after 23 min, stopped |
| 3 | registered reorder-buffer read address, victim words picked inside each bank | 21,545 | 14,618 | 87 | 54.5 to 62.5 MHz (static, 3 seeds) | router2, 45,000 overused after the first pass, 25,000 after the fifth (about 30 min), stopped |
| 4 | banks gather their own way from the fill words; no central install register | 20,818 | 19,660 | 87 | 62.4 MHz (heap), 67.4 and 76.9 MHz (static) | router2, 47,000 overused after the first pass, 20,000 after the fifth, stopped |
| 5 | bank read and write controls registered in each bank, release block compare in the banks | 20,884 | 19,727 | 87 | 61.7 MHz (heap, placement density 0.5 and 0.7 alike), 81.7 MHz (static) | router2, 54,000 overused after the first pass (heap), stopped |
| 5, floorplanned | version 5 with the full device's engine region (rows 22 to 46 and rows 11 to 21 west of column 97) and its EBR sites | 20,884 | 19,727 | 87 | 65.0 and 70.7 MHz (static, seeds 1 and 2) | router2, 50,274 and 51,140 overused after the first pass, 32,577 after the fifth (seed 1, 30 min), stopped |
| 6 | commit entry built in the banks from their own fingerprint and block (ten check bits travel instead of 360), first decode stage of group XORs next to the RAM, uncorrectable ways cleared at commit | 21,021 | 22,968 | 87 | 84.3 and 74.9 MHz (static, free), 58.7 MHz (floorplanned) | router2, free: 43,848 and 45,935 after the first pass, then flat at 17,000 to 19,000 from the fifth to the ninth; floorplanned: 55,516 after the first pass, 45,493 after the second; all stopped |
| 6, bank regions | version 6, each bank's logic in a region of about 300 tiles next to its ten EBRs | 21,021 | 22,968 | 87 | none: global placement stuck at 40% flip-flop overlap after 950 iterations | not reached |
| 7 | bank input registers kept per bank (`keep`), install and clear selects copied per RAM | 21,514 | 25,398 | 87 | not placed, superseded by version 8 | |
| 8 | `no_rw_check` on the bank RAMs, so Yosys drops its read-first bypass | 18,941 | 19,550 | 87 | 87.5 and 58.9 MHz (static, free, seeds 1 and 2), 73.3 MHz (floorplanned, seed 1) | router2, free: 42,144 and 41,599 after the first pass, 16,482 after the sixth and 17,157 after the eleventh (seed 1); floorplanned: 41,957 after the first pass (version 6: 55,516), 18,103 after the eleventh; stopped after about 30 min |

The EBR count is as planned: 80 for the eight banks, 4 for the counts, one
each for the tags, the fill buffers and the write-back buffers. Yosys maps all
of them to DP16KD in 512 x 36 mode, and the two reorder-buffer RAMs to 250
TRELLIS_DPR16X4 cells (246 before the decision RAM gained its eight-bit
clear mask).

"Floorplanned" runs use a pre-place script that puts every cell of the engine
in the full device's engine region and the 87 EBRs on the sites the full
floorplan gives the engine, in the same order. "Free" runs have no placement
constraint.

## What the synthesis log showed

Two things in the netlist undid earlier fixes without any warning.

- Yosys emulated read-first behaviour for every bank RAM. The write and the
  read of a bank sit in one process, so a read of the set being written must
  return the old entry, and the ECP5 RAM library offers no such mode for a
  36-bit read port. Yosys therefore added, per bank, a 360-bit register of the
  write data, an address compare and a 360-bit multiplexer behind the RAM
  output (`emulate_read_first` in the log, versions 5 and 6 alike). These
  were the cells behind the
  heavy use of the RAM output pins in the version 5 heat map. The sequencer
  never reads and writes a set in the same cycle, so version 8 puts
  `no_rw_check` on the bank RAM. The emulation is gone from the log, and the
  engine lost 2,573 LUT4 and 5,848 flip-flops against version 7.
- Yosys merged the banks' input registers, which have the same inputs in
  every bank, into one copy. In versions 5 and 6 the read enable was a single
  flip-flop driving 2,968 loads (the 80 RAM clock enables and the
  emulation's 2,888 flip-flop enables), the install select one flip-flop with
  2,521 and 2,449 loads, and in version 6 the "per-bank" fingerprint copy was
  one set of 256 flops. So
  the version 5 change "controls registered in each bank" never took effect.
  Version 7 marks the process `keep`, which stops the merge.

The RAM output register (`REGMODE` `OUTREG`) cannot come from inference.
Yosys 0.69's ECP5 library (`brams_16kd.txt`) has no output-register option,
and every DP16KD in the version 8 netlist has `REGMODE_A` and `REGMODE_B`
`NOREG`. Instantiating DP16KD directly would need a simulation model of it in
the project's testbenches, which has none, so the fabric register after each
RAM stays.

## Congestion in version 6

Router2's heat map of version 6 (free placement, seed 2, first pass), summed
by net:

| Nets | Overuse |
|---|---|
| raw entry after each bank RAM (`rd_entry`) | 15,537 |
| the group XOR trees of the first decode stage | 18,406 |
| the fingerprint copy (`fingerprint_q`), one merged copy for all banks | 10,595 |
| victim word multiplexers (`window_next`) | 7,067 |
| install gather registers (`install_entry`) and the fill word bus | 10,142 |
| install select (`wr_install_q`) and clear select (`wr_clear_q`) | 8,505 |
| RAM output pins | 3,248 |

Against version 5, the raw entry nets fell from 21,617 to 15,537 and the RAM
output pins from 19,097 to 3,248, while the total stayed about the same. By
coordinate, the overuse spread over columns 3 to 122 and peaked in rows 40
to 50 and 64 to 72, around the EBR rows where the placer put the banks.

## Cause, as far as it is known

No routed run exists, so no critical path has been read. The runs show that
the engine is simply dense for the routing around its EBRs. In the full
device its region holds about 3,760 logic tiles, and version 6 needed about
21,000 LUTs and 23,000 flip-flops, or about three quarters of the region's
flip-flops, with 80 RAMs of 72 data pins each along two EBR rows. The bank
regions of about 300 tiles could not even be legalised, because each bank
carried about 2,300 flip-flops. Version 8 removes the largest block of
logic that served no purpose, but its first routing pass is still congested
(42,144 overused wires against 43,848), because the static placer packs the
engine just as tightly when it is smaller. With the full device's floorplan
the placed estimate rose from 58.7 MHz (version 6) to 73.3 MHz, but router2
again levelled off at about 17,000 overused wires. The free runs of version 8
gave 87.5 and 58.9 MHz on two seeds, so a placed estimate alone says little
about this design until a run routes.

## Versions 9 to 13, with the full device's region and EBR sites

From version 9 on, every run is

```
make unit UNIT=lookup_engine REGION=engine UNIT_INSTANCE=engine UNIT_SEEDS="1 2 3" -j3 BUILD=...
```

which synthesizes the engine once and places and routes it on three seeds
side by side, confined to the full device's engine region, with its 87 EBRs
on the floorplan's sites in the floorplan's order (fill buffer, banks 0 to 3
left to right along row 22, banks 4 to 7 right to left along row 46, then the
write-back buffer, the tag RAM and the counts). The pre-place script of the
earlier floorplanned runs was not kept, so this one is new and committed
(`flow/region_only.py` with `UNIT_INSTANCE`). Seed 1 of version 10 was run by
hand with the same command and `--router2-heatmap` added. Version 9 is
commit d77903a, the shift-chain version, unchanged. Its netlist was made by
the same synthesis script from the engine's own source files and copied
into the run folder.

| Version | Change | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Failing register inputs (best seed) |
|---|---|---|---|---|---|---|---|
| 9 | fill and victim shift chains (d77903a) | 19,196 | 19,780 | not routed | not routed | not routed | |
| 10 | difference stages dropped from the banks (4fd164c) | 17,303 | 14,900 | 81.41 | 84.64 | 80.21 | 1,381 of 32,001 |
| 11 | arrival registers, one-hot sequencer, decision and result load cut into steps (e3df3ac) | 17,361 | 18,720 | 80.73 | 91.17 | 71.92 | 1,072 of 36,180 |
| 12 | reorder buffer in parts with own controls, one-hot pointers, commit check bits in two steps (53e6d16) | 17,528 | 19,614 | 95.59 | 98.89 | 97.67 | 420 of 37,470 |
| 13 | registered control flags and pointers, recency compares a state earlier, in today's region (35ee334) | 17,608 | 19,680 | stopped | stopped | stopped | |
| 13 | the same netlist in the region of 65ecd62 | 17,608 | 19,680 | 102.76 | 112.26 | not run | 50 of 37,588 |

Figures are Fmax in MHz after routing at 120 MHz. The engine's region is
read from the floorplan when a run starts, and the floorplan changed twice
during this work. Version 10 ran in the region of 3be5199, versions 11 and
12 in the larger region of 65ecd62 (rows 7 to 9 and columns 98 to 105 of
rows 7 to 21 added), and the first runs of version 13 in today's region of
d2485c4, which gives columns 40 to 85 of rows 35 to 45 to the collector.
LUT4 and FF are Yosys's counts. Every routed run also has 87 DP16KD and 250
TRELLIS_RAMW. The last column counts the register and RAM inputs whose arrival time in nextpnr's
detailed timing report (`--detailed-timing-report`) exceeds the 8.33 ns
period.

**The target of 120 MHz is still not met.** The best routed figure is
112.26 MHz (version 13, seed 2, region of 65ecd62). Versions 12 and 13 route
in 55 to 70 router2 passes and 9 to 18 minutes of wall time on the shared
host in that region, and neither routes in today's region.

### Version 9: routing did not converge

Placed estimates were 76.55, 78.55 and 83.00 MHz. Router2 fell quickly and
then turned back up:

| Seed | Lowest overuse | Last pass | State |
|---|---|---|---|
| 1 | 916 wires (pass 26) | 1,179 wires (pass 38) | stopped to free the slot |
| 2 | 274 wires (pass 31) | 1,688 wires (pass 81, about 65 min) | stopped, rising for 50 passes |
| 3 | 847 wires (pass 29) | 976 wires (pass 32) | stopped to free the slot |

The overuse sat in the rows next to the two EBR rows. In the heat map of
version 10's first pass (seed 1), 32,445 of 74,676 overuse counts fall in
rows 16 to 28 and 31,550 in rows 36 to 46, so 85% of the congestion is the
fabric that feeds the bank RAMs. Each bank still carried the 256-bit
fingerprint difference and the block bits through two decode stages only to
keep them in step with the syndrome (610 flip-flops a bank). The raw entry and
the fingerprint hold anyway until the sequencer takes the result, so version
10 reads them again at the correction stage, which makes each mismatch bit one
LUT of raw bit, fingerprint bit and the two syndrome halves. The engine lost
1,893 LUT4 and 4,880 flip-flops and routed on all three seeds.

### Version 10: long routes into deep sequencer logic

The first routed critical paths were all in the sequencer and the result
path, with about 10 ns of routing each:

```
Info:   clk-to-q  0.40  0.40 Source lookup_fp_TRELLIS_FF_Q_247.Q
Info:    routing  2.49  2.88 Net any_free_q_LUT4_B_Z_..._D[0] (43,31) -> (15,41)
...
Info:    routing  3.04  12.28 Net any_free_q_LUT4_B_Z_LUT4_Z_64_D_LUT4_Z_B_LUT4_C_Z (45,32) -> (22,32)
Info:                          Sink decision_TRELLIS_FF_Q_36.CE
Info: 1.48 ns logic, 10.81 ns routing
ERROR: Max frequency for clock 'core_clk': 81.41 MHz (FAIL at 120.00 MHz)
```

This is the tag compare feeding the decision's enable through six LUTs
placed up to 30 columns apart. Seeds 2 and 3 ended in the result register's
synchronous reset, fed from the head entry's state through seven LUTs. The
failing register inputs of seed 3 showed the rest: the request RAM's write
enable (456 cell inputs, nine levels from the buffer pointers and the
sequencer state), the decision (224), the result register (309), the
same-set compares, and the banks' copies of the lookup fingerprint. The
last had no logic at all and still missed by 2.29 ns, because one route from
the middle of the engine to the far end of an EBR row took about 10 ns.

Version 11 put every cut we could justify into one run. Every bank input
goes through an arrival register before the bank's own copies, the syndrome
is registered before it is decoded, the banks' results are captured before
any logic, and the decision takes one state per step. The tag compare and
the epoch check got a state of their own, the same-set compare of all 32
entries is registered before the stall is decided, the sequencer became
one-hot, the read strobes and the fingerprint loads come from flops, the
result is loaded in two steps and the buffer's full flag is a register. A
hit now takes 21 cycles instead of 17.

### Version 11: the reorder buffer's controls

The best seed rose to 91.17 MHz, but seed 3 fell to 71.92 MHz. All three
were now limited by the distributed RAMs of the reorder buffer, whose read
address, write address and write enable each reached all 250 RAM cells:

```
Info:   clk-to-q  0.40  0.40 Source rob_read_entry_q_TRELLIS_FF_Q_2.Q
Info:    routing  10.09  10.48 Net rob_read_entry_q[2] (21,26) -> (60,15)
Info:                          Sink request_ram.0.50$DPRAM_COMB0.C
Info: 0.75 ns logic, 11.63 ns routing
ERROR: Max frequency for clock 'core_clk': 80.73 MHz (FAIL at 120.00 MHz)
```

Version 12 splits both RAMs into parts of 64 bits, each with registered
copies of its write enable, write address, write data and read address, so a
write lands a cycle after the request is taken. Entry states are written
through one-hot copies of the tail, head, lookup and slot-owner pointers,
the hit way's count and block are gathered a state after the first hit is
found (22 cycles a hit), the commit's check bits are XORed over 32-bit
chunks in every cycle and folded at the commit, and the flag that clears the
result's fingerprint has one copy per 32 bits.

### Version 12: counters and the command queue

All three seeds routed between 95.6 and 98.9 MHz with 286 to 420 failing
register inputs. The worst path on every seed ended in the buffer's full flag:

```
Info:   clk-to-q  0.40  0.40 Source gap_left_TRELLIS_FF_Q_1.Q
Info:    routing  2.51  5.28 Net res_ready_LUT4_C_Z[3] (52,36) -> (12,29)
Info:                          Sink retire_LUT4_Z.D
...
Info:                          Sink rob_full_TRELLIS_FF_Q.DI
Info: 2.52 ns logic, 7.72 ns routing
ERROR: Max frequency for clock 'core_clk': 97.67 MHz (FAIL at 120.00 MHz)
```

The retire condition compared the 11-bit gap count with 1, and the full flag
was computed from the tail minus the head plus the new request minus the
retire through a carry chain. The other failing groups were the command
queue (153 inputs on seed 2, nine levels from the slot states, the queue
count and the SDRAM ready level), the hold and set of an entry at the tag
check (the miss path's slot and SDRAM conditions), the read address of the
reorder buffer parts (from the head's ready flag), and one recency move
(nine levels through the prefix of compares).

Version 13 keeps the gap's "more to come" and the buffer's fill level as
registers, so the full flag only compares a register with 31. The head's
ready flag, the free slot and the slot to install are registered a cycle
ahead, the queue's room and empty state are flags registered with its count,
the issue pointer gets a one-hot ring, the recency positions of the hit way
and the new way are compared a state before the order is moved, and a lookup
records its set, slot and victim at the tag check whatever the outcome.

### Version 13 and today's engine region

Version 13's first runs started at 16:28, after d2485c4 (16:15) had given
the collector columns 40 to 85 of rows 35 to 45. That is the fabric just
above EBR row 46 where banks 5, 6 and 7 sit, and the unit runs read the
floorplan when they start. The placed estimates were 107.61, 112.80 and
113.03 MHz, but the static placer's strict legalisation then moved cells
about five times as far as in version 12's runs, and router2 stalled:

```
version 12, region of 65ecd62, seed 1: Info: HPWL after legalise: 199140.000000 (delta: 26563.859375)
version 13, region of d2485c4, seed 1: Info: HPWL after legalise: 301378.000000 (delta: 128447.218750)
```

On seed 2, router2 started at 40,672 overused wires (version 12: 35,258) and
stood at 15,337 after eight passes (version 12: 2,354). All three seeds were
near 15,000 after ten passes and were stopped. A version 14 (miss commands
built at the tag check), a version 15 (version 12 with only the registered
fill level and full flag) and six copies of version 14 with one group of
changes each taken back all legalised with deltas of 128,083 to 136,474.
That search was looking in the wrong place. Two runs settled it:

| Run | Legalisation delta | Router2 |
|---|---|---|
| version 12 (53e6d16) in today's region, seed 1 | 127,892 | 14,798 overused wires after 9 passes, stopped |
| version 13 in the region of 65ecd62, seed 1 | 24,116 | routed in 55 passes, 102.76 MHz, 122 failing inputs |
| version 13 in the region of 65ecd62, seed 2 | 27,844 | routed in 57 passes, 112.26 MHz, 50 failing inputs |

So the collector's rectangle, not the RTL, is what stops the engine from
routing. The banks on row 46 lose the rows above their RAMs, and their
logic is pushed up past row 34. The runs in the older region
were made by hand with the committed pre-place script and the floorplan of
65ecd62, from a copy of the flow folder, on the version 13 netlist of the
make target.

In the older region, version 13's worst paths are the entry states set by a
failed fill and the command queue's write, both about seven LUT levels from
the slot states and the SDRAM ready level:

```
Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q_4.Q
Info:                          Sink queue_empty_LUT4_C_Z_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_2.D
Info: 1.65 ns logic, 7.25 ns routing
ERROR: Max frequency for clock 'core_clk': 112.26 MHz (FAIL at 120.00 MHz)
```

## What was run and what was not

Versions 10 to 13 passed `tests/run.sh engine` (41 scenarios) and
`VARIANT=A tests/run.sh top` (41 scenarios with 256-byte chunks) before their
commits. The top-level runs of versions 12 and 13 were made in clean exports
of the committed tree with the new engine files, because a first run in the
working tree stopped half-way without a summary.

- The entry-code unit test (`tests/run.sh unit`) was run on version 10 only.
  It was not rerun on version 11, whose arrival registers delay the bank's
  controls by a cycle, and the bench as it stood failed on that bank until
  it was changed to follow the arrival registers (c676497). Versions 11 to
  13 have the same bank, and the changed bench passes on it (run on 53e6d16
  with `tests/run.sh unit`, 11 passed). The recency functions that version
  13 adds to the entry code package are covered by the engine and top-level
  runs only.
- Only seeds 1 to 3 were run (seeds 1 and 2 for version 13 in the older
  region), and only out of context at 120 MHz. The full device was not
  placed or routed with these versions.
- Versions 10, 11 and 12 ran in different engine regions (see the table's
  note), so part of each step between them may come from the region.
- nextpnr printed no hold violation in any routed run. It prints them only
  when there are some, and the flow's timing summary
  (`scripts/timing_report.py`) was not run on the unit reports.
- Variant B, the gate-level test, coverage and the four-state run were not
  run. The engine is the same RTL in both variants.
- The heat map was taken only on seed 1 of version 10.

## Next steps

- Give the engine back the fabric above EBR row 46, or move the collector's
  rectangle off it. With today's floorplan no version of the engine routes.
- Cut the entry-state update of a failed fill and the command queue's write
  path, about seven LUT levels from the slot states and the SDRAM ready
  level, which are version 13's last failing groups.
- Run the full device with version 13, where the engine's region also holds
  the cells that straddle it, and read whether the core clock's 90 MHz holds
  with the third in hand that these runs assume.

## Version 16: wide loads spread, result port in words

In the full device with regions, router2's congestion map put the overuse
on the engine's single flops with wide loads (the reorder buffer's read
address, the request entry, the tag and bucket read strobes, core_rst) and
on the 368-bit result bus to the upper shell. Version 16 takes these apart.
The numbering skips 14 and 15, which were trial versions above.

`scripts/check_fanout.py` counts the loads (cell inputs and output port
bits) of every flip-flop in the Yosys JSON netlist and fails above a limit.
On the engine of a459d33 (version 13) synthesized alone it failed with 49
drivers over 48 loads. Two things hid behind the names. Yosys had merged
registers that equal a state bit of the one-hot sequencer (the bucket read
strobe with the check state, the tag read strobe with the state after it),
and it also merged a plain register into a kept copy with the same input, so
every copy, the original included, has a process of its own with `keep`.

| Driver (version 13 name) | Version 13 | Version 16 |
|---|---|---|
| `load_final` (result and commit loads) | 745 | 22, and copies of 19 to 44 |
| `core_rst` (input port) | 522 | 14, and ten local copies of 10 to 45 |
| decide-match state (bank result capture) | 451 | two copies per bank, 48 and 5 |
| bucket read strobe, merged with the check state | 268 | a strobe per bank (1) and per count RAM (39), check copies 32 and 43 |
| install-write state (count data select) | 225 | five copies, 38 to 44 |
| `victim_tail_load`, `fill_tail_shift[1]` | 193, 192 | six copies each, 33 and 32 |
| lookup set bits `lookup_fp[8:0]` | 106 to 121 | 28, three copies of at most 36, one per count RAM of 3 |
| `queue_head[1]`, `queue_head[0]` (command multiplexer) | 91, 70 | one-hot head, 23 each |
| gather, tag, count and commit states | 82, 69, 68, 65 | two copies each, at most 48 |
| `load_from_rob[0..3]` | 77 | eight copies, 39 |
| `decision_write` (entry states) | 69 | two copies a cycle later, 20 and 26 |
| `first_hit_q` | 66 | 18, and a copy for the block of 48 |
| reorder buffer read address, bit 4 of each part | 64 | 32 (parts of 32 bits) |
| `lookup_slot` | 63 | 24 and 25 (install bucket taken at the pick) |
| `any_hit_q` | 55 | 16, and a copy of 48 |
| `final_block` | 50 | two copies, 26 and 27 |
| `tag_read` | 49 | 1 (the tag RAM's output register is in the DP16KD) |
| drivers over 48 | 49 | 0 |

The result now leaves the engine as six 64-bit words with `res_first`, from a
word register whose select has a copy per half word, so the port has 67
nets instead of 370. In variant A's full synthesized netlist the 64 data
bits reach the framer straight from flops of the engine. `cmd_valid` and
`wb_valid` are flops. The engine run (build and 40 scenarios) and top A and
B with 256-byte chunks (build and 40 scenarios each) passed on 16b and on
16e, which simulate alike with 16c and 16d.

All runs are `lookup_engine` synthesized as by `make unit` and placed and
routed with the same nextpnr command at 120 MHz, by hand from a copy of the
flow folder of a459d33, so that the engine's region stayed the one committed
when the work started (97d1fa7 changed it during the runs). Version 13 was
run again in that region for a fair comparison.

| Netlist | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| version 13 (35ee334) | 17,705 | 19,680 | 106.88 MHz, 57 passes, 35 failing inputs | 103.44 MHz, 59 passes, 82 | not run |
| 16a: copies and word port | 17,551 | 20,054 | 105.41, 76 passes, 23 | 106.16, 67 passes, 21 | not run |
| 16b: as 16a, head failure flag one-hot, `no_rw_check` on tag and count RAMs | 17,301 | 19,669 | stopped, 1,613 overused wires after 53 passes and rising | stopped, 1,566 after 62 and rising | not run |
| 16c: as 16b, no `no_rw_check` on tag and count RAMs | 17,486 | 20,054 | 112.68, 77 passes, 17 | 105.44, 79 passes, 19 | not run |
| 16d: as 16b, `no_rw_check` on the tag RAM only (9db11a8) | 17,495 | 19,973 | 95.68, 80 passes, 40 | 113.88, 98 passes, 8 | 113.33, 68 passes, 23 |
| 16e: as 16d, each count RAM with its own copy of the read set | 17,620 | 20,009 | 108.61, 107 passes, 62 | 102.70, 88 passes, 29 | 114.48, 71 passes, 2 |

Failing inputs are register and RAM inputs whose arrival in the detailed
timing report is past 8.33 ns, out of about 38,300. Router2 fell to no
overuse in every routed run. In 16b the overuse fell to 383 to 568 wires by
pass 30 and then rose, as in version 9. The only difference from 16d is the
attribute on the count RAMs, whose read-first logic then no longer sits
next to them. The heat map was not taken.

The worst paths of 16a were the head's failure flag, read through a 32-way
multiplexer of the binary head pointer (seed 1, eight LUT levels), and the
count RAMs' read-first logic from the lookup set (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source head_TRELLIS_FF_Q_1.Q
Info:                          Sink head_failed_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 7.65 ns routing
Info:   clk-to-q  0.40  0.40 Source lookup_fp_TRELLIS_FF_Q_248.Q
Info:    routing  4.68  5.07 Net bucket_read_set[1] (37,29) -> (88,29)
Info:                          Sink g_count[3].ram.0.0_DOA0_TRELLIS_FF_Q.DI
```

16b reads the flag through the one-hot head. In 16c and 16d the count RAMs'
read-first logic was still the worst path on seed 1 (16d: 6.18 ns from the
lookup register at column 44 to the compare next to count RAM 0 at column
113, 95.68 MHz). 16e gives each count RAM its own copy of the set, loaded
with the lookup register, and the path left the top of every seed. Its
worst paths are an entry state from the sequencer state (seed 1), the read
address that the loader or the sequencer gives the reorder buffer (seed 2,
8.80 ns of routing; it is a multiplexer output, so the fanout check does not
see it, and with parts of 32 bits it reaches 16 parts instead of 10), and
the copies of the count RAMs' set (seed 3):

```
Info:   clk-to-q  0.40  0.40 Source commit_pending_TRELLIS_FF_Q.Q
Info:                          Sink g_request_part[9].read_entry_TRELLIS_FF_Q.M
Info: 0.94 ns logic, 8.80 ns routing
ERROR: Max frequency for clock 'core_clk': 102.70 MHz (FAIL at 120.00 MHz)
```

**The target of 120 MHz is still not met.** In the region of a459d33,
version 16 (16e) routes at 108.61, 102.70 and 114.48 MHz on seeds 1 to 3,
against 106.88 and 103.44 MHz for version 13 on seeds 1 and 2, with 2 to 62
failing inputs against 35 and 82, in 71 to 107 router2 passes against 57
and 59. The figures of version 13 in the region of 65ecd62 (102.76 and
112.26 MHz) were not reached again on seed 2 in this region by either
version, and seed to seed the figures of one netlist spread by up to 18
MHz (16d), so the difference between the versions is within that spread.
The next paths to cut are the reorder buffer's read address (a registered
copy per group of parts), the entry-state updates from the sequencer, and the
command queue's write (16d, seed 2, version 13's remaining path).

What was not run: the full device with version 16, version 13 in the
region of 65ecd62 again, seed 3 of version 13, the heat map of 16b, and the
gate-level, coverage and four-state runs of the top level. The fanout limit
is checked by hand on the engine alone and is not in CI. The net count to
the framer was read on a full synthesis of variant A with 16a's port, which
is the same in 16e.
