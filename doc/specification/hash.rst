Hash specification
==================

The hash region holds eight lanes, one behind each staging lane. A lane reads
a chunk from one of its two staging buffers, fingerprints it and offers the
256-bit digest to the collector. For a release frame it copies the
fingerprint out of the buffer instead of hashing. Variant A's lane computes
SHA-256 (FIPS 180-4) and variant B's lane BLAKE2s-256 (RFC 7693). Both have
the ports of the hash region in the interface specification (*Interface of
the fingerprint engine*, "Hash region"), so the rest of the design cannot
tell them apart except by their timing.

Each variant has its own file defining the module ``hash_region``
(``rtl/hash/hash_region_a.sv`` and ``rtl/hash/hash_region_b.sv``), and a
build reads exactly one of them. Both take the parameter ``PAYLOAD_BYTES``
(a multiple of 64 from 64 to 4,096, default 4,096), which short test frames
lower.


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

Work on a block is spread over two slots. The message words are fetched in
the first 17 cycles of the block's own slot, and the rounds run from cycle 4
of that slot to cycle 1 of the next. The slot counter ``slot_cycle`` (``n``
below) belongs to the block whose words are being fetched.

.. list-table:: One slot
   :header-rows: 1

   * - ``n``
     - Message side (block k)
     - Round side
   * - 0
     - address word 0 of the block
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

The lane reads its buffer through the staging read port. Each 64-bit word
holds two message words, the high half first. The address changes every
other cycle and is held for two, so that the word read with it comes back
twice: the high half is taken in the first of the two cycles and the low half
in the second, and no word-wide holding register is needed. This relies on
the staging RAM returning, one cycle after every clock edge, the word whose
address was presented before that edge, which is the staging read port's
contract.

The padding block is not read. Its words come from a small table: ``W0`` is
``0x80000000``, ``W14`` and ``W15`` hold the message length in bits
(``PAYLOAD_BYTES x 8``), and the rest are zero.

The schedule window is a shift register of 15 words. From ``n = 17`` the new
word is ``sigma1(W[t-2]) + W[t-7] + sigma0(W[t-15]) + W[t-16]``. The last
three terms are already in the window a cycle earlier, so their sum is
registered then, and the cycle that needs the word adds only
``sigma1(W[t-2])`` to it. The padding word and the index of ``K`` are
registered a cycle ahead as well, which keeps the slot counter's decode out
of the datapath.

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
``a`` is four LUT levels and a 32-bit carry chain, and nothing else lies in
the loop: no multiplexer, gate or reset logic sits between the carry chain
and the ``a`` and ``e`` registers.

Feed-forward and load
~~~~~~~~~~~~~~~~~~~~~

In the feed-forward cycle (``n = 2``) each of the eight words has its own
adder, and the chaining value takes ``H + state``. In the same cycle the
state registers are cleared through their synchronous reset, and ``p_a`` and
``p_e`` take the new ``H0`` and ``H4``. In the load cycle (``n = 3``) the
round therefore returns ``p_a`` and ``p_e`` unchanged as the new ``a`` and
``e``, because every ``Sigma``, ``Ch`` and ``Maj`` term of an all-zero state
is zero. The other six words are loaded from the chaining value, and ``p_a``
and ``p_e`` take the first round's ``H7 + K[0] + W[0]`` and
``H3 + H7 + K[0] + W[0]``. This costs one cycle a block more than a
single-cycle feed-forward, and it keeps every multiplexer out of the round
loop.

The first block of a chunk adds the constant initial value instead of the
chaining value, and loads the initial value as its state. This lets the
chaining value register hold the previous chunk's digest while the next
chunk's first block runs.

The feed-forward controls, the chaining-value select and the clock enable
fan out to all 256 state bits. Each word, or each byte for the select, has
its own registered copy of them, kept apart in synthesis. The clock enable is
computed a cycle ahead from the next values of the sequencing registers, so
its copies come straight from flip-flops. With one register for all words,
the routing of that one net took 2 to 4 ns of the cycle.

Chunks, digests and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~

``start_ready`` is high while the lane's one-entry start queue is empty, so a
lane accepts a second start while it hashes the first, and a third once the
second has begun. A start waits in the queue until the running chunk's
padding block slot ends, and then begins at once.

The digest is the chaining value itself, ``{H0, ..., H7}`` with ``H0`` in
bits 255:224, which is the fingerprint's bit order. ``digest_valid`` rises
the cycle after the padding block's feed-forward. The next chunk's first
block runs meanwhile, and its feed-forward, 66 cycles later, would overwrite
the chaining value. If the digest has not been taken by then, the whole lane
holds in the cycle before that feed-forward (``n = 1``) until
``digest_ready`` is seen. The hold is decided one cycle ahead from registered
signals. The staging address in cycle 1 is the same as in cycle 0, so the
word being read is returned again when the lane moves on.

A release start (``start_pass``) waits until the lane is idle and its last
digest has been taken. The lane then reads buffer words 0 to 3 into the
chaining value and raises ``digest_valid`` without hashing.

``free_valid`` pulses once per start, after the lane has taken the last
word it reads from the buffer: 17 cycles into the slot of the last data
block of a chunk, or with ``digest_valid`` for a release.

Reset
~~~~~

``rst`` clears the start queue, the slot sequencing, ``digest_valid`` and the
pending release pulse, so a chunk in progress is dropped without a digest or
a ``free_valid``. ``start_ready`` is low while ``rst`` is high. The state,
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
     - 66 B - 47
     - 4,177
     - 217
   * - ``digest_valid`` (hashed)
     - 66 (B + 1) + 5
     - 4,295
     - 335
   * - ``digest_valid`` and ``free_valid`` (release)
     - 7
     - 7
     - 7
   * - Digest to digest, chunks back to back
     - 66 (B + 1)
     - 4,290
     - 330

Rates
~~~~~

A chunk takes 65 x 66 = 4,290 cycles, 47.67 us at 90 MHz, and eight lanes
give 8 x 4,096 B / 47.67 us = 687 MB/s, 14.6% above the 600 MB/s needed.
These are the main specification's figures. The lane uses the two cycles of
overhead a block that the specification budgets, no more.

A lane has 8 x 6.827 us = 54.61 us for each chunk at 600 MB/s, so it never
falls behind at the paced rate. Its start queue only matters for bursts and
for stalls of the digest side.
