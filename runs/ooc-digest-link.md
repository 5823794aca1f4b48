# Digest link and registered ports of the hash region and collector

The collector used to take 256 digest bits from each of the eight lanes at
once, 2,076 nets into one block, which drew a hot spot wherever the
collector was placed (run record "Fourth full-size place and route of
variant A"). Each lane now has a digest sender beside it in the hash region,
and the digest crosses on a 32-bit link in nine beats after a one-cycle
grant from the collector. At the same time every port of the hash region and
of the receiver's core side was made to leave a flop and to enter a flop
through one LUT at most.

## What changed

- `digest_sender` (one module, used by both hash regions) registers the
  grant and sends the header and eight words from the top 64 bits of the
  lane's digest register, which shifts up 64 bits after every second word.
  A digest of the other buffer is answered with its header and zero words.
- The collector grants only the head entry's lane, with one grant
  outstanding, takes each lane's beat into a register of its own, picks the
  granted lane's a cycle later and shifts the words into `req_fp`.
- Lane `start_ready` is a flop. Written as two functions of the handshake,
  synthesis shared a term and put three LUTs between `start_valid` and the
  queue's flop (AND, the queue function, an inverter). The queue's full flag
  is now kept inverted, so one LUT drives both flops.
- In the SHA-256 lane a staging word went through the half select and the
  window select, two LUTs. The window's newest word is now two registers
  (staging, computed or padding) and a select flop, picked where it is read.
- Staging registers each lane's `free_valid`, the collector's `desc_ready`
  is a flop, and the retrain event leaves a flop.

The levels were read from the synthesized netlists (`make unit` synthesis of
`hash_region` A and `receive_logic`) by walking every input port bit to the
next flip-flop or block RAM and every output port bit back to its driver.
Hash region A after the change: `start_valid`, `rd_data`, `digest_grant` and
`rst` at most one LUT, `start_buffer`, `start_pass` and
`digest_grant_buffer` none, every output from a `TRELLIS_FF`. Receive logic:
`start_ready`, `free_valid`, `free_buffer` and `req_ready` one LUT,
`digest_beat_valid` and `digest_beat` none, `rd_addr` straight into the
`DP16KD` address pins. This walk was our own and is not the project's
netlist check.

| | Before | After |
|---|---|---|
| Receive logic, port bits | 3,214 | 1,422 |
| Digest nets between hash region and collector | 2,048 + 8 + 8 | 256 + 8 + 16 |
| Receive logic, LUT4 / FF (synthesized alone) | about 5,330 / 3,830 | 4,029 / 4,128 |

## Hash region A in its rectangle

`make unit UNIT=hash_region REGION=hash UNIT_MHZ=120 VARIANT=A`,
4,096-byte payload, two seeds side by side, the flow's settings
(`--placer static --router router2`). "Before" is the committed region of
ffa9846 from the run record *Out-of-context runs of the SHA-256 lane and the
variant A hash region*.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUTs | FFs | router2 passes |
|---|---|---|---|---|---|---|---|
| before (ffa9846) | 118.37 | 123.64 | 126.47 | 107.52 | 19,707 | 11,320 | 19 to 47 |
| digest link as first written | 109.12 | 117.04 | | | | | |
| release shift registered, with reset | 127.81 | 118.84 | | | | | |
| release shift registered, no reset (53ac339) | 117.83 | 129.77 | 113.73 | 108.33 | 19,978 | 12,016 | 18 to 31 |

Figures in MHz after routing against 120, LUTs and FFs as `TRELLIS_COMB`
and `TRELLIS_FF` in nextpnr's count.

As first written, seed 1 failed on a path of our own. The lane's release
shift (`passing && slot_cycle >= 3`) had become a carry chain, and with the
sender's `digest_shift` ORed in, one LUT drove the enables of all 256 bits
of the chaining value:

```
clk-to-q  0.40  0.40 Source g_lane[3].u_lane.slot_cycle_TRELLIS_FF_Q_6.Q
routing   4.07  4.46 Net g_lane[3].u_lane.at_two_LUT4_B_Z[0] (39,91) -> (39,86)
...       (carry chain of the compare)
routing   1.94  7.53 Net g_lane[3].u_sender.digest_shift_LUT4_C_Z[2] (40,86) -> (48,72)
routing   1.45  9.16 Net ..._LUT4_D_4_Z (48,72) -> (41,73)   Sink g_lane[3].u_lane.chain_TRELLIS_FF_Q_1.CE
ERROR: Max frequency for clock 'clk': 109.12 MHz (FAIL at 120.00 MHz)
```

The release shift is now registered a cycle ahead in eight copies, one per
word, so `digest_shift` meets only a flop in each word's enable. That path
is gone from every later run. The boundary check then flagged the copies'
reset (two LUTs from `hash_rst`), so they lost it, since they only move
data.

The committed form meets 120 MHz on seed 2 only. Seeds 1 and 3
fail in the round loop, from `e` through `Sigma1` or `Ch` and the
carry-save stages into the adder of `a`, with 5.91 and 6.66 ns of routing,
the path that limited every failing seed before. Seed 4 fails in the lane's
slot sequencing, `slot_cycle` to `at_two` through six LUTs with 7.58 ns of
routing, 4.40 ns of it on one `slot_cycle` bit:

```
clk-to-q  0.40  0.40 Source g_lane[3].u_lane.slot_cycle_TRELLIS_FF_Q_2.Q
routing   4.40  4.79 Net g_lane[3].u_lane.constant_quarter_TRELLIS_FF_Q_11_DI[0] (41,69) -> (42,68)
...
setup     0.00  9.23 Source g_lane[3].u_lane.at_two_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 108.33 MHz (FAIL at 120.00 MHz)
```

Neither path goes through the sender, the split window word or the start
queue. The region holds 271 more LUTs and 696 more flip-flops than before
(the senders, the second newest-word register and the release copies), and
the spread is as wide as the change: seed 1 gave 127.81 and 117.83 MHz on
two netlists that differ only in the reset of eight flip-flops a lane. We
did not find a cause in our own logic. The unit target (the committed seed
and one other) is not met, because seed 1 misses by 2.2 MHz.

## Receive logic, core side

As in the run record *Core-clock handshakes between blocks*: `receive_logic`
synthesized by `make unit` (`UNIT=receive_logic`), nextpnr with
`--out-of-context --placer static --router router2`, a pre-pack script with
`ctx.addClock("rx_clk", 200)` and `ctx.addClock("core_clk", 120)`, no
region, seeds side by side. The rx logic of these netlists is that of
53ac339, before the receive-timing changes that landed at the same time.

| RTL | Seed 1 | Seed 2 | Seed 3 | Worst core path |
|---|---|---|---|---|
| before (a573c95, from that record) | 134.44 | 138.05 | 99.66 | intake, held descriptor to the expected number's enable |
| digest link (53ac339) | 141.88 | 117.22 | | intake, held descriptor through the consume decision into the 32 enables of the expected number, 7.06 ns of routing |
| expected number a cycle after the consume | 132.29 | 129.50 | 151.95 | intake gap flag and the head registers' take, 5.96 ns of routing |

`core_clk` in MHz after routing, against 120. The rx clock gave 153.56 and
163.37 MHz on the digest-link netlist and 174.25, 158.43 and 159.29 MHz on the last,
against 200, and is not ours to change.

The digest link took the old worst handshake paths out: each lane's beat
goes into a register with no logic in front of it, and the 256-bit
multiplexer (about 700 LUTs) is gone. What was left was the intake, which
we cut by moving the expected number a cycle after the consume, from
registered copies of the held descriptor. The intake now takes one
descriptor every three cycles, against at most one a frame from the link.

## Variant B

The same command with `VARIANT=B`, seeds 1 and 2. "Before" is the committed
region of ffa9846 from the run record *Out-of-context runs of the BLAKE2s
lane and the variant B hash region*.

| RTL | Seed 1 | Seed 2 | LUTs | FFs | router2 passes |
|---|---|---|---|---|---|
| before (ffa9846) | 123.70 | 106.71 | 20,133 | 17,712 | 64 to 82 |
| digest link (d4f2cac) | stopped | 91.07 | 20,531 | 18,136 | 91 (seed 2) |

Seed 1 did not converge. router2 came down to about 3,350 overused wires
by pass 52 and climbed again to 4,767 by pass 57, and we stopped it after 44
minutes. Seed 2 routed in 91 passes, and its worst path is one net detoured
across the region, not logic:

```
clk-to-q  0.40  0.40 Source g_lane[0].u_lane.turn_c_copy_TRELLIS_FF_Q_3.Q
routing  10.29 10.68 Net g_lane[0].u_lane.turn_c_copy[12] (110,74) -> (116,67)
setup     0.00 10.98 Source g_lane[0].u_lane.s2_c_TRELLIS_FF_Q_27.DI
ERROR: Max frequency for clock 'clk': 91.07 MHz (FAIL at 120.00 MHz)
```

B's region was already the harder one to route (64 to 82 passes before),
and it now holds 398 more LUTs and 424 more flip-flops. We did not find
which of them raised the congestion, because no congestion map was written
for these runs. B's unit target is not met, and B was not run on more
seeds.

## Tests

- Hash region bench, now acting as the collector: grants held back for up to
  200 cycles, one grant in five naming the wrong buffer, nine beats checked
  for order, gaps and the header. A and B at 256 bytes 125 and 107 checks,
  at 4,096 bytes 125 and 116, all passed. With the sender's word halves
  swapped it failed on every digest, and with the zero words of a wrong
  grant taken out it failed on "sends digest words to a grant of the wrong
  buffer".
- New collector bench (`unit-collector` in `tests/run.sh`): lanes that
  finish when the test says, the stall of design review W2 with n in lane 3
  finishing last, a header naming the wrong lane, and drops. 226 checks
  passed, and the eight waiting digests drained 113 to 117 cycles after the
  result port resumed. With the header check taken out it failed on the
  request's kind and reason, and with grants allowed while the request
  register is full it failed on "32 grants before the stall ends, want 24".
- Receive path A, 256 bytes, 18 of 18 on every landed form. Top level at 256
  bytes before the bank-chain engine landed: A smoke, full_rate, r12, r03,
  link_loss_mid_frame, r10, v3, r01 and w1_twins_in_chain, B smoke, r11,
  twins_in_flight, v3, full_rate and r03, all passed. After it landed, A's
  full_rate fails on latency (109.5 us against 100 us, frames 57 to 61),
  and a clean export of main without our changes fails it the same way
  (109.4 us), so that miss is not the link's. The digest link adds 11 cycles
  (0.12 us) to a write's latency.
- The project's boundary check on variant A (`make check-boundaries`) after
  the fixes above: 87 nets, 5 violations, none on a net of the hash region,
  the collector or the receiver. Before them it also flagged `hash_rst` (two
  LUTs into the release copies) and `receiver_rx_rst` (three LUTs into the
  staging allocation).
- The same check on variant B: 87 nets, one violation (`res_valid`, not
  ours), after the BLAKE2s lane's slot counters took the reset with the rest
  of their block. Without it `hash_rst` reached `slot_current` through four
  LUTs, because the counters held their value during a reset and the reset
  went into their enables.
- `tests/run.sh ci` on a clean export of d4f2cac: 112 passed, 3 failed. The
  three are latency misses over 100 us, A's `full_rate` and
  `v3_paced_releases` and B's `v3_paced_releases`. On an export of main with
  the bank-chain engine and without the digest link, A's `v3_paced_releases`
  failed as well (16 late results against 12).

## Not run

- Hash region A on seeds 5 to 8.
- The receive logic in its floorplan regions. The runs above place it with
  no region, as the earlier record did.
- The full device with the link.
- A fault on the link at the top level. The wrong-buffer answer and the
  unresolved `digest` request are covered by the two unit benches only.
