SDRAM controller
================

The SDRAM controller (``sdram_ctrl``) keeps the hot index in two x16 SDR
SDRAMs of 512 Mbit that run in lockstep as one 32-bit bus at 125 MHz. The
engine hands it fill, write-back and clear commands in the core domain. The
controller carries them out in the sdram domain, in the order given, and
sends back fill words and responses. The bucket layout and the core-side
ports are those of *Interface of the fingerprint engine*, sections "SDRAM
layout" and "SDRAM controller (core side)".

The unit has three parts:

- ``sdram_ctrl`` holds the core side and the two crossings.
- ``sdram_sequencer`` issues the SDRAM commands.
- ``sdram_phy`` holds the I/O registers and the clock forwarding.

Every SDRAM command goes through one fabric register and then an I/O
register, so the pins change two ``sdram_clk`` cycles after the sequencer
decides.

The sequencer decides each command from flops at most a few LUTs away,
because at a third over 125 MHz its region leaves little time for routing.
Its state is one-hot, and each timing counter has a flag that is set as the
counter reaches zero. tRCD has a counter of its own, so the ACTIVE decision
loads only the counters that start with an ACTIVE. The two-entry buffer in
front of it keeps, beside each entry, whether the entry is a command and
whether it covers a single bucket. A clear moves on to its next bucket in
the first cycle after the PRECHARGE, which tRP keeps free of ACTIVE (with a
tRP of one cycle the ACTIVE waits for it), so the bucket's wide enable comes
from one flop.
The address and bank pins follow the state rather than the command: the row
while idle, the mode register in its own state, and otherwise the column,
with A10 high outside a burst. They therefore change on cycles without a
command as well.


How a command runs
------------------

The mode register sets burst length one and CAS latency 3. Each word of a
bucket is its own READ or WRITE, issued on consecutive cycles in one open
row. A bucket never crosses a row, so a fill or write-back is one ACTIVE, 96
column commands and one PRECHARGE. With a burst length of one we can stop
after any word and carry on later from the same column. The sequencer uses
this for three things. It waits when write-back data is late, it lets a
refresh in, and it abandons an operation on a reset.

.. list-table:: Command sequences at 125 MHz, measured in simulation
   :header-rows: 1

   * - Operation
     - Sequence
     - Activate to activate
   * - Fill
     - ACTIVE, tRCD, 96 READ, PRECHARGE on the next cycle, tRP
     - 102 cycles
   * - Write-back, words already queued
     - ACTIVE, tRCD, 96 WRITE, tWR, PRECHARGE, tRP
     - 103 cycles
   * - Write-back, words arriving at one per core cycle
     - as above, with a NOP wherever the next word has not crossed yet
     - 136 to 137 cycles
   * - Clear of one bucket
     - ACTIVE, tRCD, 128 WRITE of zero (the whole 512-byte slot), tWR,
       PRECHARGE, tRP
     - 135 cycles
   * - Refresh
     - AUTO REFRESH (all banks are precharged between operations), tRFC
     - 9 cycles

Every PRECHARGE closes all banks (A10 high), and only one row is ever open.
A write-back is not activated until its first word is in the sequencer, so a
row is not held open for a write-back whose data has not started to come.

Read data comes back on the fourth ``sdram_clk`` edge after the READ leaves
its I/O register (parameter ``READ_LATENCY``, 4). A marker for each READ
travels down a pipeline of the same length. It meets its word at the input
register's output, and the pair goes into the up FIFO. Responses use the
same pipeline, entering at the PRECHARGE that ends their operation, so fill
done always follows the fill's last word.

The core side turns the up FIFO's entries into ``fill_valid`` words and
``rsp_valid`` pulses. It reads the FIFO on every cycle, because the engine
keeps room for every fill it has asked for.


Commands and order
------------------

One down FIFO carries commands and write-back words from the core side to
the sequencer. Bit 32 of an entry marks a command
(``{1, 7'b0, single, op, slot, 2'b0, bucket}``) and a clear bit 32 marks a
write-back word. The core side sets ``single`` for a fill, a write-back and a
clear of one bucket, so the sequencer does not compare the bucket count. The
core side takes a write-back command and then its 96 words before it takes
the next command. Because words and commands share one FIFO, the
sequencer always knows which words belong to which write-back. A data word
that arrives while no write-back is open is dropped. A command that arrives
in the middle of a write-back abandons it unacknowledged, because the words
ahead of it were lost in a reset.

The sequencer executes commands strictly in the order given. A fill that
follows a write-back of the same bucket reads the data just written.

The core side registers the engine's ports before it uses them. A command
or word taken at an edge sits in an input register for one cycle and moves
on, with the commands of a clear replay, into a queue of four entries in
front of the down FIFO. The queue pushes into the FIFO on a registered copy of
the FIFO's ready, which keeps two places spare for its cycle of lag.

``cmd_ready`` is high in a cycle only when all of the following held when it
was decided, at the edge before:

- ``sdram_ready`` is high in the same cycle
- the down FIFO's core half had room and was out of hold
- ``cmd_ready`` was low in the cycle before that edge
- no write-back's words are expected
- no clear is waiting to be sent again
- the queue has a free entry
- fewer than four fills are outstanding

So a command is taken at most every other cycle, and a command presented
while the controller has room waits at most one cycle. ``wb_ready`` is high while
``sdram_ready`` is high and a write-back's words are expected, and the queue
has room for one more word. After a cycle in which ``wb_ready`` was high it
also leaves room for the word that the edge may have brought, whether or not
one came, so it never depends on ``wb_valid``. Words are therefore taken one
a cycle while the queue drains, and a gap in the words can cost one cycle of
``wb_ready``. ``wb_ready`` falls after the 96th word. The limit of four fills
matches the engine's four miss slots. A fill counts as outstanding until its
``fill done`` or ``fill failed`` is sent, so ``cmd_ready`` can already be
high in the cycle of the response that brings the count below four.

``cmd_ready``, ``wb_ready`` and ``sdram_ready`` are flip-flop outputs, so the
engine's decisions on them start at a register and no ready depends on a
valid of the same cycle. Each ready is decided from the state that the edge
produces and from the ready itself, and never from a valid (*Interface of the
fingerprint engine*, "Internal unit ports"). ``cmd_ready`` and
``wb_ready`` are high only while ``sdram_ready`` is high. All three are cleared
asynchronously by ``core_rst``, so they fall in the same cycle as the reset
rises, and rise at the earliest in the second cycle after it ends. The unit
testbench compares both readies with the state on every cycle.

A clear of N buckets (``cmd_bucket`` = N - 1) writes zero to every word of
buckets 0 to N - 1 and then answers ``clear done`` once. A clear command that
arrives while a clear is still outstanding is merged with it, and keeps the
outstanding clear's count. An engine may therefore send its clear again after
an sdram reset, which the controller is replaying anyway, and still gets
exactly one ``clear done``.

The full clear after a core reset takes 2^18 x 135 cycles plus refreshes,
0.29 s. The testbench shortens it with ``CLEAR_BUCKETS``.


Refresh
-------

The part needs 8,192 refreshes in every 64 ms. We keep every gap between two
refreshes below 7.8125 us, because that also meets the rule for parts that
do not allow refreshes to be postponed.

A counter measures the time since the last refresh. From 800 cycles on
(``REFRESH_EARLY``), the sequencer refreshes at the next operation boundary
instead of starting an operation. Any operation starts before 800 cycles,
and lasts at most 137 cycles when nothing stalls, so it ends by 937 cycles.
A write-back that is still waiting for words at 960 cycles
(``REFRESH_LATE``) is cut at its next word. The sequencer closes the row,
refreshes, opens the row again and goes on from the same column.

The early and late flags are registered from the counter. After a refresh
issued while the late flag is set, the flag is still set in the next cycle,
and the counter, just restarted, does not count in that cycle. Both marks
then come a cycle later, at 801 and 961 cycles.

The latest refresh therefore comes 4 cycles after the 961-cycle mark. One
cycle leaves the burst and closes the row, because the last WRITE was at
least two cycles earlier and tWR is over, and tRP takes the other three.
That is 965 cycles, or 7.72 us, against the part's 7.8125 us. The simulation
measured the same worst gap with write-backs whose words stall across
successive deadlines (run record *Fill latency and refresh gaps of the SDRAM
controller*). The refresh share of the bus is 9 to 10 cycles in 800, about
1.2%.


Rates
-----

With every lookup missing, a chunk costs one fill and one write-back of 384
bytes each. That is 768 B x 146,484 chunks/s = 112.5 MB/s, against 350 MB/s
at the requirements' 70% efficiency.

From the table above, a miss holds the bus for the following time:

- at least 102 + 103 = 205 cycles (1.64 us), when the write-back's words are
  queued ahead
- 102 + 137 + 10 = 249 cycles (1.99 us) at most, when the words stream at
  the core clock and a refresh falls in between

At 146,484 misses a second that is 24% to 29% of the bus time. The bucket
words themselves take 192 of the 205 to 249 cycles, so the bus runs at 77%
to 94% efficiency, above the 70% assumed.

On an idle controller a fill's ``fill done`` reaches the engine 118 or 119
core cycles (1.31 to 1.32 us) after the cycle in which ``cmd_valid`` and
``cmd_ready`` are both high. The first READ leaves about 0.11 us after the
command, and its word reaches the engine about 0.14 us later, after the read
pipeline and the crossing back. The 96 words then follow at one per core
cycle (1.07 us), and ``fill done`` comes in the cycle after the last word. A
refresh that falls just before the ACTIVE adds up to about 0.07 us (run
record *Fill latency and refresh gaps of the SDRAM controller*).


Resets
------

The controller has three reset inputs, each from a reset stage of its own
(*Shell specification*, "Reset plan"). ``core_rst`` resets the core side and
the core halves of both crossing FIFOs. ``sdram_rst`` is the sdram domain's
reset, from power-on, PLL lock or the ``SOFT_RESET`` register.
``sdram_cold_rst`` is asserted only at power-on and while the sdram PLL is
unlocked, and ``sdram_rst`` must be asserted whenever it is. A soft reset must
last at least 4 ``sdram_clk`` cycles, so that the core side sees
``sdram_ready`` fall before the down FIFO's reset handshake can end.

The logic behind ``cmd_ready`` and ``wb_ready`` is the core side (its input
register, queue and fill and clear tracking), the core half of the down FIFO
and, through the FIFO, the sdram side. The core side is in reset while
``core_rst`` is high, and the readies fall with it. The sdram side is in
reset while ``sdram_rst`` is high, and the core side learns of it through
the sequencer's ready level (``ready_sync``) and the FIFOs' reset handshake,
two to three core cycles late. So that no ready is high while the sdram side
is in reset, the shell announces an sdram soft reset on ``sdram_stop`` before
it starts it. The controller registers the notice, and all three readies are
low from the second core cycle after ``sdram_stop`` rises. The sdram side's
reset starts at least three core cycles later (*Shell specification*, "Soft
resets"). The other sdram resets, at power-on and on a loss of the SDRAM PLL's
lock, come from a request that resets the core side too, at the same moment
and asynchronously. The readies then fall with ``core_rst``. A command taken
on a core edge that falls between the two assertions, a few nanoseconds
apart, is cleared from the core side with everything else, and the engine,
in the same reset, expects nothing of it.

After an sdram reset the readies stay low until the sequencer's ready rises
again, 31 ``sdram_clk`` cycles after the reset ends, and then for as long as
the down FIFO's core half is still in hold. ``sdram_stop`` stays high for 32
core cycles, long enough for the sequencer's low ready to have reached the
core side by then.

A core reset that starts while ``sdram_stop`` is high must outlast the
crossing of the sequencer's low ready. The reset clears the registered
notice but not the synchronized ready level, so a core reset of up to seven
core cycles that ends before the low ready has crossed lets ``sdram_ready``
rise for one cycle while the sdram side is in reset (run record *Fill
latency and refresh gaps of the SDRAM controller*, resets of one to eight
cycles). The shell's soft core reset lasts over 512 cycles. A shorter core
reset can only come from a brief loss of the core PLL's lock during an
announced sdram reset, which the design does not guard against.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the controller does
     - What the engine sees
   * - ``sdram_rst`` alone (soft reset)
     - The operation under way stops at its current word. The sequencer
       precharges once tRAS and tWR allow. The crossings empty, and the
       sequencer's command buffer and read pipeline clear. Initialization is
       not repeated, and the refresh timer keeps running. The sequencer
       refreshes at the usual times throughout the reset, so no row misses
       its deadline. ``sdram_ready`` stays low from the notice until 31
       cycles after the reset.
     - ``sdram_ready``, ``cmd_ready`` and ``wb_ready`` fall on the notice.
       Every fill still outstanding when the sdram side goes down is
       answered ``fill failed``, oldest first, one per cycle, after whatever
       words had already arrived. A fill that completes between the notice
       and the reset is answered ``fill done`` as usual, while
       ``sdram_ready`` is low. Outstanding write-backs get no response. A
       write-back whose words were still being taken ends when the sdram side
       goes down. Its remaining words are not taken, and the engine sends the
       write-back again whole once ``sdram_ready`` rises. A clear in
       progress is sent again from bucket zero once ``sdram_ready`` rises,
       and answered once. All fill failed responses come while
       ``sdram_ready`` is low, so an engine that fails its fills on the
       falling ready and ignores responses while it is low loses nothing.
   * - ``sdram_cold_rst`` (PLL lock lost, power-on)
     - CKE goes low and the command pins show INHIBIT. When the reset ends,
       the controller runs the whole initialization again: 100 us of NOP
       with CKE high, PRECHARGE ALL, two AUTO REFRESH and the mode register.
     - As for a soft reset, and the SDRAM contents are lost. In the shell a
       core reset comes with it and clears the index.
   * - ``core_rst``
     - The core side and the core halves of both crossings reset. The up
       FIFO is then not ready, so the sequencer abandons its operation and
       drops the commands it had buffered, and the refresh goes on. No fill
       word or response of the old core side reaches the new one.
     - All three readies fall as the reset rises. Nothing is outstanding
       after the reset. From the second cycle after it, ``sdram_ready``
       again follows the sequencer's ready level.

An sdram reset without notice, which the shell never makes but a testbench
can (``sdram_stop`` held low), reaches the readies four to five core cycles
after it starts. A command taken in those cycles, or in the cycle after the
core side sees the sdram side go down, which the input register delays by
one, is lost with the sdram side's state. A fill is answered ``fill failed``,
a write-back gets no response and a clear is sent again, as for the commands
before it.

A command can be presented in the first cycle after any of these resets
ends. It is accepted once ``cmd_ready`` rises.

After a soft reset, a write-back that was cut part way leaves its bucket
partly written. The engine issues it again (see *Interface of the
fingerprint engine*, "SDRAM controller (core side)"), so the bucket is
whole before anything reads it.


Crossings
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - From, to
     - What
     - Kind
   * - ``down_fifo``
     - core, sdram
     - commands and write-back words, 33 bits, 512 deep
     - ``cdc_fifo``, two EBRs
   * - ``up_fifo``
     - sdram, core
     - fill words and responses, 36 bits, 512 deep
     - ``cdc_fifo``, two EBRs
   * - ``ready_sync``
     - sdram, core
     - the sequencer's ready level
     - ``cdc_sync``

The core side pushes the down FIFO from its queue of four, on a registered
copy of the FIFO's ready. The copy keeps two places spare for its cycle of
lag. The sequencer reads the down FIFO into a two-entry ring whose ready
depends only on its count. It starts a fill only while the up FIFO is less
than half full (a registered test of the level's top bits), which leaves room
for 97 entries and the markers in flight. The up FIFO is therefore never
full, so a low ``wr_ready`` on it means that one of its sides is in reset.
The sequencer uses exactly that to abandon its work when the core side
resets.


Block boundary
--------------

Every port between the controller and another block starts or ends at a
register of the controller, with at most one LUT on the way (*Interface of
the fingerprint engine*, "Internal unit ports").

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Register in the controller
     - Logic between
   * - ``cmd_valid``, ``wb_valid``
     - in
     - ``command_valid_seen``, ``word_valid_seen``
     - none
   * - ``cmd_op``, ``cmd_slot``, ``cmd_bucket``, ``wb_data``
     - in
     - ``taken_op``, ``taken_slot``, ``taken_bucket``, ``taken_word``,
       loaded on every edge
     - none
   * - ``cmd_ready``, ``wb_ready``, ``sdram_ready``
     - out
     - flops of the same names
     - none
   * - ``fill_valid``, ``fill_data``, ``fill_slot``, ``fill_last``,
       ``rsp_valid``, ``rsp_kind``, ``rsp_slot``
     - out
     - flops of the same names
     - none
   * - ``sdram_stop``
     - in
     - ``stop_seen``
     - none
   * - ``core_rst``
     - in
     - asynchronous reset of the core side's control flops and of the core
       halves of both FIFOs
     - none
   * - ``sdram_rst``, ``sdram_cold_rst``
     - in
     - the sequencer's ``abort`` and ``ready_hold``, its and the PHY's
       synchronous resets, and the sdram halves of both FIFOs
     - at most one LUT (``rst || cold_rst``)

The data registers have no enable. They take the engine's fields on every
edge, and the taken flags say when the value is a command or a word.


Pins and I/O cells
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Register
   * - ``sdram_clk_pin[1:0]``
     - out
     - ODDRX1F on ``sdram_clk_shifted``, D0 = 1, D1 = 0
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``
     - out
     - I/O register on ``sdram_clk``
   * - ``sdram_dq[31:0]``
     - inout
     - I/O register for output and for input on ``sdram_clk``, drive
       enable from a fabric register
   * - ``sdram_dqm[3:0]``
     - out
     - fabric register, high until the mode register is set, then low

The I/O registers are ordinary flip-flops with the ``syn_useioff``
attribute. nextpnr packs such a register into the pin's IOLOGIC (SIOLOGIC on
the top banks) when it drives only the pad or is loaded only from it. All
registers of one pin must share clock, clock enable and set/reset. So the
I/O registers have no reset, and their initial values (CKE low, commands
INHIBIT) hold the bus idle until the first clock edge. Yosys keeps
``syn_useioff`` on the mapped register but drops ``ioff_dir``, and nextpnr
then tries every such register as an input register first. A register fed
straight from an input pin would be packed the wrong way. Ours all take their
input from fabric registers.

Two signals stay in the fabric:

- Yosys merges registers with the same input, so the four DQM registers and
  the 32 drive enables would become one register each, and a single register
  cannot sit in 32 I/O cells. The masks are constant after initialization,
  and the sequencer drives the bus from the cycle after ACTIVE until
  PRECHARGE in every write operation. The drive is on at least two cycles
  before the first WRITE and off at least six cycles before the next read
  data can arrive, so it needs no I/O register.
- A tristate register could only be packed through an instantiated ``BB``,
  because nextpnr puts an inverter between a ``$_TBUF_`` enable and the
  pad. The flow declares only Yosys's ``cells_bb.v`` primitives, which do not
  include ``BB``, and we do not need it.

The in-context check placed ``sdram_ctrl`` with a PLL on the pins of the
shared constraint file. All 54 I/O cells were packed: 20 command and
address, 32 data and the 2 clock ODDRX1F. The design routed at 126.2 to
146.1 MHz against 125 MHz on four seeds (nextpnr-ecp5 0.11.1).

Parameter ``OUT_OF_CONTEXT`` (default 0) replaces the ODDRX1F and the
tristate by plain logic. It exists for the out-of-context timing run only,
where nextpnr has no I/O cells.


Interface timing
----------------

The commands and the read data reach the SDRAM and return through these
paths:

- Commands and write data leave their I/O registers on the ``sdram_clk``
  edge.
- The SDRAM clock pins are driven from ``sdram_clk_shifted``, which lags
  ``sdram_clk`` by a phase ``phi``.
- Read data is caught by the input registers on the fourth ``sdram_clk``
  edge after the READ left, 32 ns later.

The FPGA figures come from the Project Trellis timing database for speed
grade 8, which nextpnr uses. Each range runs from the fastest to the slowest
corner. The board and SDRAM figures are assumed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Output register to pad (OREG CLK to IOLDO, LVCMOS33 PADDO to PAD)
     - 1.02 + 1.82 to 2.19 ns
     - timing database
   * - Clock ODDRX1F to pad
     - 0.74 + 1.82 to 2.19 ns
     - timing database
   * - Pad to input register (PAD to PADDI)
     - 0.92 to 0.97 ns
     - timing database
   * - Input register setup and hold (IREG)
     - 0.32 ns, 0.26 ns
     - timing database
   * - Skew between the two PLL outputs at the I/O cells
     - within 0.2 ns
     - assumed
   * - Skew between pad delays of two pins in one bank at one corner
     - within 0.1 ns
     - assumed
   * - Board flight, each way
     - 0.3 to 0.8 ns
     - assumed
   * - Board skew between clock and command traces
     - within 0.3 ns
     - assumed
   * - SDRAM tIS, tIH
     - 1.5 ns, 0.8 ns
     - assumed
   * - SDRAM tAC, tOH at CAS latency 3
     - 5.4 ns, 2.5 ns
     - assumed

**Command and write data.** A command pin and a clock pin go through the
same kind of pad at the same corner. Relative to the clock pin's edge at
``phi``, the command therefore changes after a difference ``d`` of
1.02 - 0.74 = 0.28 ns, give or take 0.1 (pads), 0.3 (board) and 0.2
(PLL outputs). So ``d`` lies between -0.32 and 0.88 ns. The SDRAM samples
the command one ``phi`` later, which needs:

- setup: ``phi`` - 0.88 >= 1.5, so ``phi`` >= 2.38 ns
- hold: 8 - ``phi`` - 0.32 >= 0.8, so ``phi`` <= 6.88 ns

**Read data.** The SDRAM's clock edge arrives ``phi`` + 2.66 to
``phi`` + 3.94 ns after the launch. That is 0.74 + 1.82 to 2.19 through the
pad, 0.3 to 0.8 of board, and the 0.2 of PLL skew. The word is valid at the
SDRAM from two clocks plus tAC after that edge to three clocks plus tOH
after it. At the input register it is valid:

- from ``phi`` + 3.94 + 16 + 5.4 + 0.8 + 0.97 = ``phi`` + 27.11 ns, at the
  slowest
- until ``phi`` + 2.66 + 24 + 2.5 + 0.3 + 0.92 = ``phi`` + 30.38 ns, at the
  fastest

Capture at 32 ns needs:

- setup: ``phi`` + 27.11 + 0.32 <= 32, so ``phi`` <= 4.57 ns
- hold: ``phi`` + 30.38 >= 32 + 0.26, so ``phi`` >= 1.88 ns

**Phase.** Both paths hold for ``phi`` from 2.38 to 4.57 ns. We take
3.4 ns (153 degrees), which is 2 1/8 periods of a 625 MHz VCO and so an
exact PLL setting (``SDRAM_CLOCK_PHASE`` of 153 in ``clock_reset``). The least margin is then 1.0 ns (command setup), and the
read path keeps 1.2 ns of setup and 1.5 ns of hold. A phase of 4.0 ns
(180 degrees) would still work with 0.6 ns of read setup.

A simulation without I/O and board delays does not see these windows. With
the phase at 3.4 ns and no delays, the model's read word is valid only from
25 to 30 ns after the launch, and the capture at 32 ns misses it. A
testbench must therefore delay the clock pins by about 3.3 ns and the
command pins by about 3.5 ns, and add about 1.5 ns to the model's tAC and
tOH for the return. With those delays the controller passes our own
simulation, and the model reports no setup or hold error.


Parameters
----------

The timing parameters are in ``sdram_clk`` cycles. They take the assumed
figures of a 512 Mbit x16 SDRAM of the 133 MHz, CAS latency 3 grade and
round each up to whole 8 ns cycles.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Assumed part figure
   * - ``CAS_LATENCY``
     - 3
     - CAS latency 3 at 125 MHz
   * - ``READ_LATENCY``
     - 4
     - from the timing budget above
   * - ``T_RCD``
     - 3
     - 20 ns
   * - ``T_RP``
     - 3
     - 20 ns
   * - ``T_RC``
     - 9
     - 66 ns
   * - ``T_RAS``
     - 6
     - 44 ns (at most 120 us, which the refresh cut bounds)
   * - ``T_RFC``
     - 9
     - 66 ns
   * - ``T_WR``
     - 2
     - 15 ns
   * - ``T_MRD``
     - 2
     - 2 clocks
   * - ``INIT_CYCLES``
     - 12,500
     - 100 us start-up wait
   * - ``REFRESH_EARLY``, ``REFRESH_LATE``
     - 800, 960
     - 8,192 rows in 64 ms, so 7.8125 us a refresh


Resources
---------

Yosys maps the unit, with both crossings and with ``OUT_OF_CONTEXT`` set, to
603 LUT4s, 91 carry cells, 17 distributed RAMs of 16 x 4, 853 flip-flops
and 4 DP16KD. That is about 840 LUTs in all, against the 1,500 LUTs and 4
RAMs estimated for the unit. Each crossing FIFO takes two DP16KD because it
reads through the blocks' output registers in the 18-bit shape (*Shell
specification*, "Crossing library"). In the design the two ODDRX1F are added.


Timing alone
------------

``make unit UNIT=sdram_ctrl_unit REGION=sdram UNIT_MHZ=167
UNIT_INSTANCE=sdram_controller`` places the unit out of context in its
floorplan region (X 18 to 97, Y 2 to 6), with its four EBRs on the
floorplan's sites in row 22, and sets 167 MHz on both ``sdram_clk`` and
``core_clk``. ``sdram_ctrl_unit`` is the controller with ``OUT_OF_CONTEXT``
set, whose I/O registers then carry ``syn_useioff = 0``. With the registered
engine ports and the flow's synthesis by block (run record *Out-of-context
timing of the SDRAM controller*, section on the registered engine ports), the
sdram side reaches 184.0, 201.1, 169.8 and 177.4 MHz on seeds 1 to 4, and the
core side 204.3, 208.3, 194.7 and 197.9 MHz. With the flow's earlier flat
synthesis the same RTL missed the sdram clock on seed 2 (157.3 MHz).

The worst paths are three to five LUT levels with 3.8 to 4.5 ns of routing:
the sequencer's ACTIVE decision into its timing counters' load on
``sdram_clk``, and the inputs of ``cmd_ready``, the queue's write and its
distributed RAM on ``core_clk``. Both FIFOs read through the block RAM's
output register. Without it the down FIFO's data took 4.26 ns in the RAM and
missed 167 MHz on every seed. In the full design the clocks are 125 and
90 MHz.


Verification
------------

We checked the controller against the project's SDRAM model, under
Verilator, with the delays above and the model's timing checks on. The run
covered:

- initialization and a clear
- 400 random fills and write-backs, some with write-back words stalled
- an sdram reset during fills, during a write-back and during a clear
- a core reset during a write-back
- a core reset with fills queued behind a write-back
- a clear sent again after an sdram reset cut it
- a write-back slow enough to be cut by five or six refreshes
- a cold reset during a fill, in a separate build with the start-up wait
  cut to 2,000 cycles, so that the model's refresh rule holds across the
  second initialization

It also measured every refresh gap. A separate short run in Icarus checked,
four-state, that no control output and no address with a command is unknown
once the resets are over. Each check was seen to fail on a deliberately
wrong setting:

- a read latency of 5
- a tRP of 1 cycle
- refresh thresholds of 1,000 and 1,010 cycles
- the buffered commands kept across a core reset
- a second clear not merged, which gave two ``clear done``
- operation registers that follow an empty buffer, which put unknown
  values on the address pins
- a cold reset that does not restart initialization

The full 100 us start-up wait was simulated at power-on only.

That testbench is a development check and is not part of the repository. The
project's unit and top-level testbenches are the committed checks.

The committed unit testbench runs the controller with the shell's clocks and
resets against the same models. Besides the clear, write-backs and fills and
an sdram reset during fills, it covers:

- an sdram reset in a write-back, once with a word offered all through the
  reset, which must not be taken while ``sdram_ready`` is low, and once with
  the words stopped as ``sdram_ready`` falls, each followed by the
  write-back sent again and a fill of its bucket
- a fill, a write-back and a clear taken in the cycle in which the core side
  sees the sdram side go down, after an sdram reset without notice (fill
  failed, no response, the clear done once)
- nine write-backs behind a clear of 64 buckets, so that ``wb_ready`` falls
  with the queue full, and a fifth fill held until a fill is done
- a core reset in a write-back, with a fill presented from the first cycle
  after the reset
- on every core cycle, ``cmd_ready`` and ``wb_ready`` against the conditions
  of "Commands and order", evaluated on the controller's state
- on every core cycle, no ready high in a core reset, nor in an announced
  sdram reset

The last check failed as it should on the controller before the notice,
whose ``wb_ready`` stayed high while it dropped the words of a write-back
cut by an sdram reset (450 cycles). The check before it failed as it should
with ``cmd_ready`` decided from the fill count before the cycle's push and
pop, which took a fifth fill, and with ``wb_ready`` low whenever the buffer
held a word.
