# Verification

Every test here compares the design with one reference, the sequential model in `tests/model/`. The model builds link frames, fingerprints them with `hashlib`, and runs the lookup rules of the interface one frame at a time. A scenario file in `tests/cases/` describes the traffic and the events around it, and the model turns it into stimulus for a testbench and a record of every frame. After a run, the model replays the frames against what the testbench logged and decides every result.

## Entry point

`tests/run.sh MODE` runs one set of tests and ends with `N passed, N failed`. `make test` calls it with `ci`.

| Mode | What runs |
|---|---|
| `ci` | model self-test, primitive models (Icarus and Verilator) and the block RAM model against Yosys's mapping, unit testbenches, the stand-in check, the four-state check of the stand-in, the lookup engine on every scenario, the receive path, twenty-seven short top-level scenarios for A (one of each kind, the third review's six, the bank-chain, digest-link and reset cases of the wire-demand review, the link loss with a decided result waiting, a request held in front of the engine through 256 link losses, soft resets written together, and the fill failure count across two sdram resets), the port-rules mode, and seven scenarios for B |
| `full` | 4,096-byte hash lanes of both variants, every top-level scenario of both variants with short and with 4,096-byte chunks, RTL line coverage of both variants over the short scenarios (target 90%), the four-state run of both variants, and the gate-level smoke test |
| `model`, `primitives`, `unit` | those parts alone |
| `engine`, `receive`, `top` | those harnesses alone, optionally with scenario files as arguments |
| `coverage` | RTL line coverage of one variant over every short scenario |
| `stub` | one scenario against the stand-in top, which must be rejected |
| `four-state [rtl\|stub]` | Icarus, four-state: no output pin of the top may be unknown after reset |
| `port-rules` | the scenario that resets each domain alone, once as it is and once for every port rule with that rule's port forced in a reset; each forced run must finish and fail on its own rule, and the clean run on none |
| `gate [case]` | the smoke scenario, or the one given, on variant A's synthesized netlist, once as synthesized, which must pass, and once with one LUT output of the result path inverted, which must fail |

`VARIANT`, `PAYLOAD_BYTES`, `CLEAR_BUCKETS`, `JOBS`, `SEED` and `TIMEOUT_US` change the defaults of the `top`, `receive` and `engine` modes. Logs and build products go to `build/verif/`, or to `VERIF_OUT` when it is set. Two runs in one tree must not share that folder, because each rebuilds the top-level binary in place.

A listed miss in `known_issues.md` still runs and is printed, but does not fail the run. A listed test that passes fails the run until its row is removed.

## Harnesses

| Harness | Design under test | Stimulus | Checked by |
|---|---|---|---|
| `tb/mildew_tb.sv` | `mildew_top` | the controller on the receive pairs, SPI, index images in the SDRAM models | `python3 -m tests.model check` |
| `tb/mildew_tb.sv` with `tb/receive_path/` | receive link, hash region and the framer's status path | as above | `python3 -m tests.model requests` |
| `tb/mildew_tb.sv` with `TB_GATE` | variant A's netlist from `make synth` with 256-byte chunks and `CLEAR_BUCKETS` of 64, written out by Yosys | as above | `python3 -m tests.model check` |
| `unit/engine_tb.sv` | `lookup_engine` | the request stream of the scenario, a behavioural SDRAM controller on the core-side port, and a behavioural result store and return link that mark every result they hold at each epoch step, send a result as `link` if it is marked, came with `res_stale` or names another epoch than the current one, and report each result with a verdict; the harness counts the engine's fill failure events and answers the scenario's reads of register 0x22 with that count | `python3 -m tests.model check`, `unit/result_port_rules.sv` bound into the engine: a result word not taken is offered again unchanged in the next cycle, and `unit/bank_chain_rules.sv` bound into every bank: no packet arrives in the seven cycles after a read or the cycle after a victim read, and no other packet arrives inside a fill or a victim copy |
| `unit/hash_region_tb.sv` | `hash_region` of either variant | staging RAM models with random digest back-pressure | digests from the model |
| `unit/entry_code_tb.sv` | `entry_code_pkg`, `cache_bank` | entries with single and double errors, counts, orders, and one packet that breaks each of the bank's packet rules | model vectors, and `unit/bank_chain_rules.sv`, which must report each broken rule once |
| `unit/spi_regs_tb.sv` | `spi_regs` | SPI transfers at 10 MHz | the register map |
| `unit/crc_tb.sv` | `crc_pkg` | messages fed in uneven steps | model vectors |
| `unit/cdc_fifo_tb.sv` | `cdc_fifo` with `DEPTH_LOG2` 4 and 7, in Icarus | a counting stream with random valid and ready, clock ratios from 1:6 to 6:1, resets of either side or both at random times for 1 to 8 cycles | order, no entry twice, no entry lost except across a reset, nothing from before a reset read after it, `wr_ready` and `rd_valid` low in either side's reset, held entries kept, `wr_level` within the depth, a lone entry into the empty FIFO seen on the specification's read edge |
| `unit/cdc_fifo_tb.sv` with `SYNTHESIS` | `cdc_fifo` with `DEPTH_LOG2` 7 as synthesis reads it, whose instantiated DP16KD blocks (output register on) run on the DP16KD model, in Verilator | as above | as above |
| `unit/collector_steps_tb.sv` | `collector` behind the descriptor `cdc_fifo`, in Verilator, with a 150 MHz writer and lane and engine models | writes, releases, drops and idle marks at random rates, random engine stalls, about 4,000 link epoch steps 0 to 3 rx cycles after the last write, among them two runs of 256 and 300 steps with the FIFO and queue full and 3,000 steps 7 to 160 cycles apart | every request marked or immediate `link` if a step came between its descriptor's write and the cycle before the engine took it, its epoch one behind if the only such step is in that cycle, and unmarked and as sent otherwise, one request per frame, and at least one marked request with the epoch back at its descriptor's value |
| `unit/staging_tb.sv` | `staging`, in Verilator | sixteen frames on a 150 MHz receive clock, every lane reading a random word in every 90 MHz core cycle, then each lane's buffer 0 and later buffer 1 given back and written again while the other is read | every word two core cycles after its address, the order in which buffers are dealt, `hold_off` with every buffer busy and after eight come back |
| `unit/staging_tb.sv` with `SYNTHESIS` | `staging` as synthesis reads it, whose instantiated DP16KD blocks (output register on) run on the DP16KD model | as above | as above, and two words found in their blocks |
| `unit/result_framer_tb.sv` | `result_framer`, in Icarus, with tx periods of 6.7, 3.0 and 20 ns against the core's 11.1 ns | results in six words each with random gaps between words, a 512-cycle core reset in mid-traffic, pairs of core resets with the second (one or two cycles) zero to five core cycles after the store's request fell, 40 us with the epoch stepping every 0.3 to 2 us (scaled with the tx period) and a tx reset after one step in four, 256 epoch steps while results wait with tx in reset and every eleventh result comes with `res_stale`, and 30 us with tx resets starting with a give-back, on the edge that ends it, just after and just before it | every result frame in order with a good CRC, none skipped except across a core reset, a result sent as `link` only after an epoch step or with `res_stale` and never with `keep`, none sent as decided once tx must have seen an epoch step, however many, one report per result with `report` set as it was sent, the store full without loss, `res_ready` low in a core reset, the tx half in hold from three tx cycles after each core reset until it echoes the request that follows |
| `unit/sdram_model_tb.sv` | the SDRAM model | a legal sequence and planted violations | expected error counts |
| `unit/sdram_ctrl_tb.sv` | `sdram_ctrl` with `clock_reset`, behind the board delays | clear, write-backs and fills across banks and rows, an sdram soft reset during fills and two during write-backs (words carried on, and words stopped as `sdram_ready` falls), a fill, a write-back and a clear taken as the sdram side goes down, nine write-backs behind a clear of 64 buckets, a core reset in a write-back, a long idle spell | data, responses, the SDRAM models' timing checks, and `cmd_ready` and `wb_ready` against the controller's state on every core cycle |
| `primitives/primitives_tb.sv` | the primitive models | PLL, divider and gearing loop-back | frequencies, phases, bit slips |
| `primitives/ram_shapes_tb.sv` | `primitives/ram_shapes.sv` as written, and as `synth_ecp5` maps it to two 18-bit and one 36-bit DP16KD, on the DP16KD model | random writes with byte enables, reads on the same and on a second clock | every read word equal in both, the shapes in the netlist, and the model elaborated in place of the black box |
| `tb/four_state_tb.sv` | `mildew_top` in Icarus | the oscillator and a training pattern on the pairs | no pin unknown from `SETTLE_US` (150 us) until `AFTER_US` (10 us) after the first status frame on the return link with `ready`, which must come by `LIMIT_US` (600 us), so the index clear is inside the window; on the design, at least one SDRAM command in the run |

The top-level testbench drives the pins only. The controller forwards a 300 MHz clock whose period wanders by the scenario's `drift_ppm`, delays each pair by whole words and by a transport delay below one bit, trains until the status frames report alignment, sends idle words that carry the next sequence number, and paces frames as the interface assumes. It obeys `hold_off` after the reaction time unless a frame is sent with `ignore_hold_off`, and waits for `ready` unless a frame is sent with `obey: hold_off`. It can also send raw words between frames, cut a frame short with the clock running, and flip one bit of one pair in every n-th word until the status shows `aligned` clear. The return-link decoder finds the byte phase from a status frame, checks every frame's sync byte and status CRC, and logs each result with its time. Soft resets are written over SPI, one domain or several in one write, and the testbench watches each domain's reset (`TB_RX_RST` and the like, by default `dut.rx_rst`) to log its length in cycles of the domain's clock and to make its access in the first cycle after the reset ends. The controller can also wait until the host has received a given result, so that a later step meets a known queue on the return link.

An SDRAM stall and a result-link stall stop the outputs of the PLL that makes the sdram or tx clock, found by its output frequency, while `LOCK` stays high. This is how the testbench delays fills and holds results, since neither interface can be stalled from the board.

## Port rules

`tb/port_rules.sv` watches every port between the top-level blocks on the ports of the block instances, with each block's own reset from its reset stage. A rule fails the run at its first breach and the testbench counts the rest. Every value is taken as the capturing flops see it at the clock edge, and the first four edges of each clock after power-up are not judged, because the flops keep their random start values until then.

| Rule | Breach |
|---|---|
| `REQ_READY`, `REQ_VALID` | `req_ready` while the engine is in reset, `req_valid` while the collector is |
| `RES_READY`, `RES_VALID` | `res_ready` while the result framer's core side is in reset, `res_valid` while the engine is |
| `START_READY`, `START_VALID` | a lane's `start_ready` in a hash region reset, a `start_valid` in a collector reset |
| `FREE_VALID` | a `free_valid` while the hash region or the receiver's core side is in reset |
| `STAGING_READ` | a lane's staging read address moving from the sixteenth edge of a hash region reset on |
| `DIGEST_GRANT`, `DIGEST_BEAT` | a grant from the collector in reset, a beat from a lane in reset or into a collector in reset |
| `CMD_READY`, `WB_READY` | the SDRAM controller's readies while its core side or its sdram side is in reset, from the second core cycle after `sdram_stop` rises, and for 31 sdram cycles after the sdram side's reset |
| `CMD_VALID`, `WB_VALID` | a command or write-back word from the engine in reset |
| `FILL_VALID`, `RSP_VALID` | a fill word or response while the SDRAM controller's core side or the engine is in reset |
| `SDRAM_READY`, `INDEX_READY`, `RX_ALIGNED` | the status levels while the block that drives them is in reset, `sdram_ready` over the same span as the SDRAM controller's readies |

The staging read port has no handshake, and a read changes nothing, so its rule only asks that the lanes stop reading. The lanes' address pipelines are not reset, and an address was seen to move in the eighth cycle of a hash region reset, which the hash specification allows ("the staging reads do not stop with the lane"). Every rule runs in every top-level scenario of the RTL, and the testbench log ends with the number of cycles each rule was checked with its reset active. `w3_each_reset_alone` resets each domain alone in mid-traffic with an access in the first cycle after it.

Each rule is shown to fail in the `port-rules` mode, which CI runs. The testbench forces the rule's port for four core cycles (twenty-four for `STAGING_READ`) in the first reset of its block after the power-on reset (`+plant_port=RULE`), and the run must finish and fail on that rule, while the run without a forced port must not. On 4a5a4b3 with the shell's reset stages, the clean run passed 115 checks and each of the nineteen forced runs failed exactly one, its own rule. On 845b659, before the reset stages, the clean run of `w3_each_reset_alone` broke four rules: `FILL_VALID` and `SDRAM_READY` in the first cycle of a core reset, and `CMD_READY` in an sdram reset, which the reset stages and the SDRAM controller's changes fixed, and `STAGING_READ` in its stricter first form (the address held from the third edge).

## Digest link backlog

At every grant on the digest link the testbench logs the lane, the buffer and how many lanes hold a digest, counting a lane whose oldest start not yet granted is at least twice a B lane's time per chunk old (840 core cycles for 256-byte chunks), since its digest must be finished by then. `w2_digest_order` stalls the result port until every lane holds one, and its `digest_backlog` check wants the first grant with all eight lanes holding a digest to go to the lane of the next sequence number. The engine harness has no digest link, and its checker says so instead of judging the check.

## Models and their figures

The SDRAM model is a 512 Mbit x16 part with the figures below, all assumed. It checks the start-up sequence, every command against the bank state, the timings, a refresh debt of at most eight commands and every gap between refreshes against the 7.8125 us the controller promises (both counted in its clock cycles, so a stall of the testbench does not count), setup and hold of the inputs at its clock pin, write data against read data on the bus, and that both devices see the same commands. It drives read data from tOH to tAC after the clock edge with a random word, then the true word, so a capture outside the valid window shows as corrupt data.

| Figure | Value |
|---|---|
| tCK | 8 ns |
| tRCD, tRP | 20 ns |
| tRC, tRFC | 66 ns |
| tRAS | 44 ns to 120 us |
| tRRD, tWR | 15 ns |
| tMRD | 2 cycles |
| tREFI | 7.8125 us |
| tIS, tIH | 1.5 ns, 0.8 ns |
| tAC, tOH | 5.4 ns, 2.5 ns |
| start-up wait | 100 us |

Both models sit behind `tb/sdram_board.sv`, which applies the I/O and board delays of the SDRAM timing budget in the specification at the typical corner: the clock pins arrive 3.3 ns late, the command pins 3.5 ns late, and the read data returns 1.5 ns late, which the board folds into tAC and tOH. Without these delays no capture edge of the controller falls in the read window, as the specification explains.

A location never written reads as zero. The index clear of a shortened `CLEAR_BUCKETS` covers only the first buckets, so the testbench clears the rest of the SDRAM models itself once `ready` returns after a core reset, and says so in its log.

The primitive models follow the ports and parameters of Yosys's ECP5 cell library. `EHXPLLL` derives its outputs from the divider and phase parameters and locks after `pll_lock_ns`. `IDDRX2F` gives Q0 as the oldest bit, moves the word boundary one bit later per `ALIGNWD`, and returns a random bit for a data edge within 0.12 ns of a sampling edge. `DELAYF` has 128 taps of 25 ps, and `DIRECTION` low adds delay. `ODDRX2F` sends D0 first. `CLKDIVF` divides by 2 or 4 and swallows one input cycle per `ALIGNWD`. Delays longer than a bit time queue their edges, because a delayed nonblocking assignment drops edges in Verilator.

## Link loss and results in flight

A chunk is in flight until its result has left the return link whole, so every result not sent whole when the link epoch changes must come back unresolved (`link`), and the model's index takes no change from it. The checker cannot see the epoch change at the pins. It assumes that the change falls between the loss's cause in the scenario (the `link_loss` or `raw` step, the rx reset, the start of `noise` or the fourth failing frame) and the first status frame with `aligned` clear, because the epoch and `aligned` both follow the rx reset within a few cycles. A result frame that ends more than 2 us after that status frame therefore started after the change, with room for the new epoch to cross to the result path. For a frame sent before the cause, such a result must be `link`. This reaches frames that ended just before the cause, which the scenario notes' rule for frames ended more than 30 us before the status frame leaves open. A result closer to the status frame is judged by the windows of the scenario notes, which accept the decided result or `link`. The rule is not judged in the engine harness, whose results leave the engine and not the return link, nor for the loss that a core reset brings.

`w6_link_loss_decided` holds a decided duplicate behind 400 lost results on the return link and takes the link down with 40 bad words once the host has the result 40 numbers ahead of it. The duplicate's result then comes about 15 us after the loss, and its entry's count is read back from the SDRAM model after the retrain (`check_bucket`), before and after the next write of the same chunk. On f32f426 the result came back a duplicate with the first write's block, in both variants with 256-byte and with 4,096-byte chunks, and the count read two, then three.

`w7_link_loss_wrap_in_front` holds a duplicate in front of the engine instead. Idle words announce 2,040 lost numbers in 42 gap requests (two of 1,000 and forty of one), the gap requests fill the reorder buffer, and the duplicate's request waits in the collector behind the rest of them. The forwarded clock then stops 256 times for 1 us with 0.3 us of idle words between stops, so the epoch comes back to the value in the duplicate's descriptor while its request still waits. Register 0x1D must read 256 more than before, and `STATUS` the same. On the RTL the testbench logs every request as the engine takes it, and the scenario's `request_held` check fails unless the duplicate's request was taken after all 256 losses and the retrain that followed them. On a62b827 (`tests/run.sh top tests/cases/w7_link_loss_wrap_in_front.yaml` with `VARIANT` A and B and `PAYLOAD_BYTES` 256 and 4,096) the engine took the request after 12 more requests and all 256 losses, at 1,195.4 us with 256-byte chunks, 240 us after the link was aligned again. Its result came back a duplicate with the first write's block in both variants and at both sizes, and the entry's count read two. The engine harness issues its requests itself, so it runs the scenario without this check and lets the engine decide the duplicate. With the collector's step marks (6be693b) the request comes with `req_stale` set and the result comes back `unresolved` (`link`) with block zero and the count at one, in both variants at 256 and 4,096 bytes (6,168 checks passed, 0 failed, at 256 bytes).

## Soft resets written together

A `SOFT_RESET` write starts the soft reset of every domain whose bit is set, whatever else is written with it. `soft_reset_bits` writes 0x4 as the reference and then 0xC, 0xD, 0xE and 0xF, each between spells of traffic, and the checker holds each written domain's reset to its rise and length (*Test scenarios*, "Outcomes left to timing"). On f32f426 the sdram reset did not run for any of the four writes with the core bit, in both variants, while the other domains ran 517 cycles (rx 863, held by the core reset).

## Outcomes left to timing

`cases/README.md` gives the scenario format and the windows in which the checker accepts either of two outcomes that the specification leaves to timing. Outside those windows every result must match the model bit for bit, in order, exactly once. A result frame with a bad CRC is dropped only inside a tx or core reset, because the reset cuts the frame it is sending and the engine sends it again whole, or within 5 us of the status frame that shows a link loss, because a frame under way as decided is then spoiled and sent again as `link`. Each lost result takes the return link for 0.37 us, the specification's figure, so a result is held to 100 us plus N x 0.37 us, where N lost results arrived between the end of its frame and its own arrival. A gap of 1,024 numbers thus allows 478.9 us. The checker prints the largest and the mean latency of every run.

## Not covered yet

The top-level testbench runs in Verilator only. Icarus 13 does not accept its semaphore and its calls of package functions, so the four-state run has its own small testbench.

Known weaknesses of the directed tests of the wire-demand review (run record "Directed tests of the wire-demand review"):

- `w2_digest_order` reaches its case only because 40 requests fill the result store (one result with a verdict), the engine and the request register on this design. A change of any of those depths moves n out of lane 4, and the check then fails rather than passing on a weaker case.
- In `w1_twins_in_chain` the pair behind the return-link stall did not catch a planted same-set stall that ignores a pending commit, and `w1_release_then_miss` did not catch a commit that ends before its token returns. The other parts of the cases caught both.
- The port rules judge neither the first four edges of a clock after power-up nor the staging read port's first sixteen cycles of a reset, and a port without a handshake (staging read, digest beats, fills) can only be judged by its level.
- Only `full_rate` and `v3_paced_releases` set `lookup_floor`. The other short scenarios still pace frames by the hash lanes' work alone and can ask more lookups of the engine than full-length traffic, which is harmless over their few frames but not a rate test.
- `check_bucket` compares raw entries, so a bucket with a corrected way is not checked that way.
- `engine_cex_reset_during_clear` writes its sdram soft reset while the core reset before it is still running, so the write is ignored and the scenario never reaches the sdram reset during the index clear that it describes. The soft reset check found this and reports the write as made in a core reset.

## Gate level

`tests/run.sh gate` synthesizes variant A with `make synth` (the flow's own script) for 256-byte chunks and an index clear of 64 buckets, so that the run stays short, reads the JSON netlist back into Yosys and writes it out as Verilog. The top-level testbench then runs the smoke scenario on it in Verilator, with `TB_GATE` defined because the netlist takes no parameters. The netlist keeps the names of the top level's resets and clocks, so the testbench's defaults (`dut.rx_rst` and the like) still apply. The cells come from Yosys's ECP5 simulation library (`cells_sim.v` where Yosys installs it, and `simcells.v` for the tristate buffers) and from the primitive models here. That library declares DP16KD as a black box, so `tests/primitives/DP16KD.sv` models the two shapes that Yosys maps to (18 bits on both ports, and 36 bits written on port A and read on port B), with output registers in the 18-bit shape as the crossing FIFO's instantiated blocks use them, and stops on any other. The run checks that the netlist is one flat module of ECP5 cells, prints its DP16KD parameter sets, and checks that Verilator kept the model and dropped the black box. The simulation has no delays, so it checks the logic of the netlist, not its timing.

The run shows each time that its check can fail. One LUT output of the result path (the first LUT named after `result_framer.word_data`, the select of the result store's words) is routed through an XOR with a flag that `+plant_fault` sets, and the same binary runs the scenario twice, side by side. The clean run must pass every check, and the planted run must reach its end and fail the checker. We plant the fault at run time because a second build of the netlist would double the run time. The mode is in `full` only, because it took 85 minutes on a shared machine, 68 of them in the C++ build of the netlist (run record "Release tests").
