# Pin probe: pinout and clock cells in nextpnr

We placed and routed `flow/pin_probe.sv`, a small design with the ports of
`mildew_top`, against `constraints/mildew.lpf` to settle the pinout before the
RTL existed (`make pin-probe`, nextpnr-ecp5 0.11.1, seed 1, static placer).
It uses the three PLLs, both edge clocks with their dividers, twelve
DELAYF + IDDRX2F pairs, three ODDRX2F pairs and the SDRAM clock ODDRX1F, so
every kind of fixed shell cell is exercised.

The run passed, the bitstream packed, and every cell landed where the
floorplan expects it (listed in the pin and bank plan in `constraints/`).
Timing is of the probe's own logic, not of the design:

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| core_clk | 90.00 | 582.41 | met |
| rx_sclk | 150.01 | 173.19 | met |
| sdram_ctrl_clk | 125.00 | 382.70 | met |
| tx_sclk | 150.01 | 208.77 | met |

No hold violation was reported. The run takes about 20 s including
synthesis, so CI runs it on every change and the constraint faults of the
planted-fault table are judged by it.

## What failed on the way

The first probe named its SDRAM clocks differently from the constraint file.
nextpnr only warned (`net 'sdram_ctrl_clk' does not exist in design,
ignoring clock constraint`) and finished without error, so a clock could lose
its constraint silently. The timing summary (`scripts/timing_report.py`) now
fails a run on that warning and on any clock of the specification whose
target differs from the specified frequency.

A first choice of a non-PCLK pin for the receive clock (J1, K1) fails in
nextpnr with `Unable to route edge clock source ... using dedicated routing`,
which is why the clock sits on `PCLKT6_0`.

## Not checked here

The probe does not show that the PLL reference reaches the upper-right and
lower-left PLLs on a dedicated path. Only the upper-left PLL sits next to the
oscillator pin, and the other two take the reference through general
routing, whose jitter contribution we have not estimated.
