# Lookup engine with the bank chain out of context

The target is the core clock, 90 MHz, with a third in hand, so the engine
alone is run at 120 MHz in the engine's floorplan region (columns 2 to 124,
rows 2 to 46) with its 87 EBRs on the floorplan's sites. Every run here is

```
make unit UNIT=lookup_engine REGION=engine UNIT_INSTANCE=engine UNIT_SEEDS=...
```

(Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 with the static
placer and router2, `--out-of-context --freq 120`). The host carried a load
of 25 to 40 on 15 cores during the runs, so router2 took about a minute a
pass.

## Cause and fix

At full size the engine's control centre sat at the west ends of EBR rows
22 and 46 and reached its eight banks as a star. The lookup fingerprint went
to every bank, and every bank's flags and 48-bit block came back to the
decision registers, across the whole width of the region. In the fourth
full-size record the overuse and the core clock's worst paths sat on those
nets (`first_hit_block`, `rob_read_entry`, `installing`, `result_load`,
`word_select_low`, bank write data), and the engine alone did not reach
120 MHz on any seed (108.61, 102.70 and 114.48 MHz for version 16e, "Lookup
engine out of context", in the smaller region of a459d33).

The fix is the bank chain of the engine specification ("Bank chain"). The
centre talks to bank 0 only, each bank to the next, and bank 7 back to the
centre, through one packet register and one 93-bit token register a hop,
with a relay between banks 3 and 4 where the chain turns from row 22 to row
46. One operation is in the chain at a time and a set's hold ends with its
commit's token, which removes the ordering hazard of design review case W1
by construction. The result's word multiplexer moved into the result store
(845b659), so the engine hands over its result register itself.

The first chain (3fe1355) carried the whole key in every packet, 352 bits a
hop. It placed at an estimated 104.88 and 113.83 MHz, but router2 fell to
about 5,400 overused wires by pass 18 on both seeds and then climbed again:

```
c1 seed 2: iter=10 overused=7358  iter=18 overused=5400  iter=20 overused=5324  iter=25 overused=6026
c2 seed 1: iter=10 overused=7818  iter=15 overused=5849  iter=16 overused=5616
```

We took the wide hops for the cause, since each hop runs along its EBR row
through the fabric that the bank's RAM outputs and decoders already fill,
and tried the narrow scheme (run c3): the key goes ahead of a read or
commit as ten 32-bit key packets, and a hop is 80 bits of packet and 93 of
token. That made it worse. The static placer took 969 iterations instead of
558, legalised to twice the wirelength, and the estimates fell:

```
c1 seed 1: Info: HPWL after legalise: 262880.000000 (delta: 32782.828125)
c3 seed 1: Info: HPWL after legalise: 603994.000000 (delta: 36613.687500)
c3 seed 1: Info: Max frequency for clock 'core_clk': 58.70 MHz (FAIL at 120.00 MHz)
c3 seed 2: Info: Max frequency for clock 'core_clk': 69.53 MHz (FAIL at 120.00 MHz)
c3 seed 2: Info:     iter=1 wires=465497 overused=51075 overuse=76132 archfail=NA
```

We do not know why a narrower chain places so much worse. A likely part is
that the 352-bit hops tie each bank's logic to its neighbours along the
row, while with 80-bit hops the analytic placer spreads the banks' logic
over the whole region (rows 2 to 46), so the RAM outputs' nets grow long.
No heat map was taken. The committed engine keeps the whole key in the
packet.

The chain as first built also cost throughput. With 256-byte chunks the
short scenarios send 62 frames 0.53 us apart with every lookup missing,
faster than the engine can take them, so latency there is the queue ahead
of a result. A miss with a clean victim took 182 sequencer cycles against
134 before the chain, and `full_rate` and `v3_paced_releases` went over
100 us (109.3 us at most in `full_rate`, `tests/run.sh ci` on 3fe1355 with
the reset copy fix: 86 passed, 5 failed). Tokens now carry their
operation, and the sequencer waits only for a read's and a victim copy's
token, not a commit's or an install's, so a clean miss takes 145 cycles.
On top A with 256-byte chunks:

| Engine | Clean miss | `full_rate` | `v3_paced_releases` |
|---|---|---|---|
| chain as first built, wide key | 182 cycles | 109.3 us, failed | failed (105.7 us on f68) |
| tokens with their operation, narrow key | 165 cycles | 99.1 us, passed | 100.5 us, failed |
| tokens with their operation, wide key (run c5, 2eeef5f) | 145 cycles | 87.1 us, passed | 88.8 us, passed |

`tests/run.sh ci` on 0e3a533 (the tree moved from d4b4772 to 0e3a533
during the run, after top A's build, so top B ran with the newer receive
logic): 113 passed, 2 failed in 34 min. Top B's `v3_paced_releases` failed
at 100.9 us, and `primitives-ram` failed because the DP16KD model was not
the one elaborated, which does not involve the engine. The read now leaves
with the check and the recency order is decoded while it is on its way, two
cycles fewer per read (a clean miss 143 cycles). With that, top B's
`v3_paced_releases` passed at 99.4 us and `full_rate` at 89.4 us.

The first chain also had one flop over the fanout limit, a reset copy that
the index and request ports had been added to (`reset_local[6]`, 52 loads).
They got a copy of their own (c2, 50 loads left), and then the head pointer
too.

## Figures

| Netlist | LUT4 | FF | CCU2C | Placed estimate | Router2 | Routed |
|---|---|---|---|---|---|---|
| version 16e (9bf1bc8), star, region of a459d33 | 17,620 | 20,009 | | | 71 to 107 passes | 108.61 / 102.70 / 114.48 MHz, seeds 1 to 3 |
| ports registered (845b659), star | 17,188 | 20,028 | | not placed | | |
| c1: chain, one operation at a time (3fe1355) | 18,135 | 20,923 | 113 | 104.88 (seed 1), 113.83 MHz (seed 2) | seed 2: 5,324 at pass 20, 6,026 at pass 25 and rising, stopped; seed 1 stopped at pass 12 for CPU | no |
| c2: c1 with the ports' own reset copy | 18,099 | 20,924 | 113 | | seed 1: 5,616 at pass 16, stopped | no |
| c3: c2 with the key in ten key packets | 18,489 | 18,229 | 120 | 58.70 (seed 1), 69.53 MHz (seed 2) | seed 2: 51,075 after pass 1 (c1: 41,132), stopped | no |
| c5: c2 with tokens that carry their operation | 18,003 | 20,947 | 112 | 119.65 (seed 1), 125.14 MHz (seed 2) | seed 1: 3,859 at pass 21, 5,135 at pass 30; seed 2: 4,607 at pass 20, 5,968 at pass 29; stopped | no |
| committed (2eeef5f): c5 with the queue's write select decoded once | 17,801 | 20,947 | 113 | not placed | | |

On every netlist the synthesized engine passes the fanout check except
where noted above (`scripts/check_fanout.py`, limit 48: c5 had the command
queue's tail at 98 loads, the committed netlist none), and every input
port reaches a flop or a block RAM through at most one LUT and every output
leaves a flop (a script of our own on the unit netlist, not the flow's
boundary check, which needs the full design).

c5 placed close to the target, but router2 bottomed out near 4,000
overused wires by pass 20 on both seeds and then climbed, as c1 did:

```
c5 seed 1: iter=15 overused=4375  iter=21 overused=3859  iter=25 overused=4280  iter=30 overused=5135
c5 seed 2: iter=15 overused=5108  iter=20 overused=4607  iter=25 overused=5053  iter=29 overused=5968
c5 seed 2: Info: Max frequency for clock 'core_clk': 125.14 MHz (PASS at 120.00 MHz)
```

**The target of 120 MHz out of context is not met: no netlist of the chain
routed.**

A heat map run on the committed netlist (seed 2, `--router2-heatmap`, placed
at an estimated 98.70 MHz, stopped after pass 6) shows where the overuse
sits. Two thirds of it (20,179 of 30,715) lies in rows 36 to 46, just above
EBR row 46, where banks 4 to 7 sit on the bottom edge of the engine's region
and have fabric on one side only. A quarter (7,798) lies in rows 14 to 30,
round row 22, where banks 0 to 3 have both sides. By net, the chain's hops
lead (`packet_from`, 4,734, and `packet_end`, 983), then each bank's own raw
entry, RAM output, write register shift and first decode stage
(`rd_entry` 2,690, `ram_data` 2,448, `fill_next` 2,372, `group_low_next`
2,143). So the hops add to the banks' local wiring where it is already
densest, and most of all on row 46. Letting banks 4 to 7 use the rows
below row 46 as well (today the collector's band and the top of the hash
region) should relieve it. That is a floorplan change and was not tried
here.

## What was run and what was not

- `tests/run.sh engine` passed on every committed step (41 scenarios on
  845b659, 43 on 3fe1355 and on 2eeef5f before the rebase, 45 after it), and
  the cache bank bench (5,346 checks) on the chain. Top A with 256-byte
  chunks ran the scenarios named in each commit, not the whole list.
- Sequencer cycles were read from a copy of the engine with a state trace
  in the engine bench on 3fe1355 (read 20, commit 22, victim copy 111,
  install 118 with their tokens); the later counts in the specification
  are derived from them and the changed waits, not traced again.
- Only seeds 1 and 2 were placed, and no run routed. One heat map (pass 6
  of one seed) was read; no critical path of a routed chain run exists,
  and the full device was not placed with the chain. Variant B was not run out
  of context (the engine is the same RTL).
- The flow's boundary check (`make check-boundaries`) was not run on a
  full synthesis with the chain.
