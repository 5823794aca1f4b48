# Out-of-context timing of the result framer and the SPI registers

We timed `result_framer` and `spi_regs` alone, each synthesized with
`read_slang` and `synth_ecp5 -nowidelut` and placed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`
(nextpnr 0.11.1), seeds 1 to 4 side by side. Each clock got its own target
through a pre-pack script (`ctx.addClock`), a third above its clock:

| Unit | Clock | Clock in the design | Target |
|---|---|---|---|
| result_framer | core_clk | 90 MHz | 120 MHz |
| result_framer | tx_clk | 150 MHz | 200 MHz |
| spi_regs | clk (core) | 90 MHz | 120 MHz |
| spi_regs | rx_clk | 150 MHz | 200 MHz |

`tx_phy` was not timed alone. It is three ODDRX2F and no fabric logic, and
its only paths (tx_byte into the ODDRX2F inputs) exist in the full device.

## Result framer

The first three versions read the result store on `tx_clk` and missed the
200 MHz target of the tx side on every seed. The limit was the block RAM's
clock-to-output in nextpnr's timing model, 4.10 ns on DOA and 4.26 ns on DOB,
which leaves under 0.75 ns for the route into the first register:

```
Info:   clk-to-q  4.26  4.26 Source store.0.0.DOB12
Info:                          Sink word_buffer_TRELLIS_FF_Q_30.M
Info:      setup  0.00  5.28 Source word_buffer_TRELLIS_FF_Q_30.M
Info: 4.26 ns logic, 1.02 ns routing
```

The first version loaded the word buffer through a shift-or-load multiplexer,
so a LUT sat between the RAM and the register. Taking the RAM output straight
into a register moved the critical path to the byte-position decoding (a
carry-chain compare and five LUT levels, 5.7 ns). A phase-coded sequencer,
the CRC taken from the byte already sent and a registered "result waiting"
compare left the RAM output alone on the critical path. The DP16KD output
register (`REGMODE_B = "OUTREG"`) does not help in nextpnr, which gives the
same 4.10 ns clock-to-output with it (checked on a single DP16KD test
design).

The fix was to read the store on `core_clk` only and hand each result to tx
through one of two frame buffers in distributed RAM, owned by a toggle on
each side. tx reads the distributed RAM without a clock into a register, and
its worst path is now 4.3 to 4.5 ns. The buffers also removed the slot bus
and the Gray pointers between core and tx, and a result now takes 56 tx
cycles on the link instead of 68.

| Version | tx_clk, seeds 1 to 4 (MHz) | Critical path |
|---|---|---|
| word buffer loaded through a multiplexer | 179.1 (seed 1 only kept) | RAM output, one LUT, register (5.59 ns) |
| RAM output straight into a register | 175.8, 175.3, 175.4, 171.8 | position compare and five LUT levels (5.7 ns) |
| phase-coded sequencer | 189.3, 184.2, 194.1, 194.3 | RAM output into a register (5.15 to 5.43 ns) |
| store read in the core, two frame buffers | 223.4, 228.3, 231.6, 225.7 | met |

The final version also registers the gated `ready` bit before its
synchronizer. Its core side passes on every seed (160.1, 155.1, 158.1 and
158.7 MHz against 120 MHz). The unit uses 795 LUT cells, 16 distributed
RAM write cells (TRELLIS_RAMW), 717 flip-flops and 2 DP16KD. The largest crossing delays
in the logs were 1.14 ns from core to tx and 1.39 ns from tx to core, and
the tightest bound among these paths is 6.667 ns.

## SPI registers

Both clocks pass on every seed: the core clock at 171.7, 156.0, 177.8 and
177.3 MHz against 120 MHz, rx_clk at 299 MHz or more. The snapshot bus from
rx to core took at most 5.20 ns against its bound of 11.111 ns. Alone, the
unit keeps all 21 counters with an rx source, 2,231 LUTs and 1,263
flip-flops. In the design only five counters have rx events, and the rest of
the rx counting is removed as constant.

## Not checked

nextpnr reports no hold figure in these runs. The crossing delays are the
tool's "Max delay" lines between clocks, not a per-path check against each
bound, which the full-device crossing check does.

# Registered inputs and the unit runs in the upper shell

The SPI registers now register every status level and event from other
blocks before use (`ready`, `sdram_ready`, `rx_clock_active`, `pll_lock`,
`link_epoch`, `next_seq` and `core_event` on the core clock, `rx_event` on
`rx_clk`), so no input of another block reaches a flop through an adder or
the read multiplexer. The result framer is unchanged by this step, but its
store's input side changed with the engine's whole-result port, so we timed
it again.

Both units ran with `make unit`, which confines every cell to the
floorplan's `upper_shell` rectangle (X 98 to 124, Y 2 to 21 at this commit)
and sets one target for every clock, here 120 MHz. The framer's two DP16KD
took its floorplan sites (`UNIT_INSTANCE=result_framer`). A first framer run
without them put the block RAMs in the rectangle too, which has no EBR row,
and the static placer kept legalising two cells with 73% overlap until we
stopped it. Runs of the same netlists with a pre-pack script that sets 200
MHz on `tx_clk` and `rx_clk` gave the same figures to the last digit. Yosys
0.69, nextpnr-ecp5 0.11.1, `--placer static --router router2`.

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| spi_regs | core | 120 MHz | 130.26 | 132.33 |
| spi_regs | rx | 200 MHz | 214.92 | 162.15, fail |
| result_framer | core | 120 MHz | 153.92 | 159.54 |
| result_framer | tx | 200 MHz | 170.88, fail | 166.36, fail |

The earlier runs of this record placed both units without a region and
gave 156 to 178 MHz (SPI core), 299 MHz or more (SPI rx), 155 to 160 MHz
(framer core) and 223 to 232 MHz (framer tx), so the two tables compare
only roughly. The core clocks meet their targets in the rectangle. The
misses are these:

- The framer's tx side, on both seeds, from the tx side's buffer state
  through the frame and byte decision into `tx_byte`, six LUT levels and 4.4
  to 4.5 ns of routing. The tx logic is as before.
- The SPI rx side on seed 2, from the synchronized snapshot request and
  acknowledge into the clock enable of the 168 snapshot flops of 21
  counters, 5.59 ns of routing. Alone the unit keeps all 21 counters with an
  rx source. In the design only five counters have rx events, and the rest
  of the rx counting is removed as constant, so this enable loads 40 flops
  there.

```
clk-to-q  0.40  0.40 Source snapshot_ack_TRELLIS_FF_Q.Q
setup     0.00  6.17 Source rx_snapshot_TRELLIS_FF_Q_103.CE
0.57 ns logic, 5.59 ns routing
```

The SPI core clock's worst path runs from the synchronized MOSI and the
command through the read multiplexer into the output register, 6.3 ns of
routing across the rectangle, not through the new input registers.

## Not checked

- The framer's tx side misses 200 MHz in the rectangle on both seeds, and
  the SPI rx side on one of two. Neither was fixed here.
- No run with the SPI unit reduced to the design's five rx counters.
- nextpnr reported no hold analysis in these runs.
