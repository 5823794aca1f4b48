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
