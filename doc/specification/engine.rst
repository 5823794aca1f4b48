Engine specification
====================

The lookup engine takes one request per sequence number from the collector,
looks the fingerprint up in the index and gives one result per sequence
number to the result framer, in sequence order. It keeps 512 buckets of the
index on chip, fetches and writes back the rest through the SDRAM controller,
and decides every request exactly as if requests were handled one at a time,
each to completion. The lookup rules and all formats are in the interface
specification (*Interface of the fingerprint engine*, "Lookup rules"). This
document says how the engine keeps them while several requests are in
flight, what it expects of the SDRAM controller, and what the protocol models
checked.

The RTL is ``rtl/engine/lookup_engine.sv`` with eight ``cache_bank``
instances and the code functions and chain packets in ``entry_code_pkg``.
Everything runs on ``core_clk`` (90 MHz).


Structure
---------

A request goes into a 32-entry reorder buffer. One sequencer works through
the buffer in order and does all reads and writes of the cache, the banks'
through the bank chain below. A result
register at the head of the buffer holds each result until the framer's
store takes it, and a command queue with a write-back streamer talks to the
SDRAM controller.

.. list-table:: Storage
   :header-rows: 1

   * - Store
     - Shape
     - Cells
     - Content
   * - cache banks
     - 8 x 512 x 360
     - 80 EBR
     - way ``w`` of every set, raw SECDED entries
   * - tag RAM
     - 512 x 35
     - 1 EBR
     - tag ``fp[17:9]``, valid, dirty and recency order of each set
   * - count RAM
     - 4 x 512 x 36
     - 4 EBR
     - the eight 18-bit reference counts of each set, two ways to a RAM,
       written per way
   * - fill buffer
     - 4 x 128 x 32
     - 1 EBR
     - the 96 words of each miss slot's fill as they arrive
   * - write-back buffer
     - 4 x 128 x 32
     - 1 EBR
     - each miss slot's victim, kept until the controller acknowledges it
   * - request and decision RAM
     - 32 x 379 and 32 x 119
     - distributed RAM
     - each buffered request and, once decided, its verdict and pending change

The cache is direct mapped. Bucket ``fp[17:0]`` lives in set ``fp[8:0]`` with
tag ``fp[17:9]``. The sequencer, the reorder buffer and the tag, count, fill
and write-back RAMs form the control centre. The eight banks are reached
only through the bank chain, and each bank decodes its own way and compares
all 256 bits next to its RAM.

Bank chain
~~~~~~~~~~

The banks and the control centre form a ring. Every bank operation leaves
the centre's issue register as packets, enters bank 0, moves on one bank a
cycle through banks 1 to 7 and comes back from bank 7 to the centre. Each
hop ends in a register of the receiving bank (its chain register). The way
back from bank 7 to the centre has one more register, the relay. A packet
that is in bank 0 in cycle A is therefore in bank ``w`` in cycle A + ``w``,
in the relay in cycle A + 8 and in the centre's return register in cycle
A + 9. Nothing else connects the centre to a bank, and no bank talks to any
but its two neighbours.

The banks are placed side by side as strips across the engine's region.
Each bank's ten RAMs take five EBR columns, five RAMs on row 22 and five on
row 46 directly below, and the bank's logic fills the fabric between the
two rows and above row 22. Bank 0 is the easternmost strip, next to the
centre's RAMs at the east ends of the two rows and below the upper shell
that takes the results, and bank 7 the westernmost. Every forward hop then joins neighbouring strips,
and only the way back, which carries the victim words and the token and not
the key, crosses the region, through the relay. An earlier layout put banks
0 to 3 along row 22 and banks 4 to 7 along row 46, a row of four banks each.
The banks on row 46 then had fabric on one side only, and the full device
did not route (run records *Fifth full-size place and route of variant A*
and *Sixth full-size place and route of variant A*).
The floorplan finds the cells by hierarchy: ``engine.g_bank[w].bank`` is
bank ``w``, ``engine.g_bank[7].g_relay`` the relay, and ``tag_ram``,
``g_count``, ``fill_ram``, ``writeback_ram`` and the rest of ``engine`` the
centre.

These rules keep the banks coherent.

- Issue order. Packets leave the issue register one a cycle in the order
  the sequencer gives them and cannot overtake each other, so every bank
  sees every operation in issue order. A bank takes what it needs from a
  packet in the cycle the packet is there (a commit's entry, a shift), so
  the next packet may follow in the next cycle. The read and the victim read
  are the exceptions. A read's key stays in the chain register for the
  seven cycles after it, and the entry register takes the RAM output in the
  cycle after a victim read, so nothing may arrive in those cycles.
- Every operation ends with a packet marked ``last``, and a token trails it.
  Each bank sends the token on to the next bank seven cycles (the read
  depth) after the last packet was in its chain register. Bank 0 starts
  from an empty token, and each bank adds the outcome of its own way. The
  token from bank ``w`` - 1 reaches bank ``w`` in the cycle in which bank
  ``w``'s own outcome is ready, because bank ``w`` - 1 saw the packet a
  cycle earlier. The relay delays packets and tokens alike. Each token
  carries the operation of its last packet, because tokens of different
  operations can be on their way at once, and they come back in issue
  order.
- The sequencer waits for a read's token before it decides and issues
  nothing meanwhile, so the key in each chain register and the raw entry in
  each entry register hold until the read's outcome is taken. It waits for a
  victim copy's token before it queues the write-back, so every victim word
  is in the write-back buffer before the stream can read it. It does not
  wait for a commit's or an install's token: the next operation follows it
  round the chain.
- A set's hold passes from the request to its commit when the result is
  transferred, and a lookup of the set can be issued only when the commit's
  token has come back, so the commit is then done in bank 7 and in every
  bank before it. The result register is not loaded again before that
  either. A result without a change has no commit, and its hold ends with
  the transfer (see "Same-set stall"). A lookup waiting for an install
  is issued right behind it, and its read reaches every bank after the
  install's write.
- There are no bypasses. The sequencer stalls for the tokens above and for
  the same-set stall below.

.. list-table:: Operations on the chain
   :header-rows: 1

   * - Operation
     - Packets
     - What each bank does
   * - read
     - one read packet with the set, the key (fingerprint and release
       block) and whether it is a release
     - reads its way into its entry register and keeps the key in its chain
       register; its outcome goes into the token seven cycles later
   * - commit
     - one commit packet with the set, the ways to write, the ways to
       clear, the check bits and the key
     - a bank whose way is written loads its entry register with the new
       entry (zero for a way to clear) and writes its RAM a cycle later
   * - install
     - 90 fill shift packets with bucket words 89 down to 0, then an
       install packet with the set
     - a fill shift moves the entry register up by 32 bits and takes the
       packet's word at the bottom, and the packet leaves with the
       register's old top word; the install writes the register to the set
   * - victim copy
     - a victim read packet with the set, an empty cycle, then 90 victim
       shift packets numbered 89 down to 0
     - the victim read loads the entry register from the RAM; a victim shift
       moves the entry register up by 32 bits and the packet leaves with its
       old top word, so the packets leave bank 7 with bucket words 89 down
       to 0 for the write-back buffer

.. list-table:: Chain packet (352 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - ``valid``, ``last``
     - 2
     - a packet, and the last one of its operation
   * - ``op``
     - 3
     - read, commit, install, victim read, fill shift, victim shift
   * - ``release_lookup``
     - 1
     - a read of a release, which needs the block to match as well
   * - ``set``
     - 9
     - set of a read, commit, install or victim read
   * - ``index``
     - 7
     - bucket word of a victim shift
   * - ``write_ways``, ``clear_ways``
     - 16
     - ways a commit writes, and which of them it writes as zero
   * - ``check``
     - 10
     - check bits of a committed entry
   * - ``block``, ``fp``
     - 304
     - the key; ``fp[31:0]`` carries the bucket word of a shift packet

.. list-table:: Token (96 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - ``valid``, ``op``
     - 4
     - the token of a last packet, and that packet's operation
   * - ``match``, ``block_match``, ``entry_valid``, ``corrected``,
       ``uncorrectable``
     - 5 x 8
     - each way's flags, bit ``w`` set by bank ``w``
   * - ``hit``, ``hit_way``, ``hit_block``
     - 52
     - the lowest hitting way and its corrected block address, zero without
       a hit

A way hits when it is valid, not uncorrectable and matches all 256 bits,
and for a release also the block. The first bank that hits sets ``hit``,
and later banks leave it, so the token names the lowest hitting way. The
centre decides from the flags of all eight ways: it finds the hits again,
picks the way for a new entry (the first way that is free or
uncorrectable, else the least recently used one), names the
uncorrectable ways to clear, and checks the count parity of the hit way
next to the count RAMs. Take ways 0 to 2 valid, way 3 uncorrectable and a
new chunk. The token has ``uncorrectable[3]`` set and no hit, so way 3 is
the first way that is not usable. The decision is new in way 3, and its
commit writes the new entry there, over the uncorrectable one.

A hop carries the whole key rather than 32-bit words of it. The hops are
short, since they join neighbouring banks, and each bank's compare reads
the key from its chain register. We tried sending the key ahead of a read or commit as ten
32-bit key packets, for hops of 80 bits, and out of context the placer then
spread the engine to about twice the wirelength and a far lower clock (run
record "Lookup engine with the bank chain out of context"), besides ten
more cycles per read and per commit.

Inside a bank a read goes through these registers, counted from the cycle
A in which the packet is in the bank's chain register.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - Cycle
     - Registered
   * - A
     - the packet, and its operation decoded on arrival: shift, load,
       fetch and change selects with one copy per RAM, read and write
       enables, key holds with one copy per 38 bits
   * - A + 1
     - RAM output, the entry register of a commit (the RAM is written at
       the end of this cycle)
   * - A + 2
     - raw entry in the entry register, fabric flops next to the RAM
   * - A + 3
     - per group of 16 Hamming positions, the XOR of the group and four
       partial XORs (115 bits), and the overall check bit
   * - A + 4
     - the syndrome and the parity error
   * - A + 5
     - the syndrome as two one-hot halves (the low half zero unless a single
       error is seen), and the status
   * - A + 6
     - 64 mismatch flags of four bits each after correction, the corrected
       block and valid bits
   * - A + 7
     - match, block match, corrected, uncorrectable, valid, block; merged
       into the token at the end of the cycle

The mismatch flags read the raw entry and the key again, so each mismatch
bit is one LUT of the raw bit, the fingerprint bit and the two syndrome
halves. The key of a read is not copied into a register of its own. From the
read's packet on, eight key-hold flops (one per 38 bits of the key) stop the
chain register's key bits, ``block``, ``fp`` and ``release_lookup``, from
taking the next packet for seven cycles, while the other fields and
``valid`` are taken every cycle. This is exact because the sequencer issues
nothing after a read until its token is back, so no packet arrives from A +
1 to A + 7. The key holds from A to A + 7 and the raw entry from A + 2 to A
+ 7. Every path is still a single-cycle path. The engine testbench and the
bank bench check this at every bank (``bank_chain_rules``, which fails a
packet that arrives in the seven cycles after a read).

A bank writes its RAM a cycle after a commit or install packet. A lookup of
a set whose commit is on its way is held, and the lookup behind an install
sends its read at least seven cycles after the install packet, so a bank
never reads and writes one set in the same cycle. The bank RAMs therefore
carry Yosys's ``no_rw_check`` attribute. Without it, synthesis keeps the old data on a collision with a
360-bit register and multiplexer after every bank. The tag RAM carries it
too, since the sequencer never reads and writes it in the same cycle
either. The count RAMs do not, although the same holds for them, because
with the attribute on them the engine did not route in its region (two
seeds, about 1,600 overused wires after 53 and 62 router2 passes, in the
engine's out-of-context run record).

The group XORs are there to keep the RAM outputs local. Each raw bit feeds
one group XOR and at most four partial XORs of its own group, and the nine
syndrome trees then start from those 115 flops instead of from 360 bits
spread over ten RAMs.

Yosys cannot map the RAM output register (``REGMODE`` ``OUTREG``) of the
DP16KD from inferred RAM, so the entry register stays in fabric.

Fills and victim copies
~~~~~~~~~~~~~~~~~~~~~~~

Way ``w`` holds bucket bits 360w to 360w+359. The eight entry registers in
way order form one shift register of 2,880 bits, 90 words. A shift moves
through the banks as a wave, bank ``w`` a cycle after bank ``w`` - 1, and
the word that passes from bank ``w`` - 1 to bank ``w`` rides in the packet,
so the result is the same as shifting the whole register at once. The
misalignment of 360 against 32 is handled by the layout alone, and every
bank is the same. A fill sends word 89 first, and after 90 shifts word ``k``
sits in bucket bits 32k to 32k+31. The counts and the recency order (words
90 to 95) never leave the centre: an install reads them from the fill buffer
into a 192-bit tail before the fill shifts, and a victim copy writes them to
the write-back buffer from the lookup's count and tag reads while the ways'
words go round the chain.

Each bank has one 360-bit entry register on both sides of its RAM. It
takes the RAM output in the cycle after a read or victim read packet, a
commit's new entry (or zero for a clear, built from the packet's
fingerprint, block and check bits) in the cycle of the commit packet, and a
shift in the cycle of each shift packet, and it holds otherwise. It gives
the RAM's write data, the decoders' raw entry and the word that leaves with
a shift packet. An install finds its way already shifted in, so the RAM
data pins always come straight from flops.

One register is enough because a bank's operations never overlap. The
sequencer issues nothing after a read or a victim copy until its token is
back, and it sends the packets of a fill or a victim copy without another
operation between them. A commit or an install is written from the entry
register in the cycle after its packet, and the earliest packet that can
change the register again, a shift right behind it, changes it at the end
of that cycle. A read or victim read right behind changes it a cycle later.
Take an install followed at once by a commit of another set. The install's
write and the commit's load of the entry register fall in the same cycle,
and the RAM takes the register's value before the load.

The first victim shift must come at least two cycles after its victim read,
because the entry register takes the RAM output in the cycle between, and
the sequencer sends the shifts back to back from there. While the register
shifts, fills or holds a new entry, the decoders see that data, which is
harmless, because no read's token is due then. The engine testbench and the
bank bench check at every bank that nothing arrives in the cycle after a
victim read and that no other packet comes inside a fill (from its first
shift to its install) or a victim copy (from its victim read to its last
shift).

Sequencer timing
~~~~~~~~~~~~~~~~

The control centre is a compact block, but at 120 MHz a route across it
can still take much of a cycle.
Every wide or far-reaching signal therefore starts at a flop, and the
decision logic is cut into short steps.

- The sequencer state is one-hot (Yosys's ``fsm_encoding`` attribute), and
  the tag and count read strobes, the chain's issue register and the loads
  of the lookup fingerprint are registered in the state before.
- The reorder buffer is kept in distributed RAM parts of 32 bits. Each part
  registers its own write enable, write address, write data and read
  address, so no address bit reaches more than 32 RAM cells or output
  multiplexers. A write lands a cycle after the request is taken, and no
  read of the entry can reach the RAM before then.
- The buffer's fill level is a register, and ``req_ready`` is a flop
  decided from it a cycle ahead. Entry states are written through one-hot
  copies of the tail, issue, head, lookup and slot-owner pointers instead of
  five-bit
  compares. The head's ready flag, the free slot and the slot to install
  are registered a cycle ahead of their use, which is safe because only the
  sequencer takes or installs a slot and a head only stops being ready when
  it retires.
- The command queue's room for two commands and its empty state are flags
  registered with its count.
- The tag compare and the epoch check have a state of their own, and the
  same-set compare of all 32 entries is registered before the stall is
  decided.
- The token is captured unchanged. Hits, the first hit, the hit way's
  count, the raised count and the new recency order then
  take one state each. The positions of the hit way and of the new way in
  the recency order are compared a state before the order is moved.
- A lookup records its set, slot and victim when it is checked, whatever
  the outcome, so that their wide enables do not wait for the decision.
- A result is loaded in two steps, and the flag that clears its fingerprint
  has one copy per 32 bits.
- The check bits of a commit are XORed over 32-bit chunks in every cycle
  and folded when the commit is encoded.

No flop of the engine drives more than 48 loads (cell inputs) in the
synthesized netlist. ``scripts/check_fanout.py`` counts them and fails above
a limit. A control with a wider load has one copy per group of loads, each
in a process of its own with Yosys's ``keep`` attribute, because Yosys
merges equal flops and equal bits of one register otherwise. Where a
control is the one-hot bit of a state that is always entered from the same
state, its copies are set in that state.

.. list-table:: Controls with copies
   :header-rows: 1

   * - Control
     - Copies
   * - ``core_rst``, registered
     - 11, by group of state (entries 0 to 7, 8 to 15 and so on, the tail
       and issue rings, the sequencer, the slots, the queue and result
       loader, the events and chains, the head and the request and index ports)
   * - count read strobe
     - one per count RAM
   * - token capture
     - three (flags, block, sequencer)
   * - shift, load and clear selects in a bank
     - one per RAM (36 bits)
   * - key load in a bank
     - one per 38 bits
   * - result load
     - one per 42 bits of the result, one for its sequence number, one per
       38 bits of the commit's fingerprint and block, two for the rest of
       the change
   * - lookup fingerprint load
     - one per 38 bits
   * - lookup set
     - the register itself, the same-set compares of entries 0 to 15 and of
       16 to 31, the entry sets, and one per count RAM for its read address
   * - tag check, set check, gather, count and decision steps, commit and
       install writes
     - two to six, one per group of about 48 loads
   * - fill and victim tail strobes
     - one per 32 bits

``core_rst`` is registered once in each copy, so the engine's state is
cleared a cycle after ``core_rst`` rises and released a cycle after it
falls. The port flops listed under "Boundary registers" are cleared by
``core_rst`` itself, asynchronously, and their next state is gated by a
copy, so every port is quiet from the first cycle of a reset until the state
behind it has been cleared.

The sequencer's own changes to the lookup's entry (its hold, taken at the
check and dropped when a miss is abandoned, and the decided state) and the
tag write of a miss land a cycle after the state that makes them, each from
a flop of its own. The lookup entry's one-hot decode still names the entry
then, because the sequencer passes through a state that does not move it,
and no other lookup reads a hold or a tag sooner than three cycles later. A
lookup that waits for its fill keeps its entry in the issue state, since
only the issue pointer reads that state and it has moved past. A decision is
written in two parts. Verdict and reason are set on every path, the rest
only for a lookup decided on the banks, and the result loader ignores the
rest of an unresolved decision.

The engine's ports beyond the interface specification's "Engine request",
"Result" and "SDRAM controller (core side)" ports are these.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - clock and reset; the reset clears the port flops asynchronously and
       reaches the rest through its registered copies
   * - ``epoch[7:0]``
     - in
     - current link epoch, already in the core domain, registered on entry
   * - ``sdram_ready``
     - in
     - the controller's ready level, already in the core domain, registered
       on entry and also used by ``cmd_valid`` and ``wb_valid`` directly
   * - ``lookup_enable``
     - in
     - ``CONTROL.lookup_enable``, registered on entry; when low, write and
       release requests are answered unresolved (``sdram``) without a lookup
   * - ``index_ready``
     - out
     - a flop, high when the tag RAM and the SDRAM index are clear after a
       core reset
   * - ``event_*``
     - out
     - one-cycle counter pulses, listed under "Counter events"

Boundary registers
~~~~~~~~~~~~~~~~~~

Every port of the engine leaves a flop (or the output of a block RAM) and
enters a flop, with at most one LUT between the other block's flop and ours.
A handshake ready or valid from another block is used only in LUTs whose
other inputs are our own flops or kept nets, so synthesis cannot push it
deeper.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Register in the engine
   * - ``req_valid``
     - in
     - one LUT (``req_valid`` and ``req_ready``) into the write strobe of
       each 32-bit part of the request RAM and into ``request_taken``
   * - ``req_kind`` to ``req_resync``
     - in
     - the write data registers of the request RAM, without logic
   * - ``req_stale``
     - in
     - flop ``request_stale_q``
   * - ``req_ready``
     - out
     - flop, ``req_open`` of the cycle before, which does not depend on
       ``req_valid``
   * - ``res_valid``, ``res_data``
     - out
     - ``res_valid`` flop, one LUT of ``offer``, ``res_valid`` and
       ``res_ready``; ``res_data`` is the result register
   * - ``res_stale``
     - out
     - flop ``result_stale``
   * - ``res_ready``
     - in
     - one LUT into ``res_valid`` and into ``result_done``
   * - ``res_sent_decided``, ``res_sent_link``
     - in
     - registered on entry in ``sent_decided_q`` and ``sent_link_q``
   * - ``cmd_valid``, ``cmd_op``, ``cmd_slot``, ``cmd_bucket``
     - out
     - ``cmd_valid`` flop, one LUT of ``cmd_load``, ``cmd_valid``,
       ``cmd_ready`` and ``sdram_ready``; the command register loaded by
       the flop ``cmd_load``
   * - ``cmd_ready``
     - in
     - one LUT into ``cmd_valid`` and into ``cmd_taken``
   * - ``wb_valid``, ``wb_data``
     - out
     - flops
   * - ``wb_ready``
     - in
     - one LUT each into ``wb_valid``, ``prefetched``, the enable of
       ``wb_data``, the enable of the word index and the read enable of the
       write-back RAM
   * - ``fill_valid``, ``fill_data``, ``fill_slot``, ``fill_last``,
       ``rsp_valid``, ``rsp_kind``, ``rsp_slot``
     - in
     - registered on entry
   * - ``sdram_ready``
     - in
     - registered on entry, and one LUT into ``cmd_valid`` and ``wb_valid``
   * - ``epoch``, ``lookup_enable``
     - in
     - registered on entry
   * - ``index_ready``, ``event_*``
     - out
     - flops
   * - ``core_rst``
     - in
     - asynchronous clear of the port flops above, and the data input of
       the eleven reset copies

A request, a result, a command and a write-back word therefore each cost a
cycle more than with ready used directly. ``res_valid`` is low for the
cycle after each transfer, and a command is loaded only
while ``cmd_valid`` is low, so commands go out at most one every three
cycles. The write-back stream keeps one word a cycle while ``wb_ready`` is
high, because the next word waits in the write-back RAM's output register
and moves into ``wb_data`` in the cycle in which the word there is taken.

The SDRAM controller's core side has one exception to the rule that a valid
holds until its transfer. ``cmd_valid`` and ``wb_valid`` fall untaken at the
end of the first cycle in which ``sdram_ready`` is low, and stay low while
it is low. A command or word dropped in this way, or taken in that cycle,
belongs to the SDRAM reset's losses: the fill fails, the write-back is sent
again whole and the clear is sent again. The engine's own view of
``sdram_ready`` is the registered copy, which falls a cycle later.

The ``CLEAR_BUCKETS`` parameter (default 262,144) sets how many buckets the
clear after a core reset covers. Only a testbench sets it lower.


Normal operation
----------------

Requests
~~~~~~~~

``req_ready`` is high once the index is clear and while the reorder buffer
has three free entries, which covers the requests that may be taken while
the flag is on its way, so requests can come back to back. An immediate request (kind 2) or a gap (kind 3) is decided
on entry. A write or release request waits for the sequencer.

While ``lookup_enable`` is low, a write or release request is answered
unresolved (``sdram``) at its check. The level is read at the check of each
pick-up, including the pick-up again after a same-set stall, but not at the
lookup after an install, so a miss that is out when ``lookup_enable`` falls
is installed and decided as usual.

Lookup on a hit
~~~~~~~~~~~~~~~

The sequencer takes the oldest request that has not been looked up. It reads
the request, then the set's tag. On a hit it marks the request as holding the
set, reads the counts and sends a read round the chain with the check,
waits 19 cycles for its token, during which it decodes the recency order,
and decides in five more cycles. The decision (verdict, flags, the
way, the new count, the new recency order and the ways to clear) goes into
the decision RAM. Nothing in the cache changes yet. From sequencer pick-up
to decision written, a hit takes 31 cycles, and the entry is marked decided
one cycle later.

Commit at retire
~~~~~~~~~~~~~~~~

When the head of the buffer is decided, its result is loaded into the result
register (five cycles) and goes to the framer in one transfer. In the cycle
after the transfer, the head entry is freed. A result with a verdict other
than unresolved then waits with its pending change, if any, for the framer's
report: ``res_sent_decided`` once its frame has left the return link as
decided, or ``res_sent_link`` if the link epoch moved on first and the
framer sent it as ``link``. On ``res_sent_decided`` the change is handed to
the sequencer, which writes it before anything else. It encodes the commit,
writes the counts and the tag in the centre and sends the commit packet
round the chain (three cycles). It goes on without waiting for the commit's
token, but the set stays held, and the result register is not loaded again,
until the token is back, 19 cycles after the commit packet. On
``res_sent_link`` the change is dropped and the set is released. The set
stays held, and the result register empty, from the transfer to the report.

.. list-table:: Changes written at commit
   :header-rows: 1

   * - Verdict
     - Bank of the way
     - Count of the way
     - Tag RAM
   * - new
     - new entry with fresh check bits
     - 1
     - recency with the way in front, dirty
   * - duplicate
     - unchanged
     - raised by one, or 65,535 if it was saturated or failed parity
     - recency with the way in front, dirty
   * - released
     - zero
     - zero
     - recency with the way at the back, dirty
   * - absent
     - no commit, unless an uncorrectable way is cleared (see below)
     -
     -
   * - unresolved
     - no commit
     -
     -

Bank ``w`` writes a commit into its RAM at the end of the cycle after the
packet reaches it, and bank 7, the last, 12 cycles after the sequencer
issued the packet. The token comes back seven cycles later, and only then
does the sequencer drop the commit's hold on the set. Any read of another
set issued meanwhile follows the commit round the chain, and no read of
the set itself is issued before, so no read can see the old entry.

The result register is not loaded again until the commit's token is back.
The decision of the next request to the same set is therefore always made
on the committed set. We hold the change until the report, rather than undo
it later, because an insert or a count that stayed in the index for a chunk
the host is told to resolve itself would point the hot index at data the
host may not have stored.

Uncorrectable ways
~~~~~~~~~~~~~~~~~~

A lookup that finds an uncorrectable way clears it at commit, whatever the
verdict. The way's entry and count are written as zero, and the tag RAM marks
the set dirty and keeps its recency order unless the verdict changes it. A new
entry that goes into the uncorrectable way replaces it as before. An absent
release with an uncorrectable way therefore still commits, and so does a
duplicate whose bucket also holds an uncorrectable way. The decision RAM
carries the ways to clear as an eight-bit mask next to the pending change.

We clear the way because leaving it is unsafe. Take entry X at block B in a
clean cached set, and an upset in the bank RAM that makes X's way
uncorrectable. A release of X at B is answered absent, so the controller may
reuse B. If the set is then evicted without a write-back, the next fill brings
the good copy of X back from the SDRAM, and a later write of X is answered
duplicate at B. The clear makes the set dirty, so the eviction writes the zero
way back over the SDRAM copy.

A result that leaves as unresolved (``link``) drops the clear together with
the rest of its change. A release answered that way is sent again by the
controller, and the repeat clears the way.

Same-set stall
~~~~~~~~~~~~~~

A request holds its set from its tag check until the cycle after its result
is transferred. If the result has a verdict other than unresolved, the hold
then passes to the pending change, which waits for the framer's report. A
result sent as decided with a change keeps the hold until the commit's token
has come back from bank 7. One sent as ``link``, or as decided without a
change (an absent release without an uncorrectable way), releases the set
with the report. An unresolved result has no change and releases the set in
the cycle after its transfer. That covers a result turned into ``link`` at
the result load, which drops its change. A miss that is dropped because the
SDRAM went away during its victim copy releases its set at once.

A younger request whose set is held waits, and the sequencer does not look at
anything behind it. It tries again whenever it is idle, after any commit or
install that is waiting, and starts again from pick-up. Two identical chunks
in flight are therefore decided one after the other, and the second sees the
first's entry: new, then duplicate with a count of two.

The holds are flags of the reorder buffer entries, and a commit's hold is
the commit register's set with a pending flag. The head entry is freed, and
may be reused by a new request, in the same cycle in which its hold moves to
the commit. The same-set check reads both. The entries' flags are compared
with the looked-up set in the tag state, and the pending commit a cycle
later, in the compare state. A handover that falls between the two is
therefore seen in one or the other, and a pick-up of the same set that is
under way during the handover stalls on the commit, and one of another set
finishes first. The commit has priority over every other step when the
sequencer is next idle, so a stalled lookup always reads the committed set.
Take twins R1 and R2, with R2 picked up two cycles before R1's transfer.
R2's entry compare still finds R1's hold, or its commit compare finds the
pending commit, so R2 waits and is decided duplicate with a count of two.

Miss
~~~~

On a tag miss the sequencer takes a free miss slot (there are four). If the
set holds a dirty bucket, the sequencer first copies all 96 words of it into
the slot's write-back buffer: the counts and the recency order from the
centre, and the raw ways round the chain as a victim copy (111 cycles with
its token). It then queues a write-back of the victim, if there is one, and
a fill of the new bucket, marks the set invalid with the new tag, and goes
on with younger requests. A younger request to another set can be decided
while the miss is out, but it retires only after the missing request,
because results leave in order. A younger request to the same set waits as above.

If no slot is free at the check, the request takes no hold and goes back to
the sequencer's idle state, and it is picked up again from the start when
nothing else is waiting. In the idle state the sequencer gives a commit
first, then the install of a complete fill, then the next pick-up, so
complete fills are always installed, and their slots freed once their
write-backs are acknowledged, ahead of a request that waits for a slot.
A miss also waits in its miss end until the command queue has room for its
two commands.

Fill words go into the slot's fill buffer as they arrive, with no
back-pressure. When the slot has both its last word and its ``fill done``,
the sequencer installs the bucket. It reads the 96 words out of the fill
buffer, words 90 to 95 into the tail in the centre and words 89 down to 0
into fill shift packets, so that every bank's entry register ends up
holding its own way, and then sends the install packet (99 cycles). It
writes the counts and the tag (valid, clean, the stored recency) in the
next cycle (101 cycles in all) and then looks the waiting request up again
at once, right behind the install in the chain. A slot is free again when its fill is installed or
failed and its write-back, if any, is acknowledged.

Write-back buffer
~~~~~~~~~~~~~~~~~

Once the victim is copied, the cache no longer has it. The slot keeps the
copy until ``write-back done``, so that a write-back lost to an SDRAM reset
can be sent again. The commands of a miss go to the controller in the order
queued, and a write-back's 96 words follow its command at up to one word
per cycle. The next command waits until they are sent.

Results
~~~~~~~

The result fields follow the interface specification.
Fingerprint and ``fp_valid`` come from the request, so an unresolved write
that was hashed still carries its fingerprint. A gap request (kind 3) gives
``count`` results with consecutive sequence numbers, reason ``lost`` and no
flags. Each of them is a transfer of its own, and only the sequence number
changes between them.

Index clear
~~~~~~~~~~~

After ``core_rst`` the sequencer clears all 512 tags (512 cycles). When the
SDRAM is ready it sends one clear command for ``CLEAR_BUCKETS`` buckets.
``index_ready`` and ``req_ready`` rise after ``clear done``. If the SDRAM goes
away before that, the clear is sent again when it returns. The controller
merges the two and answers once (see the SDRAM controller specification).

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The sequencer does one thing at a time, so its cycles per request are a
sum. A read round the chain takes 19 cycles from the check to the decision
steps. A commit takes three, since the sequencer does not wait for its
token. Counted from the cycle in which the
sequencer picks the request up:

.. list-table:: Sequencer cycles per request
   :header-rows: 1

   * - Case
     - Steps
     - Cycles
   * - hit
     - pick-up, buffer and tag reads and check (7), read (19), decision (6),
       commit at retire (3)
     - 35
   * - miss, clean victim
     - pick-up to check (7), miss end (1); later install (1 + 100), look-up
       again (31), commit (3)
     - 143
   * - miss, dirty victim
     - as the clean miss, with the victim copy (111) before the miss end
     - 254
   * - same-set stall
     - the younger request waits from its check until the older one's hold
       ends (the cycle after its transfer, or its commit's token), and then
       starts again from pick-up
     -

The engine testbench measures these counts on the engine as built (run
record "Lookup engine with the bank chain out of context" for the clean
miss). A miss keeps the sequencer busy in two parts with the SDRAM in
between. The first runs from pick-up to the miss end (8 cycles, or 119 with
a dirty victim). The SDRAM side of the miss, the write-back with a refresh
and the fill up to its last word and ``fill done``, takes about 2.52 us (227
core cycles), and the sequencer goes on with commits, installs and younger
requests meanwhile. The second part is the install and the look-up again
(132 cycles), and the commit (3 cycles) follows at retire. Whenever the
sequencer is idle it gives a commit first, then the install of a complete
fill, then the next pick-up, and it finishes each step before it starts
another.

At 600 MB/s a chunk comes every 614 core cycles, and the pacing limit lets a
group of chunks come at line rate, 4.59 us (413 core cycles) apart. A miss
with a dirty victim spans 119 + 227 + 132 = 478 cycles from pick-up to
decision, which is longer than 413, so requests of a line-rate group do
queue in the engine, and several misses can be out at once. A request can
find the sequencer busy twice. At its pick-up it may wait for an older
request's install, look-up again and commit (135 cycles). When its own fill
is complete it may wait for a younger request's pick-up and victim copy and
a commit (122 cycles). Two requests in flight together also share one of the
512 sets about once in 512 pairs, at full rate as well as after a stall. The
younger one then waits for the older one's miss, transfer and commit, about
500 cycles from the older one's pick-up, and starts again.

A request's latency through the engine, with every lookup missing and a
dirty victim, is the sum of its own steps and the SDRAM's.

.. list-table:: Engine latency of a miss with a dirty victim
   :header-rows: 1

   * - Step
     - Core cycles
     - us
   * - request to check
     - 7
     - 0.08
   * - victim copy and miss end
     - 112
     - 1.24
   * - write-back ahead of the fill, with a refresh
     -
     - 1.2
   * - fill on an idle controller (SDRAM controller specification,
       "Rates")
     -
     - 1.32
   * - install
     - 101
     - 1.12
   * - look-up again and decision
     - 31
     - 0.34
   * - result load and transfer
     - 8
     - 0.09
   * - total
     -
     - 5.39

With both waits the engine's worst case for a request outside a same-set
stall is 5.39 + (135 + 122) / 90 MHz = 8.2 us. This bound is derived from the
step costs above and has not been measured. The scenario
``w5_line_rate_group`` sends groups of eight dirty misses at the line-rate
spacing but checks only the 100 us of each result, and no test checks the
engine's share against this bound. The fingerprint engine specification adds
the hashing, the collector and the return link to it and gives the totals
for both variants against the 100 us budget ("Latency"). Eight requests that
reach the engine together, for example after a stall of the result port, all
missing with dirty victims, take about 8 x 254 = 2,032 sequencer cycles (23
us) for the last.

A result with a verdict other than unresolved holds the result register
empty until its frame has left the return link and the framer has reported
it, so such results leave one per report round trip.

.. list-table:: Report round trip of a result with a verdict, from its transfer
   :header-rows: 1

   * - Step
     - Cycles
     - us
   * - store write of word 5, copy into a frame buffer, fill toggle
     - 17 core
     - 0.19
   * - toggle seen by tx, and the rest of a status frame under way
     - 3 + 6 tx
     - 0.06
   * - result frame
     - 50 tx
     - 0.33
   * - give-back after the output gearing, report across to the core
     - 4 tx + 3 core
     - 0.06
   * - report register, commit and its token
     - 24 core
     - 0.27
   * - next result load and ``res_valid``
     - 7 core
     - 0.08
   * - total
     -
     - 0.99

Before the report, the same result took 31 core cycles (0.34 us) from its
transfer to the next load. At 600 MB/s a 4 KiB chunk comes every 6.83 us, so
the round trip uses about 15% of a chunk's time, and a line-rate group (4.59
us apart) does not queue on it. A backlog, for example after a stall of the
return link, now drains at about one result a microsecond instead of one
every 0.37 us. Measured in ``w2_digest_order``, the duplicates that drain
after the return-link stall leave 0.933 us apart in A and in B, against the
0.99 us estimated above. The full-rate latencies are in the run record
"Results held until sent".


SDRAM not ready and SDRAM resets
--------------------------------

The engine keeps a registered copy of ``sdram_ready``. On the cycle it sees
the level low, it:

- fails every fill that is still waiting for words or for ``fill done``.
  The set stays invalid and the request is answered unresolved (``sdram``).
  A fill already marked complete (its last word and ``fill done`` were both
  registered a cycle or more earlier) is still installed.
- marks every unacknowledged write-back for reissue.
- empties its command queue and stops a write-back stream.
- marks an outstanding clear for sending again.

While the copy is low, fill words and responses are dropped. A request whose
bucket is cached is still decided. A request whose bucket is not cached is
answered unresolved (``sdram``) at once, without a slot. When the level is
back, the engine queues the write-backs marked for reissue, one per cycle,
before it lets any new miss queue a fill. A fill of the same bucket is
therefore always carried out after the write-back.

The command queue holds eight commands. It is emptied in the cycle the
engine sees the level low, and nothing is queued while the copy stays low,
so the reissue starts from an empty queue and puts in at most four
write-backs, one per slot. After that a miss queues its write-back and fill
only while the queue has room for both, and the index clear goes only into
an empty queue, so the queue cannot overflow.

If the SDRAM goes away while the sequencer is copying a victim, the miss is
dropped when the copy ends. The set keeps its old bucket, still dirty, and
the request is answered unresolved.

The engine relies on three properties of the controller. All of them are in
the SDRAM controller specification.

- Commands are carried out in the order given, so a fill after a write-back
  of the same bucket reads the new data.
- A fill's ``fill done`` comes after its last word.
- No fill word or response of a command sent before ``sdram_ready`` fell
  arrives after it rises again. The controller keeps ``sdram_ready`` low for
  at least 31 cycles after the reset, and its fill failed responses all come
  while it is low.

The engine does not check fill words and responses against the state of
their slot, apart from two. A ``fill failed`` counts only for a slot whose
fill is out, and a ``clear done`` only while a clear is out, so a second
``clear done`` is ignored. Any other word or response is taken as it comes.
A fill word for a slot that is not waiting is written to that slot's fill
buffer and moves its word count on, and a stray ``fill done`` marks the slot.
Both are cleared when the slot next queues a fill. A stray word or
``fill done`` for a slot whose fill is out corrupts or completes that fill
without any error. A stray ``write-back done`` frees the slot's copy of its
victim, so an SDRAM reset after it loses the write-back. None of these is
detected, and the controller must not send them (the message model fails on
any response that the engine's state does not expect).


Link loss
---------

The link epoch is eight bits, so after 256 link losses it reads as it did.
A result can wait that long, for example behind a long gap with the return
link running (design review, H1), so a compare of epochs alone is not
enough once a request is in the engine. The engine registers ``epoch`` into
``epoch_q`` and sets ``epoch_step`` in each cycle in which ``epoch_q``
differs from its value a cycle before. Every reorder buffer entry has a
mark, ``entry_stepped``, that is written with the request's ``req_stale`` as
the entry is written and set by every step, and the result register has one,
``result_stale``, cleared as a result is loaded and set by every step while it
waits. ``req_stale`` is the collector's mark of a request that was on its way
to the engine at a step (link specification, "Step marks"), so a request
carries every step since its descriptor was written, wherever it waited,
with two exceptions: a step while the descriptor's write pointer was still
in the FIFO's synchronizer, and a step in the cycle in which the engine
takes the request. In both the request's epoch is one behind, so the
compare catches it, and any later step marks it.

A request whose epoch is not the current one at its check is decided
unresolved (``link``) without a lookup, and this is checked again when the
request is looked up after its install. When the head is loaded into the
result register, any write, release or immediate request of an older epoch,
or whose entry is marked, is answered unresolved (``link``), whatever was
decided, and its change is dropped. The load takes five cycles, and the
epoch and the mark are checked in the third. The check before a lookup only
compares epochs, because a request that it lets through is answered at the
load anyway.

A result loaded in time carries the request's epoch in its tag, and
``res_stale`` carries the result register's mark with the transfer. The
framer marks the result stale if either shows a step, and marks every result
it holds at each later step. The tx side sends a stale result as ``link``,
deciding as each result frame starts and checking again in every byte of a
frame that goes as decided (shell specification, "Link epoch"). A result
that waits in the result register, in the store or in a frame buffer when
the epoch moves on therefore leaves as ``link``, and so does one whose frame
is under way, however many steps follow. The framer then reports
``res_sent_link``, and the engine drops the change it held for it. Together
these checks give the interface specification's rule that every frame whose
result has not left the return link whole when the link is lost is answered
``link`` and changes nothing, from the descriptor on.

Take a write of payload X, answered new with its block P inserted. An idle
word then names the next number s + 1, and a second write of X arrives as
s + 401, so 400 lost results go ahead of it on the return link at about
0.37 us each. X is hashed and decided duplicate at P long before its turn,
and its result waits in the store. A link loss declared when the host has
seen the lost result of s + 360 comes before its frame starts, so the result
goes out as unresolved (``link``) with block zero, and P's count stays at
one.

The corners are these.

- A tx reset before the epoch change cuts the frame and sends it again, and
  the resent frame is checked anew. A tx reset after a frame has left the
  framer whole, but before its give-back, sends it again exactly as it went
  the first time, because the host may already have it.
- A tx reset does not clear the tx side's copy of the buffers' stale
  marks, so a step of the epoch during the reset is seen when the reset
  ends.
- A core reset clears the engine, the store and the epoch together, and no
  report comes for a result taken before it (shell specification, "Frame
  buffers"). The engine takes a report only while ``report_wait`` is set,
  and ignores any other.
- ``sdram_ready`` does not matter here. A report comes whatever the SDRAM
  does, and a commit writes only the cache.
- An epoch change after a frame started as decided spoils it (zero bytes and
  an inverted CRC) and it goes again as ``link``. One after its last byte
  leaves the result decided, and its change is written.
- Gap results are never sent as ``link``, and no report is asked for them or
  for any other unresolved result.
- An immediate result (``crc``, ``overrun``, ``digest``) of an older epoch is
  sent as ``link`` like any other. It has no change and asks for no report,
  and it counts as unresolved either way, at its transfer.
- A tx reset that starts in the cycle of a give-back either lets the
  give-back through with its report or cancels both, because the framer
  makes the report from the give-back itself. The engine therefore gets
  exactly one report for each result it waits for.
- A request that waits in front of the engine while the epoch goes round
  256 times, for example in the collector's queue behind a long gap with
  the reorder buffer full, comes with ``req_stale`` set. Its entry's mark is
  set as it is written, and it is answered ``link`` at the load. The check
  before a lookup compares only the epoch, so such a request may still be
  looked up, which moves no index content.
- A request written into the reorder buffer in the cycle of a step gets the
  mark it came with, not the step's, and is caught by the compare of its
  epoch, which is one behind. A second step finds it marked in the buffer.

Fills and write-backs in flight complete, because they only move index
content that is already there.


Counter events
--------------

.. list-table::
   :header-rows: 1

   * - Event
     - Pulsed
   * - ``event_ecc_corrected``
     - once per lookup decided with at least one corrected way
   * - ``event_ecc_uncorrectable``
     - once per lookup decided with at least one uncorrectable way
   * - ``event_count_parity_error``
     - once per duplicate whose matching way's count failed parity
   * - ``event_replacement``
     - once per new result that replaced the least recently used way
   * - ``event_fill_failed``
     - once per failed fill, by response or because the SDRAM went away
   * - ``event_wb_reissued``
     - once per write-back sent again
   * - ``event_new``, ``event_duplicate``, ``event_unresolved``, ``event_release``
     - once per result as sent, by verdict (``event_release`` for released and
       absent)

ECC and parity events are given when the lookup is decided, so a lookup
whose result is later turned into ``link`` still counts them. Verdict events
and replacements are given for the result actually sent. An unresolved
result counts when the framer takes it, because the framer never changes its
verdict. Any other result counts at the framer's report, by its verdict if
it was sent as decided and as unresolved if it was sent as ``link``.


Protocol models
---------------

The engine protocol is checked in two Murphi models with Rumur (``model/``,
run by ``make model``). The first versions were written and checked before
the RTL. Both have since been brought up to the engine with the bank chain
and its overlapping operations (the pipeline model) and to results held
until sent (both). Both use the smallest size at which requests collide: two
cache sets, three buckets of which two share set 0, two fingerprints per
bucket, two miss slots and three requests. A bucket's content is abstracted
to the reference count of each fingerprint, saturating at 2. Both check the
same properties:

- the index, read from wherever the next reader would get it (cache, pending
  write-back, SDRAM), equals a sequential reference in every state. The
  reference takes a result's change when the result leaves as decided, and
  never for a result sent as ``link``.
- every verdict sent as decided equals the sequential reference's
- at most one unretired request or held change holds a set, a filling set is
  owned by its slot and request, and at most one write-back per bucket is
  pending
- results leave in order, and from every reachable state every request gets
  its result and the last report arrives (a Rumur liveness property, which
  also rules out deadlock)

``engine_messages.m`` models the messages, with one link loss and one SDRAM
reset. Commands and responses sit in ordered queues, the controller carries
out commands in order, and a response that the engine's state does not
expect fails an assertion. An SDRAM reset drops the commands, may damage the
bucket of a write-back in progress, and may or may not keep the responses
already queued.

``engine_pipeline.m`` models the control centre one clock cycle per rule:
the reorder buffer, the tag and count RAMs, the miss slots, the sequencer,
the result register with its held change and pending commit, the command
queue and both SDRAM ready handlers. The bank RAMs hold one flag per way,
set when the way holds an entry. Fingerprint ``f`` always lives in way ``f``, because the
model has no replacement. Every bank operation (read, victim copy, commit,
install) goes round a chain of two banks, which is an in-order queue. A read
or a victim copy picks up each way's flag as it passes the way's bank, and
the token brings the flags back to the centre. A commit or an install writes
its ways as it passes. In each cycle the chain either stands still or moves
every operation one step on (issue to bank 0, bank 0 to bank 1, bank 1 back
to the centre). With a beat, the commits and installs stand still while the
operations behind them close up. So the delay from issue to each way and
from the last bank to the token can be anything, and so can the gap between
two operations, as long as neither passes the other. This covers every
bounded delay of the RTL.

The centre follows the engine. The counts are read when a read or a victim
copy is issued. A commit and an install write the counts and the tag when
they are issued and their ways when they reach the banks, and an install
frees its miss slot when it is issued. The sequencer waits for the token of
a read or a victim copy, but not for that of a commit or an install, so a
commit and installs can be in the chain ahead of a read. Several installs
follow each other when the lookups behind them are dropped by a link loss.
When it is free, the sequencer gives the lookup behind an install first, a
pending commit second, an install third and a new lookup last. The lookup
behind an install waits one cycle, which stands for the engine's steps
between the two packets, and nothing else is issued between them. Each
cycle the request, the result port's ready, the framer's report, a
controller step, whether the chain moves and whether its writes take a
beat, and one of link loss, SDRAM reset and SDRAM ready are chosen freely.

One property comes from the banks' timing. A bank writes a commit or an
install into its RAM in the cycle after the packet, so a read or a victim
copy of the same set one cycle behind would read the set in the cycle in
which it is written, which the RAMs' ``no_rw_check`` attribute leaves
undefined. The pipeline model asserts that no read or victim copy is issued
in the cycle after a commit or an install of its set.

The pipeline model runs in five configurations, because with link loss and
an SDRAM reset together it ran for more than 15 minutes, and because some
cases need a third set or a fourth bucket. The make file stops every run
after five minutes.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Configuration
   * - ``engine_messages``
     - one link loss, one SDRAM reset
   * - ``engine_pipeline``
     - one SDRAM reset, no link loss
   * - ``engine_pipeline_loss``
     - one link loss, no SDRAM reset
   * - ``engine_pipeline_sets``
     - three sets with one bucket each, no link loss, no SDRAM reset
   * - ``engine_pipeline_victim``
     - four buckets, two in each set, one link loss, no SDRAM reset, and
       one stream: a write to bucket 1, any request to bucket 0, then any
       request to bucket 3
   * - ``engine_messages_scrub``, ``engine_pipeline_scrub``
     - as ``engine_messages`` and ``engine_pipeline``, with ``SCRUB`` set

Buckets 0 and 2 are interchangeable until one of them is used, and so are
the two fingerprints of a bucket, so the pipeline model maps every request
stream onto the first of its kind. That leaves 232 of the 1,728 streams of
three requests. With three buckets only set 0 can have a dirty victim, so no
victim copy of another set can go round the chain while a change waits for
its report. ``engine_pipeline_victim`` adds bucket 3 to set 1 for that case.
Its write to bucket 1 is committed and leaves set 1 dirty, the request to
bucket 0 is sent and waits for its report, and the request to bucket 3
misses and copies the victim out meanwhile. A copy of the run with an
assertion against a victim copy during the wait fails after 25,918 states,
so the run reaches the case.

What the models leave out: ways other than one per fingerprint, recency
order, replacement, ECC and count parity (data-path functions checked by
simulation against the reference model); release block-address matching;
immediate and gap requests; ``lookup_enable``; a full reorder buffer; a
core reset in operation; the result store, tx resets and the framer's epoch
compare; and more than one link loss or SDRAM reset. The pipeline model
also leaves out requests of an older epoch (the message model has them), link loss and an
SDRAM reset in one run, six of the eight banks and the relay, the packets of
an operation (one step per bank stands for all of them), and the cycles that
the sequencer spends on steps of its own (pick-up, tag check, decision),
which take one cycle each. The bank RAMs are checked for a read and a write
of one set in the same cycle only through the issue timing above, not by
the banks' own pipeline.

Both models hold a result's change for the framer's report, as the engine
does. A result with a verdict other than unresolved keeps its change and its
set from the transfer. The result register is not loaded again until the
report, and after a decided report with a change, until the commit's token
is back. On a decided report the message model writes the change at once,
and the pipeline model hands it to the sequencer, which issues the commit
before any other operation but the lookup behind an install. A ``link``
report drops the change, and so does a decided report of a result
without one (an absent release without ``SCRUB``), and either releases the
set. The framer itself is not modelled. Its report comes any number of
cycles after the transfer. It may say ``link`` only once the epoch has moved
on from the request's, and it may say decided at any time, even after a
loss, because a frame can leave whole before the tx side sees the new
epoch. That is more than the framer does, since a frame that starts after
the tx side has seen the loss always goes as ``link``, and it leaves the
framer's own epoch rule to its unit test. The message model passes the
result to the framer and the report back to the engine as messages, and a
report that the engine does not wait for fails an assertion. The pipeline
model takes the report as an input of the cycle, and in the cycle of a
report the sequencer can still pick up a younger request, as the engine can
while the report passes its register.

Because the models have no ECC, they cannot see an uncorrectable way. The
clearing of such ways (see "Uncorrectable ways") changes the protocol in one
respect only, since an absent release may now commit and make its set dirty.
Each model has a constant ``SCRUB`` for this. With it set, every absent
release commits (the pipeline model) or dirties its set at retire (the
message model).

Decisions the models forced
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing and checking the models settled these points, all of which the RTL
follows.

- A miss copies a dirty victim out of the cache before the fill is queued,
  and the slot keeps the copy until it is acknowledged. Without the copy the
  victim is lost (planted fault ``msg_no_victim_wb``).
- Write-backs lost to an SDRAM reset are sent again before any new fill.
  Without that, a later fill of the bucket reads stale or damaged data
  (``msg_no_reissue``, ``pipe_miss_while_not_ready``).
- The engine takes no response from before a reset once the SDRAM is ready
  again. If it did, a stale ``clear done`` or ``fill done`` met a state that
  did not expect it (``msg_ready_early``).
- The same-set stall itself (``msg_no_stall``, ``pipe_no_stall``).
- A fill that has both its last word and ``fill done`` when the SDRAM goes
  away is still installed, because its data is complete. The install then
  replays its request at once.
- A miss whose victim copy ends after the SDRAM went away is dropped, and the
  set keeps its dirty bucket.
- No bank operation may overtake an older one. We gave the model the chain
  as the design review broke it: the sequencer issues without waiting for
  tokens, a commit releases its set when it is issued, and a commit can take
  extra beats on a path of its own. The model then fails in two ways. In the
  first, identical writes in flight are decided new twice, because the second
  one's read passes the first one's commit (``pipe_read_overtakes_commit``).
  In the second, a write of X is new in way 0 of an empty set, and the next
  request misses in the same set on another bucket. Its victim copy passes
  X's commit in bank 0, so the write-back of X's bucket leaves X out
  (``pipe_victim_overtakes_commit``). With a release of X in place of the
  write, the copy still finds X in bank 0 after the commit has written X's
  count as zero, and the write-back would carry X with no count, which a
  later lookup takes for a hit (``pipe_victim_overtakes_release``).
- A victim copy must see each way and its count as they stand after the
  same operations. The model checks that they agree, because it keeps a
  bucket as one count per fingerprint, in which an entry with a count of
  zero cannot be told from no entry. The release case above passed until we
  added the check.
- A request's hold passes to its retired change in the cycle its result is
  taken, and the change holds the set until the framer's report and, if it
  is written, until its commit's token is back.
  Without the pending commit's hold, a younger miss to the set can be
  issued in that very cycle and evict the set before the commit is issued
  (``pipe_commit_not_held``).
- The result register is not loaded again until the commit's token is back.
  Without this, a result can be taken while an older commit still waits
  behind an install, and its commit takes the older one's place, so the
  older change is lost (``pipe_load_during_commit``). It takes three sets to
  get there, because the two requests involved hold two sets, and only a
  request on a third set can keep the sequencer busy meanwhile. The first
  pipeline model had two sets, so it could not reach the case.
- A change is written only after a decided report. Written at the
  transfer, as the engine did before results were held until sent, it is in
  the index while its result may still go out as ``link``
  (``pipe_commit_at_transfer``). Written on a ``link`` report, it stays in
  the index of a chunk that the host was told to resolve itself
  (``msg_commit_on_link``, ``pipe_commit_on_link``).
- The held change keeps its set until the report. Without that, a write of
  X is decided new and sent, and a younger write to the other bucket of the
  set misses and evicts the set before X's change is written
  (``msg_no_report_hold``). A decided report must not end the hold either,
  because the commit is issued a cycle later. If it does, the same younger
  miss is picked up in the report's cycle, and X's commit finds the set
  gone (``pipe_report_releases_set``).
- Against overtaking, the engine now keeps the in-order chain and a
  commit's hold until its token is back. The sequencer waits for a read's
  and a victim copy's token, because the raw entry and the key must hold
  while a read's outcome is decoded (see "Bank chain"), but no longer for a
  commit's or an install's. In the model the in-order chain alone keeps the
  index right, and so does the hold alone: a copy with no wait for any
  token and the hold ended at issue (``pipe_in_order_only``, with the RAM
  check off) and a copy with no wait for any token in which any other
  operation may pass a commit (``pipe_hold_only``) both pass.
- What the hold adds is the bank RAM. With the hold ended when the commit is
  issued, a read of the set that was stalled behind the commit is issued in
  the next cycle, and each bank reads the set in the cycle in which it
  writes the commit (``pipe_hold_at_issue``). In the RTL the sequencer's
  states put at least seven cycles between a commit or install packet and
  the next read packet, so there the hold is a second guard. This is read
  from the sequencer's states and not checked by a run.
- The lookup behind an install must follow it round the chain and must not
  be issued in the very next cycle. If it may pass the install, it reads the
  ways as they were before the fill and is decided from them
  (``pipe_replay_passes_install``). If it is issued in the next cycle, each
  bank reads the set as it writes the install (``pipe_replay_at_once``).

``make -C model planted`` makes a copy of a run with one of these faults and
passes only if every copy fails with the expected message, and ``make -C
model equivalent`` runs the copies that must pass. Each counterexample of
the first models is a top-level scenario, ``tests/cases/engine_cex_*.yaml``.
Of the chain's cases, the overtaking read is the scenario
``w1_twins_in_chain`` and the victim copy that passes a release's commit is
``w1_release_then_miss``. No scenario yet has a victim copy meet a new
entry's commit. Of the held change's cases, a change kept on a ``link``
report is the scenario ``w6_link_loss_decided`` in its duplicate form (the
count must stay at one, and the next write of X is the second reference).
Its form with a new entry (X sent as ``link`` and written again, which must
be new) and a miss on the other bucket of X's set while X's report is
awaited (after which X must be a duplicate with a count of two) have no
scenario yet. The run times, state counts and the results of both
targets are in the run records "Engine protocol models" and "Protocol
models with the commit held until sent".


Known limitations
-----------------

- A planted liveness fault (a fill that never fails when the SDRAM goes
  away) is caught, but only after 686 s in the model run record, because a
  failing liveness proof runs far longer than a passing one.
- The engine does not scrub corrected ways. A corrected way is written back
  as it was read, and every lookup of its bucket reports ``ecc_corrected``
  again.
- The engine with the bank chain does not meet its out-of-context target
  of 120 MHz. It places at an estimated 119.65 and 125.14 MHz on seeds 1
  and 2, but router2 bottoms out near 3,900 and 4,600 overused wires and
  climbs again, so no run routed (run record "Lookup engine with the bank
  chain out of context"). Before the chain it routed at 108.61, 102.70 and
  114.48 MHz in a smaller region (engine's out-of-context run record).
- The sequencer waits for each read's token (19 cycles) before it looks at
  the next request, so lookups do not overlap in the chain. A miss with a
  clean victim takes 143 cycles against 134 before the chain.
- The token of a commit, an install or a victim copy waits for the full
  read depth in every bank, although those operations are done sooner. The
  rule is the same for every operation, which keeps the banks alike.
- The fanout limit of 48 loads is checked by hand with
  ``scripts/check_fanout.py`` on the engine synthesized alone, not in CI,
  and it counts flops only, so a multiplexer output with a wide load (the
  reorder buffer's read address reaches 80 flop inputs) passes it.
- With ``lookup_enable`` clear, release frames are answered unresolved
  (``sdram``) as well as write frames, because neither consults the index.
- The chain carries no tenant. A bank writes an entry's tenant tag as zero
  and does not compare it, and the request's tenant reaches only the result.
  Deduplication within a tenant will add the 12-bit tag to the key of every
  packet (352 to 364 bits) and to each bank's chain register and compare.
