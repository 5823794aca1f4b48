Shell specification
===================

The shell units described here make the clocks and resets, carry every
clock crossing through a small library of cells, keep the results until the
host has them, send them on the return link, and give the management
controller its registers over SPI. They are the same RTL in both variants.
The receiver, staging and collector are in the link specification, and the
SDRAM controller in its own specification (*SDRAM controller*).

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Job
   * - ``rtl/common/cdc_sync.sv``
     - ``cdc_sync``
     - multi-flop synchronizer for levels and Gray codes
   * - ``rtl/common/cdc_pulse.sv``
     - ``cdc_pulse``
     - one destination pulse per source pulse, by a toggle
   * - ``rtl/common/reset_sync.sv``
     - ``reset_sync``
     - asynchronous assertion, release on the third clock edge
   * - ``rtl/common/reset_stage.sv``
     - ``reset_stage``
     - a block's own reset, asserted with the domain's, released two edges
       later
   * - ``rtl/common/cdc_fifo.sv``
     - ``cdc_fifo``
     - dual-clock FIFO with Gray pointers and a two-sided reset
   * - ``rtl/common/cdc_reset_handshake.sv``
     - ``cdc_reset_handshake``
     - one side of the reset handshake of a crossing
   * - ``rtl/shell/clock_reset.sv``
     - ``clock_reset``
     - PLLs, return-link edge clock, every domain's reset
   * - ``rtl/shell/reset_stretch.sv``
     - ``reset_stretch``
     - fixed-length reset request after a start pulse
   * - ``rtl/shell/result_framer.sv``
     - ``result_framer``
     - result store, status and result frames
   * - ``rtl/shell/tx_phy.sv``
     - ``tx_phy``
     - output gearing of the return link
   * - ``rtl/shell/spi_regs.sv``
     - ``spi_regs``
     - SPI slave, registers and event counters
   * - ``rtl/shell/rx_event_counters.sv``
     - ``rx_event_counters``
     - the event counters' rx half, inside ``spi_regs``


Clocks
------

Three EHXPLLL run from the 25 MHz oscillator. Each feeds back from its own
CLKOP, so the output is the reference times ``CLKFB_DIV / CLKI_DIV``, and the
VCO runs at the output times ``CLKOP_DIV``. The settings are the ones
``ecppll`` picks, and ``ecppll`` shifts CLKOP by half an output period
(``CLKOP_CPHASE``), which we keep.

.. list-table::
   :header-rows: 1

   * - Instance
     - Output
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - CLKOP_CPHASE
     - PFD
     - VCO
   * - ``core_pll``
     - 90 MHz
     - 5
     - 18
     - 7
     - 3
     - 5 MHz
     - 630 MHz
   * - ``sdram_pll``
     - 125 MHz, and CLKOS at 125 MHz shifted
     - 1
     - 5
     - 5
     - 2
     - 25 MHz
     - 625 MHz
   * - ``tx_pll``
     - 300 MHz
     - 1
     - 12
     - 2
     - 1
     - 25 MHz
     - 600 MHz

All three are inside the limits that ``ecppll`` applies: reference 8 to
400 MHz, phase detector 3.125 to 400 MHz, VCO 400 to 800 MHz and output 10 to
400 MHz. The core PLL's 5 MHz phase detector is the one setting near a limit,
and there is no other choice, because 90 / 25 = 18 / 5 needs a reference
divider of 5. We have not checked these limits against the device data sheet.

The SDRAM clock pins take CLKOS of the SDRAM PLL. Its phase is the parameter
``SDRAM_CLOCK_PHASE`` of ``clock_reset`` in degrees, and it moves in steps of
an eighth of a VCO cycle, 0.2 ns or 9 degrees of 125 MHz. With
``n = SDRAM_CLOCK_PHASE / 9`` the settings are ``CLKOS_CPHASE = 2 + n / 8``
and ``CLKOS_FPHASE = n % 8``, measured from CLKOP. The default of 153 degrees
(3.4 ns) is the one that the SDRAM controller's interface budget picks, and
gives ``n = 17``, ``CLKOS_CPHASE = 4`` and ``CLKOS_FPHASE = 1``. The top
level keeps the default.

The return link's 300 MHz goes through ECLKSYNCB (``tx_eclk``) and CLKDIVF,
which divides it by two for ``tx_clk``. ODDRX2F needs its two clocks in a
fixed phase, so after every lock of the tx PLL a short sequence runs on the
oscillator clock. ECLKSYNCB is held stopped and CLKDIVF in reset until the
lock has been seen for 8 oscillator cycles (320 ns). CLKDIVF then leaves
reset with its input stopped, and 8 cycles later (640 ns after the lock) the
edge clock starts. The return link's resets are held until then.

Power-on holds every reset for 4,096 oscillator cycles (164 us) after
configuration, and each domain then waits for its own PLL.


Resets
------

Every reset is active high. Each clock domain has one reset request, which
collects the domain's sources. The request is asserted asynchronously and
released by a ``reset_sync`` on the domain's own clock, three edges after the
last source goes away. Every source is a flop or a PLL lock output, never
decoded logic, so it cannot glitch the asynchronous input. This holds for
``core_link_loss`` too, which comes from the link unit and must be a flop
output.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Synchronizer
     - Released on
     - Sources
   * - core
     - ``core_reset_sync``
     - ``core_clk``
     - power-on, core PLL unlocked, SDRAM PLL unlocked, core soft reset
   * - sdram
     - ``sdram_reset_sync``
     - ``sdram_clk``
     - power-on, SDRAM PLL unlocked, sdram soft reset
   * - sdram cold
     - ``sdram_cold_reset_sync``
     - ``sdram_clk``
     - power-on, SDRAM PLL unlocked
   * - tx
     - ``tx_reset_sync``
     - ``tx_clk``
     - power-on, tx PLL unlocked, edge-clock start-up, tx soft reset
   * - tx output gearing
     - ``tx_phy_reset_sync``
     - ``tx_clk``
     - power-on, tx PLL unlocked, edge-clock start-up
   * - rx
     - ``rx_reset_sync``
     - ``rx_clk``
     - core reset, rx soft reset, link loss (``rx_link_loss``), forwarded
       clock lost (``core_link_loss``)
   * - rx core
     - ``rx_core_reset_sync``
     - ``rx_clk``
     - core reset only

The sdram cold reset restarts the SDRAM initialization and refresh timer, so
a soft reset of the sdram domain keeps refresh running. The tx output
gearing reset reaches only the ODDRX2F cells, so a tx soft reset keeps the
forwarded clock running. The rx core reset is for the write side of the
descriptor FIFO and the staging allocation state, which an rx reset or a
link loss must leave alone. Losing the SDRAM PLL's lock loses the index, and
is handled as a core reset.

Reset plan
~~~~~~~~~~

No block takes a domain reset directly. Every block, and every part of a
block that is placed apart from it, takes its reset from a ``reset_stage`` of
its own inside ``clock_reset``. A stage is two flops, set asynchronously by
the domain reset and released through the two flops, so its output asserts
with the domain reset, without waiting for a clock edge, and releases on the
second clock edge after it. Every stage of a domain has the same depth and
the same source, so all blocks of a domain leave reset on the same edge,
five edges after the last source went away. The stages are shell RTL and the
same in both variants. The floorplan puts each stage in a small shell
rectangle at the edge of the region that it feeds, so the one long route of
a reset is the single-cycle path from the domain's synchronizer to the
stage, and the fanout into the region starts at the region's edge.

.. list-table::
   :header-rows: 1

   * - Stage instance in ``clock_reset``
     - Domain reset
     - Output
     - Consumer
     - Region
     - Depth
   * - ``engine_reset_stage``
     - core
     - ``engine_rst``
     - ``engine.core_rst``
     - engine
     - 2
   * - ``hash_reset_stage``
     - core
     - ``hash_rst``
     - ``hash_region.rst``
     - hash
     - 2
   * - ``collector_reset_stage``
     - core
     - ``collector_rst``
     - the collector, ``receiver.logic_behind_pins.requests``
     - collector
     - 2
   * - ``receiver_core_reset_stage``
     - core
     - ``receiver_core_rst``
     - ``receiver.core_rst``: the descriptor FIFO's read side, the staging
       read side and the rest of the receiver's core side
     - lower shell
     - 2
   * - ``registers_reset_stage``
     - core
     - ``registers_rst``
     - ``registers.rst``
     - upper shell
     - 2
   * - ``framer_core_reset_stage``
     - core
     - ``framer_core_rst``
     - ``result_framer.core_rst``
     - upper shell
     - 2
   * - ``sdram_core_reset_stage``
     - core
     - ``sdram_core_rst``
     - ``sdram_controller.core_rst``
     - sdram
     - 2
   * - ``sdram_reset_stage``
     - sdram
     - ``sdram_rst``
     - ``sdram_controller.sdram_rst``
     - sdram
     - 2
   * - ``sdram_cold_reset_stage``
     - sdram cold
     - ``sdram_cold_rst``
     - ``sdram_controller.sdram_cold_rst``
     - sdram
     - 2
   * - ``framer_tx_reset_stage``
     - tx
     - ``framer_tx_rst``
     - ``result_framer.tx_rst``
     - upper shell
     - 2
   * - ``tx_phy_reset_stage``
     - tx output gearing
     - ``tx_phy_rst``
     - ``tx_phy.rst``
     - upper shell
     - 2
   * - ``receiver_rx_reset_stage``
     - rx
     - ``receiver_rx_rst``
     - ``receiver.rx_rst``
     - lower shell
     - 2
   * - ``receiver_rx_core_reset_stage``
     - rx core
     - ``receiver_rx_core_rst``
     - ``receiver.rx_core_rst``
     - lower shell
     - 2

The depth is two so that a release that reaches a stage late, after a long
route from the synchronizer, can only move that region's release by one
cycle. The second flop resolves the first, and a region never gets a
metastable reset. The route must still meet its period, because the timing
target covers it. Each stage is its own hierarchy through synthesis, and its
flops carry the ``keep`` attribute. Without either, Yosys merges the stages
of one domain into a single pair of flops, since they are equal (seen on
``clock_reset`` synthesized alone).

A block takes its stage's output straight into the asynchronous reset of
its flops, or through one LUT, and never synchronizes it again. Inside
``clock_reset`` the domain resets themselves still serve the soft-reset
pulses and the rx request.

Release order
~~~~~~~~~~~~~

The blocks of one domain leave reset on the same edge, but no port relies
on it, because a stage whose release route runs late moves its block by a
cycle. Every valid is a flop that the sender's reset clears, and every ready
a flop that the receiver's reset clears, so a transfer waits for the later
of the two blocks. Three ports act without a ready, and for each the order
follows from the protocol:

- The collector grants a lane its digest only for a buffer that the lane has
  taken on the start port. The lane took that start after it left reset, so
  it is out of reset when the grant comes.
- A lane frees a staging buffer, and reads it, only after it took that
  buffer's start, which the receiver's core side gave after it left reset.
- The SDRAM controller answers only commands that the engine gave, and the
  engine gives them only after it has left reset and seen ``sdram_ready``.

Soft resets
~~~~~~~~~~~

A soft reset starts when the management controller writes a one to its bit
of ``SOFT_RESET``. The core pulse crosses to the domain through
``cdc_pulse`` and starts a ``reset_stretch`` there, which registers the
pulse and then holds the request for ``SOFT_RESET_CYCLES`` (512) cycles of
the domain's clock. The stretch counter has a power-up value and no reset,
because the reset it drives would otherwise cut the count short. A
link-loss pulse from the receiver is stretched the same way on ``rx_clk``.
``core_link_loss`` is a level from the core-side clock monitor and holds rx
in reset for as long as the forwarded clock is missing.

An sdram soft reset is announced to the SDRAM controller first.
``sdram_stop`` rises two core cycles after the ``SOFT_RESET`` write's pulse
and stays high for ``SDRAM_STOP_CYCLES`` (32) core cycles. The pulse itself
goes through four more core flops before it crosses, so the sdram domain's
request rises no sooner than about seven core cycles after the pulse, and
the controller's readies are low by then (*SDRAM controller*, "Resets").
Unlike the other soft-reset crossings, this one is not masked by the core
reset, because a write that also sets the core bit (``0xC``, for example)
puts the core in reset two cycles after the pulse, while the pulse is still
in the delay. The register block gives no pulse while the core is in reset,
since its reset stage follows the core reset. The sdram domain's reset
reaches the controller's core side, through the sequencer's ready level,
within about 13 core cycles of the pulse, well inside the 32.

.. list-table::
   :header-rows: 1

   * - Soft reset
     - Length
   * - rx (also a link loss)
     - 512 cycles of 150 MHz, 3.41 us
   * - tx
     - 512 cycles of 150 MHz, 3.41 us
   * - sdram
     - 512 cycles of 125 MHz, 4.10 us
   * - core
     - 512 cycles of 90 MHz, 5.69 us

The tx length is set by the return link. From the write of ``SOFT_RESET``
to the first byte of the resent frame takes about 527 tx cycles (4 to cross
and register, 512 in reset, 5 to release and a 6-byte status frame),
3.51 us. That is under one chunk interval (6.827 us), so the store holds at
most one extra result and staging never backs up.

Each domain alone
~~~~~~~~~~~~~~~~~

This table gives what the shell units do. The link, SDRAM and engine
specifications give the rest.

.. list-table::
   :header-rows: 1

   * - Reset
     - Shell units
   * - core
     - The result store and both frame buffers are emptied, and results not
       yet sent are lost. A result frame under way is cut, because its buffer
       is about to be refilled, so the host sees one frame fail its CRC. The
       tx side is held by the store's reset handshake and sends only status
       frames, with ``ready`` clear. Counters and ``CONTROL`` return to their
       reset values. An SPI transfer under way is ignored, and the slave
       waits for ``spi_cs_n`` to go high before it takes the next one.
       The rx and rx core resets follow the core reset.
   * - tx
     - The framer stops and the pairs send zero bytes, with the forwarded
       clock still running. The store and the frame buffers keep every result
       that was not given back. After the reset a status frame goes first,
       then the oldest full buffer again, whole. A frame that was fully sent
       but not yet given back is sent again and counted as resent.
   * - rx
     - Events already counted on the rx side are kept, because those
       counters have no reset. ``aligned`` clears in the status byte.
   * - sdram
     - Only ``sdram_ready`` in the status byte and in ``STATUS`` changes.

No port of these units accepts a transfer while the logic behind it is in
reset. ``res_ready`` stays low in a core reset and while the store is held,
the SPI slave takes no bit until it has seen ``spi_cs_n`` high, and a
``cdc_fifo`` keeps ``wr_ready`` and ``rd_valid`` low on both sides.


Crossing library
----------------

``cdc_sync`` is a chain of ``STAGES`` flops (default 2) with power-up values
and no reset. A reset on either side therefore never shows up at the output
as a change of level. Use it for levels and for Gray codes only.

``cdc_pulse`` toggles a flop on each source pulse, synchronizes the toggle
and makes a pulse from each change. The toggle and the edge detector are not
reset, because clearing the toggle on one side would look like an event on
the other. A reset only masks pulses, on the source side while ``src_rst``
is high and on the destination side while ``dst_rst`` is high. Source pulses
must be at least four destination cycles apart.

``reset_sync`` sets three flops asynchronously and shifts zeros in, so the
reset is released on the third edge after ``rst_in`` falls.

``cdc_fifo`` holds ``2^DEPTH_LOG2`` entries in RAM and one more in a read
register, so the RAM read is synchronous. A shallow FIFO is in distributed
RAM and a deep one in block RAM, as described below. ``wr_level`` is the
write side's view of the entries in RAM, which may count entries already
taken on the read side. ``rd_level`` is the read side's count of the entries
it can see, in RAM and in its read registers, never one not yet written or
one already taken, and zero during the read side's hold; it is exact only
outside a reset and its handshake. Each side keeps a binary and a Gray pointer, and the
Gray pointer crosses through ``cdc_sync``.

No pointer arithmetic lies between a synchronizer and the RAM enables. The
write side converts the synchronized read pointer to binary in a register of
its own, and decides ``full`` into a flop for the pointer after the current
cycle's write. The read side decides "not empty" into a flop in the same way,
comparing the synchronized Gray write pointer with its own pointer after the
current cycle's load. ``wr_ready`` and the read enable are then flops and one
gate for ``wr_valid`` or ``rd_ready``. Both flags are decided from a copy of
the other pointer that is one cycle older than it was without the flops. An
older read pointer can only make the FIFO look fuller, and an older write
pointer can only make it look emptier, so the flags only turn ready or valid
a cycle later and never let an entry be overwritten or read twice. A stream
still moves one entry a cycle, because each flag is decided for the pointer
after the current cycle's transfer.

With ``DEPTH_LOG2`` of 7 or more (parameter ``BLOCK_RAM``), the RAM is a
row of DP16KD blocks of 1,024 x 18 bits, one for every 18 bits of width, and
``rd_data`` comes straight from the output register of each block's read
port. In nextpnr's timing model a DP16KD drives its data pins 4.1 to 4.3 ns
after the clock without that register and about 0.7 ns with it. The reader
of ``rd_data`` therefore keeps nearly the whole cycle, even in a region
several rows away from the EBR row. The read port has two stages: the read
latch loads when an entry is read (CEB), and the output register when that
entry moves on (OCEB). Such a FIFO holds one more entry, and an entry takes
one more read cycle to come out.

Yosys never maps the output register of an inferred block RAM, so synthesis
instantiates the blocks (``block_ram.slice[n].ram``). Simulation of the RTL
uses a behavioural RAM with the same two stages instead. The blocks run on
the project's DP16KD model in the unit step ``unit-cdc-fifo-7-dp16kd``, which
builds the FIFO testbench with ``SYNTHESIS`` defined, and in the gate-level
run. We use the true dual-port 18-bit shape, although the SDRAM controller's
33-bit and 36-bit FIFOs then take two blocks each instead of one. In the
36-bit shape half of the read data leaves through port A's output register,
and we found no statement of which clock enable governs that register there.

An entry written into an empty FIFO is first seen on ``rd_valid`` at the
fifth read edge after its write edge with distributed RAM, and at the sixth
with block RAM. When a synchronizer flop resolves late, it is one edge later.

Reset handshake
~~~~~~~~~~~~~~~

Resetting one side's pointer alone would let the other side see a jump of
its Gray copy and read phantom entries. Each side of a ``cdc_fifo`` therefore
has a ``cdc_reset_handshake``. A local reset sets a pending bit, and the side
raises a request level that the other side synchronizes and sends straight
back as its echo. The request changes only when its echo has caught up, so
it is a four-phase handshake that a reset cannot cut short. The request and
echo flops are not reset.

The request, once echoed, stays up until the cycle after the reset has
ended, and the pending bit is cleared as it falls. A reset of any length
therefore makes exactly one handshake, and the other side, which holds while
it echoes, stays in hold until the reset is over. A reset that lands while
the request is up only lengthens that handshake. A reset that lands in the
return phase, after the request has fallen but before its echo has, leaves
the pending bit set, and a second handshake starts as soon as the echo is
low.

Each side also sends the other a busy level, its reset stretched until the
first request that was still up after the reset has fallen. A side holds its
pointers at zero, and its ``wr_ready`` or ``rd_valid`` low, while any of
these is true: its own reset, its pending bit, its request or the echo of
it, the echo it is sending for the other side's request, or the other side's
busy level (synchronized). For example, when the write side is reset for 40
cycles:

1. The write side clears its pointer and raises its request. Within three
   read cycles the read side sees the write side busy and holds too.
2. The read side echoes the request and clears its pointer and output
   register. The write side sees the echo and keeps its request up.
3. In the cycle after its reset ends, the write side drops its request and
   clears its pending bit.
4. The write side's busy level falls a cycle later. The read side drops
   the echo, and leaves hold once it also sees the write side no longer
   busy. The write side leaves hold when the echo is low, and can take a
   write from its third cycle out of hold.

Both sides leave hold with both pointers at zero, and neither leaves before
the other's pointer was cleared. Each side sees a reset of the other within
three of its own cycles, and a transfer that it accepts in those cycles is
emptied with the rest. If the other side's clock is stopped, the side that
was reset stays in hold until that clock runs again.

The busy level matters for a reset that lands in the return phase. The
other side has dropped its echo by then, and the second request comes only
after a round trip. A reset level shorter than one of its cycles could be
missed, and it would leave hold in between and take transfers that the
second handshake empties. Busy stays up until the second handshake closes,
so the other side holds through both.

The write side's binary copy of the read pointer is one register further
from the read side than the echo that ends hold. With a read clock much
slower than the write clock, the read side clears its pointer and drops its
echo on the same read edge, and the write side then sees the cleared pointer
in its binary copy on the same edge on which it leaves hold. We therefore
keep ``full`` set for one more write cycle after hold (``wr_settling``), so
the first decision of ``full`` uses a copy with a cycle to spare, as before
the register was added. The read side decides from the synchronized Gray
pointer itself, so its margin is unchanged.


Result store and framer
-----------------------

The core side writes each result into a store of 64 slots and copies the
oldest unsent results, one at a time, into two frame buffers. The tx side
sends each result frame from a frame buffer and gives the buffer back when
the frame has left the pins. A slot is freed only then, so a result is never
held only in the crossing. The store is 512 words of 64 bits (two DP16KD) on
``core_clk``. The frame buffers are 16 words of 64 bits of distributed RAM,
written on ``core_clk`` and read on ``tx_clk``.

.. list-table::
   :header-rows: 1

   * - Word ``w`` of a slot or a frame buffer
     - Content
   * - 0 to 4
     - result bytes ``8w`` to ``8w+7``, byte ``8w`` in bits 63:56
   * - 5
     - result bytes 40 to 45, then the two tag bytes
   * - 6, 7
     - not used

The engine hands over each result whole, in one transfer of 384 bits, the 46
result bytes and two tag bytes (*Interface of the fingerprint engine*,
"Result (core, lookup engine to result framer)"). The store takes it into a
capture register next to the port and writes it into the slot at the write
pointer as six words, one a cycle, through its own word multiplexer, because
the engine's region is far from the store's block RAMs. Word 5 completes the
slot and moves the write pointer. ``res_ready`` is a flop. It falls in the
cycle after a transfer and stays low until the capture register has written
its word 5 and a slot is free, at least eight core cycles, so a second
result can never meet a capture register that is still being written. It is
also low while the store is held in reset, and it never depends on
``res_valid`` alone. The
engine passes on a result with a verdict only after the report on the one
before it, so the store holds at most one such result, behind any number of
unresolved ones, and no longer absorbs a stall of the return link. Measured
in ``w2_digest_order``, 40 chunks fill the store, the engine and the request
register, where 95 did before. No status frame leaves during a stall, so the
controller cannot see ``hold_off``, and a stall that also fills the 16
staging buffers behind them overruns chunks. From an empty pipeline that
takes 56 chunks. At full rate with every lookup missing, some are already
inside when the stall starts. A chunk holds its staging buffer from its
frame's start to its digest, 52.4 us in A and 64.7 us in B (a 4.6 us frame
and the steps of the index specification's "Latency" table up to the
digest), and then spends about 9 us in the engine. With one chunk every
6.83 us that makes about nine chunks in A and ten in B, so staging overruns
after about 47 more chunks in A (0.32 ms of stall) and 46 in B (0.31 ms).

Frame buffers
~~~~~~~~~~~~~

Buffer ``b`` holds a result while the core's ``filled[b]`` differs from the
tx side's ``given_back[b]``. Each side only ever toggles its own bit, and
each bit crosses through ``cdc_sync``. The core fills the buffers in turn,
0, 1, 0 and so on: it reads the six words of the oldest unsent slot from the
store, writes them into the buffer, and one cycle after the last word toggles
``filled[b]``. The tx side sees the toggle two or three tx cycles later, when
the buffer has long settled. When the frame has left the pins, tx toggles
``given_back[b]``. The core sees the change, frees the oldest slot and may
fill the buffer again. Buffers come back in the order they were filled, so
no slot number has to cross.

The toggles, the tx side's pointer to its oldest full buffer and a "started"
bit per buffer have power-up values and no reset. A tx reset therefore
leaves the hand-over intact. The buffer whose frame the reset cut is still
full afterwards, and tx sends it again whole. If its frame had already been
started before the reset, it is counted as resent.

A core reset runs a reset handshake between the core half and the tx half of
the store. The tx half never requests one, because a tx reset must keep the
buffers. While the tx half is held it cuts any result frame under way and
gives back every full buffer unsent, since those results belong to the index
before the reset.

These give-backs never reach the engine as reports. The core reset sets
``core_busy`` and the core half's ``hold_flop`` asynchronously. ``busy``
reaches the tx half's ``hold_flop`` within three tx cycles, and the unsent
give-backs follow in the next tx cycle. The core half's ``hold_flop`` falls
only after the reset has ended, its request has come back from the tx half
as an echo, and that echo has fallen again, each step through a two-stage
synchronizer. The give-backs therefore reach ``given_back_core`` while the
core half is still held, and the reports and the slot count ignore them
there. ``core_result_sent`` comes from the tx side's ``give_back`` flop,
which the hold keeps clear, so 0x11 does not count them either. In the
engine, a report is taken only while ``report_wait`` is set, which its own
reset clears, so a report it does not expect is ignored.

The core half sends the tx half a busy level in place of its bare reset, as
each side of a ``cdc_fifo`` does. A second core reset that lands in the
return phase of the handshake therefore keeps the tx half in hold until the
second handshake has closed. In a directed simulation without the busy
level, a core reset of one core cycle just after ``core_request`` had fallen
let the tx half out of hold for 2 to 12 tx cycles before the second request
arrived. The core half holds all through on its own pending bit, so it takes
no result and fills no buffer in that gap, and the gap shows at no pin. One
exception remains, as in the FIFO. When the tx clock is much slower than the
core clock and the second reset follows the fall of the request within a
core cycle or two, the tx half can sample busy low once and leave hold for
one tx cycle.

Frames
~~~~~~

Frames follow each other with no gap. At the end of each frame the tx side
starts a result frame if that frame was a status frame, its oldest buffer is
full, and no give-back is pending. Otherwise it starts a status frame. A
result frame that ended whole is given back four tx cycles later (below),
and a spoiled or cut one is never given back, so it holds up nothing. The
next status frame goes first, and the same buffer is then sent again. After
a tx reset a status frame always goes first. The status byte is
taken when the status frame starts, from ``aligned`` and ``hold_off`` (rx
domain), ``force_hold_off``, ``ready`` (core, clear while the store is held)
and ``sdram_ready`` (core), each through a synchronizer.

The ``hold_off`` bit is the OR of the receiver's ``hold_off``,
``force_hold_off`` and a clear ``ready``. After a core reset the receiver is
aligned again within about 80 us, but the index clear takes 0.29 s, and a
controller that watched only ``aligned`` and ``hold_off`` would send chunks
into a core that is still clearing. Bit 1 of ``STATUS`` is the same OR, so
that the register and the status frame agree.

Each word of a result frame is read from the buffer just before its first
byte goes out. The CRC register follows the bytes already sent, so the high
CRC byte is computed from the CRC and the last payload byte together.

A buffer is given back four tx cycles after the last byte of its frame leaves
the framer (``PHY_LATENCY``, which covers the ODDRX2F). A tx reset in those
four cycles cancels it, and the frame is sent again. Since the next result
frame waits for the give-back, a status frame always follows a result frame,
56 tx cycles a result in all (seen in simulation with results always
waiting). That is 2.7 million results a second, against 146,484 at 600 MB/s.
A result that arrives just after a result frame has started waits at most
56 cycles and then takes 50 of its own, 0.71 us, plus about 15 core cycles
to be written and copied.

``core_result_sent`` pulses once for every buffer given back after a whole
frame, so once for each result, however often its frame was started.
``core_result_resent`` pulses for every whole frame whose result had been
started before, after a tx reset or a spoiled frame. Both are in the core
domain and drive the counters at 0x11 and 0x21.

Link epoch
~~~~~~~~~~

Each result's tag holds the link epoch its request was checked against and
two flags, ``keep`` for a gap result and ``report`` for a result with a
verdict other than unresolved. Beside the tag, the engine's ``res_stale``
says that the epoch stepped while the result waited in its result register.

The epoch is eight bits, so after 256 link losses it reads as it did, and a
result can wait that long behind a gap with the return link running (design
review, H1). The framer therefore never compares a stored result's epoch
again. It marks results stale instead, on the core side, where it sees every
step: ``epoch_core`` registers ``core_epoch``, and ``epoch_step`` is set in
each cycle in which it differs from the value a cycle before. A step of any
size counts once, so the fall to zero at a core reset is just another step.

- As the capture register writes a slot, the result is stale if
  ``res_stale`` was set at its transfer or its tag's epoch differs from
  ``epoch_core``. The compare only has to cover the few cycles since the
  engine's own check.
- Results go stale in order, because a step that reaches one result reaches
  every older one still in the store. The stale slots are therefore the
  first ``stale_slots`` of those not yet copied to a buffer, counted from the
  feed pointer. A step, or a stale result written, sets ``stale_slots`` to
  all of them, and each copy to a buffer takes one off.
- Each frame buffer has a flop ``buffer_stale``, written with the keep and
  report flags from the slot's mark, and set by every step while the buffer
  is full. It is written a core cycle before the buffer's ``filled`` toggle,
  so tx never sees the toggle with the previous result's mark. The marks
  cross to tx through ``stale_sync``, whose copy has no reset, so a tx reset
  keeps it current.

tx sees a step at most five core cycles and four tx cycles (82 ns) after the
receiver's reset starts: three core cycles to the new epoch in
``link_monitor``, two to ``buffer_stale``, up to three tx cycles through
``stale_sync`` and one into the frame's check.

When a result frame starts, tx takes the buffer's ``keep``, and in the
frame's type byte it decides how to send it. A result whose buffer is marked
stale, and whose ``keep`` is clear, is sent as link: byte 4 becomes reason
``link`` and verdict unresolved, byte 5 keeps only ``fp_valid`` and
``resync``, and bytes 40 to 45 are zero, which is the result the engine
itself gives a request of an older epoch. The CRC follows the bytes sent. A
frame that goes as decided is checked again in every byte from the first
body byte to the last CRC byte. If the buffer is marked meanwhile, the rest
of the body goes as zero bytes and the CRC bytes inverted, so the frame
keeps its length and its CRC fails. The buffer is not given back, and the
result is sent again after the next status frame, now as link, and counted
as resent.

A frame counts as sent whole once its last byte has stayed a tx cycle in the
byte register. The ODDRX2F takes a byte on the ``tx_clk`` edge after it
enters the byte register and puts out its first bit from the next edge, so
the last bit of a frame leaves the pins within three tx cycles (20 ns) of its
last byte entering the byte register, and the buffer is given back a cycle
later. These figures are those of the project's behavioural ODDRX2F model
and are assumed until the device data sheet's are put in.

Each buffer has a ``started`` bit, a ``completed`` bit and a copy of how its
frame went (``sent_converted``), all without reset. ``started`` is set as a
result frame starts, and ``completed`` and ``sent_converted`` as it counts
as sent whole. ``started`` and ``completed`` are cleared at the buffer's
give-back and while the tx half is held for a core reset, so they always
belong to the result in the buffer. ``sent_converted`` is read only while
``completed`` is set, and is written in the same cycle, so it too belongs to
that result. A tx reset after the last byte but before the give-back makes
tx send the frame again exactly as it went, decided or link, even if the
buffer has been marked stale meanwhile, because the host may already hold
the first copy (interface specification, "Lookup rules").

Reports are made in the core from the give-back itself. ``converted_sync``
brings ``sent_converted`` to the core, and when ``given_back_core`` shows a
buffer given back, ``core_sent_decided`` or ``core_sent_link`` pulses for it
if its ``report`` flag is set, by the synchronized copy. ``sent_converted``
is written three tx cycles before the give-back toggle and holds until the
buffer's next whole frame, so it has settled when the toggle is seen. A tx
reset that starts in the cycle of a give-back therefore either lets the
toggle through, with its report, or stops it, and then the frame goes again
and its give-back carries the report. A lost or doubled report cannot
happen. Reports are a result frame apart, at least 56 tx cycles. They drive
the engine's ``res_sent_decided`` and ``res_sent_link``.

Return link output
~~~~~~~~~~~~~~~~~~

``tx_phy`` has three ODDRX2F on ``tx_clk`` and ``tx_eclk``. ODDRX2F sends
D0 first, so pair 0 gets byte bits 7 to 4 on D0 to D3 and pair 1 bits 3 to 0.
The clock pair sends 1010, so its edges fall on the data transitions (an
edge-aligned forwarded clock). The host must delay the clock by a quarter of
its period (833 ps) to sample in the middle of each bit.

.. list-table:: Return-link budget at 600 Mb/s
   :header-rows: 1

   * - Item
     - ps
   * - Bit period
     - 1,667
   * - Data to clock skew at the FPGA pins, plus and minus 150 (assumed)
     - 300
   * - PLL output jitter, peak to peak (assumed)
     - 100
   * - Board skew between pairs, plus and minus 50 (assumed)
     - 100
   * - Error of the host's quarter-period clock delay, plus and minus 100
       (assumed)
     - 200
   * - Host setup and hold together (assumed)
     - 500
   * - Margin, split between the two sides of the eye
     - 467

Every line but the bit period is an assumption until the device data sheet's
figures for the ODDRX2F outputs and the host's receiver are put in. The
three outputs share one bank, one edge clock and one divider, and the
placement of the ODDRX2F cells is fixed with the shell.


SPI registers
-------------

The SPI pins are synchronized to ``core_clk`` through two flops, and a rising
edge of ``spi_sck`` is seen by comparing the synchronized level with the one
before. On each rising edge while ``spi_cs_n`` is low, one bit is shifted in
from ``spi_mosi``. After the eighth, a read takes the addressed register's
value into the output register. Each later rising edge shifts the next bit
onto ``spi_miso``, so ``spi_miso`` changes two to three core cycles after
the rising edge at the pin and stays until the next one. A write is done on
the fortieth edge. ``spi_miso_oe`` is high while ``spi_cs_n`` is low (seen
through the synchronizer), and the top level drives ``spi_miso`` only then.
After a reset the slave takes no bit, and leaves ``spi_miso`` undriven,
until it has seen ``spi_cs_n`` high.

.. list-table:: SPI budget at 10 MHz, from a rising edge of ``spi_sck`` at the pin
   :header-rows: 1

   * - Item
     - ns
   * - Edge seen through two flops and the edge detector, worst case
     - 33.3
   * - ``spi_miso`` register to pin (assumed)
     - 5.0
   * - Board (assumed)
     - 2.0
   * - Master setup (assumed)
     - 5.0
   * - Total, against the next rising edge at 100 ns
     - 45.3

The margin is 54.7 ns. The earliest change of ``spi_miso`` comes two core
cycles (22.2 ns) after the rising edge, which covers a master hold time of up
to 20 ns. ``spi_mosi`` is sampled in the same core cycle as the rising edge,
through the same synchronizer, so it must be stable from one core cycle
before the edge until two after it. A master that changes ``spi_mosi`` on
the falling edge meets this whenever ``spi_sck`` stays high and low for at
least 25 ns each, which is also what the core needs to see every edge.

Event counters
~~~~~~~~~~~~~~

Bit ``i`` of ``core_event`` or ``rx_event`` counts into the register at
``0x10 + i``. A core event adds one. An rx event steps an 8-bit counter on
``rx_clk``, and rx events may come on every rx cycle. The core keeps asking
for a snapshot of all 21 rx counters by a four-phase handshake, and adds the
difference from the previous snapshot. A round trip takes about 12 rx cycles,
far below the 256 that would wrap. The rx counters and the handshake flops
are not reset, because a reset on one side would look like events to the
other. After a core reset, the first snapshot only sets the base.

Every ``rx_clk`` flop of the register block is in its instance
``rx_counters`` of ``rx_event_counters``: the input register
``rx_event_seen``, a relay register, the 21 counters, their snapshot, the
request's synchronizer and the acknowledge. Synthesis keeps it as a module.
The floorplan places the input register in the lower shell with the
receiver, whose flops raise the events, and the rest in the upper shell
with the core half. The 21 event bits then cross the device from the input
register to the relay register, flop to flop in one rx cycle, and the
168-bit snapshot stays next to the core half. With all of it in the upper
shell, the input register was a single rx cycle away from the receiver's
flops across the device (run record *Fifth full-size place and route of
variant A*). With all of it in the lower shell, the snapshot's 168 wires
crossed the engine's banks and router2 did not converge (run record *Sixth
full-size place and route of variant A*). The relay adds one rx cycle to
every event, which the counters do not notice.

.. list-table:: ``rx_event_counters`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``rx_clk``
     - in
     - rx
     - receive clock
   * - ``rx_event[20:0]``
     - in
     - rx
     - event pulses, registered into ``rx_event_seen``
   * - ``snapshot_request``
     - in
     - core
     - request level, synchronized by ``snapshot_request_sync``
   * - ``snapshot_ack``
     - out
     - rx
     - acknowledge level, a flop
   * - ``rx_snapshot[20:0][7:0]``
     - out
     - rx
     - the counters as taken on the request's rising edge, flops

Parameters: ``COUNTERS`` (21) and ``COUNT_BITS`` (8).


Crossings of the shell units
----------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Instance
     - Routed bound
   * - core
     - tx
     - ``filled``, two toggles
     - ``result_framer.filled_sync``
     - none (levels)
   * - tx
     - core
     - ``given_back``, two toggles
     - ``result_framer.given_back_sync``
     - none (levels)
   * - core
     - tx
     - frame buffer words (distributed RAM), read only after ``filled`` has
       crossed
     - ``result_framer.frame_buffer``
     - 6.667 ns
   * - core and tx
     - tx and core
     - store reset handshake
     - ``result_framer.core_store_handshake``, ``tx_store_handshake``
     - none (levels)
   * - rx and core
     - tx
     - ``aligned``, ``hold_off``, ``force_hold_off``, ``ready``,
       ``sdram_ready``
     - ``result_framer.status_sync``
     - none (levels)
   * - tx
     - core
     - results sent, results resent
     - ``result_framer.sent_pulse``, ``resent_pulse``
     - none (toggle)
   * - core
     - tx
     - stale marks of the frame buffers
     - ``result_framer.stale_sync``
     - none (levels)
   * - core
     - tx
     - ``keep`` flags of the frame buffers, read as the frame starts, after
       ``filled`` has crossed
     - ``result_framer.frame_keep``
     - 6.667 ns
   * - tx
     - core
     - how each buffer's last whole frame went, read at its give-back
     - ``result_framer.converted_sync``
     - none (levels, settled three tx cycles before the give-back)
   * - pins
     - core
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ``spi_regs.pin_sync``
     - none
   * - rx
     - core
     - ``aligned``, ``hold_off``
     - ``spi_regs.rx_level_sync``
     - none (levels)
   * - core
     - rx
     - snapshot request
     - ``spi_regs.rx_counters.snapshot_request_sync``
     - none (level)
   * - rx
     - core
     - snapshot acknowledge
     - ``spi_regs.snapshot_ack_sync``
     - none (level)
   * - rx
     - core
     - snapshot of the rx event counters, read on the acknowledge's rising
       edge
     - ``spi_regs.rx_counters.rx_snapshot`` into ``spi_regs.snapshot_core``
     - 11.111 ns
   * - PLLs
     - core
     - lock of each PLL
     - ``clock_reset.lock_sync``
     - none
   * - tx PLL
     - osc
     - lock
     - ``clock_reset.tx_lock_sync``
     - none
   * - core
     - rx, tx, sdram
     - soft reset start
     - ``clock_reset.rx_soft_pulse``, ``tx_soft_pulse``, ``sdram_soft_pulse``
     - none (toggle)
   * - osc, PLLs, core, rx
     - every domain
     - reset requests
     - ``clock_reset.*_reset_sync``
     - none on assertion, release timed in the domain
   * - either side
     - other side
     - ``cdc_fifo`` Gray pointers
     - ``rd_gray_sync``, ``wr_gray_sync``
     - the shorter of the two periods
   * - write side
     - read side
     - ``cdc_fifo`` RAM
     - ``distributed_ram.memory``, ``block_ram.slice[n].ram``
     - the shorter period for distributed RAM, none for block RAM
   * - either side
     - other side
     - ``cdc_fifo`` reset handshake
     - ``wr_handshake``, ``rd_handshake``
     - none (levels)

The rx snapshot is read on the rising edge of a synchronized level. The
snapshot and the acknowledge leave their rx flops on the same rx edge. The
first flop of ``snapshot_ack_sync`` cannot take the acknowledge before it
leaves, so the earliest core edge that takes it (E) comes after the launch.
The second flop rises at E + 11.111 ns, and ``snapshot_core`` takes the
snapshot at E + 22.222 ns. The snapshot therefore has two core periods from
its launch, less setup time and the skew between the two core flops,
however short the acknowledge's route is. One core period is the bound we
ask of the snapshot's route, which keeps a cycle in hand. The crossing check
sums it as 0.5 ns of clock to output and the routed delays. The counters and
``snapshot_core`` both sit in the upper shell, so the snapshot's route is
short. The snapshot then
stays as it is until the request has fallen and risen again on the rx side,
which takes three more synchronizer crossings, so it cannot change while the
core takes it. The frame buffer words are written at least a core cycle before
``filled`` toggles and read two or more tx cycles after, so the shorter
period (tx) is their bound. The same holds for the buffer tags.


Block boundaries
----------------

Every signal that leaves a shell block comes from a flop, and every signal
that enters one goes into a flop or the first flop of a synchronizer, with
at most one LUT on the whole path (*Interface of the fingerprint engine*,
"Internal unit ports"). The registers at each boundary are these. The result
port of the framer is in the engine's specification.

.. list-table::
   :header-rows: 1

   * - Block and port
     - Direction
     - Register
     - Logic between
   * - ``clock_reset``, every reset output
     - out
     - the second flop of the port's ``reset_stage``
     - none
   * - ``clock_reset.sdram_stop``
     - out
     - ``sdram_stop_stretch.active``
     - none
   * - ``clock_reset.core_pll_lock``
     - out
     - ``lock_sync``, last stage
     - none
   * - ``clock_reset.core_soft_reset[3:0]``
     - in
     - ``started`` of each soft-reset stretch, the toggles of the soft-reset
       pulses and the first flop of the sdram pulse's delay
     - at most one LUT (the core reset's mask)
   * - ``clock_reset.rx_link_loss``
     - in
     - ``link_loss_stretch.started``
     - none
   * - ``clock_reset.core_link_loss``
     - in
     - asynchronous set of ``rx_reset_sync``
     - the rx request's OR
   * - ``registers.force_hold_off``, ``lookup_enable``, ``soft_reset``
     - out
     - flops of the same names
     - none
   * - ``registers.ready``, ``sdram_ready``, ``rx_clock_active``,
       ``pll_lock``, ``link_epoch``, ``next_seq``, ``core_event``
     - in
     - the same names with ``_seen``
     - none
   * - ``registers.rx_event``
     - in
     - ``rx_counters.rx_event_seen``, on ``rx_clk``
     - none
   * - ``registers.rx_aligned``, ``rx_hold_off``
     - in
     - ``rx_level_sync``, first stage
     - none
   * - ``registers.rst``
     - in
     - asynchronous reset of the slave, the registers, the counters and the
       input registers
     - none
   * - ``result_framer.core_ready``
     - in
     - ``ready_core``
     - one LUT (the store's hold)
   * - ``result_framer.core_sdram_ready``, ``core_force_hold_off``,
       ``rx_aligned``, ``rx_hold_off``
     - in
     - ``status_sync``, first stage
     - none
   * - ``result_framer.core_epoch``
     - in
     - ``epoch_core``
     - none
   * - ``result_framer.core_result_sent``, ``core_result_resent``
     - out
     - the last stage and the edge flop of each ``cdc_pulse``
     - one LUT (the edge detector), and none on the registers' side
   * - ``result_framer.core_sent_decided``, ``core_sent_link``
     - out
     - flops of the same names
     - none
   * - ``result_framer.tx_byte``
     - out
     - the framer's byte register
     - none
   * - ``tx_phy.data``
     - in
     - the ODDRX2F cells
     - none
   * - ``tx_phy.rst``
     - in
     - the ODDRX2F cells' reset
     - none


Ports
-----

``clock_reset``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_25m``
     - in
     - oscillator
   * - ``core_clk``, ``sdram_clk``, ``sdram_clk_shifted``, ``tx_eclk``,
       ``tx_clk``
     - out
     - PLL outputs, the shifted SDRAM clock, the return link's edge clock
       and its divided clock
   * - ``rx_clk``
     - in
     - the receiver's divided clock
   * - ``core_soft_reset[3:0]``
     - in
     - one-cycle core pulses, bit 0 rx, 1 tx, 2 sdram, 3 core
   * - ``rx_link_loss``
     - in
     - rx pulse, starts a 512-cycle rx reset
   * - ``core_link_loss``
     - in
     - core level, holds rx in reset
   * - ``engine_rst``, ``hash_rst``, ``collector_rst``,
       ``receiver_core_rst``, ``registers_rst``, ``framer_core_rst``,
       ``sdram_core_rst``, ``sdram_rst``, ``sdram_cold_rst``,
       ``framer_tx_rst``, ``tx_phy_rst``, ``receiver_rx_rst``,
       ``receiver_rx_core_rst``
     - out
     - the reset stages' outputs, as in the reset plan
   * - ``sdram_stop``
     - out
     - core level, high for 32 cycles from two cycles after an sdram soft
       reset pulse, ahead of the sdram domain's reset
   * - ``core_pll_lock[2:0]``
     - out
     - lock of the core, SDRAM and tx PLLs (bits 2, 1, 0), synchronized to
       the core

Parameters: ``SDRAM_CLOCK_PHASE`` (153), ``POWER_ON_CYCLES`` (4,096),
``SOFT_RESET_CYCLES`` (512) and ``SDRAM_STOP_CYCLES`` (32).

``result_framer``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``res_valid``, ``res_ready``, ``res_data[383:0]``
     - in, out, in
     - core
     - each result from the engine, whole, with its tag
   * - ``res_stale``
     - in
     - core
     - the result offered went stale in the engine's result register,
       taken at the transfer
   * - ``core_epoch[7:0]``
     - in
     - core
     - link epoch
   * - ``core_ready``, ``core_sdram_ready``, ``core_force_hold_off``
     - in
     - core
     - status levels
   * - ``rx_aligned``, ``rx_hold_off``
     - in
     - rx
     - status levels
   * - ``core_result_sent``, ``core_result_resent``
     - out
     - core
     - one-cycle event pulses
   * - ``core_sent_decided``, ``core_sent_link``
     - out
     - core
     - one-cycle report on a result with ``report`` set, made at its
       buffer's give-back, to the engine
   * - ``tx_byte[7:0]``
     - out
     - tx
     - the byte for ``tx_phy``, zero between frames and in reset

Parameters: ``STORE_LOG2`` (6, 64 slots) and ``PHY_LATENCY`` (4).

``tx_phy``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``eclk``, ``rst``
     - in
     - ``tx_clk``, ``tx_eclk`` and ``tx_phy_rst``
   * - ``data[7:0]``
     - in
     - one byte a ``tx_clk`` cycle
   * - ``pin_clk``, ``pin_data[1:0]``
     - out
     - straight to the LVDS output pins

``spi_regs``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - pins
     - SPI from the management controller
   * - ``spi_miso``, ``spi_miso_oe``
     - out
     - core
     - read data and its output enable
   * - ``force_hold_off``, ``lookup_enable``
     - out
     - core
     - ``CONTROL`` bits 0 and 1
   * - ``soft_reset[3:0]``
     - out
     - core
     - one-cycle pulses from a ``SOFT_RESET`` write
   * - ``rx_aligned``, ``rx_hold_off``, ``rx_event[20:0]``
     - in
     - rx
     - status levels and event pulses
   * - ``ready``, ``sdram_ready``, ``rx_clock_active``, ``pll_lock[2:0]``,
       ``link_epoch[7:0]``, ``next_seq[31:0]``, ``core_event[20:0]``
     - in
     - core
     - status, ``NEXT_SEQ`` and event pulses

Parameter: ``ID``, the value of register 0x00.


Checks
------

The shell's behaviour at its ports is checked at the top level. These are the
properties a testbench needs, beyond the formats of the interface
specification:

- After any reset of either side of a ``cdc_fifo``, no entry written before
  the reset is read once both sides have seen it, entries never repeat or
  come out of order, and an entry written after both sides left hold is never
  lost.
- Every result the engine hands over reaches the return link in order. After
  a tx reset, a repeat is allowed only for the last result before the reset,
  and no result is skipped. Four result frames at most follow each other
  without a status frame. A result frame with a bad CRC appears only where a
  core or tx reset cut it.
- ``core_result_sent`` counts every result frame given back, and no more than
  the frames that reached the pins. ``core_result_resent`` counts at least
  every repeat the host sees.
- With results always waiting and no reset, results keep leaving, at least
  one every 56 tx cycles on average.
- Every status frame sent while ``ready`` is clear has ``hold_off`` set, and
  so does ``STATUS``.
- A ``cdc_fifo`` side takes no write and gives no entry in the cycle in which
  it leaves hold, and when the write side leaves hold its binary copy of the
  read pointer is already zero.
- A write whose transfer is cut, or during which a core reset falls, changes
  no register. rx events on consecutive rx cycles are all counted.
- Every stage's output is high whenever its domain reset is high, and falls
  on the second edge of the domain's clock after the domain reset falls.
- ``sdram_stop`` rises two core cycles after a ``SOFT_RESET`` pulse of the
  sdram domain, and the sdram domain's reset rises no sooner than five core
  cycles after ``sdram_stop``.
- A ``SOFT_RESET`` write resets every domain whose bit it sets, whatever
  other bits it sets, so ``0xC`` to ``0xF`` reset the sdram domain as well as
  the core.
