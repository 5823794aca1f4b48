# Step marks in front of the engine

A request that waited in front of the engine while the link epoch went
round 256 times came back decided, because the descriptor FIFO, the
collector's intake register, queue and head registers and the request
register carried only the request's 8-bit epoch. The results held until
sent had given every result from the engine on a mark that each step sets,
so only the way in was left. The collector now marks everything on its way
at each step (link specification, "Step marks"), the request carries the
mark as `req_stale`, and the engine writes it into the reorder buffer
entry's own mark (6be693b).

## Test

`w7_link_loss_wrap_in_front` (tests README) writes a chunk, announces
2,040 lost numbers in 42 gap requests with idle words, writes the same
chunk again behind them and stops the forwarded clock 256 times while the
second copy's request waits in the collector's queue behind 12 requests.
Its `request_held` check confirms from the request log that the engine took
that request only after all 256 losses and the retrain.

| Run | a62b827 (before) | 6be693b (after) |
|---|---|---|
| A, 256 bytes | 6,166 passed, 2 failed | 6,168 passed, 0 failed |
| B, 256 bytes | 6,166 passed, 2 failed | 6,168 passed, 0 failed |
| A, 4,096 bytes | 6,166 passed, 2 failed | 6,168 passed, 0 failed |
| B, 4,096 bytes | 6,166 passed, 2 failed | 6,168 passed, 0 failed |

The two failures before the mend, the same in all four runs apart from the
times:

```
FAIL frame again (link, its result came 687.3 us after the loss seen at 543.1 us): got seq 3041 duplicate flags[fp_valid] block 0x77000000 tenant 0, want seq 3041 unresolved/link flags[fp_valid] block 0x0 tenant 0
FAIL after the losses: way 0 count 0x10002, want 0x10001
```

After it, at 256 bytes:

```
request held: frame again ended at 482.3 us, and the engine took its request at 1195.4 us (epoch 0) after 12 other requests and 256 link losses, aligned again at 955.3 us
6168 passed, 0 failed
```

`tests/unit/cdc_fifo_tb.sv` now checks the FIFO's new `rd_level` on every
read edge outside a reset and its handshake: never more than the entries
written and not read, at least one while an entry is offered, zero in a
read reset and after a drain. With `rd_level` planted one too high it
failed on all three FIFO runs (`rd_level 18 with 17 entries written and not
read`), and it passes as committed.

## What it kept

| Figure | a51645b (run record "Results held until sent") | 6be693b |
|---|---|---|
| A `full_rate`, 4,096 bytes, worst and mean latency | 54.1 us, 51.8 us | 54.1 us, 51.8 us |
| A `w5_line_rate_group`, worst and mean | 56.1 us, 54.0 us | 56.1 us, 54.0 us |
| B `full_rate`, 4,096 bytes, worst and mean | 66.3 us, 64.0 us | 66.3 us, 64.0 us |
| B `w5_line_rate_group`, worst and mean | 68.4 us, 66.3 us | 68.4 us, 66.3 us |

Those four runs passed every check (274, 152, 274 and 152; the scenario
model of 6be693b counts a few more checks than that of a51645b).
`w6_link_loss_decided` and the engine harness's `link_loss_epoch_wrap`
still pass, in `tests/run.sh ci`, which in a clean clone of 20b63ea passed
124 tests with none failed. The full-size run of the new netlist is run m4
of the run record "Seventh full-size place and route of variant A", which
met every clock.

## Not run

- The engine's protocol models take requests of any epoch after a loss and
  have no collector, so they were not changed or rerun.
- Line coverage and the gate-level smoke test were not rerun on 6be693b.
