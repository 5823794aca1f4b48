# Synthesis by block and the boundary check

Until now synthesis flattened the whole design before mapping, and every
cell took the name of a neighbouring net. A register could be named after
the block it feeds rather than the block that holds it, and the floorplan,
which assigns regions by name, then confined it to the wrong region (design
review F6). Logic could also move across a block's edge during
optimization, so no boundary rule could be checked on the netlist.

We now elaborate with `read_slang --keep-hierarchy`, keep every instance of
`mildew_top`, the collector and the reset stages as modules of their own
through `synth_ecp5`, write that netlist for the boundary check, and only
then flatten for nextpnr. Both netlists below come from the RTL of commit
9c85cc9, synthesized once with the old script (flat) and once with the new
one (by block), with Yosys 0.69.

| Cells | A flat | A by block | Change | B flat | B by block | Change |
|---|---|---|---|---|---|---|
| LUT4 | 39,498 | 39,631 | +133 (+0.3%) | 40,407 | 40,678 | +271 (+0.7%) |
| TRELLIS_FF | 37,408 | 37,922 | +514 (+1.4%) | 43,800 | 44,314 | +514 (+1.2%) |
| CCU2C | 3,041 | 3,155 | +114 (+3.7%) | 2,796 | 2,906 | +110 (+3.9%) |
| DP16KD | 125 | 125 | 0 | 157 | 157 | 0 |
| TRELLIS_DPR16X4 | 403 | 403 | 0 | 403 | 403 | 0 |

The cost is small. Flops that drive a block's output can no longer be
merged with an equal flop of another block, and a carry chain that took a
constant or an unused bit from the next block keeps it. Synthesis of A took
5 min 47 s by block against 5 min 7 s flat, and B 7 min 28 s against
7 min 45 s, on a shared machine (load average up to 28).

Counting cells by the first part of their name shows how far the old names
strayed. The flat netlist of A had 137 LUT4, 201 flip-flops and 20 carry
cells named after the register block, which really holds 948, 1,432 and
510. Of the flip-flops whose source line lies in the register block, 675
were named after the engine's event nets and 36 after the result framer's,
so the floorplan confined them to those blocks' regions. The engine loses
684 flip-flops and 327 carry cells in the same count.

## Boundary check on the current design

`scripts/check_boundaries.py` on the netlists by block of 9c85cc9 fails, as
it must until the blocks' boundary registers land:

```
check_boundaries: req_ready (1 of 1 bits) from engine to receiver: 7 LUT levels (5 before the boundary, 2 after); deepest from engine.state_TRELLIS_FF_Q_19 to receiver.logic_behind_pins.requests.request_open_TRELLIS_FF_Q
check_boundaries: digest (2048 of 2048 bits) from hash_region to receiver: 3 LUT levels (0 before the boundary, 3 after); ...
check_boundaries: sdram_ready (1 of 1 bits) from sdram_controller to engine, registers, result_framer: 7 LUT levels (0 before the boundary, 7 after); ...
check_boundaries: 80 boundary nets (3312 bits) between 8 blocks of mildew_top, 53 violations
```

Variant B has 52, because its lanes capture `rd_data` without logic. The
violations fall into these groups:

| Group | Nets | Deepest |
|---|---|---|
| resets from `clock_reset` | `core_rst` (with a carry), `rx_rst`, `sdram_rst`, `sdram_cold_rst` | 5 |
| engine handshakes | `req_ready`, `res_valid`, `res_first`, `cmd_valid`, `cmd_op`, `wb_valid`, `index_ready` into the top's `core_ready` flop | 7 |
| SDRAM controller into the engine | `cmd_ready`, `wb_ready`, `fill_valid`, `fill_slot`, `fill_last`, `rsp_valid`, `rsp_kind`, `rsp_slot`, `sdram_ready` | 7 |
| hash region and receiver | `digest`, `digest_valid`, `digest_ready`, `start_valid`, `start_ready`, `free_valid`, `free_buffer`, `rd_data` (A) | 4 |
| receiver into the engine | `req_valid` (with a carry), `req_kind`, `epoch` | 6 |
| status levels | `lookup_enable`, `next_seq`, `rx_clock_active`, `pll_lock`, `core_ready`, `res_ready` | 6 |
| event counters of the register block | 13 event nets, each into a carry chain | 0 LUT, carry |

The check was seen to fail on `tests/cases/boundary_blocks.sv`, whose bad
design has one net each with two LUT levels, a carry, a distributed-RAM
read, a reset through three LUTs and a PLL lock, and to pass on its good
design (a valid and ready pair with one LUT on each path and a reset stage
straight into the flops). The pin probe routed and passed its shell-lock
check with the new netlists, and variant A's netlist packed.

## The check as the blocks' registers landed

| RTL of | A | B |
|---|---|---|
| 9c85cc9 | 53 nets | 52 nets |
| 347ee7a (engine ports registered, reset stages) | 17 nets | not run |
| 8f1df4d (receiver, collector and hash region) | 1 net (`res_valid`) | 2 nets (`res_valid`, `hash_rst`) |
| be8d8b3 | 1 net (`res_valid`) | not run |

The last net of A is `res_valid`, which reaches the result framer's
`res_ready` flop through two LUT levels. In B the hash region's reset also
reaches a lane's flops through three LUT levels. The engine's fanout check
failed on the same netlists, with `reset_local[6]` at 49 to 51 loads
against 48, and passed on the netlist of 65fc507 (no flip-flop over 48),
where the boundary check of A still found `res_valid`.
