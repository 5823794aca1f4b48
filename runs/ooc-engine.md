# Lookup engine out of context

The target is the core clock, 90 MHz, with about a third in hand for the full
device, so the engine alone is run at 120 MHz. Every run here is
`synth_ecp5 -nowidelut` on `lookup_engine` (Yosys 0.69 with read_slang) and
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120`.
Synthesis takes 3 to 12 minutes, depending on the load. The development host
carried a load of 30 to 60 on 15 cores during these runs, so the wall times
are long.

**The target is not met, and no run has finished routing.** The best
post-placement estimate is 87.5 MHz (version 8). Every routing attempt ran
into heavy congestion and was stopped before it converged, so there is no
routed figure, no critical path read from a routed run, and no hold check.

## Runs

| Version | Change | LUT4 | FF | EBR | Placed estimate | Routing |
|---|---|---|---|---|---|---|
| 1 | first RTL | 18,738 | 9,986 | 87 | 58.0 to 59.9 MHz (static, 3 seeds) | router1, 65,000 to 67,000 overused wires after 23 min, stopped |
| 2 | fabric registers after the bank, count and fill RAMs, registered bank write bus, tag and same-set checks a cycle early, decision in three stages | 21,474 | 14,315 | 87 | 66.3 to 67.7 MHz (static, 3 seeds) | router1, 59,000 to 72,000 overused after 23 min, stopped |
| 3 | registered reorder-buffer read address, victim words picked inside each bank | 21,545 | 14,618 | 87 | 54.5 to 62.5 MHz (static, 3 seeds) | router2, 45,000 overused after the first pass, 25,000 after the fifth (about 30 min), stopped |
| 4 | banks gather their own way from the fill words; no central install register | 20,818 | 19,660 | 87 | 62.4 MHz (heap), 67.4 and 76.9 MHz (static) | router2, 47,000 overused after the first pass, 20,000 after the fifth, stopped |
| 5 | bank read and write controls registered in each bank, release block compare in the banks | 20,884 | 19,727 | 87 | 61.7 MHz (heap, placement density 0.5 and 0.7 alike), 81.7 MHz (static) | router2, 54,000 overused after the first pass (heap), stopped |
| 5, floorplanned | version 5 with the full device's engine region (rows 22 to 46 and rows 11 to 21 west of column 97) and its EBR sites | 20,884 | 19,727 | 87 | 65.0 and 70.7 MHz (static, seeds 1 and 2) | router2, 50,274 and 51,140 overused after the first pass, 32,577 after the fifth (seed 1, 30 min), stopped |
| 6 | commit entry built in the banks from their own fingerprint and block (ten check bits travel instead of 360), first decode stage of group XORs next to the RAM, uncorrectable ways cleared at commit | 21,021 | 22,968 | 87 | 84.3 and 74.9 MHz (static, free), 58.7 MHz (floorplanned) | router2, free: 43,848 and 45,935 after the first pass, then flat at 17,000 to 19,000 from the fifth to the ninth; floorplanned: 55,516 after the first pass, 45,493 after the second; all stopped |
| 6, bank regions | version 6, each bank's logic in a region of about 300 tiles next to its ten EBRs | 21,021 | 22,968 | 87 | none: global placement stuck at 40% flip-flop overlap after 950 iterations | not reached |
| 7 | bank input registers kept per bank (`keep`), install and clear selects copied per RAM | 21,514 | 25,398 | 87 | not placed, superseded by version 8 | |
| 8 | `no_rw_check` on the bank RAMs, so Yosys drops its read-first bypass | 18,941 | 19,550 | 87 | 87.5 and 58.9 MHz (static, free, seeds 1 and 2), 73.3 MHz (floorplanned, seed 1) | router2, free: 42,144 and 41,599 after the first pass, 16,482 after the sixth and 17,157 after the eleventh (seed 1); floorplanned: 41,957 after the first pass (version 6: 55,516), 18,103 after the eleventh; stopped after about 30 min |

The EBR count is as planned: 80 for the eight banks, 4 for the counts, one
each for the tags, the fill buffers and the write-back buffers. Yosys maps all
of them to DP16KD in 512 x 36 mode, and the two reorder-buffer RAMs to 250
TRELLIS_DPR16X4 cells (246 before the decision RAM gained its eight-bit
clear mask).

"Floorplanned" runs use a pre-place script that puts every cell of the engine
in the full device's engine region and the 87 EBRs on the sites the full
floorplan gives the engine, in the same order. "Free" runs have no placement
constraint.

## What the synthesis log showed

Two things in the netlist undid earlier fixes without any warning.

- Yosys emulated read-first behaviour for every bank RAM. The write and the
  read of a bank sit in one process, so a read of the set being written must
  return the old entry, and the ECP5 RAM library offers no such mode for a
  36-bit read port. Yosys therefore added, per bank, a 360-bit register of the
  write data, an address compare and a 360-bit multiplexer behind the RAM
  output (`emulate_read_first` in the log, versions 5 and 6 alike). These
  were the cells behind the
  heavy use of the RAM output pins in the version 5 heat map. The sequencer
  never reads and writes a set in the same cycle, so version 8 puts
  `no_rw_check` on the bank RAM. The emulation is gone from the log, and the
  engine lost 2,573 LUT4 and 5,848 flip-flops against version 7.
- Yosys merged the banks' input registers, which have the same inputs in
  every bank, into one copy. In versions 5 and 6 the read enable was a single
  flip-flop driving 2,968 loads (the 80 RAM clock enables and the
  emulation's 2,888 flip-flop enables), the install select one flip-flop with
  2,521 and 2,449 loads, and in version 6 the "per-bank" fingerprint copy was
  one set of 256 flops. So
  the version 5 change "controls registered in each bank" never took effect.
  Version 7 marks the process `keep`, which stops the merge.

The RAM output register (`REGMODE` `OUTREG`) cannot come from inference.
Yosys 0.69's ECP5 library (`brams_16kd.txt`) has no output-register option,
and every DP16KD in the version 8 netlist has `REGMODE_A` and `REGMODE_B`
`NOREG`. Instantiating DP16KD directly would need a simulation model of it in
the project's testbenches, which has none, so the fabric register after each
RAM stays.

## Congestion in version 6

Router2's heat map of version 6 (free placement, seed 2, first pass), summed
by net:

| Nets | Overuse |
|---|---|
| raw entry after each bank RAM (`rd_entry`) | 15,537 |
| the group XOR trees of the first decode stage | 18,406 |
| the fingerprint copy (`fingerprint_q`), one merged copy for all banks | 10,595 |
| victim word multiplexers (`window_next`) | 7,067 |
| install gather registers (`install_entry`) and the fill word bus | 10,142 |
| install select (`wr_install_q`) and clear select (`wr_clear_q`) | 8,505 |
| RAM output pins | 3,248 |

Against version 5, the raw entry nets fell from 21,617 to 15,537 and the RAM
output pins from 19,097 to 3,248, while the total stayed about the same. By
coordinate, the overuse spread over columns 3 to 122 and peaked in rows 40
to 50 and 64 to 72, around the EBR rows where the placer put the banks.

## Cause, as far as it is known

No routed run exists, so no critical path has been read. The runs show that
the engine is simply dense for the routing around its EBRs. In the full
device its region holds about 3,760 logic tiles, and version 6 needed about
21,000 LUTs and 23,000 flip-flops, or about three quarters of the region's
flip-flops, with 80 RAMs of 72 data pins each along two EBR rows. The bank
regions of about 300 tiles could not even be legalised, because each bank
carried about 2,300 flip-flops. Version 8 removes the largest block of
logic that served no purpose, but its first routing pass is still congested
(42,144 overused wires against 43,848), because the static placer packs the
engine just as tightly when it is smaller. With the full device's floorplan
the placed estimate rose from 58.7 MHz (version 6) to 73.3 MHz, but router2
again levelled off at about 17,000 overused wires. The free runs of version 8
gave 87.5 and 58.9 MHz on two seeds, so a placed estimate alone says little
about this design until a run routes.

## Next steps

- Route version 8 with the full device's floorplan and read its critical
  path, now that the engine is about 2,600 LUTs and 3,400 flip-flops smaller
  than version 6.
- Cut the banks' remaining flip-flops: the two 256-bit difference stages can
  shrink to a one-hot flag and a four-bit index per group of sixteen
  positions, and an install that writes each RAM's 36 bits as soon as its
  words have passed (byte enables on the DP16KD) would remove the 360-bit
  gather register and its write multiplexer from every bank.
- Check whether the engine can take EBR sites in rows 70 and
  82, which would halve the pin load per EBR row.
