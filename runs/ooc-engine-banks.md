# Lookup engine out of context with leaner cache banks

The full device did not route, with router2's overuse over the engine's
banks along EBR rows 22 and 46, and the engine alone did not route in its
region either, so the cause lies inside the engine. The heat map of the
chain's run record ("Lookup engine with the bank chain out of context")
put two thirds of the overuse just above row 46, where banks 4 to 7 have
fabric on one side only, and by net the chain's hops came first, then each
bank's raw entry, RAM output, write-register shift and first decode stage.
The banks cannot move to other rows, so we made them smaller.

Every run here is the engine alone in its floorplan region at 120 MHz:

```
make unit UNIT=lookup_engine REGION=engine UNIT_INSTANCE=engine UNIT_SEEDS="1 2"
```

(Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 with the static
placer and router2, `--out-of-context --freq 120`, the region and EBR
sites of the committed floorplan). The heat maps are the same nextpnr
command run by hand with `--router2-heatmap` added, which gives the same
pass counts as the unit run of the same seed. The host carried other
place-and-route runs and test runs at the same time (load 15 to 25 on 15
cores).

## Cause and fix

Each bank held a read's key twice. The chain register brings the 304-bit
key, and the bank copied it into a key register of its own for the
compare. It also had two 360-bit registers at its RAM: the write register,
which a commit loads and fill shifts fill, and the raw register after the
RAM, which the decoders read and a victim copy shifts out. In every bank
these were 1,024 flops and their input multiplexers next to the RAMs, and
the chain register's key fanned out to the key register as well as to the
next hop.

Run k1 (dee1f36) removes the key register and merges the two 360-bit
registers into one entry register. The sequencer issues nothing after a
read until its token is back, so the chain register's key bits are simply
held for the seven cycles after a read, while the other fields and `valid`
are taken every cycle. The entry register takes the RAM output in the
cycle after a read or victim read, a commit's new entry, or a shift, and
holds otherwise. No operation overlaps another in a bank, since a fill and
a victim copy are never broken by another packet and a read is followed by
nothing until its token, so one register serves both sides of the RAM. The
chain's cycle counts are unchanged. `bank_chain_rules`, bound into every
bank in the engine bench and the bank bench, fails a packet that arrives in
the seven cycles after a read or the cycle after a victim read, and any
other packet inside a fill or a victim copy.

The engine then placed far tighter (half-perimeter wirelength after
legalising 205,314 against 298,268 on seed 1) and router2 fell to about
1,000 overused wires instead of 13,000 to 15,000, but it still climbed
again after pass 30.

The heat map of k1 (seed 1, pass 31) showed what was left, 1,944 overused
wire uses in all:

```
by row (y):     rows 36 to 46  1,580    rows 16 to 30  232    elsewhere 132
by bank:        bank 6 693   bank 7 400   hops 359 (hop 6 198, hop 5 95)   bank 5 183   bank 1 133   centre 125
by net group:   entry 607   packet_from 359   ram_data 204   mismatch_group 99   low_hot 98   high_hot 69
                load 67   fetch 50   key_hold 48   change 36
```

So the overuse had moved onto banks 5 to 7 at the west half of row 46,
beside the control centre, with the entry register's own nets first. Run
k2 (8808f5c) cuts the raw entry's loads in the first decode stage. Each raw
bit went into the XOR of its group of sixteen Hamming positions and up to
four partial XORs (five loads at most); now it goes into the XOR of its
quad of four positions and at most two partial XORs (three at most), and
syndrome bits 2 to 8 are taken from the quads. That removed 366 LUT4 from
the engine. Bank `w` also sends the write and clear bits of ways 0 to `w`
on as zero, so the later banks keep no flops for them.

On k2, router2 took seed 1 down to 167 overused wires at pass 43, but seed 2 stayed
near k1's figure. Its heat maps (seed 1 at pass 43, seed 2 at pass 25) put
the remainder on the same banks:

```
seed 1 pass 43, 334 in all:   bank 7 107   bank 6 94   hops 5 and 6 38   bank 1 29   centre 25
seed 2 pass 25, 2,326 in all: bank 6 695   bank 7 511   bank 5 297   hops 5 and 6 328   centre 199   bank 1 133
seed 2 pass 25 by net group:  entry 575   packet_from 426   ram_data 236   low_hot 120   packet_end 102
                              mismatch_group 84   quad 83   fetch 76   key_hold 69   load 62   high_hot 56   change 52
```

Run k3 added copies of the nets named there: the entry register's selects
got one flop per 18 bits instead of per RAM, and the two syndrome halves
(`low_hot`, `high_hot`) one copy for fingerprint bits 0 to 127, one for
bits 128 to 255 and one for the block. It cost 173 LUT4 and 768 flops and
routed worse on both seeds (lowest 1,133 and 1,713), so it was not
committed.

A placement of k2 (seed 2, `--no-route`) shows why the banks beside the
centre are the ones left. Counting placed LUTs (TRELLIS_COMB, eight sites a
tile) in the ten rows above each bank's EBRs, and in the rows round bank 1
for comparison:

| Window | LUTs placed | Of the LUT sites | Owners |
|---|---|---|---|
| rows 36 to 45, columns 31 to 51 (bank 7) | 1,489 | 89% | bank 7 1,261, centre 228 |
| rows 36 to 45, columns 53 to 75 (bank 6) | 1,526 | 83% | bank 6 1,352, bank 7 151 |
| rows 36 to 45, columns 78 to 98 (bank 5) | 1,380 | 82% | bank 5 1,313, bank 6 51 |
| rows 36 to 45, columns 100 to 120 (bank 4) | 1,263 | 75% | bank 4 1,200, bank 5 63 |
| rows 12 to 32, columns 28 to 49 (bank 1) | 2,353 | 64% | bank 1 1,271, centre 1,011 |

A bank of about 1,540 LUT4 fills the ten rows above row 46 to 82 to 89%,
and next to the centre the centre's own logic comes in as well, while the
banks on row 22 spread over both sides at about 64%. More flops and LUTs
(k3) make this worse, and the bank is now close to the least logic this
design of it needs: two LUTs a bit for the entry register's three sources,
one a fingerprint bit for the corrected compare, and the decoder. What
would still relieve it is fabric on the other side of row 46 for banks 4
to 7, or the centre's logic kept off the rows above banks 6 and 7, which
are floorplan changes and were not tried here.

## Figures

| Netlist | LUT4 | FF | HPWL after legalising, seeds 1 / 2 | Placed estimate, seeds 1 / 2 | Router2, seed 1 | Router2, seed 2 | Routed |
|---|---|---|---|---|---|---|---|
| before (f32f426) | 17,792 | 20,946 | 298,268 / 282,530 | 100.37 / 114.71 MHz | lowest 15,198 at pass 10, 16,017 at pass 14, stopped | lowest 12,861 at pass 10, 15,003 at pass 17, stopped | no |
| k1: key in the chain register, one entry register (dee1f36) | 17,258 | 15,642 | 205,314 / 206,674 | 129.25 / 124.18 MHz | lowest 972 at pass 31, 2,427 at pass 56, stopped | lowest 1,009 at pass 28, 2,242 at pass 56, stopped | no |
| k2: quad decode, spent way bits dropped (8808f5c) | 16,892 | 15,818 | 205,790 / 203,780 | 126.92 / 126.92 MHz | lowest 167 at pass 43, 479 at pass 88, stopped | lowest 1,161 at pass 25, 1,527 at pass 40, stopped | no |
| k3: k2 with select and syndrome-half copies, not kept | 17,065 | 16,586 | 208,001 / 205,991 | 115.38 / 121.86 MHz | lowest 1,133 at pass 26, 1,767 at pass 44, stopped | lowest 1,713 at pass 27, 2,571 at pass 38, stopped | no |

Every netlist has 112 CCU2C, 87 DP16KD and 248 TRELLIS_DPR16X4, and passes
the fanout check (`scripts/check_fanout.py`, no flop over 48 loads). Per
bank, k1 has 1,590 LUT4 and 1,156 flops (bank 2), and k2 about 1,540 LUT4
and 1,178 flops. The router2 lines of the lowest passes:

```
before seed 1: iter=10 overused=15198   iter=14 overused=16017
before seed 2: iter=10 overused=12861   iter=17 overused=15003
k1 seed 1:     iter=31 overused=972     iter=56 overused=2427
k1 seed 2:     iter=28 overused=1009    iter=56 overused=2242
k2 seed 1:     iter=43 overused=167     iter=88 overused=479
k2 seed 2:     iter=25 overused=1161    iter=40 overused=1527
k3 seed 1:     iter=26 overused=1133    iter=44 overused=1767
k3 seed 2:     iter=27 overused=1713    iter=38 overused=2571
```

Seeds 3 and 4 of k2 placed at an estimated 125.14 and 128.12 MHz and fell
to 1,023 (pass 32) and 1,098 (pass 30) overused wires, then climbed to
2,831 and 2,947 by passes 59 and 54, so seed 1's 167 is the exception. The
heat-map run of k1 seed 1 went on to pass 78, where 6,608 wires were
overused, so the climb does not turn round within the passes we waited.

**The target, the engine routed at 120 MHz out of context on seeds 1 and
2, is not met.** No run routed, so there is no routed maximum frequency,
and the placed estimates above are nextpnr's before routing.

## What was run and what was not

- `tests/run.sh engine` (44 scenarios and the build, 45 passed, 0 failed)
  and `tests/run.sh unit` (14 passed, 0 failed, the bank bench with 5,351
  checks, four of them the broken packet rules, and 6,659 with the release
  reads of 173c706) on k1, k2 and 173c706, before and after each rebase,
  and on k3.
- `tests/run.sh ci` on clean exports of k1 before its rebase (5913985,
  three jobs, 115 passed, 0 failed, 27 minutes) and of k2 before its rebase
  (d0bc620, two jobs, 115 passed, 0 failed, 27 minutes), and of 173c706
  before its rebase (3b45e35, three jobs, 115 passed, 0 failed, 17
  minutes). The rebases brought in other blocks' changes only, and only the
  engine and unit runs were repeated on the rebased commits.
- On a clean export of main with k2 (5394a9f), `make synth pack
  check-boundaries check-fanout VARIANT=A` passed, with the known
  `res_valid` boundary miss only, and `make lint` was clean. The four-state
  run (`tests/run.sh four-state rtl`, variant A, Icarus) passed on 173c706
  rebased (63,169 passed, 0 failed). 173c706 synthesizes to 16,897 LUT4 and
  15,856 flops out of context and passes the fanout check; it was not
  placed, since it differs from k2 only in the hold's timer.
- The packet rules were seen to fail on bad input in the bank bench, where
  one packet breaks each rule, and, before they waited 32 cycles, in every
  engine scenario, on the chain registers' power-up contents.
- The key hold was first timed by a counter, which has no reset and so
  stays unknown in four-state simulation until the first read, whose key it
  would then fail to hold. 173c706 times it by a shift register instead (no
  change in two-state simulation). The bank bench now also reads every word
  as a release at its own block and at another one, with the packet cleared
  behind the read. With the hold cut to five or six cycles it fails (block
  match or hit wrong), while the engine bench passes all 44 scenarios with
  either, because the centre's issue register keeps the read's key during
  the wait, so the banks reload the same key. The engine bench therefore
  does not check the hold, and only the bank bench does.
- Seeds 1 and 2 of each netlist, and seeds 3 and 4 of k2, were placed and
  routed. Every run was stopped by hand after router2 had climbed for
  several passes. Heat maps were taken of k1 (seed 1) and of k2 (seeds 1
  and 2), and one placement without routing of k2 (seed 2).
- The full device was not placed with these banks, and variant B was not
  run (the engine is the same RTL).
