Link specification
==================

The receive link takes the 12 LVDS pairs and the forwarded clock from the
array controller and hands the lookup engine one request per sequence number,
in sequence order. On the way it trains the pairs, finds frames, checks their
CRCs, writes each payload into a staging buffer, sends a descriptor across to
the core clock, starts the hash lane that owns the buffer and collects the
digests in order. Formats and the unit ports that other units see are in the
interface specification (*Interface of the fingerprint engine*, "Receive link"
and "Internal unit ports"). This document explains how the receiver meets
them.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``rx_phy``
     - rx_eclk, rx
     - per pair a ``DELAYF`` and an ``IDDRX2F``, the forwarded clock through
       ``ECLKSYNCB`` and ``CLKDIVF`` (divide by 2) to make ``rx_clk``
   * - ``rx_align``
     - rx
     - eye search, bit alignment, word deskew, final check, ``aligned``
   * - ``deframer``
     - rx
     - idle words, frames, both CRCs, staging writes, descriptors, link-loss
       detection, receive events
   * - ``staging``
     - rx, core
     - eight lane RAMs of two buffers each, buffer dealing, hold-off
   * - ``cdc_fifo`` (descriptor FIFO)
     - rx, core
     - 32 descriptors of 114 bits
   * - ``link_monitor``
     - core
     - link epoch, forwarded-clock watch
   * - ``collector``
     - core
     - sequence check, lane starts, request queue, engine requests
   * - ``receive_logic``
     - rx, core
     - everything above except ``rx_phy``, so it can be timed alone
   * - ``receive_link``
     - all
     - ``rx_phy`` and ``receive_logic``, the unit that the top level
       instantiates

The CRC functions are in ``crc_pkg``, which the result framer shares. Both
CRCs are linear in register and data, so the wide updates are built as
constant matrices and applied as flat parities. The bytewise loop that
defines them would otherwise map to a chain about 14 LUTs deep.


Training
--------

The receiver trains whenever the rx domain leaves reset. While ``aligned`` is
clear the controller repeats the 16-word training block, so on every pair the
64-bit pattern ``1100`` followed by fifteen ``1010`` comes round every 16 rx
cycles. The pattern holds exactly one ``11``, and where that pair of bits
lands tells us both the bit phase and the word phase of a pair.

Eye search
~~~~~~~~~~

All twelve ``DELAYF`` cells are loaded to tap 0 and then stepped up together,
one tap (25 ps) at a time, over all 128 taps. At each tap we wait 16 cycles
for the delay to settle and then watch 64 cycles, four periods of the
pattern. A tap is good for a pair when the ``11`` appears exactly once in
each period, at the same cycle of the period and the same bit of the nibble.
That pair of numbers is the tap's signature. Sampling near a data edge gives
random bits, which either add ``11`` pairs or move the one there is, so both
a noisy tap and a tap that has slipped by a bit end a run of good taps.

For each pair we keep the longest run of consecutive good taps with one
signature and move the pair to the middle of it. The 128 taps cover 3.2 ns,
almost two bit times (1,667 ps), so every pair sees at least one whole eye.
For example, a pair whose data edges fall 0.73 ns after the clock edges, with
the sampling window of the model (120 ps either side of an edge), has good
taps 0 to 32 and 43 to 99 and settles at tap 71. A run that starts at tap 0
may be cut short by the end of the range, and its middle then lies closer to
the far edge of the eye than to the near one, which still leaves the sampling
point inside the eye. The search fails unless every pair has a run of at
least 8 taps.

Each tap takes 88 rx cycles (16 to settle, 64 to watch, two to count the
last hits and register the verdict, one to extend the run, one to compare it
with the best, four to step), so the sweep takes
128 x 88 x 6.667 ns = 75.1 us.

Bit and word alignment
~~~~~~~~~~~~~~~~~~~~~~

After centring, the receiver watches the pattern once more and reads, for
each pair, the bit of the nibble at which the ``11`` starts. A fabric shifter
then takes each pair's nibble from the last eight bits received, so that the
marker nibble ``1100`` falls on a nibble boundary. The ``IDDRX2F`` word
boundary, the divider phase and the ``ALIGNWD`` inputs are left alone,
because the shifter absorbs any of them.

The receiver then records the cycle of the period in which each pair shows
``1100``. The offsets from pair 0, taken modulo 16 into -8 to 7, give each
pair a delay of 0 to 7 whole words that brings all markers into one word. A
spread of more than seven words fails the search. Because the block repeats
every 16 words, a skew of nine words looks like a skew of minus seven. The
controller's skew must therefore stay within the seven words that the
interface allows.

Final check and failures
~~~~~~~~~~~~~~~~~~~~~~~~

The assembled words are checked for two training blocks: the marker word
exactly once every 16 words and the fill word everywhere else. Only then is
``aligned`` set. Any failed step starts the whole search again from tap 0.
From the end of the rx reset to ``aligned`` takes about 12,000 rx cycles
(80 us), of which centring, alignment and the check take about 5 us.

Training words that arrive while the receiver is aligned are ignored. There
is no tracking of the eye once aligned. The forwarded clock and the data come
from the same source, so a drift of the controller's clock moves both.


Frames
------

The deframer works on the assembled words three cycles after they leave the
aligner. The word enters through two registers, one for the word classes and
one for the CRC terms. In the next two cycles every word is classed as the
start word, a valid idle word or a training word, and the data part of each
CRC update is taken for it, first as parities of three 16-bit slices and then
combined. Only the register part of each update then sits in the CRC loop.
Taking the data part in one cycle left chains of eight LUTs, because the
mapper shares terms between the CRC-32C and CRC-16 trees.

The payload CRC is finished without a step of its own. The last body word is
stepped in full like every other, with its padding bytes masked out of the
data, so the register ends advanced over as many zero bytes as the word has
padding (two for a write frame of 4,096 bytes, four for a release frame).
Advancing over zero bytes is invertible, so the check compares that value
with the expected CRC, inverted and advanced over the same zero bytes, which
is registered from the header long before the end. For example, a write
frame's last word holds bytes 4,092 to 4,095 and two padding bytes, and the
check is ``step(crc, word & TAIL) == advance2(~expected)``.

.. list-table:: Frame pipeline (cycles of the word stream)
   :header-rows: 1

   * - Word
     - Work
   * - start word
     - enter the header
   * - header words 0 to 3
     - header fields and the CRC-32C of header bytes 0 to 19
   * - body word 0
     - header CRC and frame type checked, staging buffer requested
   * - body word 1
     - staging buffer taken, or the frame marked as an overrun, and a bad
       header turns to discarding
   * - body words 1 to the last
     - 64-bit staging words out of the gearbox, one cycle later
   * - word after the last body word
     - payload CRC compared (a start word may already arrive here)
   * - next word
     - descriptor registered
   * - next word
     - descriptor written, buffer kept or given back

The gearbox turns four 48-bit words into three 64-bit staging words. Only
the first ``PAYLOAD_BYTES / 8`` staging words are written (four for a release
frame), so the padding bytes never reach the RAM.

A header that fails its CRC or names a reserved type gives no length that can
be trusted. The deframer then skips up to one write body (``ceil(PAYLOAD_BYTES
/ 6)`` words) without counting any of it as link word errors, and stops early
at a start word from body word 1 on. The received header CRC is folded,
inverted, into the CRC term of the last header word, so that the check on body
word 0 is a zero test of eight nibble flags. Its verdict goes straight into
flops (the staging request, ``header_ok`` and the event), and the state turns
to discarding a word later, so that the test stays out of the state and index
logic. A start word inside a payload can begin a false header, which then
fails its CRC in turn. A frame that follows a bad header, a short release
frame included, is received as usual, because its start word ends the
skip.

Descriptors
~~~~~~~~~~~

A frame whose header is good always produces exactly one descriptor: write
or release with its lane and buffer, drop with reason ``crc`` (the buffer is
given back at once), or drop with reason ``overrun``.

Between frames, each valid idle word is compared with the number that the
last written descriptor implies (a frame's ``seq`` + 1, or a mark's
``seq``). That number is exactly the collector's expected number, because
the collector moves its number only on the descriptors that we write, in
the same way. It is therefore kept through an rx reset and cleared only
with the core.

.. list-table:: Idle words
   :header-rows: 1

   * - Idle number minus the last written one (modulo 2^32)
     - Action
   * - 0
     - nothing
   * - 1 to 1,024
     - mark descriptor
   * - otherwise
     - link word error, otherwise ignored
   * - anything, with no descriptor written since the core reset
     - mark descriptor, which sets the collector's base

Idle words never resync. A random word can pass the idle check during the
bad-word run of a dying link (33 values in 65,536, about one loss in 2,000),
and if it resynced the collector, the frame cut by the loss would get no
result. Only a frame header can move the expected number by more than
1,024. Out-of-range idle words count as link word errors but neither extend
nor end the run of 33, because a controller that resyncs on purpose
announces its new number with idle words until the frame goes out. Such a
controller therefore adds one link word error per idle word.

The idle test takes two cycles. The first registers the top 22 bits of the
distance less one (``idle_offset``, zero for a gap of 1 to 1,024) and an
equality flag, both against the registered number only, and the second takes
the verdict. A descriptor offered in either cycle, or registered in the
second and offered in the next, moves that number before the idle word's own
mark could be written, so the idle word is passed over and a later one
decides. Idle words repeat until the next frame, so the only cost is a mark
that comes up to three words later, and a frame header reports any gap
itself. If the FIFO refuses an offered mark, its number is not recorded and
a later idle word makes the mark again.

The descriptor FIFO takes 32 descriptors. When it is full the descriptor is
dropped, and with it the frame's buffer. The frame then shows up as a gap at
the next header or idle word and gets its ``lost`` result, so every sequence
number still gets exactly one result. A mark that is dropped is sent again at
the next idle word, because the number it carried was not recorded.

Errors and loss of the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between frames, a word that is neither a valid idle word, a start word nor a
training word is a link word error. A run of 33 of them without a good word
in between raises ``rx_link_loss``, which the shell turns into an rx reset of
512 rx cycles. A start word or a valid idle word that is not out of range
ends the run. Training words, like valid idle words out of range, neither add
to the run nor end it. The run covers 220 ns of a dead link, and a frame in
flight delays it by at most one frame (4.59 us). A forwarded clock that stops
is seen by ``link_monitor``, which watches a toggle that the rx clock flips
every four cycles. After 64 core cycles (711 ns) without a change it raises
``core_link_loss``, which holds the rx domain in reset until the clock moves
again.

A link that is damaged but not dead can pass the word test forever. For
example, a pair that flips one bit in every 20th word leaves 19 good idle
words between errors, while every frame fails its CRC. Four frames in a row
that fail their header CRC or their payload CRC, in any mix, therefore also
raise ``rx_link_loss``. A frame that passes both CRCs starts the count
again, and a frame with a reserved type and a good header CRC leaves it as
it is. When the fourth failure is a payload CRC, that frame still writes its
descriptor (drop, reason ``crc``) in the cycle in which the loss is raised,
well ahead of the rx reset that follows. At the controller's spacing the
four frames take 27.3 us.

.. list-table:: Receive events (rx domain, one pulse each)
   :header-rows: 1

   * - Bit of ``rx_events``
     - Event
     - Counter
   * - 0
     - header CRC or type error
     - header errors
   * - 1
     - payload CRC error of a frame that had a buffer
     - payload CRC errors
   * - 2
     - overrun
     - overruns
   * - 3
     - link word error, including an out-of-range idle word
     - link word errors
   * - 4
     - ``aligned`` set
     - retrains completed


Staging
-------

Each of the eight lanes has one RAM of 1,024 x 64 bits (four ``DP16KD`` in
1,024 x 18 mode), written on the rx clock and read on the core clock. Bit 9
of the address selects the buffer.

The read port returns a word two core cycles after its address, because
each block drives ``rd_data`` from its output register (``REGMODE_B`` of
``OUTREG``), and the lane drives ``rd_addr`` from a flop. Without the output
register a ``DP16KD`` drives its data about 4.1 ns after the clock, and one
core cycle would have had to hold that, two wires between EBR rows 70 and 82
and the hash region, and the lane's logic. Yosys never maps the output
register, so the 32 blocks are instantiated (``lane[l].slice[b].ram``) in the
true dual-port 18-bit shape of the crossing FIFO. Simulation of the RTL uses
a behavioural RAM with the same two read stages.

Frames are dealt to the lanes in turn. The lane whose turn it is gives its
free buffer (buffer 0 if both are free), and the turn moves on. If that lane
has no free buffer the frame is an overrun and the turn stays, so the next
frame tries the same lane again. Release frames take a buffer like write
frames. The grant is registered from the busy flags as they will be in the
request's cycle, so a buffer given back in the cycle before the request is
seen. To keep the toggles and the lane select apart, each lane's free state
is registered a cycle ahead (``lane_free``), from the busy flags and the
toggle changes still on their way in, and only the lane whose turn it is
is selected before the grant register. A grant or an abort moves the busy
flags in between without showing in ``lane_free`` for two cycles, which is
harmless because the next request is at least a header away.

The busy flags live on the rx side. A buffer is given back by the core side
flipping that buffer's toggle, either when its hash lane pulses
``free_valid`` or when the collector drops a descriptor of an older epoch.
A lane's ``free_valid`` comes from the hash region, so it is registered
per buffer before it reaches the toggle, which gives the buffer back one core
cycle later than the pulse. Each toggle crosses through its own ``cdc_sync``, and the rx side clears a
busy flag when it sees the toggle change. The allocation state and the
toggles are reset only with the core. An rx reset only gives back the buffer
of a frame that was open when it came.

Hold-off
~~~~~~~~

``rx_hold_off`` is set while fewer than four of the 16 buffers are free. The
status byte ORs in ``force_hold_off`` and a clear ``ready`` (shell
specification, "Frames"). It leaves within 206 tx cycles (four result frames
and a status frame, 1.37 us), and the controller is assumed to stop starting
frames within 10 us of seeing it. In those 11.4 us at most two more frames
start at line rate, against three free buffers, so one buffer is spare.

That holds because the controller paces release frames like write frames. A
release holds its buffer until its lane has finished the chunks started
before it, and the dealing stays on a lane whose buffers are both busy, so a
burst of unpaced releases would make a later paced write overrun although
``hold_off`` was obeyed. A frame that overruns is answered ``unresolved``
(``overrun``), and a release answered that way is sent again.


Collector
---------

The collector takes one descriptor at a time into an intake register, and
works out the distance of its number from the expected one on the way in.
The expected number moves in the cycle after a descriptor is consumed, from
registered copies of its fields, so the consume decision ends in a few flops
and not in the 32 enables of the expected number. The register stays closed
for that cycle, and the collector can take a new descriptor every three core
cycles. The epoch test on the held
descriptor is registered, so for one cycle after a link loss a descriptor of
the old epoch can still start a lane. The step marks its queue entry ("Step
marks" below) and the engine answers it ``link`` all the same.

Sequence check
~~~~~~~~~~~~~~

The first descriptor after a core reset sets the expected number. For each
later descriptor, with ``d`` its number minus the expected one modulo 2^32:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Mark
     - Frame (write, release or drop)
   * - 0
     - nothing
     - the frame's request
   * - 1 to 1,024
     - a gap request for the ``d`` numbers from the expected one
     - the gap request, then the frame's request
   * - otherwise
     - ignored
     - resync, the frame's request with ``resync`` set

The expected number becomes the mark's number, or the frame's number plus
one. The deframer sends no out-of-range mark, and the collector ignores one
all the same, so that only frames resync. The lost-number
counter gets one event a cycle from a backlog, so a gap of 1,024 numbers
takes 1,024 core cycles to count, far less than the time between gaps.

Requests
~~~~~~~~

A descriptor is of an older epoch if its epoch is not the current one, or
if a step came while it waited in the descriptor FIFO or the intake register
("Step marks" below).

.. list-table:: Descriptor to request
   :header-rows: 1

   * - Descriptor
     - Epoch
     - Request
   * - write or release
     - current
     - the lane is started, and the request waits for the lane's digest
       (``fp_valid`` set)
   * - write or release
     - older
     - immediate, reason ``link``, and the buffer is given back without
       hashing
   * - drop
     - current
     - immediate with the drop's reason
   * - drop
     - older
     - immediate, reason ``link``

A started lane and every request, hashed or not, take one entry in a 32-entry
queue in sequence order. A hashed entry keeps its lane and buffer. The two
oldest entries are prefetched into registers. An entry that needs no digest
is loaded into the request register as soon as that register is empty. A
hashed entry at the head first fetches its digest over the digest link. The
register loads only while it is empty, so the collector offers the engine at
most one request every two core cycles, faster than its intake. The
request fields follow the oldest entry while the register is empty, so their
enable is a flop and ``req_ready`` reaches none of them. A full queue stops
the intake, and the descriptor FIFO then fills.

A start goes into a register of its lane, which drives ``start_valid``, and
the descriptor is consumed in the same cycle. The lane sees the start one
core cycle after the descriptor is consumed and takes it when its
``start_ready`` flop is high. A second start for a lane whose register is
still full holds the intake, which only delays younger descriptors. A hashed
request keeps the epoch of its descriptor. If the link is lost while it
waits, the step marks it, and the engine answers it ``link``.

Digest link
~~~~~~~~~~~

The collector grants a lane only for the entry at the head, only while the
request register is empty, and only when no other grant is outstanding. A
lane finishes its chunks in start order and the head is the oldest request,
so the granted lane's next digest is the one that the head needs. Digests
therefore arrive in sequence order without a reorder store, and a lane that
is slow holds up only the requests behind its own. The grant is a one-cycle
pulse on ``digest_grant[l]`` with the entry's buffer on
``digest_grant_buffer[l]``, and the lane answers with nine beats (interface
specification, "Hash region").

Each lane's beat enters a register of its own in the collector, so the link
has no logic between the lane's flops and the collector's. In the next cycle
the granted lane's register is picked. The header is compared with the
entry's lane and buffer, and the eight words are shifted into ``req_fp``
from the bottom, so that beat 1 ends in bits 255:224. The ninth beat loads
the request register, and the head moves on in the next cycle. A header that
does not match loads the request as immediate with reason ``digest``, a zero
fingerprint and ``fp_valid`` clear, and the eight words are ignored. Only a
fault can cause it, for example a lost start. The next request is handled as
usual. After a lost start the lane's next digest belongs to its other
buffer, so the one mismatch puts the lane back in step and its next grant
matches. The buffer of the lost chunk gets no ``free_valid``, though, and
the lane works with its other buffer alone until a core reset. A grant for a
lost chunk is answered only once the lane finishes a later chunk, so if no
later start reaches the lane, the head waits, and every request behind it,
until one does.

For a digest that is already finished when its entry reaches the head, the
steps are as follows, counted from the cycle in which the grant is decided:

.. list-table:: One digest on the link
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - grant decided
   * - 1
     - ``digest_grant[l]`` high
   * - 3
     - beat 0 (header) leaves the lane
   * - 4, 5
     - beat 0 in the lane's register, then picked and checked
   * - 11
     - beat 8 leaves the lane
   * - 13
     - beat 8 shifted in, request register loads
   * - 14
     - ``req_valid`` high, taken if ``req_ready`` is high
   * - 15
     - next grant decided

Eight digests that are finished together therefore drain in 8 x 15 = 120
core cycles, 1.33 us at 90 MHz, when the engine takes every request in its
first cycle. Chunks at line rate come 413 core cycles apart, so the link is
busy for less than a third of that time. The usual write waits at the head
with its grant outstanding while the lane hashes. Its beat 0 then leaves in
the cycle after the digest is finished, and the request is valid 12 cycles
after the digest, against one cycle with the earlier 256-bit port. The 11
extra cycles (0.12 us) go into the latency budget.

Stalled result port
~~~~~~~~~~~~~~~~~~~

Take chunks n to n + 7 with n in lane 3, so that lanes 3 to 7 and 0 to 2
hold them, and the result port stalled until every lane holds its digest
(design review W2). The engine stops taking requests, the request register
holds n - 1, and the head entry is n. No grant goes out while the register
is full, and every lane with a finished digest holds (the SHA-256 lane in
cycle 64 of its next chunk's first block, the BLAKE2s pipeline as a whole).
When the engine takes n - 1, the collector grants lane 3 and request n is
valid 14 cycles later. Lanes 4, 5 and so on follow in order, but the engine
sets the pace, not the link. Its reorder buffer was full, so it takes one
request for each result it retires. A result with a commit retires only
after its load, its transfer and the commit's token, because the result
register is not loaded again before the token is back, and the sequencer
also looks up each request it has taken (engine specification, "Commit at
retire" and "Throughput and latency"). In ``w2_digest_order`` on top A with
256-byte chunks (``tests/run.sh top`` on dbd8a24), where every request is a
duplicate, the grants after the stall came 34 cycles and then 48 to 49
cycles apart, so n to n + 7 reached the engine in about 340 core cycles
(3.8 us) rather than the 8 x 15 = 120 cycles of the link alone. With misses
the victim copies and installs come between the commits, and the drain is
slower still. The lanes hold for as long, and no result is lost. If the
digest of n is the last to finish, the other lanes hold until it is,
because no digest moves ahead of the head. That cannot deadlock, because a
lane's digest depends only on chunks that are older than every entry
waiting on it.

Handshakes with other blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between the collector and the hash region or the engine leaves
a flop and reaches a flop through one LUT at most, counting both sides.

.. list-table:: Collector ports to other blocks
   :header-rows: 1

   * - Signal
     - Driven from
     - Used in the collector by
   * - ``start_valid``, ``start_buffer``, ``start_pass``
     - a flop per lane
     -
   * - ``start_ready``
     - a flop of the lane
     - that lane's ``start_valid`` flop only, with the set term a kept net
   * - ``digest_grant``, ``digest_grant_buffer``
     - flops
     -
   * - ``digest_beat_valid``, ``digest_beat``
     - flops of the lane's digest sender
     - a register per lane, with no logic before it
   * - ``req_valid`` and the request fields
     - flops
     -
   * - ``req_ready``
     - the engine's flop
     - the flops of ``req_valid`` and of its 11 copies only


Link loss, epochs and resets
----------------------------

The link epoch is an 8-bit count in the core domain. ``link_monitor``
advances it on every rising edge of the rx reset, whatever caused it: link
loss, the forwarded clock stopping, or an rx soft reset. The rx reset that a
core reset brings is not counted, because the core leaves reset first and the
edge detector starts high. The rx side takes the epoch through ``cdc_sync``
and writes it into each descriptor. The epoch changes only while the rx
domain is in reset, and training takes 80 us before the first descriptor, so
the rx copy is always settled when it is used.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Effect on the receive link
   * - rx alone (link loss, lost clock, soft reset)
     - Training, deframer and events start again. A frame cut by the reset
       writes no descriptor, gives back its buffer and is reported ``lost``
       later. The descriptor FIFO, the staging allocation, the buffers still
       held by lanes and the deframer's last written number are kept. The
       epoch advances, so descriptors and requests of the old epoch, and
       every one on its way at the step, are answered ``link``.
   * - core (also resets rx)
     - Everything is cleared: epoch 0, no sequence base, all buffers free,
       both sides of the descriptor FIFO empty. The first descriptor
       afterwards sets the sequence base.
   * - tx or sdram alone
     - none

Step marks
~~~~~~~~~~

An 8-bit epoch comes back to its value after 256 steps, and a request can
wait in front of the engine that long, for example in the collector's queue
behind a gap of 1,000 numbers with the engine's reorder buffer full, while
the forwarded clock stops 256 times. So the collector does not rely on the
compare alone. It registers ``epoch`` and, in each cycle in which it differs
from its value a cycle before (a step), marks everything on its way to the
engine:

- the descriptor FIFO: the count ``stale_descriptors`` is loaded with the
  entries that the FIFO's read side holds (``rd_level``, RAM and read
  register) less one taken in that cycle, and each descriptor taken while
  it is not zero counts it down and is of an older epoch;
- the intake register: its registered epoch test is cleared by the step
  and stays clear until the next descriptor is taken;
- the queue: the count ``stale_entries`` is loaded with the entries after
  that cycle's push and pop, and each entry popped while it is not zero
  counts it down and is marked;
- the two head registers and the request register, whose marks
  (``head_stale``, ``next_stale``, ``req_stale``) are set and travel with
  the entry.

``req_stale`` goes to the engine with the request, which writes it into the
reorder buffer entry's own mark (engine specification, "Link loss"). Queue
and FIFO entries leave in order, so a count of the entries ahead at the step
names exactly the ones that were there. A gap request generated after the
step is not marked, and gap requests are answered ``lost`` either way.

A descriptor written just before the rx reset whose write pointer is still
in the synchronizer at the step is not in ``rd_level``. Its epoch is then
one behind the current one, so the compare catches it, and at any later step
it is counted. ``rd_level`` is exact only outside a reset of the FIFO and
its handshake, which come only with a core reset. A step can fall in that
window: a core reset releases the rx resets on one rx edge, and a forwarded
clock that stops just after it stops the write side's handshake too, while
the link monitor, which has seen the rx reset fall, raises it again 64 core
cycles later. ``rd_level`` then reads zero, which is the true count, because
both pointers are zero from the core reset until the handshake ends and
nothing can be written in between.

No port takes a transfer while the logic behind it is in reset. The
collector's ``desc_ready`` is low and it gives no grant during a core reset,
the descriptor FIFO holds both sides not ready until both have left reset,
and the deframer writes no descriptor while the rx domain is in reset. In the
first cycle after a reset every port works normally.


Retrain time
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Loss seen: bad-word run after at most one frame, four frames that
       fail a CRC, or forwarded clock quiet for 64 core cycles
     - up to 27.3 us
   * - rx reset (512 rx cycles) and status frame with ``aligned`` clear
     - 4.8 us
   * - Controller reacts and sends training (assumed)
     - up to 100 us
   * - One sweep wasted if training starts during it, then the search
     - up to 2 x 80 us
   * - Controller sees ``aligned`` and resumes frames (assumed)
     - up to 100 us
   * - Total
     - about 390 us against 1 ms


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer (instance)
     - Why it is safe
   * - rx
     - core
     - descriptors
     - ``cdc_fifo`` (``descriptor_fifo``)
     - Gray pointers, reset only with the core on both sides
   * - rx
     - core
     - staging payload
     - dual-clock RAM (``buffers.lane[l].slice[b].ram``)
     - the lane reads a buffer only after its descriptor has crossed
   * - core
     - rx
     - buffer given back
     - ``cdc_sync`` of 16 toggles (``buffers.toggle_sync``)
     - each toggle is one bit and changes once per use of its buffer
   * - core
     - rx
     - link epoch
     - ``cdc_sync`` (``epoch_sync``)
     - changes only while rx is in reset
   * - rx
     - core
     - rx reset state, clock activity toggle
     - ``cdc_sync`` (``monitor.rx_state_sync``)
     - single bits
   * - rx
     - core, tx
     - ``aligned``, ``hold_off``, ``rx_events``
     - in the register block and the result framer
     - levels, and events by snapshot

The staging RAM needs one bound. The last staging word of a frame is written
a cycle before its descriptor enters the FIFO, and the descriptor needs
two synchronizer stages and the FIFO's registered read in the core domain
before the collector can take it. The lane's first read therefore comes at
least 3 core cycles, 33.3 ns, after the last write, which no routed delay of
the write port comes near. The reuse of a buffer is the other way round: the
rx side writes it again only after its toggle has crossed, which is after the
lane's last read.


Ports
-----

.. list-table:: ``receive_link``
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``rx_clk_pin``, ``rx_data_pin[11:0]``
     - in
     - pins
     - forwarded clock and data pairs (true pins)
   * - ``rx_clk``
     - out
     - rx
     - the 150 MHz receive clock from ``CLKDIVF``
   * - ``rx_rst``
     - in
     - rx
     - rx reset (link loss, lost clock, soft reset, core reset)
   * - ``rx_core_rst``
     - in
     - rx
     - the core reset, synchronized to ``rx_clk``
   * - ``rx_aligned``, ``rx_hold_off``
     - out
     - rx
     - status levels
   * - ``rx_link_loss``
     - out
     - rx
     - a run of bad words, held until the rx reset
   * - ``rx_events[4:0]``
     - out
     - rx
     - receive event pulses (table above)
   * - ``core_clk``, ``core_rst``
     - in
     - core
     -
   * - ``core_link_loss``
     - out
     - core
     - the forwarded clock has stopped; holds rx in reset
   * - ``rx_clock_active``
     - out
     - core
     - the forwarded clock is running (``STATUS`` bit 4)
   * - ``epoch[7:0]``
     - out
     - core
     - current link epoch (engine, ``STATUS`` bits 15:8)
   * - ``next_seq[31:0]``
     - out
     - core
     - the expected sequence number (``NEXT_SEQ``)
   * - ``frame_accepted``, ``lost_event``, ``resync_event``,
       ``link_loss_event``
     - out
     - core
     - counter pulses (frames accepted, lost numbers, resyncs, link losses)
   * - hash region ports
     - in, out
     - core
     - as in the interface specification, "Hash region"
   * - ``req_*``
     - out, in
     - core
     - as in the interface specification, "Engine request"

Every receive-side port that leaves ``receive_link`` for another block is
driven straight from a flop. Both resets go straight into the asynchronous
resets of the aligner's, the deframer's and the monitor's flops, and staging
takes ``rx_rst`` as a level (section "Staging"). The receiver has no reset
synchronizer of its own, because each reset comes from its own reset stage
at the edge of the lower shell.

.. list-table:: Receive-side registers at the block boundary
   :header-rows: 1

   * - Port
     - Driven from
     - Taken by
   * - ``rx_aligned``
     - ``align.aligned``
     - register block and result framer, through their synchronizers
   * - ``rx_hold_off``
     - ``buffers.hold_off``
     - register block and result framer, through their synchronizers
   * - ``rx_link_loss``
     - ``frames.link_failed``
     - clock and reset block (link-loss stretcher, rx clock)
   * - ``rx_events[3:0]``
     - ``frames.events``
     - register block (rx counters)
   * - ``rx_events[4]``
     - ``retrain_done``, a pulse a cycle after ``aligned`` rises
     - register block (rx counters)
   * - ``core_link_loss``, ``rx_clock_active``
     - ``monitor.clock_lost``, ``monitor.clock_active``
     - clock and reset block, register block
   * - ``epoch``, ``link_loss_event``
     - ``monitor.epoch``, ``monitor.loss_event``
     - engine and register block
   * - ``rx_rst``
     - reset stage
     - asynchronous resets of the aligner and the deframer, the staging
       write enables and allocation as a level, the first flop of
       ``monitor.rx_state_sync``
   * - ``rx_core_rst``
     - reset stage
     - asynchronous resets of the deframer's last written number, the
       descriptor FIFO's write side and the staging allocation


Timing and size
---------------

``receive_logic`` is timed alone out of context at 200 MHz on the rx clock
and 120 MHz on the core clock, a third above 150 and 90 MHz. The run records
of the receive link's out-of-context timing and of the receive logic at
200 MHz give the figures and the fixes that led to them. ``rx_phy`` holds
only I/O cells and clock cells and is placed with the pins in the full build.

The rx side is placed in the lower shell with the staging RAMs on their
floorplan sites and the collector in its own band, as in the full
floorplan. It reached 184.67, 198.69 and 178.86 MHz on seeds 1 to 3, against
165.95, 161.47 and 171.47 MHz with the same placement before that record's
changes, and does not meet its 200 MHz target. The worst paths left are the
header CRC step with its restart, the early CRC terms and the early step of
the last header word, one to three LUTs with 1.8 to 3.5 ns of routing on
their first net in the crowded lower shell. The rx logic keeps the following
structure for timing:

- Every output bit of a CRC register step is a module of its own until after
  mapping (``crc32c_step_bit``), three LUTs deep with its restart in the
  last. The two frame-end steps read copies of the body CRC of their own,
  and the body restart and the early header step take their enables from
  copies set a cycle ahead.
- The descriptor is registered before the FIFO, and the FIFO writes its RAM
  at the write pointer whenever it is ready, so no RAM write enable depends
  on the deframer's decisions.
- The aligner's states load their waits from the state alone and leave on
  flops. Its per-pair steps act from copies of their own, a cycle after
  their state: the run is extended a cycle after ``RECORD`` and compared
  with the best two cycles after ``BEST`` (``CENTER_LOAD`` waits five cycles
  for the eye test), the skew step waits a cycle for registered offsets,
  the final check waits three cycles, and the delay controls leave from
  flops. The word leaves a cycle after the training hits of the same bits.
- Each lane's staging RAMs take their write address and data from register
  copies of their own.

With the digest link and the expected number moved a cycle after the
consume, the core side reached 132.29, 129.50 and 151.95 MHz on seeds 1 to 3
against 120 MHz with no region, limited by the intake's gap flag and the
head registers (run record *Digest link and registered ports of the hash
region and collector*, on the rx logic before the record of the receive
logic at 200 MHz). Before, with the 256-bit digest port, it reached 99.7 to
138.1 MHz (run record "Core-clock handshakes between blocks").

The receive logic maps to about 4,970 LUT4, 5,660 flip-flops, 367 carry
cells, 120 distributed RAM cells and 32 ``DP16KD`` in the last run of the
record of the receive logic at 200 MHz, against 4,060 LUT4 and 4,130
flip-flops before it. The flip-flops added are the staging write copies
(about 520 more) and the CRC and control copies. In the receive link's own
run, synthesized alone, the aligner took about 1,300 LUTs (most of them the
per-pair run tracking), the deframer about 1,600 and the staging control
about 150. The collector's 256-bit digest multiplexer of about 700 LUTs is
gone with the digest link, and the collector holds a register of 33 bits
for each lane's beat instead.
