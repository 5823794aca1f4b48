# Early runs: the shell with a stand-in engine, and the floorplan's legaliser hang

Before the lookup engine existed we synthesized the whole design with a
stand-in engine (a few registers that consume every request and SDRAM
response, so the hash region, receiver and SDRAM controller are kept) and
placed it with and without the floorplan. The stand-in and the top that
used it lived in the build folder only and are not committed. The RTL was
the working tree of the time, uncommitted edits of other units included, so
the timing figures below only describe that snapshot.

## The legaliser hang

With every block confined to its region, the static placer stopped
progressing in `Strict legalising 29528 cells...` and stayed there for more
than 15 minutes, on both variants. The heap placer stalled the same way in
its main loop. We bisected the regions on the variant A netlist, one run
per subset, with the static placer and seed 1:

| Regions applied | Strict legalisation |
|---|---|
| none | passed |
| fixed sites only (PLLs, edge clocks, EBRs) | passed |
| receiver only | passed |
| hash region only | passed |
| everything but the receiver | hung |
| SDRAM, engine and upper shell | hung |

A pre-place script then listed nextpnr's placement clusters: 299 of the 419
carry-chain clusters mixed cells with an instance path and cells without
one. nextpnr adds its own feed cells to every carry chain during packing
(`$nextpnr_CCU2C_599$CCU2_COMB0`), and synthesis names some cells after a
net of the top (`sdram_cas_n_TRELLIS_FF_Q`), so those cells had no region
while the rest of their chain had one. A chain whose root may land outside
the region of its other members cannot be legalised, and the legaliser kept
retrying. The first version of the floorplan also put the IDDRX2F, ODDRX2F,
PLL and EBR cells into the logic rectangles, which cannot hold their sites.

The floorplan now leaves pins, I/O logic, clock cells and EBRs out of the
regions (the EBRs and clock cells get fixed sites instead) and gives every
cluster the region of its named members. After that change the SDRAM, engine
and upper-shell regions each passed legalisation alone, where the three
together had hung before. With all regions at once the same netlist was
still legalising after 15 minutes when we stopped it, on a machine loaded to
a load average of about 37 on 15 cores, so this stage did not show whether
the fix is complete. The first full-design run records the answer.

## Timing without a floorplan

The run without any region finished and gives a first full-chip picture of
that snapshot:

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| core_clk | 90.00 | 66.73 |
| rx_sclk | 150.01 | 65.58 |
| sdram_ctrl_clk | 125.00 | 99.50 |
| tx_sclk | 150.01 | 138.33 |

```
ERROR: Max frequency for clock              '$glbnet$core_clk': 66.73 MHz (FAIL at 90.00 MHz)
ERROR: Max frequency for clock               '$glbnet$rx_sclk': 65.58 MHz (FAIL at 150.01 MHz)
```

The worst paths were inside units (the collector's request queue, the
deframer's header CRC, the SDRAM controller's FIFO pointers), all of which
have been reworked since, so we did not pursue them here. The run
also showed that the oscillator's clock net is named
`$glbnet$clk_25m$TRELLIS_IO_IN` once it drives the power-on counter, and the
timing summary now knows that name.

## Not checked

The early variant B runs were stopped before placement finished, once the
hang was found, so no B figure exists from this stage. The shell-lock
comparison was not run on these images.
