Interface of the fingerprint engine
===================================

The engine talks to four things on the board. The array controller sends
chunks on the receive link, the host gets one result per chunk on the return
link, two SDRAMs hold the index, and the management controller reads and
writes registers over SPI. Both variants have the same ports and formats, and
only the ``ID`` register tells them apart. The internal unit ports at the end
are the boundaries that the unit testbenches drive.

Byte and bit order
------------------

Multi-byte fields are sent most significant byte first. A byte stream is
numbered from byte 0 in the order it is sent. Inside the RTL, a vector that
holds bytes 0 to n-1 of a stream holds byte 0 in its top eight bits.

The fingerprint is the 32-byte digest as the hash standard prints it, byte 0
first. As a 256-bit vector, ``fp[255:248]`` is digest byte 0 and ``fp[7:0]``
is digest byte 31. The bucket index is ``fp[17:0]``. For example, a digest
ending in ``... 5a c3 e1`` has bucket index ``18'h2C3E1``.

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

An LVDS port names the true pin of its pair, and the complement follows from
the pair. Both variants use one constraint file with the pin of every port.

Receive link
------------

Wire format
~~~~~~~~~~~

The controller forwards a 300 MHz clock with the data edges aligned to the
clock edges, and sends one bit per pair on each clock edge (600 Mb/s). The
receiver gears each pair 4:1 and sees a 48-bit link word on every cycle of its
150 MHz clock. Pair ``p`` carries bits ``4p+3`` (first in time) down to ``4p``
(last) of each word. A word's bytes are its bits ``47:40`` (byte 0) down to
``7:0`` (byte 5).

Training
~~~~~~~~

While the return link's status shows the receiver not aligned, the controller
repeats a training block of 16 words. The block is one marker word
``48'hCCCC_CCCC_CCCC`` (every pair sends ``1100``) and 15 words
``48'hAAAA_AAAA_AAAA`` (every pair sends ``1010``). A pair is bit-aligned when
it sees the nibble ``1100`` between two ``1010`` nibbles. The pairs are then
deskewed by delaying each one by whole words until all markers fall in the
same word, which covers up to seven words of skew between pairs. Once
aligned, the receiver says so in the status frames and the controller
switches to idle words. It starts frames only while the status shows both
``aligned`` and ``ready`` (see Pacing and hold-off). Training words that
arrive while the receiver is aligned are ignored. Like valid idle words out
of range, they neither add to nor end the run of 33 link word errors below.

A run of 33 link word errors, four frames in a row that fail their header or
body CRC (in any mix), or a forwarded clock that stops, is a link loss. A
frame that passes both CRCs ends such a run, and a frame with a good header
CRC and a reserved type leaves the count of failing frames as it is. After a
link loss the receiver clears ``aligned`` and trains again.

Idle word
~~~~~~~~~

Between frames the controller sends idle words. An idle word carries the
sequence number that the next frame will have and a check code,
``{next_seq[31:0], check[15:0]}``, where
``check = crc16(next_seq) ^ 16'hA55A``. Here ``crc16`` is CRC-16/CCITT-FALSE
(polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over
the four bytes of ``next_seq``. An idle word whose check fails is counted as
a link word error. Training words and the start word are never valid idle
words.

A valid idle word that names a number 1 to 1,024 ahead of the expected one
reports the skipped numbers as missing (see Sequence numbers). If the last
chunk before a pause is lost, the idle words that follow name the number
after it, so the lost chunk gets its unresolved result without waiting for
more traffic. A valid idle word that names a number behind the expected one,
or more than 1,024 ahead of it, is counted in the link word error counter and
otherwise ignored. It neither adds to nor ends the run of 33 link word errors
that declares a link loss. Idle words never resync, because random data on a failing link passes the 16-bit check
now and then, and a resync to its number would cost the frame that the loss
cut its ``lost`` result.

Frame
~~~~~

A frame is the start word ``48'h1ACF_FC1D_2B5E``, a 24-byte header in four
words, and the body. A write frame has 683 body words holding the 4,096-byte
payload and two zero bytes, 688 words in all. A release frame has six body
words holding the 32-byte fingerprint and four zero bytes, 11 words in all.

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
     - bits 1:0 are the frame type (0 write, 1 release, 2 and 3 reserved).
       The other bits are reserved and sent as zero.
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
padding bytes of either frame type are covered by no CRC and are ignored.

A header whose CRC fails, or whose type is reserved, discards its frame and is
counted. Its sequence number is not trusted, so the chunk is reported later as
missing. The receiver then skips at most one write body, and stops early at
the next start word, so a frame that follows a bad header is received as
usual, release frames included. A frame whose body CRC fails gets an
unresolved result (reason ``crc``) with ``fp_valid`` clear. Between frames, a word that is neither a
valid idle word, the start word nor a training word is counted as a link word
error. Inside a frame any word is accepted, and only the CRCs judge it.

Short frames
~~~~~~~~~~~~

The payload length is a build parameter, ``PAYLOAD_BYTES`` (a multiple of 64,
default 4,096), so that the top-level test can run with short frames. A write
frame then has ``ceil(PAYLOAD_BYTES / 6)`` body words, and the last word is
filled with zero bytes. With 256 bytes that is 43 body words and two zero
bytes, 48 words in all. The SHA-256 lane pads for the actual length. Every
figure in this document is for 4,096 bytes unless a short frame is named.

Pacing and hold-off
~~~~~~~~~~~~~~~~~~~

The controller paces chunks to at most 600 MB/s. It is assumed to start a
frame, write or release, no sooner than 1,024 receive cycles (6.827 us) after
the previous one, averaged over any eight frames, and to stop starting frames
within 10 us of seeing ``hold_off`` set in a status frame. Both are the
controller's figures, assumed here. Release frames count like write frames,
because a release holds its staging buffer until its hash lane has finished
the chunks started before it. The testbench scales both figures for short
frames, as the test scenario format (*Test scenarios*) describes.

``hold_off`` is set while fewer than four staging buffers are free, while
``force_hold_off`` is set in ``CONTROL``, or while ``ready`` is clear. After
a core reset ``ready`` stays clear until the index clear has finished (about
0.29 s), although the receiver is aligned again within about 80 us. The
controller therefore starts a frame only while ``aligned`` and ``ready`` are
set and ``hold_off`` is clear. A frame sent before ``ready`` is set gets no
latency bound. Its result may come only after the clear, and a frame sent
while no sequence base exists yet may get no result at all.

A frame that finds no free staging buffer is dropped and counted, and gets an
unresolved result (reason ``overrun``). With the pacing and ``hold_off``
obeyed this does not happen. A release answered ``overrun`` is not complete,
and the controller sends it again.

Sequence numbers
~~~~~~~~~~~~~~~~

After a core reset, the first valid header or idle word sets the expected
sequence number. A frame or idle word whose number is ahead of the expected
one by 1 to 1,024 produces one unresolved result (reason ``lost``) for each
number skipped, in order, ahead of the frame's own result. A frame whose
number is behind the expected one, or ahead by more than 1,024, sets the
expected number anew (a resync), produces no results for the numbers in
between, and gets its result with the ``resync`` flag. Only frames resync.
An idle word with such a number changes nothing (see Idle word). Sequence
numbers wrap modulo 2^32, so number 0 follows 0xFFFFFFFF.

For example, with 17 expected, an idle word naming 20 produces ``lost`` results
for 17, 18 and 19 at once. A frame numbered 20 that follows gets its own
result with no flag. A frame numbered 5000 in its place would get its result
with ``resync`` set, and 20 to 4999 would get none. An idle word naming 5000
instead of 20 would add one to the link word errors and leave 17 expected.

Return link
-----------

Wire format
~~~~~~~~~~~

The engine forwards a 300 MHz clock with the data edges aligned to the clock
edges, and sends one byte per 150 MHz cycle. Bits 7 to 4 go on
``tx_data[0]`` and bits 3 to 0 on ``tx_data[1]``, most significant bit first.
Frames follow each other with no gap, and each starts with the sync byte
``8'hB5``. The host delays the forwarded clock by a quarter period (833 ps)
to sample each bit in its middle. The forwarded clock is still until the
power-on reset ends. That is when the power-on hold of 4,096 oscillator
cycles (164 us) is over and the tx PLL is locked, plus 640 ns for the edge
clock to start (*Shell specification*, "Clocks"), so about 165 us after
configuration if the PLL locks within the hold. From then on the clock keeps
running through every tx soft reset. Only a loss of the tx PLL's lock stops
it again, until the PLL locks once more. While the tx domain is in reset the
pairs carry zero bytes, and the first frame after the reset is a status
frame.

.. list-table:: Frames
   :header-rows: 1

   * - Frame
     - Bytes
     - Content
   * - status
     - 6
     - ``B5 3C``, the status byte, a zero byte, and the CRC-16/CCITT-FALSE of
       the status byte and the zero byte
   * - result
     - 50
     - ``B5 4A`` and the 48-byte result

A status frame is sent whenever no result is ready, and at least once after
every four result frames.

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
     - fewer than four staging buffers are free, ``force_hold_off`` is set,
       or ``ready`` is clear
   * - 2
     - ``ready``
     - the core is out of reset and the index is clear, so frames are
       accepted
   * - 3
     - ``sdram_ready``
     - the SDRAM controller is initialized, so lookups can miss to SDRAM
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
     - bits 3:0 the verdict, bits 7:4 the reason (both below)
   * - 5
     - ``flags``
     - below
   * - 6-7
     - ``tenant``
     - the frame's tenant field, or zero where the header was not received
   * - 8-39
     - ``fingerprint``
     - the digest, or the release frame's fingerprint, and zero when
       ``fp_valid`` is clear
   * - 40-45
     - ``block``
     - the stored block address for a duplicate, the frame's own address for
       new, and zero otherwise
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
     - no usable entry matched, and the fingerprint was inserted for this
       block
   * - 1
     - ``duplicate``
     - a usable entry matched all 256 bits, and ``block`` is where the data
       is
   * - 2
     - ``unresolved``
     - the hot index did not decide, and the host's full index must
   * - 3
     - ``released``
     - release frame, and the entry for this fingerprint and block was
       removed
   * - 4
     - ``absent``
     - release frame, and no entry for this fingerprint and block was present

.. list-table:: Reasons (unresolved only, zero otherwise)
   :header-rows: 1

   * - Code
     - Reason
     - Meaning
   * - 1
     - ``crc``
     - the body CRC failed (payload, or a release frame's fingerprint)
   * - 2
     - ``overrun``
     - no staging buffer was free
   * - 3
     - ``lost``
     - the frame never arrived whole (sequence gap)
   * - 4
     - ``link``
     - the link was lost while the chunk was in flight
   * - 5
     - ``sdram``
     - the SDRAM was not ready, a fill failed, or ``lookup_enable`` is clear
   * - 6
     - ``full``
     - reserved and never produced, because a full bucket replaces a way
   * - 7
     - ``digest``
     - the digest link answered with the wrong lane or buffer, which only a
       fault can cause

.. list-table:: Flags
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``fp_valid``
     - Set only when a whole payload with a good CRC was hashed, or a good
       release frame supplied the fingerprint. When it is clear the
       fingerprint field is zero, and the host must not look it up or store
       it.
   * - 1
     - ``replaced``
     - verdict new in a full bucket, so the least recently used way was
       replaced
   * - 2
     - ``saturated``
     - the entry's reference count is at its maximum
   * - 3
     - ``count_repaired``
     - the matching way's count failed parity and was rewritten as saturated
   * - 4
     - ``ecc_corrected``
     - a single-bit error was corrected in a way of the bucket
   * - 5
     - ``ecc_dropped``
     - a way of the bucket was uncorrectable, so it was treated as free and
       cleared (or overwritten, if this insert chose it)
   * - 6
     - ``resync``
     - this frame's sequence number set the expected number anew
   * - 7
     - reserved
     - zero

A result with ``fp_valid`` set and verdict unresolved carries a usable
fingerprint. This happens for reasons ``link`` and ``sdram`` when the chunk
was hashed before the verdict was given up.

Every sequence number that the engine accepts gets one result, in sequence
order. A tx reset can cut a result frame. The rest of the cut frame is zero
bytes, so its CRC fails, and the host drops any result frame whose CRC fails
and looks for the next sync byte. After the reset the cut result is sent
again whole, and a result that was sent whole just before the reset can also
come a second time with the same content. The host drops a result whose
sequence number it has already seen. A link loss during a result frame sent
with a verdict sends the rest of its body as zero bytes and its CRC
inverted, so the frame keeps its 50 bytes and fails its CRC, and the result
follows as ``link`` after the next status frame.

Registers
---------

The SPI slave works in mode 0 at up to 10 MHz. Both sides sample on the
rising edge of ``spi_sck``. The master changes ``spi_mosi`` on the falling
edge, and the engine changes ``spi_miso`` two to three core cycles (22 to
33 ns) after the rising edge, which leaves the bit in place until the next
rising edge. ``spi_sck`` must stay high and low for at least 25 ns each so
that the core sees every edge, and for the same reason ``spi_cs_n`` must
stay high for at least 25 ns between transfers. A transfer is
40 bits with ``spi_cs_n`` low, a command byte ``{read, address[6:0]}``
followed by 32 data bits, most significant bit first. On a read (bit 7 set)
the register is sampled once, in the core cycle after the command byte is
complete, and its value is driven on ``spi_miso`` during the 32 data bits.
The engine drives ``spi_miso`` low during the command byte and during the
data bits of a write. On a write the data is written when the 40th bit
arrives. A transfer cut short by ``spi_cs_n`` rising writes nothing. The
registers are 32 bits wide and sit in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ``ID``
     - read
     - see content
     - ``32'h4D44_0A01`` for variant A, ``32'h4D44_0B01`` for variant B
   * - 0x01
     - ``CONTROL``
     - read/write
     - ``32'h0000_0002``
     - Bit 0 is ``force_hold_off``. Bit 1 is ``lookup_enable``, and while it
       is clear every write and release frame is answered unresolved (reason
       ``sdram``). Other bits read as zero.
   * - 0x02
     - ``SOFT_RESET``
     - write
     - 0
     - Bit 0 is rx, bit 1 tx, bit 2 sdram and bit 3 core. Writing a one
       starts that domain's soft reset. Reads as zero.
   * - 0x03
     - ``STATUS``
     - read
     - none
     - bit 0 aligned, bit 1 hold_off (as in the status byte), bit 2 ready,
       bit 3 sdram_ready, bit 4 rx clock active, bit 5 tx PLL locked, bit 6
       sdram PLL locked, bit 7 core PLL locked, bits 15:8 link epoch, other
       bits zero
   * - 0x04
     - ``NEXT_SEQ``
     - read
     - 0
     - the expected sequence number
   * - 0x10 to 0x24
     - counters
     - read
     - 0
     - below, 32 bits each, wrapping, cleared by a core reset

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counter
   * - 0x10
     - write and release frames that passed both CRCs and took a staging
       buffer
   * - 0x11
     - results sent, each once, when its frame has left the return link
       whole (a frame sent again counts in 0x21)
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
     - body CRC errors of write payloads and of release fingerprints, in
       frames that took a staging buffer (a frame without one counts only
       in 0x18)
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
     - link losses, that is every advance of the link epoch: a run of 33
       link word errors, four failing frames in a row, a stopped forwarded
       clock or an rx soft reset
   * - 0x1E
     - retrains completed
   * - 0x1F
     - link word errors, including valid idle words out of range
   * - 0x20
     - replacements in full buckets
   * - 0x21
     - result frames resent after a tx reset or a link loss
   * - 0x22
     - SDRAM fill failures: one for each bucket fill that the engine had
       asked for and not yet received when ``sdram_ready`` fell, or that the
       SDRAM controller answered ``fill failed``; an sdram reset with no fill
       outstanding adds nothing
   * - 0x23
     - resyncs (by frames only)
   * - 0x24
     - SDRAM write-backs reissued

A read of an unused address returns zero, and a write to a read-only or unused
address is ignored. A counter counts events, not cycles, so a gap of three
numbers adds three to 0x19. The verdict counters 0x12 to 0x15 and 0x20 count
each result as it was sent, so a duplicate sent as ``link`` adds one to 0x14
only. An unresolved result counts as the engine hands it to the result store,
before its frame. Any other result counts from the report on its frame, and
its verdict counter and 0x11 have moved at most one tx cycle and eight core
cycles (0.1 us) after the last bit of the frame has left the pins. An event
in the cycle in which a read samples its counter may or may not be included
in the value read.

A change of ``lookup_enable`` applies to requests that reach the engine after
the write. Frames in flight at the time of the write may be handled either
way. The SPI slave is reset with the core. A transfer in progress when a core
reset starts writes nothing, and ``spi_miso`` is high impedance for the
rest of it. A transfer that starts after the core reset has ended is served
normally.

SDRAM layout
------------

The two x16 SDRAMs run in lockstep as one 32-bit bus of 2^25 words (4 banks,
8,192 rows, 1,024 columns). Bucket ``b`` (18 bits) occupies a 512-byte slot at
word address ``b * 128``, that is column ``{b[2:0], offset[6:0]}``, bank
``b[4:3]`` and row ``b[17:5]``, so a bucket never crosses a row. Only the first
96 words (384 bytes) of a slot are used.

A bucket is a 3,072-bit vector ``bucket_bits``, and word ``j`` of the slot is
``bucket_bits[32j+31:32j]``.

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
every slot to zero before frames are accepted. The number of buckets cleared
is a build parameter, ``CLEAR_BUCKETS`` (default 2^18). A smaller value is a
test setting that shortens the clear, and a test that uses it must say so.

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

The check bits are a SECDED code over data bits ``349:0``, nine Hamming bits
``c[8:0]`` and an overall parity bit ``c[9]``. Data bit ``i`` is given the
``i``-th integer ``k`` in the series 3, 5, 6, 7, 9, ... of integers that are
not powers of two, so data bit 349 has ``k`` = 359. ``c[j]`` is the XOR of
the data bits whose ``k`` has bit ``j`` set, and ``c[9]`` is the XOR of all
350 data bits and ``c[8:0]``. The syndrome is the XOR of the stored and the
recomputed ``c[8:0]``.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Overall parity
     - Decoding
   * - zero
     - good
     - clean
   * - non-zero, names a position ``k`` up to 359
     - bad
     - single error at ``k`` (a data bit if ``k`` is not a power of two, a
       check bit otherwise), corrected
   * - zero
     - bad
     - error in ``c[9]``, corrected
   * - non-zero
     - good
     - uncorrectable
   * - above 359
     - bad
     - uncorrectable

Reference count
~~~~~~~~~~~~~~~

A count is 18 bits, ``count[15:0]`` and two parity bits,
``[16] = ^count[7:0]`` and ``[17] = ^count[15:8]``, so a zero count has zero
parity bits. A count stays at 65,535 once it gets there. The count of a free
way is zero.

Recency order
~~~~~~~~~~~~~

The order field is eight 3-bit way numbers, ``[2:0]`` the most recently used
way and ``[23:21]`` the least recently used. A used way moves to the front and
the ways before it move back by one. A released way moves to the back and
the ways behind it move forward by one. The empty bucket's order field is
zero, which is not a permutation. An order field that is not a permutation of
0 to 7 is read as ``{7,6,5,4,3,2,1,0}``, which puts way 0 at the front.

For example, with the order ``{7,6,5,4,3,2,1,0}`` (way 0 most recent), a
duplicate found in way 3 gives ``{7,6,5,4,2,1,0,3}``, and a release of way 1
then gives ``{1,7,6,5,4,2,0,3}``.

Lookup rules
------------

The engine behaves as if frames were handled one at a time in sequence order,
each to completion, including its change to the index. A bucket is the eight
ways at ``fp[17:0]``. Ways are examined after ECC decoding.

- A way is usable if it decodes clean or corrected and its valid bit is set.
  An uncorrectable way is treated as free, and every write or release frame
  that is decided (new, duplicate, released or absent) clears each
  uncorrectable way of its bucket to zero, entry and count, unless its insert
  takes that way. The set is then marked dirty, so the cleared way reaches
  the SDRAM when the bucket leaves the cache.
- Write frame. If a usable way matches all 256 fingerprint bits, the verdict
  is duplicate with that way's block address. Its count rises by one unless
  saturated, and the way moves to the front. If its count fails parity, the
  count is rewritten as 65,535 and ``count_repaired`` is set. If no usable way
  matches, the verdict is new. The entry goes into the lowest-numbered free
  way (uncorrectable or not valid), or in a full bucket into the least
  recently used way (``replaced`` set). The new entry has a count of one and
  moves to the front.
- Release frame. If a usable way matches the fingerprint and its block
  address equals the frame's ``block``, that way is cleared to zero (entry and
  count) and moves to the back, and the verdict is released. Otherwise the
  verdict is absent, and nothing changes apart from the clearing of
  uncorrectable ways.
- An entry written by the engine has its tenant and reserved bits zero.
- When the SDRAM is not ready, a frame whose bucket is not cached is
  unresolved (reason ``sdram``) and changes nothing. A bucket that is cached
  is still decided. A release answered unresolved is not complete, and the
  controller sends it again before it reuses the block.

Two identical write frames in flight at once therefore produce one entry with
a count of two. The first is new and the second duplicate. Two frames in the
same bucket or the same cache set are decided in sequence order.

When the link is lost, every frame whose result has not left the return link
whole is answered unresolved (reason ``link``) and changes nothing, however
often the link is lost while the result waits. That covers a request still
in the engine, a result in the engine's result register, in the result store
or in a frame buffer, and a result frame under way, which is ended with a bad
CRC and sent again as ``link``. A result answered ``link`` keeps its sequence
number, tenant, fingerprint and the flags ``fp_valid`` and ``resync``, and
its block is zero. Gap results keep reason ``lost``. A frame whose
descriptor the receiver writes after the loss is decided as usual. A result counts as sent
if the tx side put out its last byte before it saw the loss. The tx side
sees a loss at most five core cycles and four tx cycles (82 ns) after the
receiver's reset starts, and a status frame takes ``aligned`` at its start,
so a result frame that ends after a status frame showing ``aligned`` clear
never carries a verdict for a frame of the epoch before, with one exception.
A change is written to the index only once its result has gone out as
decided.

The exception is a result frame whose last byte entered the tx side's byte
register one to four tx cycles before a tx reset began. Such a frame counts
as sent whole, and after the reset it is sent again exactly as it went, so a
decided result can follow a status frame with ``aligned`` clear if the link
was lost during the tx reset. After a tx soft reset the host already holds
the first copy, because the output gearing keeps running, and drops the
second as a repeat. After a loss of the tx PLL's lock the gearing is reset,
the first copy may have been cut at the pins, and the host may see the
verdict only after the loss. Either way the verdict stands and the index
holds its change, so the host and the index agree. The last bit of a frame
leaves the pins within three tx cycles (20 ns) of its last byte entering the
byte register, a figure of the behavioural model of the output gearing and
assumed until the device's is known (shell specification, "Link epoch").

The clearing of uncorrectable ways keeps a release safe. Without it, a way
made uncorrectable by an upset in the cache's copy of a clean bucket would
hide its entry from a release (absent), and after an eviction without
write-back the good copy in the SDRAM would bring the entry back as a false
duplicate. A result answered unresolved (``link``) clears nothing, and the
next decided lookup of the bucket clears the way. Corrected ways are not
rewritten. A corrected way is written back as it was read, so a later lookup
in the same bucket reports ``ecc_corrected`` again.

Internal unit ports
-------------------

Internal ports are synchronous to the clock named. Every signal between two
top-level blocks leaves a flop (or a block RAM output) and enters a flop (or
a block RAM input, or the first flop of a synchronizer), with at most one LUT
on the whole path, counting both sides. A reset counts too: a block takes
its reset stage's output into its flops' asynchronous reset or through one
LUT. Where a port has ``valid`` and ``ready``, a transfer happens on a rising
edge with both high. Both are flops. ``valid`` never waits for ``ready``, and
the data holds while ``valid`` is high and ``ready`` low, unless the port
names an exception. Each side sees the other's signal only in the last LUT
in front of its own flops, for example the receiver's capture enable
``valid && ready``, or a ready decided as ``room && !(valid && ready)``. A
side that needs more logic registers the other side's signal first.

No port raises ``ready`` while the logic behind it is in reset, and no port
raises ``valid`` while its sender is in reset. Both are cleared
asynchronously by the block's reset. Each port below says what the logic
behind its ready is. The blocks of one clock domain leave reset on the same
edge, but no port relies on the order (*Shell specification*, "Release
order").

Descriptor (rx to core, through the descriptor FIFO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor FIFO is reset only with the core. An rx reset or a link loss
leaves it and the staging allocation state as they are.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - 0 write (payload in staging), 1 release (fingerprint in staging),
       2 drop (unresolved, no payload in staging), 3 mark (an idle word's
       ``next_seq`` in ``seq``)
   * - ``reason``
     - 4
     - drop only, ``crc`` or ``overrun``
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

Each of the eight lanes has two 4 KiB buffers in a RAM of 1,024 x 64 bits. The
lane drives ``rd_addr[9:0]`` (bit 9 the buffer, bits 8:0 the 64-bit word) and
receives ``rd_data[63:0]`` two core cycles later. Word ``i`` of a buffer holds
payload bytes ``8i`` to ``8i+7``, with byte ``8i`` in bits 63:56. A release
frame's fingerprint is in words 0 to 3.

Hash region (core)
~~~~~~~~~~~~~~~~~~

The hash region has the same ports in both variants. Every output leaves a
flop, and every input reaches the region's flops through one LUT at most.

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
     - release frame, so the digest is buffer words 0 to 3, unhashed
   * - ``rd_addr``
     - out
     - ``[7:0][9:0]``
     - staging read address per lane
   * - ``rd_data``
     - in
     - ``[7:0][63:0]``
     - staging read data per lane, two cycles after the address
   * - ``free_valid``
     - out
     - ``[7:0]``
     - one-cycle pulse when the lane has read the last word it needs of
       ``free_buffer[l]``, which may then be refilled
   * - ``free_buffer``
     - out
     - ``[7:0]``
     - the buffer that ``free_valid`` releases
   * - ``digest_grant``
     - in
     - ``[7:0]``
     - one-cycle pulse, the collector wants lane ``l``'s next digest
   * - ``digest_grant_buffer``
     - in
     - ``[7:0]``
     - the buffer whose digest the grant asks for, read with the grant
   * - ``digest_beat_valid``
     - out
     - ``[7:0]``
     - a beat of the digest link in this cycle
   * - ``digest_beat``
     - out
     - ``[7:0][31:0]``
     - the beat

A lane takes starts in order, finishes its chunks in the same order and holds
one finished digest at a time. It may accept a second start before its first
digest has been sent. ``start_ready`` is a flop, high while the lane's start
queue is empty and low while the region is in reset.

The digest link of lane ``l`` carries one digest per grant in nine beats on
consecutive cycles, with no back-pressure:

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - header: bits 2:0 the lane, bit 3 the buffer of the digest, bits 31:4
       zero
   * - 1 to 8
     - the digest, ``fp[255:224]`` in beat 1 to ``fp[31:0]`` in beat 8

Beat 0 comes in the second cycle after the grant, or in the cycle after the
lane's digest is finished, whichever is later. The collector has at most one
grant outstanding in the whole region and gives the next one only after the
ninth beat, so a grant never meets a burst in progress. A lane whose
finished digest belongs to the other buffer than the one granted answers
with a header naming the buffer it holds and eight zero words, and keeps its
digest. That can only follow a fault, and the collector answers the request
unresolved (see "Engine request"). A reset of the region ends a burst at
once, and a grant given during the reset is lost.

Engine request (core, collector to lookup engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collector gives the engine one request per sequence number (a gap request
covers ``count`` numbers), in sequence order, with ``req_valid`` and
``req_ready``. Each field below is a port of its own named ``req_`` and the
field (``req_kind``, ``req_seq`` and so on).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - 0 write lookup, 1 release lookup, 2 immediate (decided unresolved),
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
   * - ``stale``
     - 1
     - set when a link epoch step came while the request was on its way to
       the engine; the request is then answered unresolved (``link``) at
       its load, whatever its ``epoch``

``req_valid`` and ``req_ready`` are flops of the collector and of the
engine, and each side sees the other's signal only through one LUT into its
own flops. The engine takes the fields into flops without logic. Its
``req_ready`` is low from the first cycle of a core reset until the index
clear after it is done, and while the reorder buffer has fewer than three
free entries. It does not depend on ``req_valid``.

A descriptor that the collector takes with an epoch other than its own
current one, or that waited in the descriptor FIFO or the intake register
while the epoch stepped, becomes an immediate request (reason ``link``,
``fp_valid`` clear), and its staging buffer is freed without hashing. The
collector sees a step one core cycle before the engine does. A request
already in the collector's queue or request register at a step goes on with
``stale`` set (link specification, "Step marks").

A hashed request whose digest header does not name the lane and buffer of
its descriptor becomes an immediate request with reason ``digest``,
``fp_valid`` clear and a zero fingerprint. It is counted with the other
unresolved results, and the requests after it go on as usual.

On the collector's side ``req_valid`` and every field leave flops, and
``req_ready`` passes one LUT at most before the collector's flops. The
collector loads its request register at most every second cycle.

Result (core, lookup engine to result framer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine hands each result to the result store whole, in one transfer, in
a cycle in which ``res_valid`` and ``res_ready`` are both high. Directions
are the engine's.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``res_valid``, ``res_data[383:0]``
     - out
     - one result, bytes 0 to 45 of "Result" above, byte 0 in bits 383:376,
       and the tag in bytes 46 and 47 (below); both are flops of the
       engine's result register
   * - ``res_stale``
     - out
     - a flop, set when the link epoch steps while the result register
       holds a result, taken with the transfer; unlike ``res_data`` it may
       rise while a result is offered
   * - ``res_ready``
     - in
     - a flop of the store, low while the store is in reset, while it is
       full and while its capture register is busy
   * - ``res_sent_decided``, ``res_sent_link``
     - in
     - one-cycle pulse when the frame of a result with ``report`` set has
       left the return link whole, as decided or as ``link``

.. list-table:: Tag
   :header-rows: 1

   * - Byte, bits
     - Field
     - Meaning
   * - 46
     - ``epoch``
     - the link epoch of the request, which the result was checked against
   * - 47, bit 0
     - ``report``
     - the verdict is not unresolved, so the engine waits for the report
   * - 47, bit 1
     - ``keep``
     - gap result, never sent as ``link``
   * - 47, bits 7:2
     - reserved
     - zero

``res_valid`` is low while the engine is in reset, and ``res_ready`` is low
while the store is in reset. Each side sees the other's signal only through
one LUT into its own flops. After a transfer ``res_ready`` is low for at least
eight cycles, while the store writes the result's six words, and the engine
raises ``res_valid`` for the next result no sooner than two cycles after the
transfer. The store writes word ``w`` of a result (bytes ``8w`` to
``8w+7``, word 5 ending in the tag) into the result's slot and the framer
sends bytes 0 to 45 and appends the CRC. The store keeps each result until
the tx side reports its frame fully sent, and after a tx reset the tx side
starts again from the oldest result not yet reported.

The store marks a result stale if ``res_stale`` was set at its transfer or
its ``epoch`` differs from the link epoch as its slot is written, and marks
every result it holds at each later step of the epoch. The tx side sends a
stale result as unresolved (``link``) if ``keep`` is clear, as "Lookup rules"
describes. For every
result with ``report`` set, exactly one of ``res_sent_decided`` and
``res_sent_link`` pulses once its frame has been given back, whatever tx
resets came between. The engine holds such a result's change, and loads no
further result, until then. Both pulses are low while the core side is in
reset. A core reset empties the store, so no report comes for a result taken
before it.

SDRAM controller (core side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_op[1:0]``, ``cmd_slot[1:0]``, ``cmd_bucket[17:0]``
     - in, out
     - Op 0 is fill, 1 write-back and 2 clear. For a clear, ``cmd_bucket`` is
       the number of buckets to clear from bucket zero, minus one.
       ``cmd_ready`` is never high in two cycles in a row.
   * - ``wb_valid``, ``wb_ready``, ``wb_data[31:0]``
     - in, out
     - The 96 words of each write-back, in order, after its command, at up
       to one a cycle.
   * - ``fill_valid``, ``fill_data[31:0]``, ``fill_slot[1:0]``, ``fill_last``
     - out
     - The 96 words of a fill, in order. There is no back-pressure, because
       the engine keeps room for every fill it has asked for.
   * - ``rsp_valid``, ``rsp_kind[1:0]``, ``rsp_slot[1:0]``
     - out
     - 0 fill done, 1 fill failed, 2 write-back done, 3 clear done, one cycle
       each. ``rsp_slot`` is the slot of the fill or write-back answered,
       and is free with clear done.
   * - ``sdram_ready``
     - out
     - level: the SDRAM is initialized and neither side of the controller is
       in reset or about to be

Every output is a flop of the controller, and the valids and readies among
them are cleared asynchronously by its core reset. Every input is registered
before any other use, except that the valids also enter the last LUT of the
readies. ``cmd_ready`` and
``wb_ready`` are high only while ``sdram_ready`` is high. The logic behind
them is the controller's core side, the core half of its down FIFO and,
through that FIFO, its sdram side. All three are low from the first cycle of
a core reset. An sdram soft reset is announced to the controller, which drops
all three before the sdram side is in reset, and keeps them low until the
sdram side is ready again. Every other sdram reset comes with a core reset
(*SDRAM controller*, "Resets").

Commands are carried out in the order given, so a fill that follows a
write-back of the same bucket reads the written data. Every fill gets one
response, fill done or fill failed, also across an sdram reset. A fill failed
response replaces the rest of a fill's words. A write-back that an sdram
reset interrupts gets no response, and the engine issues it again whole once
``sdram_ready`` rises. The controller takes no more of its words. A clear
that an sdram reset interrupts is started again by the controller and
answered once.

The controller never relies on a valid that waits. While ``sdram_ready`` is
low, ``cmd_ready`` and ``wb_ready`` are low too, so the engine may keep or
drop ``cmd_valid`` and ``wb_valid`` there, and either is correct. The
engine's choice is in its own specification. Outside an sdram reset a
write-back's words must follow its command until the 96th is taken.
