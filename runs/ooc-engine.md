# Lookup engine out of context

The target is the core clock, 90 MHz, with about a third in hand for the full
device, so the engine alone is run at 120 MHz. Every run here is
`synth_ecp5 -nowidelut` on `lookup_engine` (Yosys 0.69 with read_slang) and
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120`.
Synthesis takes about 12 minutes. The development host carried a load of 55
to 60 on 15 cores during these runs, so the wall times are long.

**The target is not met, and no run has finished routing.** The best
post-placement estimate is 81.7 MHz. Every routing attempt ran into heavy
congestion and was stopped before it converged, so there is no routed
figure and no hold check.

## Runs

| Version | Change | LUT4 | FF | EBR | Placed estimate | Routing |
|---|---|---|---|---|---|---|
| 1 | first RTL | 18,738 | 9,986 | 87 | 58.0 to 59.9 MHz (static, 3 seeds) | router1, 65,000 to 67,000 overused wires after 23 min, stopped |
| 2 | fabric registers after the bank, count and fill RAMs, registered bank write bus, tag and same-set checks a cycle early, decision in three stages | 21,474 | 14,315 | 87 | 66.3 to 67.7 MHz (static, 3 seeds) | router1, 59,000 to 72,000 overused after 23 min, stopped |
| 3 | registered reorder-buffer read address, victim words picked inside each bank | 21,545 | 14,618 | 87 | 54.5 to 62.5 MHz (static, 3 seeds) | router2, 45,000 overused after the first pass, 25,000 after the fifth (about 30 min), stopped |
| 4 | banks gather their own way from the fill words; no central install register | 20,818 | 19,660 | 87 | 62.4 MHz (heap), 67.4 and 76.9 MHz (static) | router2, 47,000 overused after the first pass, 20,000 after the fifth, stopped |
| 5 | bank read and write controls registered in each bank, release block compare in the banks | 20,884 | 19,727 | 87 | 61.7 MHz (heap, placement density 0.5 and 0.7 alike), 81.7 MHz (static) | router2, 54,000 overused after the first pass (heap), stopped |

The EBR count is as planned: 80 for the eight banks, 4 for the counts, one
each for the tags, the fill buffers and the write-back buffers. Yosys maps all
of them to DP16KD in 512 x 36 mode, and the two reorder-buffer RAMs to 246
TRELLIS_DPR16X4 cells.

One cache bank alone routes at 161.8 MHz, with 1,658 LUT4 and 1,605
flip-flops. The slow paths are therefore between the banks and the central
logic, or come from the way the whole engine is placed, not inside a bank.

## Cause, as far as it is known

No routed run exists, so no critical path has been read. What the runs do
show is that the placer packs the engine densely around the EBRs, and the
router then has tens of thousands of overused wires. The buses that cross the
device are wide: the 256-bit fingerprint and the 360-bit commit entry go to
all eight banks, and the 80 bank EBRs take address and enable from the
sequencer. Versions 2 to 5 each moved one of these crossings behind a
register, which raised the placed estimate from about 59 MHz to at most
77 MHz, but did not relieve the congestion.

Version 5 was run with router2's congestion heat maps. Summed over the first
pass of the heap-placed run, the overuse by net is led by the banks' own
wiring:

| Nets | Overuse |
|---|---|
| fabric register after each bank RAM (`rd_entry`), into the syndrome, parity, victim-word and compare trees | 25,769 |
| bank RAM output pins (DOA, DOB) | 19,097 |
| bank RAM data input pins (DIA, DIB) | 11,634 |
| registered commit entry in each bank (`wr_entry_q`) | 4,987 |
| fingerprint to the banks (`lookup_fp`) | 4,515 |
| install gather registers (`install_entry`) and the fill word bus | 7,880 |
| one net each: the install select (`wr_install_q`, fanout 360) and the read enable in bank 0 | 3,016 and 1,358 |

So the congestion sits in and next to the eight banks, where every raw entry
bit feeds four or five trees and the EBR pins are crowded. The placement
density setting of the heap placer made no difference.

## Next steps

- Instantiate the bank RAMs as DP16KD with the output register on
  (`REGMODE` `OUTREG`) and drop the 360-bit fabric register of each bank.
  Yosys's ECP5 RAM mapping has no output-register option, so inference
  cannot do it.
- Floorplan the engine as the plan intends: banks in EBR rows 22 and 46,
  each bank's ten EBRs side by side, and its decoder in a region next to
  them. The out-of-context runs so far have no placement constraints.
- Replicate the install select and read enable per EBR group.
- Get one routed run to completion and read its critical path. None of the
  figures above is a routed figure.
