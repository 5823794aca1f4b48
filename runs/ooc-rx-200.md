# Receive logic at 200 MHz in the lower shell

We timed `receive_logic` alone (aligner, deframer, staging with its 32
DP16KD, descriptor FIFO, link monitor and collector) with the staging RAMs on
their floorplan sites, against 200 MHz on `rx_clk` and 120 MHz on
`core_clk`. Only the rx clock is the subject here. The first runs used the
flow's unit target with a pre-pack script that sets both clocks, every cell
in the lower shell:

```
make unit UNIT=receive_logic REGION=lower_shell UNIT_INSTANCE=receiver UNIT_MHZ=200 \
  UNIT_SEEDS="1 2 3" PLACE_FLAGS="--placer static --pre-pack clocks.py"
# clocks.py: ctx.addClock("rx_clk", 200); ctx.addClock("core_clk", 120)
```

The later runs place the collector in its own band, as the floorplan does
for `receiver.logic_behind_pins.requests`, and everything else in the lower
shell. `flow/region_only.py` puts a unit into one region only, so these runs
used a copy of it in the build folder that differs in that one rule, and
called nextpnr with the unit target's options (`--out-of-context --placer
static --router router2`, seeds 1 to 3). Yosys 0.69, nextpnr-ecp5 0.11.1.
The scripts that list logic depth and trace paths in the netlists were kept
in the build folder and are not part of the repository.

## Cause

Before this work (the RTL of 9c85cc9) the rx clock reached 164.45, 127.78
and 134.68 MHz in the lower shell. Three paths set it:

```
seed 1  frames.header_crc_running -> 6 LUTs -> frames.header_crc_nonzero       6.08 ns
seed 2  frames.end_compare -> (end flag, 2.75 ns) -> wr_valid -> wr_accept
        -> write decode -> descriptor_fifo.distributed_ram WRE               7.83 ns
seed 3  descriptor_fifo.wr_binary (3.99 ns, 60 loads) -> subtract -> 3 LUTs
        -> wr_full                                                            7.43 ns
```

Every path that we fixed afterwards had one of three causes. The mapper
chains wide XOR and compare trees one LUT after another, often six deep for
what fits in three (CRC steps, 32-bit compares, the aligner's window checks).
Single registers drove wide loads across the region: a state bit of the
aligner drove about 300 loads, the staging write address reached all 32
blocks over two EBR rows (6.02 ns of routing), the pattern phase reached
twelve pairs (4.06 ns) and the tap counter twelve compares (4.41 ns). And the
lower shell is crowded, so router2 needs 20 to 40 passes and spends 2 to 3 ns
on nets that placement costed at under 1 ns. Placement estimates of 190 to
207 MHz routed at 160 to 180 MHz.

## Fixes

- Deframer: the descriptor is registered before the FIFO, so the end flag
  no longer fans out to the FIFO's RAM. The header check takes the register
  part of the last two bytes a word early, with header word 2, as one step
  of eight bytes. The start, marker and fill compares are taken a nibble at
  a time and reduced a cycle later. Every output bit of a CRC register step
  is a module of its own until after mapping (`crc32c_step_bit`), so the
  mapper shares nothing between bits, and takes its restart in its last LUT.
  Kept nets alone did not stop the sharing. The payload
  check needs no end step of its own: the last word is stepped in full with
  its padding masked, and the expected CRC, advanced over the same zero
  bytes, is folded into its term. The word enters through two registers
  (classes and CRC terms), the gearbox selects are one-hot flops set a cycle
  ahead, and the idle compare and offset test are reduced through kept
  flags. The frame-end steps read copies of the body CRC of their own, and
  the body restart and the early header step take their enables from copies
  set a cycle ahead.
- Aligner: the sequencer loads each state's wait in the state's first cycle,
  and every exit tests a flop (`timer_zero` with `entered`). The per-pair
  steps (clear, record, best) come from flops of each pair's own, the
  skew spread, the eye test, the run compare, the centring compare and the
  signature compare are registered or kept apart, each pair has its own
  copy of the pattern phase, and the word is registered between the bit
  shifter and the word delay. The delay controls leave from flops.
- Staging write side: each lane's RAMs take address and data from register
  copies of their own.
- Descriptor FIFO write side: the write pointer is kept one ahead, so full is
  a subtract and a select, and the distributed RAM is written at the write
  pointer whenever the FIFO is ready, so its write enables come from flops.
  The latency of an entry is unchanged (fifth read edge).
- Boundary: `rx_clock_active` now leaves from a flop of its own. The retrain
  event is a flop in `receive_logic`, which landed from the collector's side
  at the same time.

## Result

Figures are `rx_clk` in MHz against 200 on seeds 1, 2 and 3. "Lower
shell" puts every cell there, "band" puts the collector in its own band.
Each row adds its change to the row above. The rows from "after the rebase"
on also carry the changes that landed meanwhile in other blocks of the unit
(the collector with the digest link, staging's rx reset register) and the
synthesis flow that keeps the collector a module of its own until after
mapping.

| RTL | Placement | Seed 1 | Seed 2 | Seed 3 | Worst rx path |
|---|---|---|---|---|---|
| before (9c85cc9) | lower shell | 164.45 | 127.78 | 134.68 | header CRC flags, end flag into the FIFO RAM, FIFO full |
| descriptor registered, header step a word early, class compares split, aligner checks registered | lower shell | 150.01 | 159.62 | 159.06 | body CRC step, FIFO full from the write pointer |
| CRC steps as kept parities, FIFO pointer one ahead, sequencer exits from flops, per-pair steps a cycle late | lower shell | 151.03 | 157.65 | 162.55 | staging write address (6.02 ns of routing), sequencer, end CRC |
| staging write copies per lane, body CRC copy | lower shell | 173.55 | 163.24 | 162.15 | body CRC copy merged by synthesis, phase register to twelve pairs, end compare chain |
| copies kept, expected CRC folded into the end values, kept idle flags, phase copies | lower shell | 170.50 | 165.32 | 144.30 | FIFO write enables, end CRC, tap to the centring compares |
| centring compare registered | lower shell | 165.34 | 167.67 | 162.13 | gearbox selects, end CRC, eye test |
| gearbox selects a cycle ahead, eye test in two steps, FIFO written whenever ready (landed as 02b58ea) | band | 173.25 | 167.28 | 169.41 | CRC terms from the aligner's word, header last step, end CRC |
| payload CRC as a masked full step, input registers split | band | 168.92 | 179.08 | not run | end CRC with the target, best-run compare |
| after the rebase, targets in two register stages | band | 162.58 | 172.00 | 158.20 | header CRC step, per-pair clear (4.98 ns) |
| kept halves in every step, per-pair step copies | band | 172.41 | 182.58 | 169.41 | header last step, end CRC, idle compare |
| one module per CRC step bit (crc32c_step_bit) | band | 174.61 | 160.08 | 156.45 | header step with its restart in a LUT of its own, skew offsets |
| restart inside the step bit, skew offsets registered | band | 181.85 | 172.77 | 182.38 | end CRC from the body step, body restart (2.42 ns), header check into end_compare |
| step-bit copies for each frame-end step, body restart and early header step enabled from copies set a cycle ahead (this record's commit) | band | 184.67 | 198.69 | 178.86 | header step with its restart (2.05 ns), early CRC terms, early step of the last header word (3.52 ns) |

With the flow's current synthesis and the collector in its band, the RTL
before this work (that of 53ac339) reached 165.95, 161.47 and 171.47 MHz,
so the gain at equal placement is 13 to 37 MHz, 19 MHz on the mean. The last
row maps to 4,965 LUT4, 5,660 flip-flops and 367 carry cells (4,058, 4,130
and 364 before).

The core clock met 120 MHz on every seed of every row but two (118.57 MHz,
seed 1 after the rebase, and 110.45 MHz before, seed 3), on the collector's
paths, which this work did not change.

The worst rx path on seed 2, before (9c85cc9, lower shell) and after (the
last row, band):

```
before  frames.end_compare -> (2.75 ns) wr_valid -> wr_accept -> decode
        -> descriptor_fifo.distributed_ram.memory WRE                 7.83 ns
after   frames.crc_word -> 3 LUTs -> frames.early_two                  5.03 ns
```

```
Info: Max frequency for clock 'core_clk': 130.91 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock   'rx_clk': 198.69 MHz (FAIL at 200.00 MHz)
```


## What failed or went unchecked

- The rx target of 200 MHz is not met on any seed. The last row reached
  178.86 to 198.69 MHz. Placement estimates of the last rows were 182 to
  218 MHz, so routing in the crowded lower shell takes most of the rest.
- The seed-to-seed spread is 10 to 25 MHz, larger than most single changes,
  so single rows should not be read alone.
- One run failed: a version with the CRC targets built in a procedural loop
  stopped in elaboration (the unroll limit of `read_slang`), and the targets
  moved into the generate loop.
- A registered RAM write in the descriptor FIFO was tried and dropped,
  because it delayed a lone entry by a write cycle and the FIFO's unit bench
  failed on the specified fifth read edge.
- `rx_phy`, hold time and the full device were not run. The reset stages and
  their nets at full size are outside a unit run, because the resets are
  ports there.
- The top-level scenarios ran on 02b58ea's RTL before its last rebase
  (twelve receive-side scenarios, 12 passed, and after the first rebase six,
  6 passed). After that the top-level testbench on main did not build for a
  while (it still named the old digest handshake), so on 02b58ea as landed
  only the receive path (18 passed), the unit benches (14 passed) and lint
  ran. This record's commit, on d4b4772, passed lint of A and B, the receive
  path (18 passed) and ten receive-side top-level scenarios of A with
  256-byte chunks (smoke, header_errors, link_loss_mid_frame,
  link_loss_idle, v6_crc_run_loss, v7_idle_out_of_range,
  r01_rx_reset_descriptors, w3_each_reset_alone, sequence_gaps,
  r10_burst_overrun, 11 passed with the build). Variant B, coverage and the
  full CI were not run.
- The table's rows before the rebase were not rerun with the current
  synthesis flow, except the RTL before this work.
