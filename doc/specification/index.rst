Fingerprint engine specification
================================

The engine sits on the write path between the array controller and flash. It
takes each 4 KiB chunk that the controller writes, computes its 256-bit
fingerprint, looks the fingerprint up in a hot index of about two million
entries, and sends back one 48-byte result per chunk saying whether the chunk
duplicates one already stored. The device is an LFE5U-85F, speed grade 8, in
the CABGA554 package. Variant A fingerprints with SHA-256 and variant B with
BLAKE2s-256. The two images differ only in the hash lanes. The shell around
them (link, SDRAM, SPI, clocks and resets) is the same RTL, placed at the same
sites in both.

Formats, ports and registers are given in the interface specification
(*Interface of the fingerprint engine*). This document explains how the design
meets the requirements and derives its main sizes and margins. Each unit has
its own specification with the detail:

- *Link specification* (receiver, deframer, staging, descriptor FIFO,
  collector)
- *Hash specification* (SHA-256 and BLAKE2s lanes)
- *Engine specification* (lookup, bucket cache, table manager, reorder
  buffer, and the protocol models)
- *SDRAM controller* (controller and index clear)
- *Shell specification* (clocks, resets, crossing library, result framer,
  return link, SPI registers)


The design
----------

A chunk arrives as a frame on the receive link: 12 LVDS pairs at 600 Mb/s
each, plus a forwarded clock. The receiver gears each pair 4:1, aligns and
deskews the pairs, finds the frame, checks both CRCs and writes the payload
into a staging buffer. There are eight staging lanes, each with two 4 KiB
buffers, and chunks are dealt to the lanes in round-robin order. When the
frame is complete the receiver sends a descriptor (sequence number, block
address, tenant, lane and buffer) across to the core clock.

Each staging lane feeds its own hash lane. The collector starts a lane when a
descriptor arrives, takes the digest when the lane is done, and hands the
engine one request per sequence number, in sequence order. The engine reads
the bucket that the fingerprint selects from an on-chip cache, fills the set
from SDRAM on a miss (writing the old bucket back first if it is dirty),
compares all 256 bits against the eight ways and decides the verdict. Decided
lookups wait in a reorder buffer. When one reaches the head, its change to
the index (insert, count increment, recency order, and the clearing of any
uncorrectable way it saw) is written to the cache and its result goes to the
result store. The result framer sends it on the
2-pair return link and the store keeps it until the tx side reports it sent.

We check the engine against one rule: it behaves as if chunks were handled one
at a time in sequence order, each to completion. Everything that runs in
parallel (eight lanes, four miss slots, out-of-order fills) must be invisible
at the ports. For example, two identical chunks with sequence numbers 7 and 8
that are hashed at the same time still give ``new`` for 7 and ``duplicate``
with a count of two for 8, because lookup 8 stalls on the same set until 7
has retired.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Count
     - Region
   * - Link receiver, deskew, deframer, CRC
     - rx
     - 1
     - lower shell, next to bank 6
   * - Chunk staging (written on rx, read on core)
     - rx, core
     - 8
     - lower shell, EBR rows 70 and 82
   * - Descriptor FIFO and collector
     - rx, core
     - 1
     - lower shell
   * - Hash lane
     - core
     - 8
     - hash
   * - Lookup, miss ordering, hazards, reorder buffer
     - core
     - 1
     - engine
   * - Bucket cache bank, compare, SECDED
     - core
     - 8
     - engine, EBR rows 22 and 46
   * - Reference-count and table manager
     - core
     - 1
     - engine
   * - SDRAM controller
     - sdram, core
     - 1
     - SDRAM, top
   * - Result store, framer and return link
     - core, tx
     - 1
     - upper shell
   * - Registers, counters, clocks, resets, retrain
     - core and all
     - 1
     - upper shell, with the rx event input register and rx resets in the lower shell

The index lives in two x16 SDR SDRAMs that run in lockstep as one 32-bit bus
(128 MiB). It holds 2^18 buckets of eight ways, so about two million entries.
The bucket index is 18 bits of the fingerprint. The on-chip cache is direct
mapped on it: set ``bucket[8:0]`` and tag ``bucket[17:9]``, 512 sets. Way
``w`` of all 512 sets lives in cache bank ``w``, which is ten EBRs in 512 x 36
mode holding one 360-bit SECDED word per set. One more EBR holds each set's
tag, valid and dirty bits and recency order, and four more hold the cached
reference counts (512 x 144, the eight 18-bit counts of each set).

Variant B's lane has four G-function units, one per column of the BLAKE2s
state. Each G unit is split into two pipeline stages with one 32-bit carry
chain each, and the lane interleaves the two chunks of its double buffer so
that both stages are busy. Each G unit reads its message words from a block
RAM of its own. B keeps A's staging interface, lane port and hash region.


Rates
-----

All rates are for 4 KiB chunks. One MB is 10^6 bytes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Chunk rate at 600 MB/s
     - 600 x 10^6 / 4,096
     - 146,484 chunks/s
   * - Chunk interval
     - 4,096 B / 600 MB/s
     - 6.827 us, which is 1,024 rx cycles or 614 core cycles (614.4)
   * - Link raw rate
     - 12 pairs x 600 Mb/s, or 48 bits x 150 MHz
     - 900 MB/s
   * - Write frame
     - start word + 4 header words + 683 body words
     - 688 words
   * - Frame time at line rate
     - 688 x 6.667 ns
     - 4.587 us (893 MB/s of payload)
   * - A lane time per chunk
     - (64 data blocks + 1 padding block) x (64 rounds + 2) cycles
       = 4,290 cycles at 90 MHz
     - 47.67 us
   * - A capacity
     - 8 x 4,096 B / 47.67 us
     - 687 MB/s, 14.6% above 600 MB/s
   * - B lane time per chunk
     - 64 blocks x (80 + 4) cycles + 24 cycles of entry = 5,400 cycles at
       90 MHz
     - 60.00 us
   * - B capacity
     - 16 buffers x 4,096 B / (4.59 + 60.00) us
     - 1,015 MB/s
   * - Time between chunks for one lane
     - 8 x 6.827 us
     - 54.61 us
   * - Result traffic
     - (50 + 6/4) B x 146,484 /s, a status frame at least every four results
     - 7.5 MB/s of 150 MB/s

A SHA-256 lane needs 65 blocks, because a 4,096-byte message fills its last
block and the padding (``0x80`` and the 64-bit length) takes a block of its
own. We budget two cycles per block for overhead (loading the state, adding
it into the hash). A lane that needs more than two must have this table
redone. The real limit is higher: at 600 MB/s a lane has 54.61 us per chunk,
which is 4,915 cycles or 75 cycles per block. The lane as built uses the two
cycles, a feed-forward and a load cycle (hash specification, "Block slots").

The BLAKE2s figure follows the plan's structure. One G function is two halves,
and each half goes once through both pipeline stages, so a G takes four cycles
and its result feeds the next G. A round is a column step and a diagonal
step, each with four G units working in parallel, so 8 cycles a round and 80
cycles for the 10 rounds of a block. A chunk on its own uses each stage every
other cycle, and the second chunk of the lane fills the gaps, so two chunks
together still take 80 cycles a block each. BLAKE2s flags the last block
instead of adding one, so a chunk is 64 blocks. With two cycles of overhead
this gave the plan's 58.3 us a chunk and 1,040 MB/s. The lane as built runs
the feed-forward and the load through its pipeline as two extra halves, four
cycles a block, and takes 24 cycles of entry a chunk. A block is then 84
cycles and a 4,096-byte chunk 5,400 cycles, 60.00 us, which is the B row of
the table (hash specification, "Cycle counts"). B's capacity is set by buffer
occupancy rather than by the lanes, because a buffer is busy from the start
of its frame (4.59 us at line rate) until its chunk is hashed. Counting the
lanes alone gives 16 x 4,096 B / 60.00 us = 1,092 MB/s.

Neither variant makes a chunk wait for its lane at 600 MB/s. The controller
starts chunk n + 8 at least 8 x 1,024 rx cycles (54.61 us) after chunk n, and
both go to the same lane. In A, chunk n is hashed 4.59 + 47.67 = 52.26 us
after its frame started, before chunk n + 8 starts. In B, chunk n is still
being hashed when chunk n + 8 arrives (4.59 + 60.00 = 64.6 us), so the lane
takes n + 8 as its second chunk. Chunk n + 16 arrives 109.2 us after n, long
after n has finished.


Bursts and hold-off
~~~~~~~~~~~~~~~~~~~

The requirements cap the controller's rate but not the spacing of its chunks.
At line rate a frame ends every 4.587 us, so a lane gets a chunk every
36.69 us. An A lane needs 47.67 us a chunk and falls 10.97 us further behind
with each one. Lane 0's chunks start at 36.69k us (k = 0, 1, 2, ...). If a
buffer stays busy until its digest is done, the buffer of chunk k - 2 is free
at 4.59 + 47.67 (k - 1) us. That is in time for k = 0 to 3. For k = 4 the
buffer is needed at 146.8 us but is busy until 147.6 us, so A takes 32 chunks
back to back (four per lane) and the 33rd overruns. The lane as built
releases a buffer 17 cycles into the last data block's slot, 118 cycles
(1.31 us) before the digest. The buffer of chunk k - 2 is then free at about
4.59 + 0.1 + 47.67 (k - 2) + 46.41 us, counting 0.1 us from the end of a
frame to the start of its lane. That is in time for k = 4 (146.4 against
146.8 us) but not for k = 5 (194.1 against 183.5 us), so A takes 40 chunks
and the 41st overruns. A B lane frees the buffer of chunk k - 2 at
``free_valid``, 5,249 cycles after its start, so at about
36.69 (k - 2) + 4.59 + 0.1 + 58.32 = 36.69 (k - 2) + 63.0 us. That is
10.4 us before chunk k needs it, so B takes bursts at line rate without
limit.

``hold_off`` covers the bursts. It is set while fewer than four staging
buffers are free, and also while ``force_hold_off`` is set or ``ready`` is
clear. The status byte waits at most for four result frames and a status
frame (206 bytes, 1.37 us at 150 MHz), and the controller is assumed to stop
starting frames within 10 us of seeing it. In those 11.4 us at most two more
frames start at line rate (at 4.59 and 9.17 us), against three free buffers,
so one buffer is spare. A frame that still finds no free buffer is dropped,
counted and answered unresolved with reason ``overrun``.

That count holds only if release frames are paced too, so the pacing rule
covers every frame, release or write. A release takes a staging buffer and
holds it until its lane has finished the chunks started before it, which can
be most of a lane time. For example, if nine unpaced releases followed write
39 of a paced run in variant A, write 40 would be dealt to lane 1 while both
of its buffers were still busy, and it would overrun although ``hold_off``
had been obeyed (design review, V3).


SDRAM traffic and miss time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every lookup missing, each chunk costs one bucket fill (96 words, 384
bytes) and, because a retirement dirties its set, one write-back of the
same size. That is 768 B x 146,484 /s = 112.5 MB/s. The bus gives
4 B x 125 MHz = 500 MB/s raw, and 350 MB/s at the requirements' 70%
efficiency, so the index takes 32% of it.

A miss holds the bus for one fill and one write-back. The SDRAM controller
specification measures the sequences in simulation: a fill takes 102 cycles
from activate to activate, a write-back 103 when its words are queued ahead
and up to 137 when they stream in at the core clock, and a refresh 9 to 10.
A miss therefore takes 205 to 249 cycles at 125 MHz, 1.64 to 1.99 us, where
the plan estimated about 210 cycles and 1.7 us. The timing parameters behind
these counts are assumed figures of a 133 MHz, CAS latency 3 part.

A bucket never crosses a row, so each transfer needs one activation. Misses
arrive on average every 6.827 us and never closer than 4.59 us (the frame
time), so the SDRAM is busy 24% to 29% of the time and a miss waits for at
most one other miss. Refresh keeps every gap under 7.8125 us and takes about
1.2% of the bus.

The index clear after a core reset writes zero to all 128 words of each of
the 2^18 slots, 135 cycles a slot, which is 0.29 s with the refreshes. The
testbench shortens it with ``CLEAR_BUCKETS`` (64 buckets take about 70 us),
and a test that does so says it.


Latency
~~~~~~~

The host's write-acknowledge budget is 100 us from a chunk's last byte to its
result, at full rate with every lookup missing.

.. list-table::
   :header-rows: 1

   * - Step
     - A
     - B
   * - CRC check, descriptor crossing, lane start
     - 0.1 us
     - 0.1 us
   * - Hashing, from the lane's start to its digest (4,295 and 5,400 core
       cycles, hash specification)
     - 47.72 us
     - 60.00 us
   * - Digest link, collector and request port (15 and about 5 core
       cycles, link specification, "Digest link")
     - 0.2 us
     - 0.2 us
   * - Lookup with a miss and a dirty victim, behind older misses in a
       line-rate group (below)
     - 9.1 us
     - 9.1 us
   * - Result store, crossing to tx, 50-byte frame behind one result frame
       and one status frame (shell specification, "Frames")
     - 0.9 us
     - 0.9 us
   * - Total
     - 58.0 us
     - 70.3 us
   * - Margin against 100 us
     - 42.0 us
     - 29.7 us

A lone miss with a dirty victim takes about 5.4 us in the engine with the
bank chain: the check and the victim copy (119 core cycles), the write-back
ahead of the fill and the fill on the SDRAM (1.2 and 1.32 us, the fill from
SDRAM controller specification, "Rates"), the install and the look-up again
(134 cycles) and the result load (8 cycles) (engine specification,
"Throughput and latency"). The pacing limit lets chunks come at line rate,
4.59 us (413 core cycles) apart, in groups. The sequencer serves a miss in
two parts with the SDRAM's time between them, 119 + 227 + 152 = 498 cycles
from pick-up to decision, which is longer than 413, so the requests of such a
group do wait for each other. The next request's pick-up and victim copy (119
cycles) and the older request's install, look-up again and commit (174
cycles) can each fall in the way once, and with the result load the wait is
bounded by about 315 cycles (3.5 us). With the lone miss that makes 8.9 us,
and the budget keeps the design review's looser 9.1 us for the engine's part.
The bound and the cycle case behind it come from the design review (I2).
Hashing does not queue within a group of eight, since each chunk of the group
has a lane of its own, but a lane that takes a second chunk of a longer group
at line rate starts it about 11 us late in A (47.7 us of hashing against
8 x 4.59 us), which is why the controller's hold-off and its pacing over
eight chunks are part of the latency budget (see "Bursts and hold-off").

In simulation the budget holds. Scenario ``full_rate`` sends 62 chunks of
4,096 bytes through the real pins at the pacing limit, every lookup missing,
and scenario ``w5_line_rate_group`` sends groups of eight chunks at line
rate, every lookup missing. The worst latency in ``w5_line_rate_group`` was
56.2 us for A and 68.4 us for B on 971dcc5 (run record *Directed tests of
the wire-demand review*).

The budget is stated for traffic without sequence gaps. Each ``lost`` result
takes a result frame of its own on the return link, 50 bytes and the status
frame that follows it (56 tx cycles, 0.37 us), so a gap of N numbers delays
the results behind it by up to N x 0.37 us. A gap of 1,024 numbers takes
382 us. This is a known limit. A stalled SDRAM or return link is outside the
latency requirement as well.


Retrain
~~~~~~~

After link loss the link must retrain and carry traffic again within 1 ms,
without reloading the device. The link specification gives the steps
("Retrain time"). A loss is seen within 27.3 us, the time of four paced
frames that fail a CRC. A run of bad words is seen within one frame
(4.8 us), and a forwarded clock quiet for 64 core cycles within 0.7 us. The
rx reset and the status frame that shows ``aligned`` clear take another
4.8 us. Training takes about 80 us, of which the eye sweep is 128 taps x 88 rx
cycles = 75.1 us, and one sweep can be wasted if the training pattern starts
in the middle of it. With the controller's reaction assumed at up to 100 us
in each direction, the total is 27.3 + 4.8 + 100 + 2 x 80 + 100, about
390 us against 1 ms.

The plan reached about 150 us. It counted the controller's reaction once and
took 30 us for the eye search, where the receiver as built watches each tap
for four training blocks.


Resources
---------

The LUT and EBR figures are the plan's estimates and are not targets. The
device totals come from the nextpnr chip database for the LFE5U-85F: 10,455
logic tiles with 8 LUTs and 8 flip-flops each (83,640 of each), 208 DP16KD
(52 in each of the EBR rows 22, 46, 70 and 82), four EHXPLLL and 156
multipliers, of which the design uses none. Outside the hash lanes we budget
no more flip-flops than LUTs for each unit, so the LUT count sets a unit's
area.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs each
     - Flip-flops each
     - EBRs in all
   * - Link receiver, deskew, deframer, CRC
     - 1
     - 2,400
     - up to 2,400
     - 4
   * - Chunk staging
     - 8
     - 500
     - up to 500
     - 32
   * - Hash lane, A
     - 8
     - 2,600
     - about 1,100
     - 0
   * - Hash lane, B
     - 8
     - about 2,400
     - about 1,700
     - 0
   * - Lookup, miss ordering, hazards, reorder buffer
     - 1
     - 6,000
     - up to 6,000
     - 6
   * - Bucket cache bank, compare, SECDED
     - 8
     - 1,000
     - up to 1,000
     - 81
   * - Reference-count and table manager
     - 1
     - 3,000
     - up to 3,000
     - 4
   * - SDRAM controller
     - 1
     - 1,500
     - up to 1,500
     - 4
   * - Result framer and return link
     - 1
     - 1,000
     - up to 1,000
     - 2
   * - Registers, counters, clocks, resets, retrain
     - 1
     - 2,500
     - up to 2,500
     - 1

A needs 49,200 LUTs (59% of the device) and 134 EBRs (64%). B needs 47,600
LUTs and the same EBRs by the plan's estimate. The EBR count is
4 + 32 + 6 + 81 + 4 + 4 + 2 + 1. The cache takes 81 of them, eight banks of
ten (360 bits / 36 bits a word) and one for the tags. A staging lane takes
four, because its two buffers are 1,024 x 64 bits.

As built, B's lanes keep their message words in block RAM, which the plan
did not. A's synthesized netlist has 125 DP16KD (engine 87, receiver 32,
SDRAM controller 4, result framer 2) and B's has 157, the same 125 and 32 in
the hash region. That is 75% of the device's 208 and leaves 51 free
(design review, B3).

The units measured so far compare with the estimates as follows. The SHA-256
lane takes 2,455 LUTs and 1,405 flip-flops alone, about its estimate. The
result framer takes 795 LUTs. A BLAKE2s lane takes about 2,520 LUTs and
2,200 flip-flops in its region, against about 2,400 and 1,700, as shown
below. The first full-size placement of variant A used 50,415 LUT sites,
25,995 flip-flops and 123 EBRs. Counted per block from its netlist, the
engine takes about 20,600 LUTs against the plan's 17,000 and the hash region
about 20,900 against 20,800. The routed image of variant A without regions
(commit af52e2f) used 51,132 LUT sites, 37,246 flip-flops and 123 EBRs. The
run records give these figures (*Out-of-context runs of the SHA-256 lane and
the variant A hash region*, the same for the BLAKE2s lane and variant B,
*Out-of-context timing of the result framer and the SPI registers*, and the
*First* and *Third full-size place and route of variant A*).

The hash region is sized for the larger variant at no more than 80% fill.
A's lanes need 20,800 LUTs and B's 19,200, so the region needs
20,800 / 0.8 = 26,000 LUTs, which is 3,250 logic tiles. In flip-flops B is
larger, 8 x 1,700 = 13,600, which needs 2,125 tiles at 80%, so the LUTs set
the size.

The plan put B's message blocks in distributed RAM. With them the eight
lanes synthesized to 34,111 LUTs, 113% of the widened hash region, and B
could not be placed (design review, F3). In the rebuilt lane each G unit
reads its message words from one DP16KD in the 512 x 36 shape, so a lane has
four and the region 32 of the 72 EBR sites in its rectangle (hash
specification, "Message blocks"). Placed and routed in the hash rectangle,
the eight lanes take 20,137 LUTs (67% of 30,272) and 17,632 flip-flops
(58%), so B now fits the region that was sized from A.

By the plan's estimates the engine (6,000 + 8 x 1,000 + 3,000 = 17,000 LUTs)
needs 2,657 tiles at 80%, and the shell (2,400 + 8 x 500 + 1,500 + 1,000 +
2,500 = 11,400 LUTs) needs 1,782. The three together take 7,689 of the
10,455 tiles. The engine as built, at about 20,600 LUTs, needs 3,219 tiles
at 80%.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``clk_25m`` (osc)
     - 25 MHz
     - oscillator on a PLL input pin in bank 0
     - PLL reference, power-on reset
   * - ``rx_eclk``
     - 300 MHz
     - forwarded clock, PCLK pair in bank 6, ECLKSYNCB
     - IDDRX2F
   * - ``rx_clk``
     - 150 MHz
     - ``rx_eclk`` through CLKDIVF (divide by 2)
     - receiver, staging write side
   * - ``tx_eclk``
     - 300 MHz
     - PLL, ECLKSYNCB
     - ODDRX2F
   * - ``tx_clk``
     - 150 MHz
     - ``tx_eclk`` through CLKDIVF (divide by 2)
     - result framer, return link
   * - ``sdram_clk``
     - 125 MHz
     - PLL, with a second, phase-shifted output for the SDRAM clock pins
     - SDRAM controller
   * - ``core_clk``
     - 90 MHz
     - PLL
     - staging read side, hash lanes, engine, registers

Three of the four EHXPLLL are used, because no two of 90, 125 and 300 MHz can
share one. Each output of an EHXPLLL is the VCO divided by an integer, and
the VCO runs from 400 to 800 MHz. Two outputs can share a VCO only if it is a
common multiple of both, and the smallest common multiples are 900 MHz (90
and 300), 1,500 MHz (125 and 300) and 2,250 MHz (90 and 125), all above
800 MHz. The shell specification gives the settings, which put the VCOs at
630 MHz (core), 625 MHz (sdram) and 600 MHz (tx).

The IDDRX2F outputs are taken on ``rx_clk``, the CLKDIVF output that drives
them, and the ODDRX2F inputs on ``tx_clk``. No other 150 MHz clock touches
them. nextpnr treats each PLL output as a clock of its own and ignores
``set_false_path``, so each transfer between two clocks, including two
outputs of one PLL, goes through a synchronizer from the crossing library and
is listed below.


Clock crossings
---------------

Every crossing goes through one of the library cells (``cdc_sync`` for levels
and Gray codes, ``cdc_pulse`` for events, ``reset_sync`` for resets,
``cdc_fifo`` with its ``cdc_reset_handshake`` for streams), or through a
dual-clock RAM that is read only after a pointer or a descriptor has crossed
through one of them. The shell specification describes the cells and names
the instance of each crossing in the shell units.

A crossing needs a routed bound only where several bits must arrive
together:

- A Gray pointer must reach its first synchronizer flop within the shorter of
  the two clock periods, so a sample sees the old or the new value and
  nothing in between. The same bound holds for a ``cdc_fifo`` whose RAM is
  distributed and for the result framer's frame buffers.
- A bus that is read on the rising edge of a synchronized request (the rx
  counter snapshot) is held from before the request until after its echo,
  and must arrive within one core period.
- A staging buffer is read no sooner than three core cycles (33.3 ns) after
  its last write (link specification, "Clock crossings"), and the write must
  land inside that.
- A single-bit level, a toggle and a bus that changes only while its reader
  is in reset need no bound.
  The assertion of a reset is asynchronous and its release is timed in the
  destination domain.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
     - Routed bound
   * - rx
     - core
     - descriptors
     - ``cdc_fifo``, its write side reset only with the core
     - 6.667 ns
   * - rx
     - core
     - staging payload
     - dual-clock EBR, read after the descriptor has crossed
     - 33.3 ns (last write to first read)
   * - core
     - rx
     - staging buffer released
     - one toggle per buffer through ``cdc_sync``
     - none
   * - core
     - rx
     - link epoch
     - ``cdc_sync``, changes only while rx is in reset
     - none
   * - rx
     - core
     - rx reset state, forwarded clock activity (a toggle)
     - ``cdc_sync``
     - none
   * - rx
     - core
     - ``aligned``, ``hold_off``
     - ``cdc_sync``
     - none
   * - rx
     - core
     - rx event counters
     - snapshot by four-phase handshake
     - 11.111 ns
   * - core
     - sdram
     - commands and write-back words
     - ``cdc_fifo``
     - 8.0 ns
   * - sdram
     - core
     - fill words and responses
     - ``cdc_fifo``
     - 8.0 ns
   * - sdram
     - core
     - SDRAM initialized
     - ``cdc_sync``
     - none
   * - core
     - tx
     - results
     - two frame buffers in distributed RAM, each handed over by a toggle
       through ``cdc_sync``
     - 6.667 ns (buffer words)
   * - tx
     - core
     - frame sent (buffer given back)
     - a toggle per frame buffer through ``cdc_sync``
     - none
   * - rx and core
     - tx
     - status byte (``aligned``, ``hold_off``, ``force_hold_off``, ``ready``,
       ``sdram_ready``)
     - ``cdc_sync``
     - none
   * - tx
     - core
     - results sent and resent
     - ``cdc_pulse``
     - none
   * - pins
     - core
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ``cdc_sync``
     - none
   * - pins
     - sdram
     - SDRAM read data
     - I/O input registers
     - the SDRAM window under "External timing budgets"
   * - PLLs
     - core, osc
     - lock
     - ``cdc_sync``
     - none
   * - core
     - rx, tx, sdram
     - soft reset start
     - ``cdc_pulse``
     - none
   * - osc, PLLs, core, rx
     - each domain
     - reset requests
     - ``reset_sync``
     - none
   * - each ``cdc_fifo`` side
     - the other side
     - reset handshake
     - ``cdc_reset_handshake``
     - none

The full-size run lists each crossing path of the routed netlist, checks that
it lands in the synchronizer named for it, and compares its routed delay with
the bound. The SDRAM read data passes only where it lands in the input
register of its pin's I/O cell, because that is what the SDRAM window
assumes. A capture flop left in the fabric is an undocumented crossing.


Resets
------

Each domain has its own active-high reset (``rx_rst``, ``tx_rst``,
``sdram_rst``, ``core_rst``), asserted asynchronously and released
synchronously. The sources are power-on, PLL lock, link loss (rx only) and
the ``SOFT_RESET`` register. Link loss is a run of 33 bad words, four frames
in a row that fail a CRC, or a forwarded clock that stops (interface
specification, "Training"). A soft reset lasts 512 cycles of its domain's
clock (shell specification, "Resets"). No port accepts a transfer while the
logic behind it is in reset, which for a valid/ready port means ``ready``
stays low.

No block takes a domain reset directly. Each block, and each part placed
apart from it (the collector, the receiver's two sides), has a two-flop
reset stage of its own in ``clock_reset``, placed at the edge of the region
it feeds, which asserts with the domain reset and releases two edges later
(shell specification, "Reset plan"). All stages of a domain release on the
same edge, and since every handshake between blocks drives ``valid`` and
``ready`` from flops that are low in reset, no port depends on the order in
which its two sides leave reset.

At power-on each domain stays in reset until its PLL has locked (rx until
its forwarded clock is active). The core then clears the index and raises
``ready``. The first valid header or idle word afterwards sets the sequence
base.

Crossing FIFOs
~~~~~~~~~~~~~~

A reset of either side empties a crossing FIFO, and both sides hold
``ready`` and ``valid`` low until both have left reset. Without this, a reset
of one side moves its Gray pointer to zero while the other side still holds
the old value, and the other side reads phantom entries (in the review, 11
stale descriptors hashed a second time).

Two crossings are exceptions, because a FIFO must never hold the only copy of
a descriptor or a result across a reset of one side:

- The descriptor FIFO and the staging allocation state are reset only with
  the core. An rx reset or a link loss leaves them alone, so a descriptor
  written just before the loss still reaches the collector.
- Results stay in the core-side result store until the tx side reports the
  frame fully sent. The core copies the oldest unsent results into two frame
  buffers that tx sends from, and a tx reset leaves the buffers and their
  hand-over alone, so the frame that the reset cut is sent again whole.

Each domain alone
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - What the host sees
   * - rx (soft reset or link loss)
     - Resets the receiver. Staging gives back only the buffer that a frame
       had open. The link epoch advances and the receiver retrains. Chunks
       that have not left the reorder buffer when the core sees the new
       epoch are answered unresolved (``link``) and change nothing.
       Descriptors of the old epoch that reach the collector later become
       immediate unresolved requests (``link``), and their buffers are freed
       without hashing. The frame cut by the reset never gets a descriptor.
     - ``aligned`` clears. Chunks in flight come back unresolved, never
       duplicate. The cut frame shows up as a sequence gap (``lost``) after
       retraining.
   * - tx
     - Resets the framer. The forwarded clock keeps running, and the result
       store keeps the results not yet acknowledged. From the register write
       to the first byte sent again takes less than one chunk interval
       (6.827 us, shell specification, "Resets"), so the store holds at most
       one extra result and staging never backs up.
     - The frame that was cut is sent again whole, and a result can arrive
       twice with the same content. The host drops the repeat.
   * - sdram
     - Resets the controller, but not its initialization or refresh timer, so
       refresh keeps running and no row misses its deadline. Fills in flight
       fail and their sets are invalidated, so a half-filled set is never
       written back. While ``sdram_ready`` is low, a lookup whose bucket
       is not cached is decided unresolved (``sdram``) at once. The engine
       keeps each write-back that was not acknowledged and issues it again
       once ``sdram_ready`` rises.
     - Some results are unresolved (``sdram``). Cached buckets are still
       decided.
   * - core
     - Resets the core, rx, the descriptor FIFO, staging and the result store,
       and clears the counters. An SPI transfer under way is ignored. The
       return status shows ``ready`` clear and ``hold_off`` set while the
       index is cleared (about 0.29 s). The first chunk afterwards sets the
       sequence base.
     - ``ready`` clears and ``hold_off`` is set. Chunks whose results had not
       been sent get none, and the host treats them as unresolved.

Losing the SDRAM PLL's lock loses the index, and is handled as a core reset
once the lock returns.

The top-level testbench resets each domain alone in mid-traffic and sends a
frame or makes an SPI transfer in the first cycle after the reset ends.


External timing budgets
-----------------------

Figures marked *assumed* are the other side's or the board's, not yet
confirmed. The unit specifications carry the detail.

Receive link
~~~~~~~~~~~~

The controller sends edge-aligned DDR data at 300 MHz, so one bit lasts
1,667 ps. The receiver centres each pair's sampling point with its DELAYF eye
search, which removes static skew between the clock and each pair, and
deskews the pairs by whole words (up to seven). What remains must fit in the
bit time:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Bit time
     - 1,667
   * - Receiver setup and hold window (assumed)
     - 400
   * - Controller jitter, clock to data, peak to peak (assumed)
     - 150
   * - Drift after training, voltage and temperature (assumed)
     - 200
   * - Centring error, half a 25 ps DELAYF tap either way (assumed)
     - 25
   * - Margin left
     - 892

Return link
~~~~~~~~~~~

The engine sends edge-aligned DDR data at 300 MHz with its forwarded clock.
Clock and data leave through ODDRX2F on one edge clock in bank 2, and the
host delays the clock by a quarter period (833 ps) to sample in the middle
of each bit. The shell specification gives the budget. With assumed figures
for the skew at the pins, PLL jitter, board skew, the error of the host's
delay and its setup and hold, 467 ps of the 1,667 ps bit remain.

SDRAM
~~~~~

The SDRAM runs at 125 MHz (8.0 ns). Address, command and data are registered
in the I/O cells on ``sdram_clk``, and the clock pins are driven by ODDRX1F
from the PLL's second output, which lags ``sdram_clk`` by a phase ``phi``.
Read data is caught on the fourth ``sdram_clk`` edge after the READ leaves,
32 ns later. A write sees clock and data through the same kind of pad, so
only the skews count, while read data makes a round trip through the clock
pad, the board, the SDRAM and the input pad.

The SDRAM controller specification derives the window from the Trellis
timing database for the FPGA's pads and registers, and from assumed board
and SDRAM figures (tIS 1.5 ns, tIH 0.8 ns, tAC 5.4 ns, tOH 2.5 ns, flight
0.3 to 0.8 ns each way). Commands need ``phi`` from 2.38 to 6.88 ns and
reads from 1.88 to 4.57 ns, so both hold from 2.38 to 4.57 ns. The phase is
3.4 ns (153 degrees), with at least 1.0 ns of margin on every side. It is
the default of ``SDRAM_CLOCK_PHASE`` in ``clock_reset``, and the top level
keeps the default, so the design runs at 153 degrees.

SPI
~~~

The SPI pins are sampled on ``core_clk``, and ``spi_miso`` is driven from a
core register. The interface specification gives the timing at the pins
("Registers"), and the shell specification gives the budget with its
assumed output, board and master figures ("SPI registers").


Pins and banks
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Bank, side
     - Standard
   * - Receive link
     - 12 data pairs and a clock pair
     - 6, left (24 pairs, 12 of them A/B)
     - LVDS input, 2.5 V, 100 ohm termination
   * - Return link
     - 2 data pairs and a clock pair
     - 2, right, A/B pairs
     - LVDS output, 2.5 V
   * - SDRAM
     - 32 DQ, 4 DQM, 13 A, 2 BA, CS, RAS, CAS, WE, CKE, 2 clocks (58)
     - 0 and 1, top
     - LVCMOS33
   * - Oscillator
     - 1
     - 0, top
     - LVCMOS33
   * - SPI
     - SCK, CS_N, MOSI, MISO
     - 4, bottom
     - LVCMOS33

Banks 0 and 1 have 72 pins between them, and the SDRAM and the oscillator use
59. The bottom banks have only 27 user pins (14 in bank 4 and 13 in bank 8),
so both SDRAMs sit on top and share address and command pins. Banks 2, 3, 6
and 7 are at 2.5 V. The pinout is one constraint file shared by both
variants.

The receive link needs 13 LVDS inputs and bank 6 has 12 A/B pairs. The
twelve data pairs take the A/B pairs, so they all have the same input and
delay cells, and the forwarded clock takes the C/D pair of ``PCLKT6_0``,
which is the pin whose dedicated route reaches ECLKSYNCB. nextpnr and ecppack
accept an LVDS input on a C/D pair (checked with a one-input design), but the
device's support for it has not been checked against the data sheet. The
*Pin and bank plan* gives each pin and the rule that chose it.

The sdram PLL is the upper-left one, next to the oscillator's dedicated
input, the tx PLL is the upper-right one next to bank 2, and the core PLL is
the lower-left one.


Block boundaries
----------------

Every signal between two top-level blocks leaves a flop (or a block RAM
output) and enters a flop (or a block RAM input), and the whole path between
the two has at most one LUT, counting both sides. Resets count as signals,
so a block takes its reset stage's output straight into its flops' reset or
through one LUT. A handshake therefore drives ``valid`` and ``ready`` both
from flops. Each side may look at the other side's signal through one LUT
into its own flops, for example the sender's ``valid`` from its own
``valid``, the receiver's ``ready`` and its own load, and the receiver's
capture enable from ``valid`` and its own ``ready``. A side that needs more
logic registers the other side's signal first.

The floorplan puts several nanoseconds of routing between the blocks that
share the core clock, and the rule keeps that routing alone in a cycle. The
first full-size runs showed what happens without it. In run a of the run
record *Third full-size place and route of variant A* the core clock reached
53.25 MHz on a path from the engine's state through its request ready and
the collector into the lanes' hold decision, with nine LUT levels and 17 ns
of routing, and in run c of the *Fourth full-size place and route of variant
A* it reached 49.49 MHz on the engine's index state, which left the engine
through logic, was placed next to the upper shell and came back into the
request write (18.4 ns of routing).

Synthesis keeps every instance of ``mildew_top``, the collector and the
reset stages as modules of their own through mapping, so no logic moves
across a boundary, and ``make check-boundaries`` (``scripts/check_boundaries.py``,
run in CI on both variants) checks the rule on that netlist (flow notes,
"Synthesis by block"). It fails on any flop-to-flop path between blocks with
two LUT levels or a carry, distributed-RAM read or other combinational cell
on it. On the netlist of 0069082 it finds 87 boundary nets (1,861 bits)
between eight blocks and one violation, ``res_valid`` into the result store
(two LUT levels on the store's side). The known issues excuse that one net
by name in each variant, and the check fails on a violation of any other
net.

.. list-table:: Handshakes between blocks
   :header-rows: 1

   * - Port
     - Valid and data
     - Ready
   * - Lane start, collector to lane
     - collector flops
     - the lane's ``start_ready`` flop
   * - Digest link, lane to collector
     - the collector's grant flops, the sender's beat flops
     - none, because the collector grants only when it has room
   * - Buffer free, lane to staging
     - lane flops, taken into a staging flop
     - none
   * - Staging read, lane and staging
     - the lane's address flop, the block RAM's output register
     - none
   * - Engine request, collector to engine
     - collector flops
     - an engine flop, low from a core reset until the index is clear
   * - Result, engine to result store
     - the engine's result register (368 bits)
     - a flop of the store, low while its capture register writes
   * - SDRAM command and write-back words, engine to SDRAM controller
     - engine flops
     - controller flops, which never look at ``valid``
   * - Fill words and responses, SDRAM controller to engine
     - controller flops
     - none, because the engine keeps room for every fill it asks for
   * - Index state, engine to result framer and registers
     - an engine flop
     - none

Registering both ends costs latency that the budgets above include where it
matters. A lane start reaches its lane a cycle after the collector takes the
descriptor, a digest takes 15 cycles from its grant (link specification,
"Digest link"), a request that follows another leaves the collector every
second cycle at most, and the ``ready`` bit of ``STATUS`` follows the index
state a cycle later.


Floorplan and the locked shell
------------------------------

The device is 126 by 95 tiles. Logic rows run from 2 to 93, broken by the EBR
rows at 22, 46, 70 and 82 and the multiplier rows at 10, 34 and 58, and
logic columns run from 2 to 124. The SDRAM controller sits along the top,
and the clocks, registers, result framer and return-link gearing in the
top-right corner, from column 92 east. The engine's region is the whole
upper half down to EBR row 46, whose RAMs and those of row 22 hold the
cache banks, and it shares that half with the two shell rectangles. Each
bank is a strip of five EBR columns with five of its RAMs on row 22 and five
on row 46, bank 0 at the east next to the control centre's RAMs (fill,
write-back, tag and the four count RAMs) at the east ends of the two rows,
and bank 7 at the west end, so that every forward hop of the chain joins neighbours
(engine specification, "Bank chain"). Below row 46 the receiver and staging
take columns 2 to 38, and the hash region takes the rest. The collector has
a band of its own across rows 47 to 57 from column 2, just below the
engine's region, which it shares with the hash region and the lower shell.
Each of
the thirteen reset stages has a shell rectangle of two by two tiles at the
edge of the region that it feeds, which no other region shares (shell
specification, "Reset plan"). Regions may overlap, and a cell may take any
site of its own region. The staging RAMs are the 16 leftmost sites of EBR
rows 70 and 82, in columns 4 to 37. B's 32 message RAMs have no fixed sites
yet (design review, B2).

A cell's region comes from its instance path. Synthesis keeps each block as
a module until after mapping and then flattens, so every cell name begins
with the path of the block that holds it, and the floorplan matches regions
by that prefix alone. Before, synthesis named many cells after a
neighbouring net, and some cells of the register block were confined to the
collector's band or the engine's region (F6).

A few instances take a region apart from their block. The collector takes
its band. The engine's request RAM (``engine.g_request_part``) keeps to
columns 84 to 124 between EBR rows 22 and 46, beside the control centre
that reads it; left free, it lay over the strips of banks 0 to 2 above the
collector's request register, where the last overused wires stayed (run
record *Seventh full-size place and route of variant A*). The rx-clock parts of the shell sit in the lower shell with the
receiver, whose flops they load or take events from: the rx and rx core
reset synchronizers, the rx soft-reset and link-loss stretches, the rx side
of the rx soft-reset pulse, the OR gate of the rx reset request, and the
register block's rx event input register
(``registers.rx_counters.rx_event_seen``, shell specification, "Event
counters"). In the upper shell, the counters' inputs and the gate's round
trip between the stretches and the rx reset synchronizer each crossed the
device within one rx cycle (run record *Register block's rx counters beside
the receiver*). The counters themselves stay in the upper shell, because
their snapshot's 168 wires to the core half crossed the engine's banks from
the lower shell (run record *Sixth full-size place and route of variant
A*).

.. list-table:: Regions (x0, y0 to x1, y1, inclusive)
   :header-rows: 1

   * - Region
     - Rectangles
     - Logic tiles
     - LUTs, plan
     - Fill, plan
     - Fill as built
   * - SDRAM
     - 18, 2 to 97, 6
     - 400
     - 1,500
     - 47%
     - 33%
   * - Upper shell (clocks, registers, result framer, return link)
     - 92, 2 to 124, 21
     - 627
     - 3,500
     - 85%
     - 66% of the rectangle from column 98 (0069082)
   * - Engine
     - 2, 2 to 124, 46 (with the two regions above)
     - 5,043
     - 17,000
     - 42%
     - 49%
   * - Engine's request RAM
     - 84, 23 to 124, 45 (within the engine's)
     - 861
     - -
     - -
     - -
   * - Collector
     - 2, 47 to 124, 58 (with the hash region and the lower shell)
     - 1,353
     - -
     - -
     - 9% (a3bb90f)
   * - Lower shell (receiver, staging)
     - 2, 47 to 38, 93
     - 1,628
     - 6,400
     - 49%
     - 34%
   * - Hash
     - 39, 47 to 124, 93
     - 3,784
     - 20,800 (A), 19,200 (B)
     - 69% (A), 63% (B)
     - 69% (A), 67% (B)

A logic tile holds 8 LUTs, so the fill is the LUT count over eight times the
tiles of the rectangle alone, also where regions share tiles. The as-built
fills of variant A are the block counts of the fourth full-size run (netlist
of a459d33), except the hash region's (third run, af52e2f) and the upper
shell's, which counts the LUTs and carry LUTs of its blocks in the netlist
of 0069082 (2,716). B's is its region placed alone. The upper shell begins
at column 98, because with each block's own cells the register block's
event counters (about 1,100 carry LUTs) filled columns 106 to 124 to 98%.

The plan's floorplan was tighter. Its engine region held only rows 23 to 45
(2,706 tiles), which the engine as built filled to 95%, and global placement
did not converge. Its hash region started at column 51 (3,256 tiles), and at
about 80% full strict legalisation did not finish. The regions above are the
result (design review, F1 and F2). With the collector in the lower shell,
routing did not converge, because the 2,076 digest nets all had to reach
that region's edge (F4). With the collector's band the design of a459d33 routed
(see "Runs so far"). Variant B's rebuilt lanes fit the hash region (F3).

The shell is held by one constraint set that both variants use. Its I/O
cells, IOLOGIC, PLLs, edge-clock cells, clock buffers and EBRs are placed by
LOC, and its logic is confined to rectangular regions given to nextpnr before
placement. The engine has its own region and fixed EBRs. The shell-lock check
reads the routed A and B images and fails unless each fixed cell sits at the
same site in both and each cell lies inside the region that the floorplan
gave it. Placement can leave a few cells just outside their regions, so a
step before routing moves each of them to the nearest free legal site inside
(F5).


Departures from the plan
------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Plan
     - Now
     - Reason
   * - Frame padding
     - 4 bytes
     - 2 bytes
     - 687 x 6 = 4,122 = 24 + 4,096 + 2. The plan's figure was an arithmetic
       slip.
   * - Chunk size
     - 4,096 bytes
     - parameter ``PAYLOAD_BYTES``, multiple of 64, default 4,096
     - Short frames keep the top-level test within CI's time. The body is
       ceil(``PAYLOAD_BYTES`` / 6) words, and the SHA-256 lane pads for the
       actual length.
   * - Index clear
     - whole SDRAM
     - ``CLEAR_BUCKETS`` buckets, default 2^18
     - Lets the testbench shorten the 0.29 s clear. A shortened clear is a
       test setting and is named where used.
   * - Fingerprint validity
     - not defined
     - result flag ``fp_valid``
     - An unresolved result for a lost or corrupt chunk has no fingerprint the
       host could use.
   * - Block reuse
     - none
     - release frames
     - Without them a reused block leaves a stale entry that gives a false
       duplicate. The controller completes a release before it reuses a
       block.
   * - Idle words
     - an idle word with no content
     - carry the next sequence number with a check, and never resync
     - A chunk lost at the end of a burst gets its result without waiting for
       more traffic. A random word that passed the check on a dying link
       could otherwise resync and lose a result (V7).
   * - Result FIFO
     - reset by either side, releases a result when sent
     - result store in the core keeps each result until tx acknowledges it
     - A reset of the crossing would otherwise erase the only copy of a
       result.
   * - Descriptor FIFO
     - reset from both sides
     - reset only with the core
     - An rx reset would otherwise erase descriptors whose buffers are
       already allocated.
   * - Gap detection
     - not placed
     - in the collector (core), from the descriptors that arrive
     - The core sees what actually crossed, also across an rx reset.
   * - Uncorrectable way
     - unresolved when nothing else matches
     - treated as free, overwritten by an insert (``ecc_dropped``)
     - One bad entry would otherwise block every insert into its bucket.
   * - Count parity error on the matching way
     - unresolved, no change
     - duplicate, count rewritten as 65,535 (``count_repaired``)
     - Unresolved would block that fingerprint for good. A saturated count is
       never too low.
   * - Link loss
     - flush unretired chunks of the old epoch
     - also old-epoch descriptors that arrive later, as immediate requests
     - A descriptor written just before the loss can cross after the flush.
   * - Retrain budget
     - about 150 us
     - about 390 us
     - The controller's reaction is counted in both directions, one sweep
       can be wasted, the eye search watches each tap for four training
       blocks, and a loss by four failing frames takes 27.3 us to see.
   * - Pacing
     - the controller's rate limit, for write data
     - every frame, release or write, at least 1,024 rx cycles apart on
       average over any eight
     - A release holds a staging buffer until its lane is free, so unpaced
       releases made paced writes overrun (design review, V3).
   * - ``hold_off``
     - fewer than four staging buffers free
     - also while ``force_hold_off`` is set or ``ready`` is clear
     - A controller that watched only ``aligned`` sent frames into the
       0.29 s index clear (V5).
   * - Link loss
     - a run of bad words or a stopped clock
     - also four frames in a row that fail a CRC
     - A link with a steady bit error rate passed the word test and was
       never retrained (V6).
   * - Uncorrectable way in a decided lookup
     - left in place
     - cleared to zero at commit, whatever the verdict
     - A way that is uncorrectable only in the cache hid its entry from a
       release, and a refill brought it back as a false duplicate (V1).
   * - Floorplan
     - engine between EBR rows 22 and 46, hash region from column 51
     - engine also in rows 7 to 21 west of column 106 and in the corner west
       of the SDRAM region, hash region from column 39
     - The engine region was 95% full and the hash region did not legalise
       (F1, F2).
   * - B's message blocks
     - distributed RAM
     - one DP16KD per G unit, 32 in the hash region
     - With distributed RAM the eight lanes took 113% of the hash region's
       LUTs (F3).


Verification
------------

The reference model is a Python package. It builds frames, fingerprints them
with ``hashlib`` (SHA-256 and BLAKE2s), runs the sequential engine of the
lookup rules, and writes stimulus and expected results. Scenario files in
``tests/cases/`` drive both the model and the top-level testbench.

The top-level testbench is SystemVerilog under Verilator and drives the real
pins: the LVDS pairs with per-pair skew and a drifting controller clock,
SDRAM models with timing and refresh checks, an SPI master, and a return-link
decoder that checks each result against the model. The ECP5 primitives that
Yosys has only as black boxes (IDDRX2F, ODDRX2F, DELAYF, ECLKSYNCB, CLKDIVF,
EHXPLLL) have behavioural models in the test tree. At full rate only one
lookup is in the engine at a time, so the testbench injects SDRAM delays and
result-link stalls to reach out-of-order fills, same-set stalls and full miss
slots.

.. list-table:: Top-level cases
   :header-rows: 1

   * - Case
     - What it checks
   * - Ordinary traffic, A and B
     - verdicts, counts, order and result CRCs
   * - Identical chunks in flight, same-set lookups
     - one entry with a count of two, sequence order
   * - Injected SDRAM delays and result-link stalls
     - out-of-order fills, full miss slots, reorder buffer
   * - Bucket filled past eight ways
     - replacement of the least recently used way
   * - Injected ECC and count parity errors
     - correction, ``ecc_dropped``, ``count_repaired``
   * - CRC errors, header errors, sequence gaps, idle words ahead
     - unresolved results with the right reason, ``lost`` results, resync
   * - Burst above the controller's limit, with and without ``hold_off``
     - ``overrun`` results, counters, no overrun while ``hold_off`` is obeyed
   * - Release frames, then reuse of the block
     - ``released``, ``absent``, no false duplicate
   * - Each reset alone in mid-traffic, and an access in the first cycle after
       it ends
     - the behaviour in the reset table above
   * - Link loss and retrain
     - unresolved (``link``) for chunks in flight, retrain time

The design review (*Design review*) names the case that covers each of its
findings.

The verification tree has one entry point. In CI it runs the model's
self-test, the primitive models, the unit testbenches and the short top-level
scenarios for both variants, and for a release all scenarios with 4,096-byte
chunks. CI as a whole runs lint, these tests (``PAYLOAD_BYTES`` of 256 and a
shortened clear), synthesis and packing of both variants, and the
planted-fault check, which plants at least three faults in copies of the
design (one in the constraints or flow settings) and fails unless a check
catches each. The protocol models of the engine are model-checked with
``make model``, outside CI.

The build flow (*Build flow*) describes the make targets and the checks. The
full-size runs are one make target, run outside CI: both variants through
nextpnr on the committed seed and three others (all four reported, all
clocks met including hold), the crossing, shell-lock and pin checks, bitstream
packing, full-length Verilator runs that show the rates and latency above,
line coverage of at least 90% of the RTL, the top-level smoke test on the
synthesized netlist, and a short four-state run in Icarus that shows no
unknown value on a control output after reset.

Runs so far
~~~~~~~~~~~

The figures in the earlier sections are arithmetic on the plan's estimates,
the cycle counts that the unit specifications measured, and the stated
assumptions, except where a run record is named. CI passed on commit
65ecd62 with 101 tests (run record *Release tests*). Of the release runs,
these have been made:

- Scenarios ``full_rate`` and ``w5_line_rate_group`` at 4,096 bytes keep
  the pacing limit of 600 MB/s with every lookup missing, with a worst
  latency of 54.1 and 56.1 us for A and 66.3 and 68.4 us for B (run record
  *Results held until sent*), and ``w6_link_loss_decided`` passes at 4,096
  bytes in both variants.
- Line coverage over the short scenarios is 98.1% for A and 98.7% for B
  on 387dd07, against 90%.
- The four-state run in Icarus watches every output pin from 150 us until
  just after the first status frame with ``ready``, so its window holds the
  SDRAM start-up and the index clear of 64 buckets (``ready`` at 334.3 us).
  It found no unknown value in either variant (run record *Three checks
  held to their documents, and the sdram soft reset with the core bit*).
- The smoke test passes on variant A's synthesized netlist of 387dd07 at
  256 bytes, and a planted fault in that netlist is caught. It has not run
  for B or for a 4,096-byte netlist.

Variant A has routed on the full device twice: with the netlist of a459d33
before the revision for wire demand, missing the core and receive clocks,
and with the netlist of dee1f36 and the banks laid out as strips, meeting
the core, SDRAM and transmit clocks and missing the receive clock on a path
that the floorplan has moved since (run record *Sixth full-size place and
route of variant A*). With the engine's request RAM in a region of its own,
the design as committed (netlist of 6be693b) routed on seed 4 and met every
clock with no hold violation: core 100.68, SDRAM 180.64, receive 185.01 and
transmit 168.32 MHz, with the crossing and region checks passing on its
routed image (run record *Seventh full-size place and route of variant A*,
run m4, ``make pnr bit``). Of seven other seeds one routed and missed the
core clock by 0.145 ns, and the rest stayed in placement. Variant B has not
got through placement with the floorplan of the strips. The run records in ``runs/`` so far
are these:

.. list-table::
   :header-rows: 1

   * - Record
     - What it showed
   * - *Pin probe: pinout and clock cells in nextpnr*
     - The pinout and every kind of fixed shell cell place, route and pack
       with nextpnr and ecppack.
   * - *Early run: variant A hash region alone in its floorplan region*
     - The eight SHA-256 lanes of an earlier RTL fill the hash region to 72%
       of its LUTs and reach 96.47 MHz after routing, short of the 120 MHz
       unit target.
   * - *Out-of-context timing of the result framer and the SPI registers*
     - Both units meet their unit targets on every seed in their final
       versions.
   * - *Out-of-context runs of the SHA-256 lane and the variant A hash
       region*
     - The lane alone reaches 126 to 136 MHz on four seeds against 120 MHz.
       In the widened rectangle the eight-lane region reaches 124.21 to
       125.58 MHz on seeds 1, 2 and 4 and 117.08 MHz on seed 3.
   * - *Out-of-context runs of the BLAKE2s lane and the variant B hash
       region*
     - The eight lanes of the first version did not fit the hash region.
       The rebuilt lanes take 67% of its LUTs and 32 of its 72 EBR sites, and
       reach 111 to 131 MHz on four seeds against 120 MHz, which is met on
       one.
   * - *Out-of-context timing of the SDRAM controller*
     - With both crossing FIFOs reading through the block RAM's output
       register, the sdram side meets 167 MHz on four seeds (186.5 to
       205.7 MHz) and the core side 120 MHz.
   * - *Out-of-context timing of the crossing FIFO*
     - With the FIFO's flags decided into flops, the receive logic's rx side
       reaches 159 to 170 MHz and the SDRAM controller's sdram side 149 to
       171 MHz, and no FIFO path is the worst of either clock. A deep FIFO
       now reads through the DP16KD's own output register.
   * - *Engine protocol models*
     - Both Murphi models pass with the bank chain, several operations in
       the chain at once, in six runs of at most 296 s, and all 15 planted
       protocol faults are caught, one with its own 1,800 s limit.
   * - *Out-of-context timing of the receive link*
     - The core side meets 120 MHz on every seed. The rx side reaches 186 to
       194 MHz against 200 MHz, limited in the aligner.
   * - *Lookup engine out of context*
     - The engine misses 120 MHz. It routes alone in its region at 95.59,
       98.89 and 97.67 MHz (commit 53e6d16), and at 102.76 and 112.26 MHz
       on seeds 1 and 2 (commit 35ee334, in the region of commit 65ecd62).
   * - *Early runs: the shell with a stand-in engine, and the floorplan's
       legaliser hang*
     - With all floorplan regions at once the legaliser hung on an early
       netlist. Placed without regions, that snapshot reached 66.73 MHz on
       ``core_clk`` and 65.58 MHz on ``rx_clk``.
   * - *First complete CI run*
     - The first run took 37 minutes on a loaded machine, with three failing
       tests. A second run passed every step in 26 minutes, still above the
       twenty that CI aims at, and its planted-fault step caught all three
       judged faults.
   * - *First full-size place and route of variant A*
     - Variant A uses 60% of the LUT sites. Placement forced the floorplan
       changes F1 and F2. With the regions, strict legalisation stalled.
       Without them, routing did not converge.
   * - *Second full-size place and route of variant A*
     - Without regions and with a lighter engine, routing still did not
       converge (19,633 overused wires at best when stopped).
   * - *Fourth full-size place and route of variant A*
     - With the collector's band the full device routes with its regions
       (seed 1, 137 router2 passes), at 49.49 MHz on the core clock and
       113.52 MHz on the receive clock. Seeds 2 and 3 came within a few
       dozen overused wires and did not finish.
   * - *Third full-size place and route of variant A*
     - Without regions, commit af52e2f routed: ``core_clk`` 53.25 MHz
       against 90 MHz, ``rx_sclk`` 108.24 against 150, ``sdram_ctrl_clk``
       150.38 against 125 and ``tx_sclk`` 169.09 against 150, with no hold
       violation. The crossing check found 153 endpoints over their bounds.
       With the regions, router2 levels off between about 6,000 and 15,000
       overused wires.
   * - *Core-clock handshakes between blocks*
     - With the collector's handshakes registered on its side, the receive
       logic's core side reaches 99.7 to 141 MHz out of context on three
       seeds over two equal netlists against 120 MHz (111 to 122 MHz
       before). The collector's intake now sets the figure.
   * - *Landing checks*
     - CI passed from a fresh clone. Variant A keeps the pacing limit at
       4,096 bytes, its line coverage is 97.1%, and its four-state run
       finds no unknown output.
   * - *Release tests*
     - The DP16KD model matches Yosys's mapping, the smoke test passes on
       variant A's synthesized netlist, and variant B's coverage (97.8%),
       four-state run and full-rate latency (65.7 us) are in.
   * - *Synthesis by block and the boundary check*
     - Keeping each block a module until after mapping costs 133 LUT4 and
       514 flip-flops in A. The boundary check found 53 violating nets
       before the revision and one after it.
   * - *Floorplan by hierarchy, with reset stages and the bank chain*
     - Regions by instance path, the engine's RAMs laid for the chain, and
       reset-stage rectangles that no other region shares, without which
       strict legalisation did not end.
   * - *Lookup engine with the bank chain out of context*
     - The engine with the chain does not route alone at 120 MHz (router2
       at about 3,900 to 5,400 overused wires near pass 20).
   * - *Digest link and registered ports of the hash region and collector*
     - Hash region A reaches 108.33 to 129.77 MHz on four seeds against
       120 MHz, B 91.07 MHz on one; the receive logic's core side meets
       120 MHz on three seeds.
   * - *Receive logic at 200 MHz in the lower shell*
     - The rx side reaches 178.86 to 198.69 MHz on three seeds against
       200 MHz.
   * - *Directed tests of the wire-demand review*
     - W1 to W5 pass on the design as it stands, each seen failing on a
       planted fault where one applies; the test suite passes 115 of 115.
   * - *CI with its steps side by side*
     - CI runs its steps in parallel; 31 to 41 minutes in clean clones on a
       shared machine.
   * - *Fifth full-size place and route of variant A*
     - No netlist of the revision routes. Router2 bottoms out at about
       5,000 to 9,500 overused wires, over the engine's banks, and the
       collector's band below row 46 lowers that by about a third.
   * - *Three checks held to their documents, and the sdram soft reset with
       the core bit*
     - The boundary check excuses ``res_valid`` by name and fails on any
       other net, the crossing check takes the SDRAM read data only in the
       I/O input registers, the four-state run covers the index clear in
       both variants, and a ``SOFT_RESET`` write of ``0xC`` to ``0xF`` resets
       the sdram domain.
   * - *Fill latency and refresh gaps of the SDRAM controller*
     - A fill on an idle controller takes 1.31 to 1.32 us, the worst gap
       between refreshes is 965 cycles, and a core reset of up to seven
       cycles in an announced sdram reset can raise ``sdram_ready``.
   * - *Register block's rx counters beside the receiver*
     - The rx-clock paths that crossed the device in one rx cycle, and the
       placement estimate of the receive clock with them moved.
   * - *Lookup engine out of context with leaner cache banks*
     - One entry register a bank and the read's key in the chain register
       cut router2's overuse out of context about tenfold; the engine still
       does not route alone.
   * - *Results held until sent*
     - A result not sent whole when the epoch changes comes back ``link``
       and changes nothing; the cost is one report round trip per result
       with a verdict.
   * - *Protocol models with the commit held until sent*
     - Both models with the held commit, 20 planted faults caught.
   * - *Congestion in the variant B hash region*
     - B's message RAMs on fixed sites; B's region still misses 120 MHz out
       of context.
   * - *Sixth full-size place and route of variant A*
     - The banks as strips over both EBR rows route the netlist of dee1f36;
       the later netlists do not route.
   * - *Step marks in front of the engine*
     - A request that waits in front of the engine through 256 link losses
       comes back ``link``; latency unchanged.
   * - *Variant B at full size: strict legalisation and the hash region's set/reset nets*
     - B's legalisation stops on 258 set/reset nets in its hash region;
       with 35 it legalises, and then does not route.
   * - *Seventh full-size place and route of variant A*
     - With the request RAM's region the committed design routes on seed 4
       and meets every clock; seed 8 misses the core clock by 0.145 ns, and
       the other seeds and variant B stay in placement.


Open points
-----------

- Only the committed seed of variant A meets every clock at full size.
  Seed 8 misses the core clock by 0.145 ns on the collector's intake, and
  seeds 2, 3 and 5 to 7 stay in the static placer's legalisation or
  refinement (run record *Seventh full-size place and route of variant
  A*).
- Variant B does not get through the static placer's strict legalisation
  with the floorplan of the strips, because its hash region needs 258
  flip-flop set/reset nets, and with fewer it legalises but does not route
  (run record *Variant B at full size: strict legalisation and the hash
  region's set/reset nets*). So it has not routed, and the A/B shell-lock
  comparison has not been made.
- The engine misses its 120 MHz unit target (no routed run with the chain).
  The hash region of variant A misses it on the committed seed (108.33 MHz
  on seed 4)
  and that of variant B on both seeds run.
- The receive logic misses its 200 MHz unit target on ``rx_clk`` (178.86
  to 198.69 MHz).
- The 100 us latency holds only for traffic without sequence gaps. A gap of
  N numbers delays the results behind it by up to N x 0.37 us.
- The forwarded receive clock is an LVDS input on a C/D pair, which the
  tools accept but which has not been confirmed for the device.
- The SDRAM window rests on assumed board and part figures.
- The controller's pacing, reaction time and jitter are assumed figures.
