# Fill latency and refresh gaps of the SDRAM controller

The SDRAM controller specification gave 1.26 us from a fill command to its
`fill done` on an idle controller, and 964 cycles as the worst gap between
two refreshes. Both were older figures, and the engine's and the fingerprint
engine's latency budgets were built on the first. We measured both again on
the RTL of f32f426.

## How we measured

We ran the harness of the committed unit testbench (`sdram_ctrl_tb`: the
shell's `clock_reset`, the board delays and the two SDRAM models with their
timing checks) with its test sequence replaced by a measurement sequence.
This variant was built and run by hand outside the repository with Verilator
5.046 and `+verilator+rand+reset+2`, the options of `tests/run.sh unit`. It
is not committed. The sequence was:

- a clear of 64 buckets, then 1,000 fills of cleared buckets, one at a time
  on an idle controller, each presented after a random wait of 40 to 400
  sdram cycles plus 0 to 7 ns, so that the start falls on every phase of the
  90 and 125 MHz clocks. Each fill's words and response were checked.
- twenty rounds of four fills with a fifth presented behind them and held
  until `cmd_ready` took it.
- twelve write-backs whose words came 10 to 60 core cycles apart, so that
  every write-back stayed open across two or more refresh deadlines, then
  40 us idle.

The fill latency runs from the core edge that ends the cycle in which
`cmd_valid` and `cmd_ready` are both high to the edge that ends the cycle of
the `fill done` pulse. Commands on the pins are timed at the edge at which
their I/O register launches them. A fill is left out of the latency figures
when any refresh was issued between its command and its response. Refresh
gaps are counted in `sdram_clk` cycles between AUTO REFRESH commands on the
pins after initialization.

## Fill latency

```
fill latency: 800 idle fills measured, 200 left out for a refresh in the window
  command taken to ACTIVE on the pins: 86.2 to 94.2 ns
  command taken to first READ on the pins: 110.2 to 118.2 ns
  command taken to first fill word: 244.4 to 255.6 ns
  first to last fill word: 1055.6 to 1055.6 ns
  command taken to last fill word: 1300.0 to 1311.1 ns
  command taken to fill done: 1311.1 to 1322.2 ns, mean 1321.1 ns
  command taken to fill done in 118 core cycles (1311.1 ns): 80 fills
  command taken to fill done in 119 core cycles (1322.2 ns): 720 fills
```

A fill on an idle controller takes 118 or 119 core cycles (1.311 or
1.322 us) from the command to `fill done`. The first READ leaves about
0.11 us after the command. Its word reaches the engine about 0.14 us later,
after the read latency, the marker pipeline and the crossing, and the 96
words then follow at one per core cycle (1.07 us). `fill done` comes in the
cycle after the last word. Of the 200 fills that met a refresh, the slowest
took 1.389 us.

| Figure | Before | Measured here |
|---|---|---|
| command to `fill done`, idle controller | 1.26 us | 1.311 to 1.322 us (118 or 119 core cycles) |

## Refresh gaps

```
refresh gaps after initialization: 575 refreshes, worst 965 cycles (7.720 us)
  gap 964 cycles: 1 times (1 of them after a refresh issued with the late flag set)
  gap 965 cycles: 59 times (59 of them after a refresh issued with the late flag set)
sdram_rates: 3024 passed, 0 failed
```

The list shows every gap above 900 cycles.

Every gap of 964 or 965 cycles followed a refresh that the sequencer issued
with its late flag set. The flags are registered from the age, so in the
cycle after such a refresh the late flag is still set and the age, just
loaded with one, does not count. Both deadlines then come a cycle later
(801 and 961 cycles), and a write-back that is still waiting for a word at
961 cycles is cut, closed and refreshed at 965 cycles. The SDRAM models
reported no error, so every gap met the 7.8125 us that the controller
promises.

| Figure | Before | Measured here |
|---|---|---|
| worst gap between two refreshes | 964 cycles (7.71 us) | 965 cycles (7.72 us) |

## A fifth fill

In each of the twenty rounds the fifth fill was taken in the cycle in which
the first `fill done` was sent. A fill stops counting against the limit of
four in the cycle of its response, so `cmd_ready` can rise in that cycle.

Two other seeds (`+verilator+seed+7` and `+verilator+seed+23`) gave the same
fill figures (118 or 119 cycles) and the same worst gap of 965 cycles. The
run with seed 7 also had two model errors at time zero, which the last
section explains.

## A short core reset in an announced sdram reset

We also checked whether a core reset of at least five core cycles, the
least that the shell's reset synchronizer and stage can make, keeps
`sdram_ready` low while the sdram side is in reset. A second variant of the
same harness added a core reset of 1 to 8 cycles to the controller alone,
starting 0, 1 or 2 cycles after `sdram_stop` rose, six times each. It does
not:

| Start after `sdram_stop` | Reset lengths with `sdram_ready` high in an sdram reset |
|---|---|
| 0 cycles | 3 to 7 cycles (7 in two of six trials) |
| 1 cycle | 2 to 6 cycles (6 in three of six) |
| 2 cycles | 1 to 5 cycles (5 in four of six) |

The reset clears the registered notice (`stop_seen`), but not the
synchronized ready level (`core_up`). So if the reset ends before the
sdram side's low ready has crossed, `sdram_ready` is high for one cycle. The
shell's soft core reset lasts over 512 cycles, so only a core reset from a
brief loss of the core PLL's lock could be this short. This is listed as an open
weakness, and the specification does not claim that five cycles suffice.

## What failed or went unchecked

- With `+verilator+seed+7` the committed unit testbench fails two of its
  checks (a ready high at the first core edge, 2.1 us, before the flops have
  taken their reset), and with `+verilator+seed+23` it fails four, because
  the SDRAM model reports a command at time zero and then tRAS errors on a
  bank it believes open. The variant with seed 7 met the same model errors
  at time zero. As far as we have read them, all come from random start
  values before the first clock edge, not from the controller, but the
  testbench does not ignore those edges as the top-level port rules do. `tests/run.sh unit` uses the default seed, on which it
  passes (14 passed, 0 failed on f32f426).
- The variants are not committed, so no CI step repeats these figures.
