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
| 1 | 135.06 MHz, fail | 136.18 MHz, pass |
| 2 | 146.54 MHz, fail | 138.24 MHz, pass |
| 3 | 146.43 MHz, fail | 145.20 MHz, pass |

```
ERROR: Max frequency for clock   'rx_clk': 135.06 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'core_clk': 136.18 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source descriptor_fifo.rd_gray_sync.sync_stage_TRELLIS_FF_Q_8.Q
Info:      logic  0.18  4.96 Source descriptor_fifo.wr_accept_LUT4_Z.F
```

The core side meets 120 MHz on every seed. The rx side misses 200 MHz on
every seed, and on seed 1 it misses 150 MHz itself. The receive logic maps to
5,100 LUT4, 3,600 flip-flops, 345 carry cells, 122 distributed RAM cells and
32 DP16KD.

On every seed the worst rx path lies inside the descriptor FIFO's write side,
from the synchronized read pointer through the Gray to binary conversion and
the subtract to `wr_ready`, and on to the write enable of its distributed RAM
(7.4 ns). The SDRAM controller's run found the same path in its own FIFOs.

## What the FIFO leaves

We timed once more with a copy of `cdc_fifo`, kept outside the repository,
in which the synchronized read pointer is converted to binary in a register
of its own, one cycle later and so on the safe side.

| Seed | `rx_clk` (200 MHz) | `core_clk` (120 MHz) |
|---|---|---|
| 1 | 155.74 MHz, fail | 136.78 MHz, pass |
| 2 | 162.89 MHz, fail | 132.70 MHz, pass |
| 3 | 159.13 MHz, fail | 143.16 MHz, pass |

Our own logic then sets the rx figure, 6.1 to 6.4 ns on the three seeds, with
six or seven LUT levels and most of the time in routing:

- the aligner's final check, where the mapper merges the 48-bit compare of
  the assembled word with the marker into the deframer's start-word compare
  and feeds the marker counter's enables (seeds 1 and 3),
- the header check, from the stored header CRC through the compare into the
  frame-end flag (seed 2).

The last three rows of the history below moved our own worst path around
rather than shortening it, and the figures move by 10 to 15 MHz from seed to
seed, so we stopped here.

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
| Skew offsets through a shift register, frame end taken by staging a cycle late | 135.1 to 148.9 MHz | 131.9 to 137.7 MHz | rx: descriptor FIFO write side |
| Training hits registered before counting, run test registered while judging | 128.1 to 132.9 MHz | 121.5 to 135.0 MHz | rx: descriptor FIFO write side |
| Staging request registered from the header check, last body word by equality (this record) | 135.1 to 146.5 MHz | 136.2 to 145.2 MHz | rx: descriptor FIFO write side |

From the sixth row on, the committed FIFO sets the rx figure on every seed,
and its spread from seed to seed (about 15 MHz) is larger than what our later
changes gained. From the seventh row on we therefore also ran the FIFO copy
described above. With it the rx clock reached 130.2 to 154.0 MHz at the
seventh row (staging grant and the sequence number adder worst), 150.6 to
163.5 MHz at the eighth (eye window verdicts worst), 159.4 to 162.2 MHz at
the ninth (skew offsets and the end of a frame worst), 161.8 to 171.1 MHz
at the tenth, 149.8 to 159.8 MHz at the eleventh (the staging request worst)
and 155.7 to 162.9 MHz at the last.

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

## Second round: loss rules and the remaining rx paths

Two link rules changed in this round, and both touch the deframer. Four
frames in a row that fail a CRC now declare a link loss, and idle words no
longer resync, so the deframer compares each idle number with the number last
written instead of testing for a change. We timed the receive logic before
and after with the same copy of `cdc_fifo` (kept in the build folder, with
the read pointer converted in a register of its own, as it stood just before
that change was committed), so the rows below show our own logic. The
commands and options are those of the first round.

The paths that limited the rx clock, and what we did about each:

- Header check. The 32-bit compare of the computed and received header CRC
  fed the state, index, staging request and event logic, six or seven LUTs
  deep. The received CRC is now folded, inverted, into the last header word's
  CRC term, so a good header leaves zero, kept as eight nibble flags. The
  verdict goes only into flops on body word 0, and the state turns to
  discarding a word later from a registered copy.
- Frame end. `last_body_word` was an index compare in front of
  `end_compare`. It is now a flop set one word ahead. The two end CRCs
  (write and release) are both registered, and the frame type picks one at
  the compare.
- Aligner final check. The compares of the assembled word with the marker
  and fill words are registered and counted a cycle later. The last-tap test
  is a flop, and the skew steps use a flag of their own instead of a state
  decode (the shift register's reset and enable came from five LUTs).
- Staging grant. Fixing the missed free (a buffer given back in the cycle
  before a request) first put the toggle XOR and an 8-way select in front of
  the grant register. Each lane's free state is now registered a cycle ahead
  from the toggles still in the synchronizer, and only the turn's lane is
  selected. The hold-off count is taken by halves.
- Idle test. The idle distance is taken against the registered number only,
  and an idle word next to a descriptor offer is passed over instead of
  muxing the offered number in.

| RTL | Seed 1 `rx_clk` | Seed 2 `rx_clk` | Seed 3 `rx_clk` | `core_clk` | Worst rx path |
|---|---|---|---|---|---|
| Before (first round's last commit) | 169.46 | 166.78 | 159.74 | 134.9 to 149.5 | header CRC compare, skew shift register, frame end |
| Loss rules, grant fix, header verdict and training check registered | 167.14 | 171.23 | 171.61 | 131.2 to 149.5 | header compare into `header_ok`, aligner sequencer, idle verdict into the run |
| Header CRC folded to a zero test, idle verdicts staged, last tap registered | 190.44 | 172.86 | 181.79 | 137.7 to 146.1 | staging grant select, header zero test |
| Lane free state ahead, hold-off by halves, nibble flags | 171.06 | 183.79 | 192.34 | 127.2 to 142.3 | end CRC mux, last header term |
| End CRCs both registered | 181.88 | 184.77 | 172.06 | 134.6 to 141.0 | idle verdict, skew shift register, aligner sequencer |
| Idle test on the registered number, skew flag | 181.16 | 179.05 | 186.39 | 131.4 to 134.3 | aligner sequencer (state, timer and step counters) on every seed |
| Same RTL with the committed `cdc_fifo` | 190.77 | 193.95 | 186.46 | 138.1 to 149.0 | aligner eye search: window mismatch enable, eye-width test, sequencer |

Figures are MHz against 200 (rx) and 120 (core). Every row fails 200 MHz on
every seed, and every row meets 120 MHz on the core clock.

The last row is the committed state. Its worst rx paths are all in the
aligner's eye search and sequencer, six to eight LUTs with about 3.5 ns of
routing, and no deframer, staging or FIFO path is the worst on any seed:

```
ERROR: Max frequency for clock   'rx_clk': 190.77 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'core_clk': 142.35 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source align.best_length_TRELLIS_FF_Q_21.Q
Info:      setup  0.29  5.36 Source align.eyes_open_TRELLIS_FF_Q.LSR
```

The receive logic now maps to 5,121 LUT4, 3,748 flip-flops, 364 carry
cells, 122 distributed RAM cells and 32 DP16KD (5,093, 3,624 and 348 before
this round). The extra flip-flops are the staged checks.

## What failed or went unchecked

- The rx target of 200 MHz is not met on any seed. After the second round,
  with the committed FIFO, the rx clock reaches 186 to 194 MHz, limited by
  the aligner's eye search and sequencer. These run only while training,
  but they are on the same clock and must still meet it. We did not try a
  one-hot sequencer or a staged eye-width test, which are the next steps.
- The seed-to-seed spread is still about 8 to 20 MHz, as large as the gain
  of some single changes above, so single rows should not be read alone.
- No region was given, so the figures are out of context and unconstrained in
  placement. The staging RAMs were placed freely, not on their floorplan
  sites.
- `rx_phy` was not timed here. Its I/O paths belong to the receive link's
  timing budget, which depends on the board.
- Hold time was not reported out of context.
