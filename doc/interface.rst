Interface of the fingerprint engine
===================================

The engine has four external interfaces: the receive link from the array
controller, the return link to the host, two SDRAMs and an SPI slave for the
board's management controller. This document gives what is seen at each of
them, the registers, and the internal unit boundaries that the testbenches
drive. Both variants have exactly the same ports and formats; only the
register ``ID`` differs.

Byte and bit order
------------------

Every multi-byte field is sent most significant byte first. A byte stream is
numbered from byte 0 in the order it is sent. Inside the RTL, a vector that
holds bytes ``0 .. n-1`` of a stream holds byte 0 in its top eight bits.

The fingerprint is the 32-byte digest as the hash standard prints it (byte 0
first). As a 256-bit vector, ``fp[255:248]`` is digest byte 0 and
``fp[7:0]`` is digest byte 31. The bucket index is ``fp[17:0]``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Bank
     - Standard
     - Use
   * - ``clk_25m``
     - in
     - 1
     - 0 (PLL input pin)
     - LVCMOS33
     - 25 MHz oscillator
   * - ``rx_clk``
     - in
     - 1 pair
     - 6 (PCLK pair)
     - LVDS, 100 ohm input termination
     - forwarded clock, 300 MHz, DDR data
   * - ``rx_data[11:0]``
     - in
     - 12 pairs
     - 6
     - LVDS, 100 ohm input termination
     - receive data, 600 Mb/s a pair
   * - ``tx_clk``
     - out
     - 1 pair
     - 2
     - LVDS
     - forwarded clock, 300 MHz
   * - ``tx_data[1:0]``
     - out
     - 2 pairs
     - 2
     - LVDS
     - return data, 600 Mb/s a pair
   * - ``sdram_clk[1:0]``
     - out
     - 2
     - 0, 1
     - LVCMOS33
     - one clock per SDRAM, 125 MHz, phase set by the PLL
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 5
     - 0, 1
     - LVCMOS33
     - command, shared by both SDRAMs
   * - ``sdram_ba[1:0]``, ``sdram_a[12:0]``
     - out
     - 15
     - 0, 1
     - LVCMOS33
     - bank and address, shared
   * - ``sdram_dqm[3:0]``
     - out
     - 4
     - 0, 1
     - LVCMOS33
     - byte masks (1:0 low SDRAM, 3:2 high SDRAM)
   * - ``sdram_dq[31:0]``
     - inout
     - 32
     - 0, 1
     - LVCMOS33
     - data (15:0 low SDRAM, 31:16 high SDRAM)
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 3
     - 4
     - LVCMOS33
     - SPI from the management controller
   * - ``spi_miso``
     - out
     - 1
     - 4
     - LVCMOS33
     - SPI read data, high impedance while ``spi_cs_n`` is high

An LVDS port names the true pin of its pair; the complement is implied by the
pair. The pin of every port is in the constraint file shared by both
variants.

Receive link
------------

Wire format
~~~~~~~~~~~

The controller forwards a 300 MHz clock with the data edges aligned to the
clock edges, and sends one bit per pair on each clock edge (600 Mb/s). The
receiver gears each pair 4:1, so it sees a 48-bit link word on every cycle
of its 150 MHz clock. Pair ``p`` carries bits ``4p+3`` (first in time) down
to ``4p`` (last) of each word. A word's bytes are its bits ``47:40`` (byte 0)
down to ``7:0`` (byte 5).

Training
~~~~~~~~

While the return link's status shows the receiver not aligned, the controller
repeats a training block of 16 words: one marker word ``48'hCCCC_CCCC_CCCC``
(every pair sends ``1100``) followed by 15 words ``48'hAAAA_AAAA_AAAA``
(every pair sends ``1010``). A pair is bit-aligned when it sees nibble
``1100`` between two ``1010`` nibbles. Pairs are deskewed by delaying each
one by whole words until all markers fall in the same word, which covers a
skew of up to seven words between pairs. Once aligned, the receiver reports
it in the status frames, and the controller switches to idle words and
frames. The receiver ignores training words that arrive while it is aligned.

Idle word
~~~~~~~~~

Between frames the controller sends idle words. An idle word carries the
sequence number that the next frame will have and a check code:
``{next_seq[31:0], check[15:0]}`` with ``check = crc16(next_seq) ^ 16'hA55A``,
where ``crc16`` is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value
0xFFFF, no reflection, no final XOR) over the four bytes of ``next_seq``.
An idle word whose check fails is counted as a link word error. The training
words and the start word are never valid idle words.

The receiver reports a missing chunk from a valid idle word as well as from a
frame header. If the last chunk before a pause is lost, the idle words that
follow name the next number, and the lost chunk gets its unresolved result
without waiting for more traffic.

Frame
~~~~~

A frame starts with the start word ``48'h1ACF_FC1D_2B5E``, followed by a
24-byte header in four words and then the body. A write frame has a body of
683 words, the 4,096-byte payload followed by two zero bytes, for 688 words
in all. A release frame has a body of six words, the 32-byte fingerprint
followed by four zero bytes, for 11 words in all.

.. list-table:: Header
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0-3
     - ``seq``
     - sequence number, one more than the previous frame's
   * - 4-9
     - ``block``
     - flash block address (48 bits)
   * - 10-11
     - ``tenant``
     - tenant field, zero until tenants are used
   * - 12-13
     - ``flags``
     - bits 1:0 frame type (0 write, 1 release, 2 and 3 reserved); other bits
       reserved, sent as zero
   * - 14-15
     - reserved
     - sent as zero
   * - 16-19
     - ``body_crc``
     - CRC-32C of the payload (write) or of the 32 fingerprint bytes (release)
   * - 20-23
     - ``header_crc``
     - CRC-32C of header bytes 0 to 19

CRC-32C is the Castagnoli CRC as used by iSCSI (reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF), stored most significant byte first. The
two padding bytes of a write frame and the four of a release frame are not
covered by any CRC and are ignored.

A header whose CRC fails, or whose type is reserved, discards the frame and is
counted. Its sequence number is not trusted, so the chunk is reported later
as missing. A write frame whose payload CRC fails gets an unresolved result
(reason ``crc``) with the fingerprint marked not valid. A word that is
neither idle nor start between frames is counted as a link word error. Any
word is accepted inside a frame; only the CRCs judge it.

Pacing and hold-off
~~~~~~~~~~~~~~~~~~~

The controller paces chunks to at most 600 MB/s. It is assumed to start a
write frame no sooner than 1,024 receive cycles (6.827 us) after the previous
one, averaged over any eight frames, and to stop starting frames within
10 us of seeing ``hold_off`` set in a status frame. Both are the controller's
figures, assumed here. ``hold_off`` is set while fewer than four staging
buffers are free. A write frame that finds no free staging buffer is dropped,
counted, and gets an unresolved result (reason ``overrun``).

Sequence numbers
~~~~~~~~~~~~~~~~

After a core reset the first valid header or idle word sets the expected
sequence number. A frame or idle word that names a number ahead of the
expected one by 1 to 1,024 produces one unresolved result (reason ``lost``)
for each number skipped, in order, ahead of the frame's own result. A number
that is behind the expected one, or ahead by more than 1,024, sets the
expected number anew (a resync). The frame's result then carries the ``resync``
flag and no results are produced for the numbers in between. Sequence numbers
wrap modulo 2^32.

Return link
-----------

Wire format
~~~~~~~~~~~

The engine forwards a 300 MHz clock with data edges aligned to the clock
edges, and sends one byte per 150 MHz cycle: bits 7 to 4 on ``tx_data[0]``
and bits 3 to 0 on ``tx_data[1]``, most significant bit first. Frames follow
each other with no gap. Every frame starts with the sync byte ``8'hB5``.

.. list-table:: Frames
   :header-rows: 1

   * - Frame
     - Bytes
     - Content
   * - status
     - 6
     - ``B5 3C``, status byte, zero byte, CRC-16 of the two bytes before it
   * - result
     - 50
     - ``B5 4A``, then the 48-byte result

A status frame is sent whenever no result is ready to send, and at least once
after every four result frames.

.. list-table:: Status byte
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``aligned``
     - the receiver is aligned and accepts frames
   * - 1
     - ``hold_off``
     - fewer than four staging buffers are free
   * - 2
     - ``ready``
     - the core is out of reset and the index is clear; frames are accepted
   * - 3
     - ``sdram_ready``
     - the SDRAM controller is initialized; lookups can miss to SDRAM
   * - 7:4
     - reserved
     - zero

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0-3
     - ``seq``
     - the frame's sequence number
   * - 4
     - ``verdict``
     - bits 3:0 verdict, bits 7:4 reason (both below)
   * - 5
     - ``flags``
     - below
   * - 6-7
     - ``tenant``
     - the frame's tenant field, zero where the header was not received
   * - 8-39
     - ``fingerprint``
     - the digest, or the release frame's fingerprint; zero when
       ``fp_valid`` is clear
   * - 40-45
     - ``block``
     - duplicate: the stored block address; new: the frame's own address;
       otherwise zero
   * - 46-47
     - ``crc``
     - CRC-16/CCITT-FALSE over bytes 0 to 45

.. list-table:: Verdicts
   :header-rows: 1

   * - Code
     - Verdict
     - Meaning
   * - 0
     - ``new``
     - no valid entry matched; the fingerprint was inserted for this block
   * - 1
     - ``duplicate``
     - a valid entry matched all 256 bits; ``block`` is where the data is
   * - 2
     - ``unresolved``
     - the hot index did not decide; the host's full index must
   * - 3
     - ``released``
     - release frame: the entry for this fingerprint and block was removed
   * - 4
     - ``absent``
     - release frame: no entry for this fingerprint and block was present

.. list-table:: Reasons (unresolved only, zero otherwise)
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - ``crc``: the payload CRC failed
   * - 2
     - ``overrun``: no staging buffer was free
   * - 3
     - ``lost``: the frame never arrived whole (sequence gap)
   * - 4
     - ``link``: the link was lost while the chunk was in flight
   * - 5
     - ``sdram``: the SDRAM was not ready or a fill failed
   * - 6
     - ``full``: reserved, never produced (a full bucket replaces a way)

.. list-table:: Flags
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``fp_valid``
     - set only when a whole payload with a good CRC was hashed, or a good
       release frame supplied the fingerprint. When clear the fingerprint
       field is zero and the host must not look it up or store it
   * - 1
     - ``replaced``
     - verdict new in a full bucket: the least recently used way was replaced
   * - 2
     - ``saturated``
     - the entry's reference count is at its maximum
   * - 3
     - ``count_repaired``
     - the matching way's count failed parity and was rewritten as saturated
   * - 4
     - ``ecc_corrected``
     - a single-bit error was corrected in the bucket
   * - 5
     - ``ecc_dropped``
     - an uncorrectable way was treated as free (and overwritten on insert)
   * - 6
     - ``resync``
     - this frame's sequence number set the expected number anew
   * - 7
     - reserved
     - zero

Every sequence number that the engine accepts gets exactly one result, in
sequence order. After a tx reset a result can be sent a second time with the
same content. The host drops a result whose sequence number it has already
seen.

Registers
---------

The SPI slave works in mode 0 (data sampled on the rising edge of
``spi_sck``, changed on the falling edge), at up to 10 MHz. Each transfer is
40 bits with ``spi_cs_n`` low: a command byte ``{read, address[6:0]}`` and
32 data bits, most significant bit first. On a read (bit 7 set), the engine
drives the register's value on ``spi_miso`` during the 32 data bits, sampled
when the command byte is complete. On a write the data bits are written when
the 40th bit arrives. A transfer cut short by ``spi_cs_n`` rising writes
nothing. All registers are 32 bits and sit in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - read
     - ``32'h4D44_0A01`` for variant A, ``32'h4D44_0B01`` for variant B
   * - 0x01
     - ``CONTROL``
     - read/write
     - bit 0 ``force_hold_off``; bit 1 ``lookup_enable`` (reset value 1;
       when clear every write frame is answered unresolved, reason ``sdram``)
   * - 0x02
     - ``SOFT_RESET``
     - write
     - bit 0 rx, bit 1 tx, bit 2 sdram, bit 3 core; a one starts that
       domain's soft reset; reads as zero
   * - 0x03
     - ``STATUS``
     - read
     - bit 0 aligned, bit 1 hold_off, bit 2 ready, bit 3 sdram_ready,
       bit 4 rx clock active, bits 7:5 PLL lock (core, sdram, tx),
       bits 15:8 link epoch
   * - 0x04
     - ``NEXT_SEQ``
     - read
     - the expected sequence number
   * - 0x10 to 0x24
     - counters
     - read
     - below; 32 bits, wrapping, cleared by a core reset

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counter
   * - 0x10
     - frames accepted (write and release)
   * - 0x11
     - results sent (a resent result counts again)
   * - 0x12
     - verdict new
   * - 0x13
     - verdict duplicate
   * - 0x14
     - verdict unresolved
   * - 0x15
     - verdict released or absent
   * - 0x16
     - header errors (CRC or reserved type)
   * - 0x17
     - payload CRC errors
   * - 0x18
     - overruns (frames dropped for want of a staging buffer)
   * - 0x19
     - lost sequence numbers
   * - 0x1A
     - ECC corrected
   * - 0x1B
     - ECC uncorrectable
   * - 0x1C
     - count parity errors
   * - 0x1D
     - link losses
   * - 0x1E
     - retrains completed
   * - 0x1F
     - link word errors
   * - 0x20
     - replacements in full buckets
   * - 0x21
     - result frames resent after a tx reset
   * - 0x22
     - SDRAM fill failures
   * - 0x23
     - resyncs
   * - 0x24
     - SDRAM write-backs reissued

A read of an unused address returns zero. A write to a read-only or unused
address is ignored.

SDRAM layout
------------

The two x16 SDRAMs run in lockstep as one 32-bit bus of 2^25 words (4 banks,
8,192 rows, 1,024 columns). Bucket ``b`` (18 bits) occupies a 512-byte slot at
word address ``b * 128``: column ``{b[2:0], offset[6:0]}``, bank ``b[4:3]``,
row ``b[17:5]``, so a bucket never crosses a row. Only the first 96 words
(384 bytes) of a slot are used.

A bucket is a 3,072-bit vector ``bucket_bits``, and word ``j`` of the slot is
``bucket_bits[32j+31:32j]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``360w+359 : 360w`` (w = 0 to 7)
     - entry of way ``w``
   * - ``2880+18w+17 : 2880+18w``
     - reference count of way ``w``
   * - ``3047:3024``
     - recency order
   * - ``3071:3048``
     - zero

An all-zero bucket is empty and has good ECC and parity. A core reset clears
every slot to zero before frames are accepted.

Entry
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``255:0``
     - fingerprint
   * - ``303:256``
     - block address
   * - ``304``
     - valid
   * - ``316:305``
     - tenant tag (reserved, zero)
   * - ``349:317``
     - reserved, zero
   * - ``359:350``
     - check bits

The check bits are a SECDED code over data bits ``349:0``: nine Hamming bits
``c[8:0]`` and an overall parity bit ``c[9]``. Data bit ``i`` takes the
``i``-th integer ``k`` in 3, 5, 6, 7, 9, ... that is not a power of two, and
``c[j]`` is the XOR of every data bit whose ``k`` has bit ``j`` set. ``c[9]``
is the XOR of all 350 data bits and ``c[8:0]``. The syndrome is the XOR of
the stored and recomputed ``c[8:0]``. A zero syndrome with good overall
parity is clean. A non-zero syndrome with bad overall parity is a single
error at position ``k = syndrome`` (a data bit if ``k`` is not a power of two,
a check bit otherwise) and is corrected. A zero syndrome with bad overall
parity is an error in ``c[9]``. A non-zero syndrome with good overall
parity, or a syndrome that names no bit, is uncorrectable.

Reference count
~~~~~~~~~~~~~~~

Eighteen bits: ``count[15:0]`` and two parity bits, ``[16]`` the even parity
of ``count[7:0]`` and ``[17]`` the even parity of ``count[15:8]``. A count
stays at 65,535 once it gets there. The count of a free way is zero.

Recency order
~~~~~~~~~~~~~

Eight 3-bit way numbers, ``[2:0]`` the most recently used way and ``[23:21]``
the least recently used. A used way moves to the front and the ways before it
move back by one. The empty bucket's order field is zero, which is not a
permutation. Any order field that is not a permutation of 0 to 7 is read as
``{7,6,5,4,3,2,1,0}`` (way 0 most recent).

Lookup rules
------------

The engine behaves as if frames were handled one at a time in sequence order,
each to completion, including its index change. A bucket is the eight ways
at ``fp[17:0]``. Ways are examined after ECC decoding.

- A way is usable if it decodes clean or corrected and its valid bit is set.
  An uncorrectable way is treated as free.
- Write frame: if a usable way matches all 256 fingerprint bits, the verdict
  is duplicate with that way's block address, its count rises by one unless
  saturated, and the way moves to the front. If its count fails parity, the
  count is rewritten as 65,535 and ``count_repaired`` is set. Otherwise the
  verdict is new: the entry goes into the lowest-numbered free way
  (uncorrectable or not valid), or, in a full bucket, into the least recently
  used way (``replaced`` set). The new entry has count one and moves to the
  front.
- Release frame: if a usable way matches the fingerprint and its block
  address equals the frame's ``block``, that way is cleared to zero (entry
  and count) and removed from the order, and the verdict is released.
  Otherwise the verdict is absent and nothing changes.
- An entry written by the engine has its tenant and reserved bits zero.
- When the SDRAM is not ready, a write frame whose bucket is not cached is
  unresolved (reason ``sdram``) and changes nothing. A bucket that is
  cached is still decided.

Two identical write frames in flight at once therefore produce one entry with
a count of two: the first is new, the second duplicate. Two frames in the
same bucket or the same cache set are decided in sequence order. When the
link is lost, every frame that has not yet left the engine's reorder buffer
is answered unresolved (reason ``link``) and changes nothing.

Internal unit ports
-------------------

All internal ports are synchronous to the clock named, with ``valid`` and
``ready`` handshakes where named (a transfer happens on a rising edge with
both high; ``valid`` never waits for ``ready``, and data holds while
``valid`` is high and ``ready`` low). No port raises ``ready`` while the
logic behind it is in reset.

Descriptor (rx to core, through the descriptor FIFO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - 0 write (payload in staging), 1 release (fingerprint in staging),
       2 drop (unresolved, no payload in staging), 3 mark (idle word's
       ``next_seq`` in ``seq``)
   * - ``reason``
     - 4
     - drop only: ``crc`` or ``overrun``
   * - ``seq``
     - 32
     -
   * - ``block``
     - 48
     -
   * - ``tenant``
     - 16
     -
   * - ``lane``
     - 3
     - staging lane (write and release)
   * - ``buffer``
     - 1
     - buffer within the lane
   * - ``epoch``
     - 8
     - link epoch when the frame started

Staging lane read port (core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight lanes owns two 4 KiB buffers in its own RAM of
1,024 x 64 bits. The lane drives ``rd_addr[9:0]`` (bit 9 the buffer, bits
8:0 the 64-bit word) and receives ``rd_data[63:0]`` one core cycle later.
Word ``i`` of a buffer holds payload bytes ``8i`` to ``8i+7``, byte ``8i`` in
bits 63:56. A release frame's fingerprint is in words 0 to 3.

Hash region (core)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``start_valid``, ``start_ready``
     - in, out
     - ``[7:0]``
     - start lane ``l`` on a buffer
   * - ``start_buffer``
     - in
     - ``[7:0]``
     - which of the lane's two buffers
   * - ``start_pass``
     - in
     - ``[7:0]``
     - release frame: the digest is buffer words 0 to 3, unhashed
   * - ``rd_addr``
     - out
     - ``[7:0][9:0]``
     - staging read address per lane
   * - ``rd_data``
     - in
     - ``[7:0][63:0]``
     - staging read data per lane, one cycle after the address
   * - ``free_valid``
     - out
     - ``[7:0]``
     - one-cycle pulse: the lane has read the last word it needs of
       ``free_buffer[l]``, which may now be refilled
   * - ``free_buffer``
     - out
     - ``[7:0]``
     -
   * - ``digest_valid``, ``digest_ready``
     - out, in
     - ``[7:0]``
     - lane ``l``'s digest is ready
   * - ``digest``
     - out
     - ``[7:0][255:0]``
     - in the fingerprint's bit order

A lane takes starts in order and delivers digests in the same order. It may
accept a second start before its first digest is taken.

Engine request (core, collector to lookup engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One request per sequence number, in sequence order, with ``req_valid`` and
``req_ready``:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - 0 write lookup, 1 release lookup, 2 immediate (decided, unresolved),
       3 gap (``count`` unresolved results, reason ``lost``, from ``seq``)
   * - ``reason``
     - 4
     - immediate only
   * - ``seq``
     - 32
     -
   * - ``count``
     - 11
     - gap only, 1 to 1,024
   * - ``block``
     - 48
     -
   * - ``tenant``
     - 16
     -
   * - ``epoch``
     - 8
     -
   * - ``fp``
     - 256
     -
   * - ``fp_valid``
     - 1
     -
   * - ``resync``
     - 1
     - passed to the result's flags

Result (core, lookup engine to result framer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``res_valid``, ``res_ready`` and ``res_data[367:0]``, which holds result
bytes 0 to 45 (byte 0 in bits 367:360). The framer appends the CRC.

SDRAM controller (core side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_op[1:0]``, ``cmd_slot[1:0]``, ``cmd_bucket[17:0]``
     - in, out
     - op 0 fill, 1 write-back, 2 clear (``cmd_bucket`` is the number of
       buckets to clear from bucket zero, minus one)
   * - ``wb_valid``, ``wb_ready``, ``wb_data[31:0]``
     - in, out
     - the 96 words of each write-back, in order, after its command
   * - ``fill_valid``, ``fill_data[31:0]``, ``fill_slot[1:0]``, ``fill_last``
     - out
     - the 96 words of a fill, in order; no back-pressure, the engine keeps
       room for every fill it has asked for
   * - ``rsp_valid``, ``rsp_kind[1:0]``, ``rsp_slot[1:0]``
     - out
     - 0 fill done, 1 fill failed, 2 write-back done, 3 clear done; one
       cycle each
   * - ``sdram_ready``
     - out
     - level: initialized and not in reset

Commands are carried out in the order given. A fill failed response replaces
a fill's remaining words after an sdram reset.
