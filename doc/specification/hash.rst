Hash specification
==================

The hash region holds eight lanes, one behind each staging lane. A lane reads
a chunk from one of its two staging buffers, fingerprints it and holds the
256-bit digest until its digest sender has sent it to the collector. For a
release frame it copies the fingerprint out of the buffer instead of
hashing. Variant A's lane computes
SHA-256 (FIPS 180-4) and variant B's lane BLAKE2s-256 (RFC 7693). Both have
the ports of the hash region in the interface specification (*Interface of
the fingerprint engine*, "Hash region"), so the rest of the design cannot
tell them apart except by their timing.

Each variant has its own file defining the module ``hash_region``
(``rtl/hash/hash_region_a.sv`` and ``rtl/hash/hash_region_b.sv``), and a
build reads exactly one of them. Both put the same digest sender
(``digest_sender``) beside each lane, so the region's ports and the digest
link are the same in both images. Both take the parameter ``PAYLOAD_BYTES``
(a multiple of 64 from 64 to 4,096, default 4,096), which short test frames
lower.


Digest sender
-------------

Each lane has a digest sender, the same module in both variants, which
answers the collector's grants on the lane's digest link (interface
specification, "Hash region"). A grant is registered together with its
buffer. Once the lane offers a finished digest (``digest_valid``), the
sender sends the header with the lane's number and the digest's buffer
(``digest_buffer``), then the eight words. It takes them from the top 64
bits of the lane's digest register, which shifts up by 64 bits on the
sender's ``digest_shift`` after every second word, through the path that a
release already uses to shift the fingerprint in. The sender raises
``digest_ready`` for one cycle while it loads the last word, so the lane
clears ``digest_valid`` as that word leaves. The digest register is not read again by the lane after
the digest is finished, so the shifting costs nothing but the enables.

Every grant is answered. If the finished digest belongs to the other buffer
than the one granted, the sender sends the header with the buffer it holds
and eight zero words, does not shift, and leaves the digest in the lane for
a later grant. The collector sees the mismatch in the header. Neither lane
can produce it by itself, because both finish chunks in start order and
hold one digest at a time.

.. list-table:: Digest link timing, in core cycles
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``digest_grant`` high
     - beat 0 leaves, digest already finished
     - 2
   * - ``digest_valid`` rises, grant already outstanding
     - beat 0 leaves
     - 1
   * - beat 0
     - beat 8
     - 8
   * - beat 8
     - ``digest_valid`` low in the lane
     - 0

The sender and the lane are reset together, and the sender then drops a
grant it holds and ends any burst at once.


SHA-256 lane
------------

Block slots
~~~~~~~~~~~

The lane works in slots of 66 core cycles, one slot per 64-byte block: 64
rounds, a feed-forward cycle, in which the block's result is added into the
chaining value, and a load cycle, in which the next block's working state is
set up. A 4,096-byte chunk is 64 data blocks and one padding block, because
the message fills its last block and the ``0x80`` byte and the 64-bit length
need a block of their own.

Work on a block is spread over two slots. The message words enter the
schedule window in cycles 1 to 16 of the block's own slot, and the rounds run
from cycle 4 of that slot to cycle 1 of the next. The slot counter
``slot_cycle`` (``n`` below) belongs to the block whose words enter the
window. Their staging addresses go out three cycles ahead, from cycle 64 of
the slot before.

.. list-table:: One slot
   :header-rows: 1

   * - ``n``
     - Message side (block k)
     - Round side
   * - 0
     -
     - round 62 of block k - 1
   * - 1
     - W0 enters the schedule window
     - round 63 of block k - 1
   * - 2
     - W1
     - feed-forward of block k - 1
   * - 3
     - W2
     - load of block k
   * - 4 to 16
     - W3 to W15
     - rounds 0 to 12 of block k
   * - 17 to 64
     - W16 to W63 computed into the window
     - rounds 13 to 60 of block k
   * - 65
     -
     - round 61 of block k

A new chunk can start in the slot right after the previous chunk's padding
block, so chunks follow each other with no gap.

Message words
~~~~~~~~~~~~~

The lane reads its buffer through the staging read port, which returns a
word two core cycles after its address. The lane drives the address from a
register (``rd_addr``), and the word comes from the block RAM's output
register, so both long wires between the staging RAMs (EBR rows 70 and 82,
left of column 38) and a lane up to 85 columns away start at a flop. A word
therefore reaches the lane's logic three cycles after its address is
decided. The lane decides the first address of a block in cycle 64 of the
slot before, and so it moves on to the next block, or to a queued chunk, in
cycle 63 instead of at the end of the slot. The word then goes through one
LUT, the half select, into a register of its own. The window's newest word
is kept in two registers, that one and one for a computed or padding word,
and a flop chosen with them picks between the two where the word is read
(the ``K + W`` adder and the shift into the window). So the path from the
staging RAM's output register has one LUT, as every port between blocks
must, and no cycle is added. We tried a register for the word at the lane's
input as well. It made
variant B's region slower and harder to route, and variant A's no faster
(section "Staging read port registered" of the run records *Out-of-context
runs of the SHA-256 lane and the variant A hash region* and *Out-of-context
runs of the BLAKE2s lane and the variant B hash region*). The output
register already starts the long wire at a flop, so it is not used.

Each 64-bit word holds two message words, the high half first. The address
changes every other cycle and is held for two, so that the word read with it
comes back twice. The high half is taken in the first of the two cycles and
the low half in the second, and no word-wide holding register is needed.

The padding block is not read. Its words come from a small table: ``W0`` is
``0x80000000``, ``W14`` and ``W15`` hold the message length in bits
(``PAYLOAD_BYTES x 8``), and the rest are zero.

The schedule window is a shift register of 15 words. From ``n = 17`` the new
word is ``sigma1(W[t-2]) + W[t-7] + sigma0(W[t-15]) + W[t-16]``. The last
three terms are already in the window a cycle earlier, so their sum is
registered then, and the cycle that needs the word adds only
``sigma1(W[t-2])`` to it. The padding word is registered a cycle ahead as
well, and ``K`` is looked up in two registered stages starting two cycles
ahead: the four quarters of the table by the index's low four bits, one LUT a
bit, and then the quarter. Both keep the slot counter's decode out of the
datapath.

Round
~~~~~

The round's feedback is the critical loop, so everything that does not
depend on the new ``a`` and ``e`` is computed ahead of it:

- ``K[t] + W[t]`` is registered two cycles before round ``t``.
- ``p_a = h + K[t] + W[t]`` and ``p_e = d + h + K[t] + W[t]`` are registered
  one cycle before round ``t``. The ``h`` and ``d`` of round ``t`` are the
  ``g`` and ``c`` of round ``t - 1``, which are already in registers then.

The round then adds five terms for ``a`` (``p_a``, ``Sigma1(e)``,
``Ch(e, f, g)``, ``Sigma0(a)``, ``Maj(a, b, c)``) and three for ``e``
(``p_e``, ``Sigma1(e)``, ``Ch(e, f, g)``). Each sum is reduced by 3:2
compressors to two terms and goes through one carry chain. The path for
``a`` is four LUT levels as written and a 32-bit carry chain. Synthesis maps
it to four or five levels, and the critical paths of the region runs in the
SHA-256 run record have five on three seeds of four. Nothing else lies in the
loop: no multiplexer, gate or reset logic sits between the carry chain and the
``a`` and ``e`` registers.

Feed-forward and load
~~~~~~~~~~~~~~~~~~~~~

In the feed-forward cycle (``n = 2``) each of the eight words has its own
adder, and the chaining value takes ``H + state``. In the same cycle ``a``,
``b``, ``d``, ``e``, ``f`` and ``g`` are cleared through their synchronous
reset, ``c`` and ``h`` take the new ``H3`` and ``H7``, and ``p_a`` and ``p_e``
take the new ``H0`` and ``H4``. In the load cycle (``n = 3``) the round
therefore returns ``p_a`` and ``p_e`` unchanged as the new ``a`` and ``e``:
with ``a``, ``b``, ``e`` and ``g`` at zero, every ``Sigma``, ``Ch`` and
``Maj`` term is zero whatever ``c`` and ``h`` hold. The other six words are
loaded from the chaining value, and ``p_a`` and ``p_e`` take the first round's
``H7 + K[0] + W[0]`` and ``H3 + H7 + K[0] + W[0]`` from ``h`` and ``c``. An
ordinary round also finds the next round's ``d`` in ``c``, so only ``h`` needs
a select on this path. This costs one cycle a block more than a single-cycle
feed-forward, and it keeps every multiplexer out of the round loop.

The first block of a chunk adds the constant initial value instead of the
chaining value, and loads the initial value as its state. This lets the
chaining value register hold the previous chunk's digest while the next
chunk's first block runs.

The feed-forward controls, the chaining-value select and the clock enable fan
out to all 256 state bits. Each word, or each byte for the select, has its own
registered copy of them, kept apart in synthesis. The clock enable is computed
a cycle ahead from the next values of the sequencing registers, and the slot
cycles it depends on are decoded into registers, so its copies come straight
from flip-flops and their input is two LUT levels deep. With one register for
all words, the routing of that one net took 2 to 4 ns of the cycle.

Chunks, digests and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~

``start_ready`` is a flop, high while the lane's one-entry start queue is
empty, so a lane accepts a second start while it hashes the first, and a third once the
second has begun. A start that is in the queue by cycle 63 of the running
chunk's padding block slot begins in the next slot, with no gap. A later one
waits until the lane has stopped after the padding block's feed-forward. An
idle lane begins a chunk in cycle 64 of an empty slot, so that the first
words are on their way when the chunk's own slot starts.

The digest is the chaining value itself, ``{H0, ..., H7}`` with ``H0`` in
bits 255:224, which is the fingerprint's bit order. ``digest_valid`` rises
the cycle after the padding block's feed-forward. The next chunk's first
block runs meanwhile, and its feed-forward, 66 cycles later, would overwrite
the chaining value. If the digest has not been sent by then, the whole lane
holds in cycle 64 of the first block's slot, four cycles before that
feed-forward, while ``digest_valid`` is high and ``digest_ready`` low. The
hold is decided one cycle ahead from registered signals and again in every
cycle of the hold, so the lane moves on in the cycle after it sees
``digest_ready``.
``digest_valid`` falls at the same edge, so a ``digest_ready`` pulse that
comes before cycle 64 leaves no hold at all, and one in the cycle in which
the hold is decided prevents it. A lane therefore never waits for a pulse
that has already passed. The staging reads do not stop with the lane,
so the hold has to fall where no word is on its way. In cycle 64 the block's
last word has arrived, and the address being held is the next block's first,
which is the word the lane takes three cycles after it moves on.

A release start (``start_pass``) waits until the lane is idle and its last
digest has been sent. The lane then reads buffer words 0 to 3 into the
chaining value and raises ``digest_valid`` without hashing.

``free_valid`` pulses once per start, after the lane has taken the last
word it reads from the buffer: 17 cycles into the slot of the last data
block of a chunk, or with ``digest_valid`` for a release.

Reset
~~~~~

``rst`` clears the start queue, the slot sequencing, ``digest_valid`` and the
pending release pulse, so a chunk in progress is dropped without a digest or
a ``free_valid``. The start queue's flag and ``start_ready`` take ``rst``
asynchronously, so ``start_ready`` is low from the moment ``rst`` rises, as
the port rule asks, and rises at the first edge after ``rst`` falls. The rest
is cleared on the first clock edge with ``rst`` high. The state,
message and chaining registers are not reset, because nothing reads them
before they are loaded.

Cycle counts
~~~~~~~~~~~~

With ``B = PAYLOAD_BYTES / 64`` data blocks, cycle counts are from the clock
edge at which an idle lane accepts a start.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles
     - 4,096 bytes
     - 256 bytes
   * - ``free_valid``
     - 66 B - 45
     - 4,179
     - 219
   * - ``digest_valid`` (hashed)
     - 66 (B + 1) + 7
     - 4,297
     - 337
   * - ``digest_valid`` and ``free_valid`` (release)
     - 9
     - 9
     - 9
   * - Digest to digest, chunks back to back
     - 66 (B + 1)
     - 4,290
     - 330

Rates
~~~~~

A chunk takes 65 x 66 = 4,290 cycles, 47.67 us at 90 MHz, and eight lanes
give 8 x 4,096 B / 47.67 us = 687 MB/s, 14.6% above the 600 MB/s needed.
These are the figures of the fingerprint engine specification. The lane
uses the two cycles of overhead a block that it budgets, no more.

A lane has 8 x 6.827 us = 54.61 us for each chunk at 600 MB/s, so it never
falls behind at the paced rate. Its start queue only matters for bursts and
for stalls of the digest side.

The pacing rule also caps a line-rate group at eight chunks, one per lane,
because chunk n + 8 starts at least 54.61 us after chunk n. A lane is then
idle again when its next chunk comes, and every chunk of a paced stream gets
the latency of the fingerprint engine specification ("Latency"). A
controller that sent longer groups at line rate would make each lane fall
4,290 - 8 x 413 = 986 cycles (10.96 us) further behind with every round of
eight, and every round would add as much to the latency. Three rounds
beyond the first would still stay under 100 us, and the fourth would not,
although ``rx_hold_off`` rises in the third round (link specification,
"Hold-off").


Size and timing
~~~~~~~~~~~~~~~

Placed and routed alone with the flow's settings, before the staging read
port was registered, one lane used 2,455 LUTs (carry cells included) and
1,405 flip-flops, against the fingerprint engine specification's estimate of
2,600 LUTs and about 1,100 flip-flops. The flip-flops above it are the copies
of the control registers, the two-stage lookup of ``K`` and the schedule's
registered partial sum. That lane reached 126 to 136 MHz on four seeds.

With the digest senders, the split newest window word and the registered
start queue, the eight lanes take 19,978 LUTs and 12,016 flip-flops in the
hash region and reach 117.83, 129.77, 113.73 and 108.33 MHz on seeds 1 to 4
against the 120 MHz target, so they meet it on seed 2 only. Seeds 1 and 3
fail in the round loop and seed 4 in the slot sequencing (run record *Digest link and registered ports of
the hash region and collector*). Before, the region reached 107.52 to
126.47 MHz on seeds 1 to 8 and 120 MHz on five of them (run record
*Out-of-context runs of the SHA-256 lane and the variant A hash region*).


BLAKE2s lane
------------

Pipeline
~~~~~~~~

The lane has four G units, one per column of the 16-word state ``v``, and
each G unit is split into two stages with one carry chain apiece:

- stage 1: ``a = a + b + m``, then ``d = (d ^ a) >>> 16`` in the first half
  of G or ``>>> 8`` in the second;
- stage 2: ``c = c + d``, then ``b = (b ^ c) >>> 12`` or ``>>> 7``.

A half of G goes through stage 1 and then stage 2, so a whole G takes four
cycles, a column or diagonal step four cycles, a round eight and the ten
rounds of a block 80. The lane keeps two chunks in flight, and they swap
stages every cycle: while one chunk is in stage 1 the other is in stage 2.
A chunk therefore keeps one phase of the pipeline, which we call its slot,
from entry to digest. With one chunk alone, every other cycle of each stage
is idle.

No path between registers goes through more than one carry chain, because
three things are done on the way between the stages rather than in them:

- ``a + m`` is added on the way into stage 1 (register ``s1_am``), so
  stage 1 adds only ``b`` to it. The message word comes from a register, not
  straight from the block RAM.
- ``d`` is held rotated by the amount of its next stage 1 (16 after a step,
  8 within one), so stage 1 computes ``d ^ (a >>> r)`` and the rotation is
  wiring.
- ``b`` is rotated on its way into stage 2, so stage 2 computes
  ``b ^ (c >>> r)`` in one LUT after the carry chain.

The ``c + d`` chain is followed by two LUTs on the way to ``b``, that XOR and
the select that moves row ``b`` (below). Every other chain is followed by one
LUT at most.

Rows of the state
~~~~~~~~~~~~~~~~~

A diagonal step needs unit ``u`` to hold ``(a[u], b[u+1], c[u+2], d[u+3])``
(indices modulo 4). Rather than turning the state into that order before a
diagonal step and back after it, every row moves by a fixed number of units
at some step ends, and never back. "Moves by n" means that unit ``u`` takes
the word that unit ``u + n`` held.

.. list-table::
   :header-rows: 1

   * - Row
     - Moves by
     - At the end of
     - Where
   * - ``a``
     - 2
     - a diagonal step
     - a select ahead of the ``a + m`` adder, on the way into stage 1
   * - ``b``
     - 1
     - every step
     - a select after stage 2, on the way into stage 1
   * - ``c``
     - 2
     - a column step
     - on the way into the next stage 2, its first use
   * - ``d``
     - 3
     - every step
     - on the way into stage 1, in the same select that picks its rotation

After a column step unit ``u`` holds ``(a[u], b[u+1], c[u+2], d[u+3])``, the
diagonal that BLAKE2s numbers ``4 + u``. After the diagonal step every row
has moved by two, so in the next round unit ``u`` holds column ``u + 2``.
In odd rounds unit ``u`` therefore computes G number ``u + 2`` (modulo 4),
or ``4 + (u + 2) mod 4`` on the diagonal, and its message words are chosen
to match. After ten rounds every row has moved by 20, a multiple of 4, so the
state is back in place for the feed-forward. Every state bit needs one 2:1
select for its move, and no step end turns the whole state.

We also tried moving ``b`` inside stage 2, with unit ``u`` computing the new
``b`` of unit ``u + 1`` from that unit's ``c``, which leaves one LUT after
the chain. It saved about 1,100 LUTs in the region, but the ``c`` outputs
then feed LUTs of the neighbouring unit straight after their carry chain,
and the router left some of those nets 4 to 8 ns long (run record for the
BLAKE2s lane and variant B). It is not used.

The stage controls (the load half, the half of G and the four row moves) fan
out to 32 to 128 state bits each, so each is registered in sixteen copies,
one per byte of each G unit. With one copy per G unit, single copies were
routed 5.4 and 7.3 ns to their selects.

Blocks, feed-forward and load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block takes 42 halves, 84 cycles: 40 halves of rounds, then a feed-forward
half and a load half. Both run through the same two stages as a round, with
their own selects in the stage registers. Every block of a chunk, the first
included, is set up the same way.

In the feed-forward half, stage 1 XORs the final state into the chaining
value, ``h[i] = h[i] ^ v[i] ^ v[i+8]`` (*The BLAKE2 Cryptographic Hash and
Message Authentication Code (MAC)*, section 3.2). The chaining value travels
with its chunk through both stages in its own registers (``s1_h`` and
``s2_h``). The message RAM returns a word of zeros for this half, so
``s1_am`` holds ``a`` alone. Stage 2 of the feed-forward half does no useful
work.

In the load half, stage 1 writes the next block's state in a form that
stage 2, run as an ordinary first half, turns into the real state. For unit
``u``:

.. list-table::
   :header-rows: 1

   * - Word
     - Written by stage 1
     - Returned by stage 2
   * - ``a``
     - ``h[u]``
     - ``h[u]`` (stage 2 does not touch ``a``)
   * - ``b``
     - ``h[4+u] ^ (IV[u] >>> 12)``
     - ``h[4+u]``
   * - ``c``
     - ``IV[u] - IV[4 + (u+1) mod 4]``
     - ``IV[u]``
   * - ``d``
     - ``IV[4 + (u+1) mod 4]``
     - ``IV[4+u]``, held rotated by 16, after its move by 3

On its way into stage 1 of round 0, ``d`` of unit 0 has the byte counter
``t = 64 (k + 1)`` of block ``k`` XORed into it, and ``d`` of unit 2 is
inverted on the last block, which gives ``v[12]`` and ``v[14]`` as section 3.2 of the same
document defines them. ``v[13]`` and ``v[15]`` stay as the IV, because ``t``
never reaches 2^32 and there is no last-node flag.

A chunk enters the pipeline as the feed-forward half of a block before
block 0, with the chaining value forced to its initial value, the IV with
``0x01010020`` XORed into its first word (no key and a 32-byte digest, as in
section 3.3). The load half that follows then sets up block 0 like any other
block.

The feed-forward and load halves cost four cycles a block, two more than the
overhead that the fingerprint engine specification budgets for a lane. The
rates below are redone for the four.

Message blocks
~~~~~~~~~~~~~~

Each G unit reads its message words from its own block RAM, one DP16KD in
the 512 x 36 shape (written on port A, read on port B), so a lane has four
and the region 32. Only 65 of its words are used. The floorplan fixes their
sites: lanes 0 to 3 on EBR row 70 and lanes 4 to 7 on row 82, each on four
consecutive sites in the middle of its own quarter of the row east of the
staging RAMs (columns 46 to 116), so each lane is placed around its RAMs.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``{0, slot, block[0], word}`` (0 to 63)
     - message word ``word`` of the current or next block of the chunk in
       ``slot``
   * - 64
     - zero, written throughout ``rst``, read by every feed-forward half

The read address is registered at the end of a chunk's stage 1, for the
stage 1 two halves later. The RAM is read in the cycle after, and its output
is registered once more (``message_held``) before ``a + m`` is added,
because the DP16KD without its output register takes about 4.1 ns from its
clock to its data. The step two halves ahead and its four word indices
travel with the chunk in registers (``s1_ahead_step`` and
``s1_ahead_address``), so the address register is loaded from flip-flops
through one LUT. The word indices follow the message schedule of section
2.7, with the unit-to-G mapping of odd rounds above.

The loader fills one block at a time, holding each staging address for two
cycles as the SHA-256 lane does, and with the same registers at both ends of
the staging read. A word reaches the RAM's write port three cycles after its
address, so the 16 words of a block are written from the loader's count 3 to
18, and a block takes 19 cycles. BLAKE2s reads its
message words little-endian, so each 32-bit half of a staging word is
byte-swapped on its way into the RAM. The loader serves the older chunk
first, and a chunk may have its current and its next block in the RAM.
Block ``k + 2`` is therefore written only after the feed-forward half of
block ``k``, so the loader never writes a word that a running chunk will
read, and the RAM is built without logic for a read and a write of one word
in the same cycle. A read for an empty pipeline stage can meet a write of the
same word, and its data is never used.

Nothing holds the pipeline for a block that has not been loaded, so the
loader must keep up by construction. Block ``k + 1`` may be loaded from the
feed-forward half of block ``k - 1`` on, and it is first read 84 cycles
later. The loader takes 20 cycles a block, with the cycle in which it picks
the next one, so even behind a load in progress and one block of the other
chunk it is done within about 60 cycles.

Chunks and digests
~~~~~~~~~~~~~~~~~~

A start takes a free slot. The loader fetches block 0, and the chunk enters
the pipeline at the next cycle of its phase, older chunks first, so digests
leave in start order. Whether a slot may enter is registered a cycle late
(``slot_waiting``), which keeps the slot bookkeeping out of the entry
decision. A late flag can only delay an entry, because nothing but the
slot's own entry ends its wait, and a chunk that has just entered holds
stage 2 in the next cycle of its phase.

The last block's feed-forward half writes the digest, byte-swapped into the
fingerprint's byte order, into a separate digest register and frees the
slot. If that register is still full when a second
chunk finishes, the whole pipeline holds until the first digest has been
sent. The hold is decided a cycle ahead. The loader keeps running during a
hold, because it never writes a block that the pipeline is reading.

``free_valid`` pulses when the last block of a chunk has been loaded,
149 cycles before its digest at 4,096 bytes. A chunk of one or two blocks
is loaded whole before it enters.

A release start waits until both slots are free, the loader is idle and the
last digest has been sent. It then copies buffer words 0 to 3 into the
digest register, as the SHA-256 lane does.

Reset
~~~~~

``rst`` clears the slots, the start queue, the loader, the pipeline's valid
flags, the hold and ``digest_valid``, so a chunk in progress is dropped
without a digest or a ``free_valid``. As in the SHA-256 lane, the start
queue's flag and ``start_ready`` take ``rst`` asynchronously and the rest is
cleared on the first clock edge with ``rst`` high. The block RAMs take the word of zeros at address 64 in every reset
cycle. The state, chaining and message registers are not reset.

Cycle counts
~~~~~~~~~~~~

Measured from the clock edge at which an idle lane accepts a start, with
``B = PAYLOAD_BYTES / 64`` blocks and ``digest_ready`` high. Entry waits for
the chunk's phase, so a count can be one cycle longer.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles
     - 4,096 bytes
     - 256 bytes
   * - ``free_valid``, 3 blocks or more
     - 84 B - 123
     - 5,253
     - 213
   * - ``free_valid``, 1 or 2 blocks
     - 20 B + 2
     -
     -
   * - ``digest_valid``
     - 84 B + 26
     - 5,402
     - 362
   * - ``digest_valid`` and ``free_valid`` (release)
     - 9
     - 9
     - 9

The 26 cycles of entry are the dispatch and the load of block 0 (about 22
cycles), the registered entry decision, the wait for the chunk's phase and
the feed-forward half that the chunk enters as. A second chunk started
right behind the first finishes 39 to 41 cycles after it, because its block 0
is loaded after the first chunk's blocks 0 and 1.

Rates
~~~~~

A chunk takes 5,402 cycles, 60.02 us at 90 MHz, against the 58.31 us
(64 blocks of 82 cycles) of the fingerprint engine specification. Sixteen
buffers give 16 x 4,096 B / (4.59 + 60.02) us = 1,014 MB/s, 69% above the
600 MB/s needed. A lane gets a chunk every 54.61 us at the paced rate and
holds a buffer for 4.59 + 58.37 us (to ``free_valid``), so it takes chunk
``n + 8`` as its second chunk and has finished chunk ``n`` long before chunk
``n + 16`` arrives 109.2 us after it.

The hashing step of the latency budget is 60.02 us, and the fingerprint
engine specification gives B's total from it ("Latency").

Size and timing
~~~~~~~~~~~~~~~

Placed and routed in the hash rectangle with the flow's settings, the eight
lanes take 20,133 LUTs (carry cells included), 17,712 flip-flops and 32
DP16KD, which is 67% and 59% of the region's 30,272 and 32 of its 72 EBR
sites. A lane takes about 2,520 LUTs and 2,210 flip-flops, against the
fingerprint engine specification's estimate of about 2,400 LUTs and 1,700
flip-flops and no block RAM. Variant B therefore fits the region that was
sized from A, with about A's LUTs (19,707) and about half as many
flip-flops again.

Before the digest link, the region reached 106.71 to 123.70 MHz on seeds 1
to 4 against the 120 MHz unit target, and 120 MHz on seed 1. With the digest
senders it takes 20,531 LUTs and 18,136 flip-flops, seed 2 reaches 91.07 MHz
on one detoured net, and seed 1 did not finish routing (run record *Digest
link and registered ports of the hash region and collector*). On 4e75303 the
same unit run reached 101.37 and 109.65 MHz on seeds 1 and 2 in 75 and 84
router2 passes, both limited by the ``c + d`` chain and the select of row
``b``, with 7.2 to 7.8 ns of routing at the west edge of the rectangle, where
the placer fills the LUT sites most densely. With the message RAMs on their
floorplan sites it reached 101.41 and 103.85 MHz in 57 and 67 passes, on
the same chain and select in lanes 3 and 6. Keeping row ``b`` in its unit and moving rows ``a``, ``c`` and
``d`` instead took the select off that chain and reached 116.01, 110.52 and
110.01 MHz on seeds 1 to 3, but it costs about 970 LUTs, and the full-size
placement of B then stayed in strict legalisation, so it is not built (run
record *Congestion in the variant B hash region*). Before the digest link,
every seed was limited by the same chain and select, most of it routing,
and the out-of-context run record for the BLAKE2s lane gives the figures.
The lane has not been placed alone in this form.
