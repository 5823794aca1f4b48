# Out-of-context timing of the SDRAM controller

We placed and routed `sdram_ctrl` alone, with both crossing FIFOs. The logic
was confined to the floorplan's `sdram` rectangle (X 18 to 112, Y 2 to 9).
The two DP16KD sat on the floorplan's first two `sdram_controller` sites in
EBR row 22. The targets were a third above each clock: 167 MHz on `sdram_clk`
and 120 MHz on `core_clk`. The RTL is as of the commit that added this
record. We ran Yosys 0.69 and nextpnr-ecp5 0.11.1 with
`--85k --package CABGA554 --speed 8 --out-of-context --placer static
--router router2` on seeds 1 to 4, side by side.

Synthesis was `synth_ecp5 -nowidelut` with `-G OUT_OF_CONTEXT=1`, and then
`setattr -unset syn_useioff t:TRELLIS_FF`. Out of context nextpnr has no I/O
cells, so it can neither pack the I/O registers nor take the tristate or the
ODDRX1F. A pre-place script created the region, fixed the EBRs, and set the
two targets with `ctx.addClock`.

## Result

| Seed | `sdram_clk` (167 MHz) | `core_clk` (120 MHz) |
|---|---|---|
| 1 | 135.15 MHz, fail | 134.52 MHz, pass |
| 2 | 127.84 MHz, fail | 144.40 MHz, pass |
| 3 | 129.33 MHz, fail | 132.26 MHz, pass |
| 4 | 122.80 MHz, fail | 124.69 MHz, pass |

```
ERROR: Max frequency for clock 'sdram_clk': 122.80 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock  'core_clk': 124.69 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source up_fifo.rd_gray_sync.sync_stage_TRELLIS_FF_Q_19.Q
Info:      setup  0.20  8.14 Source up_fifo.memory.0.0.ADA1
```

The core side meets 120 MHz on every seed. The sdram side misses 167 MHz on
every seed. Seed 4 even falls short of 125 MHz, and the others have 2% to 8%
to spare, far short of the third that the full device takes back.

On all four seeds the worst `sdram_clk` path lies wholly inside the up FIFO's
write side. It goes from the synchronized read pointer through the Gray to
binary conversion and the subtract to `wr_ready`, and on to the block RAM's
write enable and address (7.4 to 8.1 ns). Our own logic does not appear
among the worst paths.

## How we got there

Each row is the first run after a change, on the same four seeds, with the
worst path of the slower seed.

| Change | `sdram_clk` | `core_clk` | Worst path |
|---|---|---|---|
| First version, no region, one 167 MHz target for both clocks (seed 1 only) | 90.9 MHz | 105.3 MHz | FIFO level compared in the command decision, FIFO `wr_ready` in the core-side write mux |
| First run in the region, after the FIFO room and the FIFO's reset state were registered and skid buffers put at both FIFO ends | 136.4 to 155.3 MHz | 118.3 to 136.1 MHz | FIFO `wr_ready` to write enable (inside `cdc_fifo`), and the down FIFO's `wr_ready` into the core-side buffer |
| Registered wait, start-up and last-bucket flags, rings instead of shifting buffers, reset folded into the registered abort, operation registers follow the buffer head | 122.8 to 135.2 MHz | 124.7 to 144.4 MHz | inside `cdc_fifo` only |

Between the second and third rows the sdram-side worst paths moved from our
decision logic (7 to 9 LUT levels, mostly routing in the long thin region)
into the FIFO. The figures of the third row are lower than some seeds of the
second only because the FIFO path now sets them and varies more from seed to
seed.

The first row had no region and a 167 MHz target on both clocks, so it
compares only roughly with the others.

## What the FIFO leaves

We then timed once with a copy of `cdc_fifo` changed in one place and kept
outside the repository. The synchronized read pointer is converted to binary
in its own register, one cycle later and so on the safe side. With that
change the unit reaches the following on the same four seeds:

| Clock | Result |
|---|---|
| `sdram_clk` | 155.13, 156.10, 162.02, 160.10 MHz |
| `core_clk` | 166.03, 167.11, 161.21, 161.32 MHz |

The worst path then starts at the down FIFO's block RAM output, which has no
output register, so its clock-to-out is 4.10 to 4.26 ns. The path ends in the
sequencer's two-entry ring (6.2 to 6.5 ns). On seed 4 the worst path is our
own, from the ring's read pointer to the address stage register (6.25 ns).
Both FIFO changes were proposed for the crossing library: the
registered conversion, and the block RAM's output register.

## In context

We also built the controller with a PLL (`sdram_clk_shifted` 3.4 ns behind
`sdram_clk`). The SDRAM pins were those of the shared constraint file, the
logic was in the same region, and the other ports went to unconstrained pins
(`--lpf-allow-unconstrained`, for this check only). All 54 I/O cells were
packed into SIOLOGIC:

- 20 command and address output registers
- 32 data pins, each with an output and an input register
- 2 clock ODDRX1F

The routed results on seeds 1 to 4:

| Clock | Target | Result |
|---|---|---|
| `sdram_clk` | 125 MHz | 138.52, 146.09, 142.61, 126.20 MHz, all pass |
| `core_clk` | 90 MHz | 134.17, 128.30, 135.85, 136.93 MHz, all pass |

We also ran nextpnr with `--pack-only` on a synthesis of the whole of
variant A (`mildew_top`, 42,147 LUT4s) with the shared constraint file. The
same 54 SIOLOGIC were packed. The four command registers carry the names of
their top-level ports there.

## Not checked

- nextpnr reported no hold analysis in these runs, so hold is unchecked here.
- nextpnr does not time the paths between I/O registers and pins. The
  interface budget in the SDRAM specification is worked out by hand from the
  Trellis timing database.
- The cross-domain paths are all one register into the first synchronizer
  stage, 1.1 to 1.4 ns, within the 8 ns bound of the crossing list. We only
  read them in the logs, with no script.

# Sequencer decisions from flops

After the crossing FIFO's changes the sdram side reached 166.6, 162.4, 160.8
and 163.1 MHz on seeds 1 to 4 against 167 MHz (run record *Out-of-context
timing of the crossing FIFO*, with both steps of the reset handshake). On
seeds 1 and 4 the worst path was our own. It ran from a timing counter or
the command ring's read pointer through the ACTIVE decision into the address
multiplexer and ended at the PHY's fabric address register, four or five
LUT levels with 4.4 to 4.7 ns of routing:

```
clk-to-q  0.40  0.40 Source sequencer.rc_count_TRELLIS_FF_Q_1.Q
logic     0.18  3.95 Source sequencer.issue_active_LUT4_Z.F
routing   1.10  5.05 Net phy.phy_a_LUT4_Z_5_D[1] (50,4) -> (57,3)
setup     0.29  6.00 Source phy.stage_a_TRELLIS_FF_Q_6.LSR
```

The address only has to be right on the cycle of a command, and each
command belongs to one state. We changed the sequencer in four steps.

1. The address and bank follow the state, so the ACTIVE decision reaches
   only the command pins. The state is one-hot, the tRC, tRAS and tWR
   counters have flags that are set as they reach zero (as the wait counter
   already had), the operation's kind is decoded into flags when the
   operation registers load, each ring entry's command mark is a flop beside
   the ring's distributed RAM, and the ring's ready is decided into a flop
   from the count after the current cycle.
2. Seed 4 then failed from the ring's read pointer through the ring RAM and
   an 18-bit test of the clear's bucket count into `op_last_bucket`
   (6.22 ns, six LUT levels). A second flag per ring entry now says whether
   the command covers a single bucket.
3. tRCD got its own counter. Until then the ACTIVE decision loaded the wait
   counter that PRECHARGE, REFRESH and the mode register also load, and
   the multiplexer of the four loads sat behind it on the counter's set and
   reset inputs.
4. The core side now sets the single-bucket mark in bit 24 of the command
   word, which was zero, so the 18-bit test of step 2 moved out of the
   sdram domain.

Out of context, with the setup of the sections above (region, EBR sites,
`--placer static --router router2`, Yosys 0.69, nextpnr-ecp5 0.11.1, seeds
run two at a time), `sdram_clk` against 167 MHz and `core_clk` against
120 MHz, seeds 1 to 4:

| Version | `sdram_clk` | `core_clk` |
|---|---|---|
| before (committed sequencer) | 166.64, 162.36, 160.82, 163.05 | 169.15, 169.38, 169.61, 159.52 |
| step 1 | 164.10, 162.28, 162.92, 160.85 | 165.84, 170.30, 165.45, 164.96 |
| steps 1 and 2 | 165.54, 169.89, 160.28, 162.92 | 168.12, 171.47, 170.97, 167.79 |
| steps 1 to 3 | 167.11, 166.11, 174.03, 162.15 | 166.20, 167.84, 169.38, 167.00 |
| steps 1 to 4 (committed) | 165.45, 162.28, 169.09, 162.73 | 167.56, 168.12, 162.76, 162.92 |

Seeds 1 and 2 of the first row were rerun and gave the same figures to the
last digit, and seeds 3 and 4 are those of the earlier record.

From step 2 on, our own logic sets the figure on no seed. Every failing
seed fails on the down FIFO's block RAM output into the FIFO's output
register, which has no logic on it:

```
clk-to-q  4.26  4.26 Source down_fifo.memory.0.0.DOB2
routing   1.78  6.04 Net down_fifo.ram_data[..] (60,22) -> (60,8)
setup     0.00  6.04 Source down_fifo.output_stage.out_data_TRELLIS_FF_Q_..M
```

The DP16KD's clock to output is 4.26 ns without its own output register and
0.68 to 0.72 ns with it (Trellis timing database, speed grade 8). The route
from EBR row 22 to the region's top rows took 1.48 to 1.98 ns in these runs,
and a 5.99 ns cycle leaves 1.73 ns for it. Which seeds pass therefore
depends on where the placer puts 33 flip-flops in rows 8 and 9, and the
passes of steps 3 and 4 (seeds 1 and 3, then seed 3 alone) are placement
noise of that path, not an effect of the steps.

## What lies behind the block RAM path

We ran two experiments to see the sequencer's own margin.

- After synthesis, `REGMODE_A` and `REGMODE_B` were set to `OUTREG` on both
  DP16KD. That netlist is a cycle off in function and served for timing
  only.
- The pre-place script left the cells of both FIFOs' `output_stage` out of
  the `sdram` region, as the floorplan already does for distributed RAM, so
  the placer could put them next to EBR row 22. The RTL was unchanged.

| Version and experiment | `sdram_clk` | `core_clk` |
|---|---|---|
| before, output register in the netlist (seeds 2 and 3) | -, 164.66, 147.56, - | -, 185.39, 179.86, - |
| steps 1 and 2, output register in the netlist | 181.29, 177.62, 190.33, 180.64 | 158.43, 174.86, 187.93, 166.06 |
| steps 1 to 3, output register in the netlist | 193.31, 196.27, 205.59, 197.94 | 162.95, 176.80, 152.00, 175.93 |
| steps 1 and 2, output registers outside the region | 174.98, 186.67, 172.74, 182.75 | 185.01, 172.44, 157.70, 159.97 |
| steps 1 to 3, output registers outside the region | 171.06, 176.96, 182.55, 183.02 | 183.39, 177.24, 187.72, 186.39 |
| steps 1 to 4, output registers outside the region | 186.81, 175.99, 180.51, 182.72 | 161.06, 180.31, 182.92, 183.39 |

The committed sequencer alone gave 147.6 MHz on seed 3 with the output
register in the netlist, from the old ACTIVE decision into the wait counter.
With steps 1 to 3 and the output register the worst paths take 4.9 to
5.2 ns through three to five LUT levels: the FIFO's own read decision on
seed 1, the 18-bit bucket test on seed 2, and the sequencer's close and
refresh decisions on seeds 3 and 4. With the output registers outside the
region, step 3's worst path on seed 1 ran from the output register down to
the ring through the 18-bit bucket test (5.85 ns, four LUT levels), which
step 4 removed.

We also tried a 64-entry down FIFO, hoping for distributed RAM. Yosys still
chose a DP16KD, and with `DEPTH_LOG2` below 7 the FIFO has no output
register, so the block RAM drove the ring's bucket test directly
(112.6 to 120.5 MHz). We kept 512 entries.

The committed version has 602 LUT4s, 95 carry cells, 17 distributed RAMs
and 846 flip-flops, against 590, 95, 18 and 829 before.

## Behaviour

A development copy of the unit testbench (outside the repository) logged,
on every `sdram_clk` edge, CKE, the command pins, the bank and address of
every command but REFRESH, the bus drive and the bus data, and on every
`core_clk` edge the core-side outputs. The committed sequencer and steps 1,
1 and 2, and 1 to 3 gave the same 146,844 lines. Step 4 differs in 20 lines,
all PRECHARGE or NOP cycles on which the bus is still driven with the head
of the ring, now a command word with bit 24 set. No command and no written
word changed. A planted fault (a clear that leaves the bus undriven) changed
29,098 lines, while the unit testbench itself still passed 94 of 94 with it.

`tests/run.sh unit` passed 9 of 9 with steps 1 and 2 and with steps 1 to 4,
each time in a clean export of the repository with the result framer's
busy level. `tests/run.sh top` passed 39 of 39 (the build and 38 scenarios
of variant A with 256-byte chunks) with steps 1 and 2 and the busy level.
With steps 1 to 4, in a clean export of commit d77903a, `tests/run.sh top`
passed 41 of 41 (the build and 40 scenarios) and `tests/run.sh unit` passed
9 of 11, `unit-sdram-ctrl` among them with 94 checks. The two misses were not
the controller's: the entry-code bench did not build at that commit, and the
result framer bench passed while still listed as a known miss.

## Not checked

- The target is not met on the committed seed, which misses by 0.05 ns of
  route on the down FIFO's block RAM path. That path lies in the crossing
  FIFO and the floorplan, which this record does not change. Either
  experiment above, the block RAM's own output register in `cdc_fifo` or
  the output registers placed outside the region, removes it on all four
  seeds.
- The unit testbench misses a clear that leaves the bus undriven. With that
  fault planted it still passed 94 of 94, although the logged bus activity
  changed in 29,098 lines. Only the development copy's log comparison saw it.
- nextpnr reported no hold analysis in these runs.
- The in-context run with the PLL and the pins was not repeated.

# Block RAM output register in the crossing FIFOs

The down FIFO's block RAM path was the last `sdram_clk` miss. Both crossing
FIFOs now read through the DP16KD's own output register, in two 18-bit
blocks each (run record *Out-of-context timing of the crossing FIFO*,
section "Block RAM output register"). The FIFO's ports behave exactly as
before, cycle for cycle.

We reran the committed controller and the new one with the same setup:
synthesis of a clean export (Yosys 0.69, `read_slang`, `-G
OUT_OF_CONTEXT=1`, `synth_ecp5 -nowidelut`, then `setattr -unset
syn_useioff t:TRELLIS_FF`), and a pre-place script that made the floorplan's
regions, confined every cell but the DP16KD to `sdram` (X 18 to 97, Y 2 to
9), put the DP16KD in name order on the `sdram_controller` sites of EBR row
22 (X 58, 60, 62, 64) and set 167 MHz on `sdram_clk` and 120 MHz on
`core_clk`. nextpnr-ecp5 0.11.1 ran with `--85k --package CABGA554 --speed 8
--out-of-context --placer static --router router2` on seeds 1 to 4, three at
a time.

| Version | `sdram_clk` (167 MHz) | `core_clk` (120 MHz) |
|---|---|---|
| committed, fabric output register | 157.33, 162.95, 166.42, 162.95 | 167.98, 167.56, 164.34, 167.31 |
| block RAM output register | 187.58, 186.53, 201.37, 205.68 | 179.53, 178.28, 178.73, 176.83 |

Our rerun of the committed version is up to 8 MHz below the figures of the
section above on seeds 1 and 3 (165.45 and 169.09 MHz). Those runs used
their own pre-place script, which was not kept, so we compare only within
this table. Every seed of the rerun fails on the down FIFO's block RAM
output, 4.26 ns in the RAM and 1.75 to 2.10 ns of route:

```
clk-to-q  4.26  4.26 Source down_fifo.memory.0.0.DOB14
setup     0.00  6.36 Source down_fifo.output_stage.out_data_TRELLIS_FF_Q_2.M
```

With the output register every seed passes with 12% to 23% to spare. The
worst paths are our own logic, 4.9 to 5.4 ns with three to five LUT levels
and 3.7 to 4.4 ns of routing: the ring into the operation registers (seed
1), the down FIFO's read decision from the sequencer's `fifo_ready` (seed 2),
the ring's count (seed 3) and the refresh age (seed 4).

```
clk-to-q  0.40  0.40 Source sequencer.fifo_ready_TRELLIS_FF_Q.Q
logic     0.18  5.24 Source down_fifo.rd_load_LUT4_A.F
setup     0.00  5.36 Source down_fifo.rd_load_LUT4_A_Z_TRELLIS_FF_DI.DI
```

A rerun of seed 1 with `--detailed-timing-report` gave the same figures. It
times CEB and OCEB of all four blocks on their read clocks (routes of 1.7 to
4.1 ns), and the longest route from a block's data pins took 2.60 ns, into
the ring's command marks. That path needs about 3.3 ns of the 5.99 ns cycle.

The core side also gained, from 164 to 168 MHz to 177 to 180 MHz. Its worst
path had been the up FIFO's block RAM output into the fabric register on
every seed (5.95 to 6.09 ns), and is now the down FIFO's level into
`down_room` or the core-side buffer.

| Resource | Committed | Block RAM output register |
|---|---|---|
| LUT4 | 602 | 593 |
| carry cells | 95 | 95 |
| distributed RAM (16 x 4) | 17 | 17 |
| flip-flops | 846 | 777 |
| DP16KD | 2 | 4 |

## Not checked

- The in-context run with the PLL and the pins was not repeated.
- nextpnr reported no hold analysis in these runs.
- The unit takes all four EBR sites the floorplan gives it, so it has no
  spare one left in row 22.

# Registered ready flags on the core side

At full size the core clock's paths ran from the engine into the controller
and back within one cycle: `cmd_ready` and `wb_ready` were two LUTs deep
from the controller's buffer counts, and the engine's `cmd_valid` and
`wb_valid` came back into the buffer's write. Both readies are now
flip-flops, decided at the edge from the state that the edge produces, so
they follow the same conditions cycle for cycle. `sdram_ready` already was a
flip-flop and is unchanged. No buffer needed another entry, because the
flags are set from the counts after the cycle's push and pop. The readies
are cleared asynchronously by `core_rst`, so they still fall in the cycle in
which the reset rises.

Because `cmd_ready` is decided a cycle ahead, a command can now be taken in
the cycle in which the core side sees the sdram side go down. Such a command
is treated like those before it: the fill fails, the write-back's words are
dropped and the clear is sent again.

## A write-back that could not be sent again

While writing the new unit test we found a fault in the controller as it
was. After an sdram reset it kept a cut write-back's collection open
until the last of its 96 words, taking and dropping them. The engine stops
the words as `sdram_ready` falls (its `wb_valid` is gated by it) and issues
the write-back again once `sdram_ready` rises, but `cmd_ready` stayed low
while the collection was open. The unit testbench with words that stop at
the falling `sdram_ready` ran into its time limit on that controller (99
checks passed, then `FAIL time limit`). The collection now ends when
`sdram_ready` rises again, so both kinds of engine work. The top-level
scenarios passed on that controller, so none of them hit this window.

## Timing alone

Setup as in the section above, with two differences. The `sdram` region is
now X 18 to 97, Y 2 to 6 (the floorplan of a459d33, whose `sdram` rectangle
c66c155 keeps), and both clocks are set to 167 MHz with `ctx.addClock`. `make unit` cannot run this
unit, because its synthesis neither sets `OUT_OF_CONTEXT` nor removes
`syn_useioff`. `make unit UNIT=sdram_ctrl REGION=sdram UNIT_MHZ=167
UNIT_INSTANCE=sdram_controller` on c66c155 with this change stops in
packing:

```
ERROR: Failed to pack flipflop 'sdram_we_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

Yosys 0.69, nextpnr-ecp5 0.11.1,
`--85k --package CABGA554 --speed 8 --out-of-context --placer static
--router router2`, seeds 1 to 4, three at a time. Figures are `sdram_clk` /
`core_clk` in MHz after routing.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before, combinational readies | 200.40 / 157.83 | 201.61 / 180.28 | 186.64 / 163.56 | 165.10 / 175.65 |
| 1. registered readies | 173.25 / 175.35 | 187.72 / 172.53 | 191.20 / 164.42 | 208.72 / 170.18 |
| 2. fill and buffer flags, replay on `sdram_ready`, refresh age | 188.93 / 161.68 | 186.60 / 175.99 | 175.90 / 175.96 | 185.74 / 172.18 |
| 3. own select flops for the buffer's data | 181.69 / 175.10 | 173.49 / 177.21 | 190.84 / 173.64 | 167.06 / 194.97 |
| 4. cut write-back ends at the rising ready | 203.38 / 179.73 | 202.72 / 190.91 | 166.58 / 189.14 | 194.55 / 163.72 |
| 5. one-hot fill count, a clear's next bucket a cycle later | 193.24 / 177.43 | 186.60 / 163.67 | 202.35 / 194.21 | 187.23 / 186.25 |
| 6. down FIFO room tested on the level's bits, committed | 194.59 / 191.79 | 177.12 / 185.63 | 185.74 / 196.62 | 196.73 / 194.44 |

The controller before this change missed 167 MHz on the core clock on seeds
1 and 3 and on the sdram clock on seed 4. Its worst core path was the old
handshake, from the buffer count through `cmd_ready` or `wb_ready` and the
engine's valid into the buffer's write (1.29 ns of logic, 5.04 ns of
routing):

```
clk-to-q  0.40  0.40 Source skid_count_TRELLIS_FF_Q_1.Q
logic     0.18  2.41 Source wb_ready_LUT4_Z.F
logic     0.18  4.32 Source skid_push_LUT4_Z.F
setup     0.00  6.34 Source skid_count_TRELLIS_FF_Q_1.DI
```

Each later step answered the worst path of the run before it:

1. With the readies registered, the worst core paths were the readies' own
   inputs, through `flushing` and the clear replay into `cmd_ready`, five
   LUTs in the thin region.
2. The replay now waits for `sdram_ready`, the buffer and fill counts have
   flags, and the refresh age is loaded outside the wait counter's chain
   and stops at the late threshold, which leaves both refresh flags as they
   were. Seed 1 then failed on `collecting`, whose route took 2.58 ns
   because it also selected the buffer's 33 data bits.
3. Two flops of their own now select the data. All eight figures passed,
   seed 4's sdram clock by 0.06 MHz.
4. The fix of the write-back above added a term to the collection. Seed 3's
   sdram clock failed on the close decision into the 18-bit enable of the
   clear's bucket, and seed 4's core clock on `flushing` through the fill
   count into its full flag.
5. The fill count is one-hot, the fill and clear responses are decoded as
   the up FIFO's word is registered, and a clear's next bucket is taken in
   the first idle cycle from one flop (tRP keeps that cycle free of
   ACTIVE). Seed 2 then failed on the down FIFO's level compare, a carry
   chain behind the FIFO's own subtract.
6. Room in the down FIFO is now the level's top bit and an AND of the bits
   below, with no second carry chain.

With step 6 every seed passes both clocks by 6% or more. The worst paths are
3 to 5 LUTs with 3.7 to 4.3 ns of routing: the up FIFO's write decision and
the sequencer's close, refresh and buffer decisions on `sdram_clk`, and the
inputs of the two ready flops and the buffer's data on `core_clk`.

```
clk-to-q  0.40  0.40 Source collecting_TRELLIS_FF_Q.Q
logic     0.18  2.81 Source skid_push_LUT4_Z.F
logic     0.18  4.29 Source skid_count_next_LUT4_Z.F
setup     0.00  5.21 Source wb_ready_TRELLIS_FF_Q.DI
```

| Resource | Before | Step 6 |
|---|---|---|
| LUT4 | 593 | 589 |
| carry cells | 95 | 91 |
| distributed RAM (16 x 4) | 17 | 17 |
| flip-flops | 777 | 789 |
| DP16KD | 4 | 4 |

## Behaviour

The unit testbench now checks `cmd_ready` and `wb_ready` against the
controller's state on every core cycle, and adds the scenarios listed in the
SDRAM specification's verification section. The check failed as it should
on two planted faults in copies outside the repository, each on the RTL of
step 6:

- `cmd_ready` decided from the fill count before the cycle's push and pop.
  The check first reported `cmd_ready` high with four fills outstanding at
  348,649 ns. A fifth fill was then taken, the one-hot count lost it, and
  the run went on to fail three response checks and its time limit.
- `wb_ready` low whenever the buffer held a word. The readies differed from
  the state in 7,680 cycles, and the check that words were held with the
  buffer full failed too.

In a clean export of a459d33 with step 6, `tests/run.sh unit` passed 11 of
11 (`unit-sdram-ctrl` with 152 checks), `VARIANT=A tests/run.sh top` 41 of
41 and `VARIANT=B tests/run.sh top` 41 of 41 (the build and 40 scenarios
with 256-byte chunks each), and `make lint` was clean. The same four checks
gave the same counts in a clean export of d5340b2, which adds the registers'
counter snapshot of 311e80f and the flow's changes since a459d33.

## Not checked

- The paths from the engine's valids into the ready flops cross the
  boundary and are not timed out of context, where the valids are ports.
  They run through the accept, the buffer's push and its count into the
  ready flops, up to four LUT levels.
- The engine with registered valids (9db11a8) was run with this controller
  only at the top level. In a clean export of 76fbacd, which holds both,
  `tests/run.sh unit` passed 11 of 11, `top` 41 of 41 for A and for B, and
  `make lint` was clean. The unit testbench drives the controller from its
  own tasks, not from the engine.
- nextpnr reported no hold analysis in these runs.
- The in-context run with the PLL and the pins was not repeated, and no
  full-size run was made.

# Registered engine ports and the sdram reset notice

The contract between blocks asks that every signal from the engine reach a
flop of the controller through at most one LUT, and that no ready be high
while the logic behind it is in reset. Before this change the engine's
`cmd_valid` and `wb_valid` ran through the accept, the buffer's push and its
count into the ready flops (up to four LUT levels, see "Not checked" above),
and the 18-bit bucket test of a clear sat between `cmd_bucket` and the
buffer. `sdram_ready` stayed high for a cycle into a core reset and for three
to four core cycles after an sdram reset, and `wb_ready` stayed high while
the words of a cut write-back were dropped.

The controller now registers every engine input bare, decides the readies
from its own state and from the ready itself, never from a valid, and feeds
the down FIFO from a queue of four. `cmd_ready` is never high two cycles in a
row. `wb_ready`, after a cycle high, leaves room for the word that may have
come. The shell announces an sdram soft reset on `sdram_stop`, and all three
readies fall on the notice, before the sdram side is in reset. The sequencer
registers both of its resets once.

## Runs

`make unit UNIT=sdram_ctrl_unit REGION=sdram UNIT_MHZ=167
UNIT_INSTANCE=sdram_controller`, which synthesizes the controller with
`OUT_OF_CONTEXT` set through the new unit top. Its I/O registers carry
`syn_useioff = 0` there, so packing no longer stops on them (the known issue
of the earlier runs). Yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static
--router router2`, the `sdram` rectangle (X 18 to 97, Y 2 to 6) and EBR sites
of the flow at each commit, 167 MHz on both clocks. Figures are
`sdram_clk` / `core_clk` in MHz after routing.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before (record above, own pre-place script) | 194.59 / 191.79 | 177.12 / 185.63 | 185.74 / 196.62 | 196.73 / 194.44 |
| 1. registered ports, notice, queue of four (4a5a4b3) | 188.32 / 187.13 | 191.86 / 164.55 | - | - |
| 2. commands dropped on `flushing` only, decoded op and queue room flops | 181.92 / 191.13 | 193.84 / 201.65 | 193.39 / 184.30 | - |
| 3. `wb_ready` free of `wb_valid` | 173.10 / 202.02 | 198.97 / 191.86 | 196.19 / 211.06 | 184.74 / 181.55 |
| 4. `cmd_ready` free of `cmd_valid`, committed | 181.62 / 189.90 | 157.31 / 195.27 | 188.86 / 191.72 | 175.38 / 181.23 |
| 4 again, with the flow's synthesis by block (5440fb7) | 183.99 / 204.25 | 201.05 / 208.25 | 169.81 / 194.70 | 177.37 / 197.90 |

Step 1 missed the core clock on seed 2, from the synchronized sdram ready
through the lost-command test into the queue's push and count (five LUT
levels, 4.78 ns of routing):

```
clk-to-q  0.40  0.40 Source controller.core_up_TRELLIS_FF_Q.Q
logic     0.18  3.85 Source controller.queue_push_LUT4_Z.F
setup     0.00  6.08 Source controller.queue_count_next_LUT4_Z_B_LUT4_Z_C_TRELLIS_FF_Q.DI
```

Step 2 takes the down event out of the push, because the queue is emptied
in that cycle anyway, and gates the push with the `flushing` flop only.

Steps 3 and 4 came from a check of the synthesized unit, a script of our own
kept outside the repository that follows every input port through the
combinational cells to the first flop. After step 2, ABC had split `valid &&
ready` into a LUT of its own and fed it into the ready's LUT, two levels
from `cmd_valid` and `wb_valid`, and `sdram_rst` reached `abort` and `ready`
through a shared `rst || cold_rst`. With steps 3 and 4 the script finds no
input of the engine's side with more than zero LUTs before a flop,
`cmd_op` and `sdram_cold_rst` with one, and every output driven by a flop.

Steps 1 to 4 ran with the flow's flat synthesis of their time. With it, the
committed version met both clocks on seeds 1, 3 and 4 and the core clock on
all four. Seed 2 missed the sdram clock at 157.31 MHz on the sequencer's
ACTIVE decision into the timing counters' load, four LUT levels and 4.95 ns
of routing across the rectangle, a path this change did not touch, which the
same seed met at 198.97 MHz in step 3:

```
clk-to-q  0.40  0.40 Source controller.sequencer.refresh_early_TRELLIS_FF_Q.Q
logic     0.18  3.18 Source controller.sequencer.issue_active_LUT4_Z.F
setup     0.29  6.36 Source controller.sequencer.rcd_count_TRELLIS_FF_Q_3.LSR
```

The same RTL through the flow's synthesis by block, which keeps the unit's
instance and the reset stages as modules until after mapping, met both
clocks on all four seeds. Its tightest path, on seed 3, is the same ACTIVE
decision into `ras_count` (5.89 ns, 4.49 ns of routing). The worst core
paths of the committed version run into `cmd_ready`, the queue's write and
the queue's distributed RAM (4.0 to 4.4 ns of routing). It has 603 LUT4s, 91
carry cells, 17 distributed RAMs, 853 flip-flops and 4 DP16KD, against 593,
95, 17, 777 and 4 before. The boundary script gave the same result on this
netlist.

## Behaviour

`tests/run.sh unit` passed with `unit-sdram-ctrl` at 153 checks on every
step. The bench's new check, no ready high in a core reset or in an
announced sdram reset, failed as it should on a first version with the
notice whose `wb_ready` still took the words of a cut write-back (450
cycles). Faults planted in copies of the controller made the bench fail as
it should. On the committed version, `cmd_ready` high two cycles in a row
failed 4 checks of 56 and `wb_ready` without the sdram side's state 3 of
153, among them a word taken through an sdram reset. On step 3, `wb_ready`
without room for the word in flight failed the ready model.

## Not checked

- With the earlier flat synthesis, seed 2 missed `sdram_clk`. The margin on
  the ACTIVE decision is small on some placements (169.81 MHz on seed 3 with
  the current flow).
- The boundary script is our own reading of the netlist, not the flow's
  check, and it ran on this unit's synthesis only.
- nextpnr reported no hold analysis in these runs.
- The in-context run with the PLL and the pins was not repeated, and no
  full-size run was made.
