# Out-of-context timing of the receive link

We placed and routed `receive_logic` alone: the aligner, the deframer, the
staging buffers with their 32 DP16KD, the descriptor FIFO, the link monitor
and the collector, with `PAYLOAD_BYTES` at 4,096. `rx_phy` holds only I/O,
IOLOGIC and clock cells, so it cannot be placed out of context and was left
out. The targets were a third above each clock: 200 MHz on `rx_clk` and
120 MHz on `core_clk`. No floorplan region was given, so the logic could
spread over the whole device, and the figures are on the optimistic side of
what the shell region will give.

We ran Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5
0.11.1 with `--85k --package CABGA554 --speed 8 --out-of-context
--placer static` on seeds 1 to 3, side by side. A pre-pack script set the two
targets with `ctx.addClock("rx_clk", 200)` and `ctx.addClock("core_clk", 120)`.
The RTL is as of the commit that added this record.

## Result

| Seed | `rx_clk` (200 MHz) | `core_clk` (120 MHz) |
|---|---|---|
| 1 | 145.60 MHz, fail | 131.91 MHz, pass |
| 2 | 135.08 MHz, fail | 137.70 MHz, pass |
| 3 | 148.85 MHz, fail | 134.25 MHz, pass |

```
ERROR: Max frequency for clock   'rx_clk': 135.08 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'core_clk': 137.70 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source descriptor_fifo.rd_gray_sync.sync_stage_TRELLIS_FF_Q_10.Q
Info:      logic  0.18  5.03 Source descriptor_fifo.wr_accept_LUT4_Z.F
Info:      setup  0.27  7.40 Source descriptor_fifo.memory.0.57$DPRAM_COMB3.WRE
```

The core side meets 120 MHz on every seed. The rx side misses 200 MHz on
every seed, and on seed 2 it misses 150 MHz itself. The receive logic maps to
5,000 LUT4, 3,400 flip-flops, 342 carry cells, 122 distributed RAM cells and
32 DP16KD.

On all three seeds the worst rx path lies inside the descriptor FIFO's write
side, from the synchronized read pointer through the Gray to binary
conversion and the subtract to `wr_ready`, and on to the write enable of its
distributed RAM (7.4 ns on seed 2). The SDRAM controller's run found the same
path in its own FIFOs.

## What the FIFO leaves

We timed once more with a copy of `cdc_fifo`, kept outside the repository,
in which the synchronized read pointer is converted to binary in a register
of its own, one cycle later and so on the safe side.

| Seed | `rx_clk` (200 MHz) | `core_clk` (120 MHz) |
|---|---|---|
| 1 | 161.79 MHz, fail | 136.72 MHz, pass |
| 2 | 166.33 MHz, fail | 134.23 MHz, pass |
| 3 | 171.14 MHz, fail | 136.91 MHz, pass |

Our own logic then sets the rx figure, 5.8 to 6.2 ns on the three seeds, with
six or seven LUT levels and most of the time in routing:

- the end of a frame, from the payload CRC verdict through the abort of its
  buffer into the staging allocation state (seed 1),
- the aligner's run tracking, from the run length through the signature test
  to the run's enables (seed 2),
- the aligner's hit detection, from the previous nibble through the bit
  shifter and the ``11`` search to the mismatch flag (seed 3).

## How we got there

Each row is the first run after a change, on seeds 1 to 3 (seed 1 only in
the first row), with the worst paths.

| Change | `rx_clk` | `core_clk` | Worst paths |
|---|---|---|---|
| First version | 79.1 MHz | 77.3 MHz | rx: CRC data terms as a chain of 14 LUTs; core: sequence subtract and compare into the FIFO handshake |
| CRC and idle check as flat parity matrices, collector intake register | 139.2 to 141.7 MHz | 105.2 to 109.9 MHz | rx: eye-width compare of all pairs into the sequencer; core: queue RAM read into the request register enables |
| Eye checks registered, queue head prefetched | 141.1 to 144.5 MHz | 113.7 to 128.0 MHz | rx: the mapper shares the CRC-32C and CRC-16 trees into a chain of eight LUTs; core: queue pointer subtract into the push |
| CRC data terms in two stages from 16-bit slices, registered queue full and empty | 135.8 to 146.4 MHz | 128.6 to 138.6 MHz (seeds 2 and 3, seed 1 passed) | rx: run-length compare; payload CRC compare into the staging allocation |
| CRC compared a cycle before the descriptor, best run updated in its own cycle | 148.7 to 150.9 MHz | 118.2 to 134.4 MHz | rx: descriptor FIFO write side, mark test through the FIFO ready, hold-off count; core: digest valid of the head's lane into the queue count, epoch compare into the push |
| Two-entry queue head, registered epoch test, hold-off counted and compared in separate cycles, mark test off the FIFO ready | 137.9 to 147.3 MHz | 117.4 to 126.3 MHz | rx: descriptor FIFO write side; core: request register enable and clear through the digest valid |
| Request fields follow the head unless held | 127.5 to 142.0 MHz | 134.6 to 143.3 MHz | rx: descriptor FIFO write side |
| Registered staging grant, next sequence number kept with the header | 139.7 to 145.0 MHz | 130.2 to 141.5 MHz | rx: descriptor FIFO write side |
| Window verdicts registered | 148.6 to 151.0 MHz | 140.8 to 143.1 MHz | rx: descriptor FIFO write side |
| Skew offsets through a shift register, frame end taken by staging a cycle late (this record) | 135.1 to 148.9 MHz | 131.9 to 134.3 MHz | rx: descriptor FIFO write side |

From the sixth row on, the committed FIFO sets the rx figure on every seed,
and its spread from seed to seed (about 15 MHz) is larger than what our later
changes gained. From the seventh row on we therefore also ran the FIFO copy
described above. With it the rx clock reached 130.2 to 154.0 MHz at the
seventh row (staging grant and the sequence number adder worst), 150.6 to
163.5 MHz at the eighth (eye window verdicts worst), 159.4 to 162.2 MHz at
the ninth (skew offsets and the end of a frame worst) and 161.8 to
171.1 MHz at the last.

## Primitive support

Before the receiver was written we checked that nextpnr takes the receive
primitives. A small design placed one forwarded clock on the PCLK pair at H3
and two data pairs at K2 and V1 (rows 50 and 89 of bank 6), each through
`DELAYF` and `IDDRX2F`, with `ECLKSYNCB` and `CLKDIVF` (`DIV "2.0"`). nextpnr
placed and routed it, promoted the edge clock to bank 6 ECLK0, derived
300 MHz on it and 150 MHz on the divided clock, and `ecppack` packed the
bitstream:

```
Info: Promoted 'eclk' to bank 6 ECLK0.
Info:     Derived frequency constraint of 300.0 MHz for net eclk
Info: Max frequency for clock '$glbnet$sclk': 387.30 MHz (PASS at 150.01 MHz)
```

Rows 50 and 89 are at the two ends of bank 6, so one edge clock reaches the
whole bank there. Yosys needs the ECP5 cell library as a library file of
`read_slang` (`-v .../ecp5/cells_bb.v`) to keep the parameters of these cells.

## What failed or went unchecked

- The rx target of 200 MHz is not met on any seed. With the committed FIFO
  the rx clock is limited inside `cdc_fifo` at 135 to 149 MHz, which is also
  below 150 MHz on two seeds. With the FIFO's pointer conversion registered
  our logic reaches 162 to 171 MHz.
- No region was given, so the figures are out of context and unconstrained in
  placement. The staging RAMs were placed freely, not on their floorplan
  sites.
- `rx_phy` was not timed here. Its I/O paths belong to the receive link's
  timing budget, which depends on the board.
- Hold time was not reported out of context.
