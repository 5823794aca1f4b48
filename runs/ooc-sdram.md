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
