Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it (ordinary traffic, limits and errors, resets and mode
changes, and the budgets) and reported only faults they could show with a
failing case. A second review of the plan found five more faults, S1 to S5.
Each row gives the failing case, its severity, the fix now in the design or
the reason for none, and the test or run that covers it. A row reads "not yet
covered" until that test or run exists. The scenarios named below run on
the top-level testbench from the pins, with 256-byte chunks and a shortened
index clear (``CLEAR_BUCKETS`` of 64, a test setting), and on the lookup
engine's own testbench. From a clean export of the repository every one of them
passes at the top level on both variants except r12_ordering_stalls. There the
SDRAM model reports an 11.1 us gap between refreshes, because the testbench
stalls the SDRAM by stopping its clock for longer than the refresh interval.
Full-length runs with 4,096-byte chunks have not been made.

Severity is high for a wrong verdict, a lost or doubled result or count, or a
missed requirement, medium for lost deduplication or a budget that fails only
under stress, and low for a wrong figure with no effect on function.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An rx reset sets the descriptor FIFO's write pointer to zero while the
       core side still holds 21, so the core reads 11 phantom entries and
       hashes stale descriptors again. A duplicate among them raises its count
       twice. The result FIFO (tx reset) and the SDRAM FIFOs (sdram reset)
       fail the same way, and a descriptor written just before a link loss
       can cross after the flush and escape it.
     - high
     - A crossing FIFO is reset from both sides by a handshake and neither
       side is ready until both have left reset. Descriptors and lookups carry
       the link epoch, and old-epoch descriptors that arrive late are answered
       unresolved (``link``). The descriptor FIFO itself is reset only with
       the core (see S3).
     - scenarios r01_rx_reset_descriptors, s3_reset_one_side and
       link_loss_mid_frame, passing at the top level
   * - R2
     - Chunk 500 retires as a duplicate (count 1 to 2) and a tx reset then
       cuts its frame. The host never sees result 500, but the increment
       stays. A long tx reset also fills staging.
     - high
     - Results stay in the core until tx reports them sent, and after a tx
       reset the oldest unacknowledged result is sent again whole. The host
       drops a repeated sequence number. A tx reset must end within one chunk
       interval.
     - scenarios r02_tx_reset_mid_frame and s3_reset_one_side, passing at the
       top level
   * - R3
     - A core soft reset leaves rx writing staging buffers whose reader is in
       reset, and during the 0.3 s index clear about 44,000 chunks arrive and
       get no result.
     - high
     - A core reset also resets rx and holds ``ready`` clear in the status
       until the clear is done. The first chunk afterwards sets the sequence
       base.
     - scenario r03_core_reset_mid_traffic, passing at the top level
   * - R4
     - An sdram reset lands after ways 0 to 3 of bucket Y's fill. The set
       still names bucket X, and its next write-back puts Y's ways over X.
       Refresh also stops during the reset and re-initialization, about 19
       rows past their deadline.
     - high
     - A failed fill invalidates its set. An sdram soft reset keeps refresh
       running or enters self-refresh first. Losing the SDRAM PLL's lock
       counts as losing the index.
     - scenario r04_sdram_reset_during_fill, passing at the top level. The
       SDRAM model checks every refresh interval, and its own unit test plants
       violations.
   * - R5
     - A count reads 3 instead of 2 with a parity error. The matching chunk
       gets a duplicate verdict and the retirement writes 4 with fresh
       parity, so the error is hidden.
     - medium
     - The plan's fix (unresolved, no change) was replaced by S4's: the
       count is rewritten as 65,535, the verdict is duplicate and
       ``count_repaired`` is set. A saturated count can never be too low.
     - scenario r05_count_parity, passing at the top level. The entry code unit
       test checks count parity against the model.
   * - R6
     - With no replacement and no removal, about 55% of buckets are full
       after 14 s of distinct chunks at full rate, and almost every chunk is
       unresolved after 30 s. An all-zero chunk saturates its count in 0.45 s
       and is unresolved from then on.
     - medium
     - A full bucket replaces its least recently used way and the result sets
       ``replaced``. A saturated count stays at 65,535 and the verdict stays
       duplicate.
     - scenario r06_full_bucket, passing at the top level. The steady-state
       full-length run is not yet covered.
   * - R7
     - A start word, a 16-byte header and 4,096 bytes are 4,118 bytes, but
       686 words of 48 bits hold 4,116, so every chunk fails its CRC.
     - medium
     - A frame is a start word, four header words (24 bytes, see R8) and
       683 body words, 688 in all, with two padding bytes.
     - scenario r07_short_frame_length, passing at the top level. The full-
       length scenario r07_frame_length has not been run.
   * - R8
     - A 16-byte header leaves 16 bits for flags and its own check, so a
       12-bit tenant tag cannot be added later without changing the shell.
     - high
     - The header is 24 bytes with a 16-bit tenant field, carried now through
       the descriptor FIFO, the lane port and the engine port in both
       images.
     - scenario r08_tenant_field, passing at the top level. Closing the tenant
       change with the shell unchanged is not yet covered.
   * - R9
     - After an sdram reset with its 100 us start-up wait, the four miss
       slots fill in 27 us and the engine stalls, so a result comes about
       150 us after its chunk's last byte.
     - medium
     - While ``sdram_ready`` is low, a lookup whose bucket is not cached is
       decided unresolved (``sdram``) at once. Only unacknowledged
       write-backs are held, and they are issued again once the SDRAM is
       ready.
     - scenario r09_sdram_reset_latency, passing at the top level
   * - R10
     - The requirements cap the controller's rate, not its spacing. At line
       rate A's lanes take 32 chunks back to back, and the 33rd finds its
       buffer busy and is lost.
     - medium
     - The spacing is an assumed controller figure, and the status byte
       carries ``hold_off``. A chunk with no free buffer gets an unresolved
       result (``overrun``) and is counted.
     - scenario r10_burst_overrun, passing at the top level
   * - R11
     - A B lane with two chunks in flight and its message blocks in
       flip-flops holds about 2,560 flip-flops, and B reaches about 28,700,
       more than a region sized for A can take.
     - medium
     - B's message blocks are in distributed RAM (about 1,700 flip-flops a
       lane), and the hash region is sized for the larger variant in LUTs and
       in flip-flops.
     - scenario r11_lanes_double_buffered, passing at the top level. The run
       record ooc-hash-b shows that the fix is not enough: B's eight lanes need
       131% of the region's LUTs. Open.
   * - R12
     - At full rate only one lookup is in the engine at a time, so an
       ordinary run never reaches out-of-order fills, same-set stalls or full
       miss slots.
     - medium
     - The testbench injects SDRAM delays and result-link stalls to reach
       them.
     - scenario r12_ordering_stalls, failing at the top level on both variants
       for a refresh gap during the SDRAM stall (see above). It passes on the
       lookup engine's testbench.
   * - R13
     - Small figures were wrong. The SDRAM needs 58 pins, not 57, and the
       32 staging EBRs do not fit left of the centre of row 70, which has
       28 sites.
     - low
     - The pin count is 58 (59 of the 72 top pins with the oscillator). The
       staging RAMs use the left halves of rows 70 and 82.
     - scenario r13_sdram_pins, passing at the top level. The pin check and the
       run record pin-probe cover the pins. The placement of the staging RAMs
       is not yet covered.

The reviewers recomputed and confirmed A's and B's hash rates, the latencies
(about 53 us for A and 64 us for B), the SDRAM traffic of 112.5 MB/s at about
1.7 us a miss, the 134 EBRs, the three PLLs, and the pin and pair counts of
banks 0, 1, 2, 4 and 6. The retrain budget was added after the review and was
not reviewed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Chunk 40's payload CRC fails and it is answered unresolved, but the
       result still carries a fingerprint, here the digest of the corrupt
       payload. A host that files unresolved fingerprints in its full index
       records a digest of data that was never written. A chunk lost on the
       link has no payload to hash at all.
     - medium
     - The result flag ``fp_valid`` is set only when a whole payload with a
       good CRC was hashed or a good release frame supplied the
       fingerprint. Otherwise the field is zero and the host must not use
       it.
     - scenario s1_fp_valid, passing at the top level
   * - S2
     - Block 0x1000 holds chunk X and the index has X pointing at it. The
       host frees the block and writes chunk Y there. When a copy of X
       arrives later, the index answers duplicate at 0x1000, and the host
       maps the new write onto Y's data.
     - high
     - Release frames (type 1) carry the fingerprint of the block's old
       content. A usable way that matches the fingerprint and the block is
       cleared (``released``), otherwise nothing changes (``absent``). The
       controller completes a release before it reuses a block.
     - scenario s2_release_reuse, passing at the top level
   * - S3
     - The plan's two-sided FIFO reset erases what it means to keep. A link
       loss with three finished frames in the descriptor FIFO drops their
       descriptors, and their buffers stay allocated. A tx reset empties the
       result FIFO that holds results not yet sent, so those sequence numbers
       never get a result although their index changes stand.
     - high
     - The descriptor FIFO and the staging allocation state are reset only
       with the core. Results stay in a core-side result store until tx
       reports each frame sent (4-phase handshake per frame), and after a tx
       reset tx restarts from the oldest unacknowledged result. Sequence gaps
       are found in the core from the descriptors that arrive.
     - scenarios s3_reset_one_side and r02_tx_reset_mid_frame, passing at the
       top level
   * - S4
     - One way of a bucket has a double-bit error. The plan answers
       unresolved when a way is uncorrectable and nothing else matches, so
       every new fingerprint of that bucket is unresolved until the next core
       reset, because nothing ever rewrites the way. In the same way, a
       matching way whose count fails parity leaves its fingerprint
       unresolved for good.
     - medium
     - An uncorrectable way is treated as free. It never matches and is the
       first candidate for an insert, which overwrites it (``ecc_dropped``).
       A matching way whose count fails parity gives duplicate, and its
       count is rewritten as 65,535 (``count_repaired``).
     - scenarios s4_ecc_ways and r05_count_parity, passing at the top level
   * - S5
     - The controller sends chunks 100 to 107 and pauses, and 107 is lost on
       the link. The plan finds the gap only when the next header arrives, so
       107's unresolved result waits for the next burst, well past 100 us.
     - medium
     - Idle words carry the next sequence number with a check code. A valid
       idle word that names a number ahead of the expected one produces
       ``lost`` results for the numbers skipped.
     - scenario s5_gap_end_of_burst, passing at the top level
