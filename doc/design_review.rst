Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it (ordinary traffic, limits and errors, resets and mode
changes, and the budgets) and reported only faults they could show with a
failing case. A second review of the plan found five more faults, S1 to S5.
A third review, of the design as its documents then stood, found nine more,
V1 to V9. The first full-size runs then forced changes to the floorplan,
F1 to F7, and the rebuilt BLAKE2s lane of variant B brought B1 to B4.
None of these has been through a review yet. The B rows come from checking
the lane against its documents, simulation and the runs named. The
revision for wire demand was reviewed twice, before the design work (W1 to
W5) and once its documents were written (I1 to I6).

Each row gives the failing case, its severity, the fix now in the design or
the reason for none, and the test or run that covers it. A row reads "not yet
covered" until that test or run exists. The scenarios named below run on
the top-level testbench from the pins, with 256-byte chunks and a shortened
index clear (``CLEAR_BUCKETS`` of 64, a test setting), and on the lookup
engine's own testbench. "Passing" means passing in the last run of every
short scenario at the top level, from a clean export of commit a278e07, on
both variants. All 38 scenarios passed on A and on B. Full-length runs with
4,096-byte chunks have not been made.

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
       record *Out-of-context runs of the BLAKE2s lane and the variant B hash
       region* shows that the fix is not enough: B's eight lanes needed 131%
       of the region's LUTs. Open (see F3).
   * - R12
     - At full rate only one lookup is in the engine at a time, so an
       ordinary run never reaches out-of-order fills, same-set stalls or full
       miss slots.
     - medium
     - The testbench injects SDRAM delays and result-link stalls to reach
       them.
     - scenario r12_ordering_stalls, passing at the top level. It failed
       there earlier because the SDRAM model timed the refresh gap in
       nanoseconds while the testbench stopped the SDRAM clock, and the model
       now counts the gap in SDRAM clock cycles.
   * - R13
     - Small figures were wrong. The SDRAM needs 58 pins, not 57, and the
       32 staging EBRs do not fit left of the centre of row 70, which has
       28 sites.
     - low
     - The pin count is 58 (59 of the 72 top pins with the oscillator). The
       staging RAMs use the left halves of rows 70 and 82.
     - scenario r13_sdram_pins, passing at the top level. The pin check and the
       run record *Pin probe: pinout and clock cells in nextpnr* cover the pins. The placement of the staging RAMs
       is not yet covered.

The reviewers recomputed and confirmed A's and B's hash rates, the latencies
(about 53 us for A and 64 us for B, since corrected in V8), the SDRAM traffic
of 112.5 MB/s at about 1.7 us a miss, the 134 EBRs, the three PLLs, and the
pin and pair counts of banks 0, 1, 2, 4 and 6. The retrain budget was added
after the first review. The third review recomputed it before the loss by
failing frames (V6) was added.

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


Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - Entry X at block B sits in way 3 of a clean cached bucket. An upset
       in bank 3's RAM makes that way uncorrectable in the cache only. A
       release of X at B finds no usable match and is answered absent, so
       the controller reuses B for chunk Y. A conflict miss then evicts the
       clean set without a write-back, a later write of X refills the bucket
       from the SDRAM, where way 3 is still good, and X is answered
       duplicate at B. The host maps the new write onto Y's data.
     - high
     - Every decided lookup that sees an uncorrectable way clears it to zero
       (entry and count) at commit, whatever the verdict, and marks the set
       dirty, so the eviction writes the cleared way over the SDRAM copy. A
       result turned into unresolved (``link``) clears nothing, and the
       release is sent again.
     - scenario v1_scrub_uncorrectable, passing at the top level. The
       protocol models have a switch for the extra commit of an absent
       release, and the model run record does not yet give a run with it
       set.
   * - V2
     - With ``lookup_enable`` clear, the interface said release frames were
       still decided, while the engine answered them unresolved (``sdram``).
       A release of an existing entry then got a verdict other than the one
       documented. The scenario for ``lookup_enable`` sent no release, so
       nothing showed it.
     - high (a wrong verdict, although it fails safe)
     - The documents now follow the design. With ``lookup_enable`` clear,
       write and release frames are both answered unresolved (``sdram``),
       because neither consults the index.
     - scenario lookup_disabled, which now sends a release, passing at the
       top level
   * - V3
     - In variant A, writes go out at the paced rate and nine release frames
       follow straight after write 39. Each release holds a staging buffer
       until its lane has finished the writes started before it, and the
       dealing stays on a lane whose buffers are both busy. Write 40 is dealt
       to lane 1, finds both its buffers busy and overruns, although
       ``hold_off`` rose only 1.8 us earlier and the controller obeyed it.
       Variant B fails the same way with seven or eight releases.
     - medium
     - The pacing rule now counts every frame, release or write. No frame
       starts sooner than 1,024 receive cycles after the previous one,
       averaged over any eight frames. This keeps staging, the lanes and the descriptor as
       they are. Carrying the fingerprint in the descriptor instead would
       have changed the shell's crossing.
     - scenario v3_paced_releases, passing at the top level on both
       variants: a burst of releases at the pacing limit behind writes, with
       no overrun
   * - V4
     - The return link sends at most one result per 56 tx cycles (0.37 us),
       because a status frame follows every result frame. A burst of 400
       unpaced releases, or an idle word 1,024 ahead of the expected number,
       queues hundreds of results ahead of the next write, whose result
       then leaves 116 us or 378 us after its last byte.
     - medium
     - The burst of releases is gone with V3's pacing. A gap cannot be
       bounded by the design, so the 100 us latency is stated for traffic
       without sequence gaps, and each lost number delays the results behind
       it by up to 0.37 us. This is a known limit of the specification.
     - scenario v4_gap_latency, passing at the top level: gaps of 1,024,
       300 and 64 numbers with writes at the pacing limit behind each, every
       result held to 100 us plus 0.37 us for each lost result ahead of it
   * - V5
     - After a core reset the receiver is aligned again within about 80 us,
       but the index clear takes 0.29 s. A controller that follows only
       ``aligned`` and ``hold_off`` sends frames into a core that cannot
       take requests, and about 23 chunks get their results some 0.29 s
       after their last byte.
     - medium
     - ``hold_off`` is also set while ``ready`` is clear, in the status byte
       and in ``STATUS``, and the controller waits for ``ready`` as well as
       ``aligned``. A frame sent before ``ready`` gets no latency bound.
     - scenario v5_hold_off_until_ready, passing at the top level
   * - V6
     - After alignment, one pair flips a bit in every 20th word (a 5% word
       error rate). Idle words never make a run of 33 bad words, so the link
       is never declared lost, while every write fails its payload CRC and
       about a quarter of the headers fail too. Every chunk comes back
       unresolved or ``lost`` until the host resets the receiver over SPI.
     - medium
     - Four frames in a row that fail their header or body CRC, in any mix,
       also declare a link loss, and a frame that passes both CRCs ends the
       run. At the paced rate the four frames take 27.3 us, and the retrain
       budget counts them.
     - scenario v6_crc_run_loss, passing at the top level
   * - V7
     - A dying link delivers random words, and about 33 in 65,536 of them
       pass the 16-bit idle check before the run of 33 bad words ends, so
       roughly one link loss in 2,000 sees a valid idle word with a random
       number. That word resynced the collector, the real idle words after
       retraining resynced it again, and the frame cut by the loss got no
       result.
     - high (a lost result, in rare cases)
     - Idle words never resync. A valid idle word 1 to 1,024 ahead reports
       the skipped numbers as lost. One behind, or further ahead, counts as a
       link word error and is otherwise ignored, and it neither adds to nor
       ends the run of 33. Only a frame header resyncs.
     - scenario v7_idle_out_of_range, passing at the top level
   * - V8
     - The latency table counted a miss as two bus operations (4.0 us) and
       left out the victim copy, the write-back that goes ahead of the fill
       and the install. It also used the planned lane times, not the lanes
       as built (47.72 and 58.57 us).
     - low
     - Figures corrected. A lone miss with a dirty victim takes about
       5.2 us with the engine as now pipelined, and up to 8.0 us when it
       waits for the sequencer behind older misses. The totals are about
       56.7 us for A and, with B's rebuilt lane (B1), about 69.0 us for B,
       still under 100 us.
     - scenario full_rate at 4,096 bytes through the real pins, every
       lookup missing: worst latency 53.5 us for A and 65.7 us for B (run
       record *Release tests*)
   * - V9
     - The documents contradicted each other or the RTL. The link
       specification said that a release frame sent straight after a bad
       header is lost, while the receiver's skip stops at the next start
       word, so the release is decided. The fingerprint engine specification
       said that the top level ran the SDRAM clock pins at 180 degrees, while
       the top level takes the ``clock_reset`` default of 153 degrees
       (3.4 ns).
     - low
     - Sentences corrected. The skip stops at a start word, and the phase is
       153 degrees.
     - scenario header_errors, passing at the top level, sends frames
       straight after bad headers. A release in that place is not yet
       covered.

The third review worked from the documents and a few RTL files, with
arithmetic and small timing models and no simulation. Besides the faults
above, it recomputed and confirmed the chunk interval, frame length and lane
rates of both variants, the burst arithmetic with and without ``hold_off``
for write frames, the SDRAM traffic, operation times, refresh gap, clear time
and clock window, the PLL settings, the receive, return and SPI budgets, the
result store depth and the tx reset time, the retrain budget, the idle check
against the other fixed words, the SECDED numbering, the bucket layout and
the EBR and region counts.


Floorplan and lane changes
--------------------------

These come from the full-size runs of variant A (run records *First*,
*Second*, *Third* and *Fourth full-size place and route of variant A*) and
from the out-of-context runs of the hash regions. They change the plan's
floorplan and, in B1 to B4, variant B's lane.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The engine as synthesized takes about 20,600 LUTs against the plan's
       17,000. The plan's engine region, the logic rows between EBR rows 22
       and 46, holds 21,648 LUTs, so it was 95% full, and global placement
       stalled with the overlap near 41% after 1,185 iterations.
     - high (the design cannot be placed)
     - The engine region also takes rows 11 to 21 west of column 97, which
       brings it to 68%. The SDRAM region ends at column 97, and the clocks,
       registers, result framer and return-link gearing move to the
       top-right corner next to bank 2. With the fill chains of the engine
       that region still did not route (74% of its LUTs, about 14,000 wires
       overused after 10 passes). It now also takes rows 7 to 9, the corner
       west of the SDRAM region and columns 98 to 105 of rows 7 to 21, and
       the SDRAM region and the upper shell are narrowed to a third and two
       fifths of their LUTs. Since F4's fix the engine's region is the whole
       upper half, shared with those two rectangles.
     - run records *First full-size place and route of variant A* (global
       placement converges), *Third* and *Fourth full-size place and route
       of variant A* (routing with each version of the region)
   * - F2
     - With the hash region at about 80% of its LUTs, strict legalisation
       ran for more than 20 minutes without finishing.
     - high (the design cannot be placed)
     - The hash region reaches column 39 (69% for A) and the lower shell
       keeps columns 2 to 38 (36%), with the 32 staging EBRs in columns 4 to
       37 of rows 70 and 82. Legalisation still stalled with the widened
       regions. Distributed RAM cells, which need three free slices of one
       tile, were then left out of the regions, and the shell-lock check
       skips them too, but the stall remained. The cause was a placement
       cluster (a LUT and the flip-flop on its direct input) whose two cells
       carry the names of two blocks and so were confined to two regions,
       which the strict legaliser never finishes. Each cluster now takes one
       region, that of its shell cells if it has any.
     - run record *First full-size place and route of variant A*: both runs
       stopped in strict legalisation. Run record *Third full-size place and
       route of variant A*: every run with regions legalised.
   * - F3
     - The eight BLAKE2s lanes synthesized to 34,111 LUTs. The widened hash
       region holds 30,272 (113% for B), and at the 80% fill that the
       region was sized for B needed about 42,600. Variant B could not be
       placed in A's region.
     - high (a missed requirement)
     - The lane was rebuilt. The rows of the state move by fixed amounts at
       step ends instead of turning the whole state, the set-up runs through
       the pipeline as a feed-forward half and a load half, and the message
       words sit in one block RAM per G unit. The region now takes 20,137
       LUTs (67% of 30,272), 17,632 flip-flops (58%) and 32 of the 72 EBR
       sites in its rectangle.
     - run record *Out-of-context runs of the BLAKE2s lane and the variant B
       hash region*, section "Moving rows and message words in block RAM":
       placed and routed in the region on four seeds, at 111 to 131 MHz,
       so its 120 MHz unit target is met on one seed only. The full device
       with B has not been placed.
   * - F4
     - The collector takes 256 bits of digest from each of the eight lanes
       (2,076 nets) and sends the engine its requests (671 nets), more than
       any other pair of blocks exchanges. Confined to the receiver's region
       in the lower-left corner, all of these nets must reach that region's
       edge, and router2 did not converge with regions. Its congestion
       table put the overuse where the digest nets meet the lower shell's
       edge. In the run without regions, which routed, the collector was
       placed next to the engine.
     - high (the design cannot be routed with its floorplan)
     - The collector has a band of its own, rows 36 to 58 across the whole
       width, which it shares with the engine above and the hash region and
       lower shell below, and the engine's region is the whole upper half,
       shared with the SDRAM controller's and the upper shell's rectangles.
       An earlier narrow region of its own (columns 40 to 85 of rows 35 to
       45, on the engine's banks) made routing worse and was taken out.
     - run record *Fourth full-size place and route of variant A*: with the
       band, seed 1 routed in 137 passes. Seeds 2 and 3 were stopped near
       convergence, so the margin is small.
   * - F5
     - nextpnr's placement left 184 of 87,138 regioned cells outside their
       regions (180 of them LUTs, 170 within four tiles of an edge). The
       shell-lock check found them once it rebuilt the floorplan's own
       assignment from the routed image, and fails on them.
     - medium (a shell cell outside its region breaks the locked shell)
     - A pre-route step (``flow/region_fix.py``) moves each such cell that
       is not tied to others by a placement cluster to the nearest free
       legal site of its type inside its region. Cells in clusters are
       reported and left.
     - pin probe with three planted cells (all moved, check passes); run
       record *Fourth full-size place and route of variant A*, run g (186
       cells moved, none left, but that run did not route)
   * - F6
     - The floorplan takes a cell's block from its name, and synthesis
       names many LUTs and flip-flops after a neighbouring net, so some
       cells of the register block are confined to the collector's band or
       the engine's region, and some engine cells to the collector's band.
     - low (placement and crossing bounds, no effect on function)
     - Synthesis keeps each block as a module until after mapping and then
       flattens, so every cell name begins with its block's instance path,
       and the floorplan assigns regions by that prefix alone. Before, 675
       of the register block's flops were named after engine nets. Inside
       a block, a sub-instance's cell could still take the name of the
       block's own net: the rx reset synchronizer's output flop was named
       after ``clock_reset``'s ``rx_reset`` and fell to the upper shell.
       The reset synchronizers are now kept as modules too (c2193da), and
       a placement puts all three of its flops in the lower shell.
     - run record *Synthesis by block and the boundary check*; the region
       check of the pin probe (397 cells in their regions, none outside)
   * - F7
     - Routing of the full device has little margin. With the netlist of
       a459d33 one seed of three routed. With the engine's wide-load copies
       and result words (9db11a8) and the later shell changes, no seed of
       eight routed, and the same shell changes with the earlier engine
       climbed again on four seeds after falling as far as 35 overused
       wires. Router2 falls to a few hundred or thousand
       overused wires by pass 20 to 30 and then climbs, with the overuse in
       the left half of the engine's region on its result, commit and
       recency nets, next to the tag and count RAMs.
     - high (the current design cannot be routed)
     - The revision for wire demand rebuilt the engine's interconnect as a
       chain and registered every boundary, which moved the overuse from
       the engine's centre onto its banks but did not make the device
       route. Router2 now bottoms out at about 7,300 to 9,500 overused
       wires, and at 4,946 with the collector's band moved below EBR row
       46, which the floorplan now has. Open: the engine's wire demand
       along rows 22 and 46 must fall (narrower hops, fewer copies of the
       key, or fabric on both sides of row 46 for banks 4 to 7).
     - run records *Fourth* and *Fifth full-size place and route of
       variant A*
   * - B1
     - A 4,096-byte chunk takes 5,400 cycles in the rebuilt lane: 84 a block
       (80 for the rounds, then a feed-forward half and a load half) and 24
       of entry. The rate table budgets two cycles of overhead a block and
       asks for the table to be redone when a lane needs more. Its B rows
       (58.31 us a chunk, 1,042 MB/s) and the latency table's 58.57 us no
       longer hold.
     - low (wrong figures, no effect on function)
     - Figures redone in the hash specification: 60.00 us a chunk,
       1,015 MB/s with sixteen buffers, about 69.0 us of latency with every
       lookup missing, all inside their limits. The fingerprint engine
       specification's B rows must take them.
     - hash region unit test at 4,096 bytes (longest start to digest with
       digest back-pressure). The exact counts come from a single-lane
       bench that is not in the tree.
   * - B2
     - The 32 message RAMs have no sites in the floorplan (no ``hash_region``
       entry in ``EBR_SITES``), and block RAMs are kept out of the regions,
       so in the full design nextpnr may put them on any free site: the 72
       of rows 70 and 82 in the hash rectangle, or the ten left in rows 22
       and 46 among the engine's banks, outside the rectangle. The
       out-of-context run confines them to the rectangle and does not show
       this.
     - medium (timing of the full device)
     - Fixed. The floorplan gives each lane four consecutive sites, lanes 0
       to 3 on row 70 and lanes 4 to 7 on row 82, in the middle of a quarter
       of the row from column 46 to 116, and the unit run takes the same
       sites with ``UNIT_INSTANCE=hash_region``. The shell is not affected:
       every shell and engine EBR keeps its site fixed by name in both
       variants, and the shell-lock check counts no hash RAM as a shell
       cell. With fixed sites the region alone reached 101.41 and 103.85
       MHz on seeds 1 and 2, against 101.37 and 109.65 with free sites, so
       it is no faster, and its unit target stays open.
     - full-size placement of B on 4e75303 (all 32 hash RAMs on their sites)
       and the shell-lock comparison with A's placement (288 fixed shell
       cells, none different), run record *Congestion in the variant B hash
       region*
   * - B3
     - The plan's EBR count (134, 64% of the device) has no block RAM in the
       hash lanes. B's netlist has 157 DP16KD (32 of them in the hash
       region) against A's 125.
     - low (a budget figure)
     - The count stands. 157 of 208 leaves 51 free, and the shell and engine
       sites are the same in both variants.
     - synthesis of B (``make synth VARIANT=B``), counted by block
   * - B4
     - The message RAMs have no logic for a read and a write of one word in
       the same cycle, and nothing stops the pipeline for a block that is
       not loaded yet. A loader that ran ahead by one more block, or fell
       behind by more than about 30 cycles, would hash wrong words without
       any error.
     - medium (a wrong fingerprint if the loader's rule is changed)
     - No change needed now: block k + 2 is written only after the
       feed-forward half of block k, and block k + 1 is ready about 54 cycles
       after it may start, with 84 allowed. The rule and its margin are
       stated in the hash specification.
     - hash region unit test at 256 and 4,096 bytes (a freed buffer is
       overwritten at once) and the gate-level run of the region at 256
       bytes. A single-lane bench, not in the tree, found no same-word read
       and write with a chunk in stage 2 in four payload sizes.

Revision for wire demand
------------------------

The first full-size runs showed that the device, although only 59% full,
could not be routed with the engine wired as a star from its control
centre to eight banks, a handshake that crossed the device three times in
one cycle, and 2,076 digest nets into the collector. The plan was revised:
registered boundaries between blocks, banks reached only through a chain
of registered hops, narrow digest links and reset stages at each region's
edge. The revision was reviewed before the design work by one reviewer who
had no part in it and was given the requirements and the engine and index
specifications as built (W1 to W5). Once the changes were specified, their
documents were reviewed again by a reviewer who had no part in them and
was given only the requirements and the changed specification (I1 to I6,
read at commit 40865fe).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - Commits and reads on different paths of a chain: chunk 7 (new, way
       0) lands in bank 0 after identical chunk 8 has read bank 0, so 8
       also makes an entry with a count of one. A release followed by a
       same-set miss lets the victim copy write the released entry back,
       which gives a false duplicate once the block is reused.
     - high
     - Every bank operation travels the one chain, bank 0 to 7, one
       operation at a time, and a set's hold is released only when the
       commit's token has come back from bank 7 (engine specification,
       "Bank chain").
     - scenarios ``w1_twins_in_chain`` and ``w1_release_then_miss`` at the
       top level and on the engine, with the bucket image read back from
       the SDRAM model, each seen failing with a planted fault (run record
       *Directed tests of the wire-demand review*); pipeline model with the
       chain, whose planted faults ``pipe_read_overtakes_commit``,
       ``pipe_victim_overtakes_commit`` and ``pipe_victim_overtakes_release``
       are caught (run record *Engine protocol models*)
   * - W2
     - With the result port stalled until every lane holds a digest (n to
       n + 7, n in lane 3), a shared digest chain that delivers in position
       order holds n + 4 at its head. Refusing it blocks n for good, and
       taking it needs a reorder store.
     - high
     - Each lane has its own 32-bit link. The collector grants only the
       lane whose digest belongs to the next request, one grant at a time,
       and checks the header (lane and buffer) against the descriptor
       (link specification, "Digest link").
     - scenario ``w2_digest_order`` on A and B at the top level (CI)
   * - W3
     - Reset stages inside the hash region are either shell cells outside
       the shell's regions or differ between A and B, and a synchronously
       pipelined assertion lets the engine send a result into a store that
       is already in reset.
     - medium
     - Thirteen two-flop reset stages, shell RTL in ``clock_reset``,
       asserted asynchronously and released through the stage, each in a
       shell rectangle of its own at the edge of the region it feeds
       (shell specification, "Reset plan").
     - top-level port rules (``tb/port_rules.sv``) in every scenario, and
       ``w3_each_reset_alone``; the shell-lock comparison of A and B has
       not been run (no routed B image)
   * - W4
     - A merged outcome cannot name the way to clear. Ways 0 to 2 valid,
       way 3 uncorrectable and a new chunk: the commit must clear way 3
       and insert there.
     - low
     - The token carries every way's flags, the lowest hit's way and its
       corrected block. Count parity is checked in the control centre.
     - scenarios ``s4_ecc_ways`` and ``r05_count_parity``, which now check
       the way written through the bucket image
   * - W5
     - The margin per miss was taken against 614 cycles, but the pacing
       limit lets chunks come 413 core cycles apart, so a group of misses
       queues in the engine.
     - low
     - The latency budget counts the queueing inside a line-rate group
       (fingerprint engine specification, "Latency").
     - scenario ``w5_line_rate_group`` (4,096-byte chunks, release test):
       worst latency 56.1 us for A and 68.4 us for B on 65fc507
   * - I1
     - The result port was specified two ways. The interface gives one
       transfer of the whole result with ``res_ready`` low for at least
       eight cycles after it, while the shell specification still described
       six words and a ``res_ready`` that stays high while a slot is free.
       A store built to the latter takes result n + 1 of a gap of two, two
       cycles after n, while it is still writing n's words.
     - high
     - The shell specification now follows the interface ("Result store
       and framer"). The RTL already kept ``res_ready`` low from the
       transfer until word 5 is written.
     - top-level port rules (``tb/port_rules.sv``) on the result port; a
       directed case with back-to-back gap and immediate results and
       ``res_ready`` checked low for eight cycles is not yet written
   * - I2
     - The engine specification argued that 293 sequencer cycles per
       dirty miss fit the 413 cycles between line-rate chunks, so requests
       of a group never wait for each other. A miss is served in two parts
       with the SDRAM's 227 cycles between them, 498 cycles from pick-up to
       decision, so every second request of a group waits, by up to about
       3.5 us on top of the lone miss's 5.4 us.
     - low (100 us still met)
     - The engine specification ("Throughput and latency") now states the
       two-part service and derives a wait bound for the engine as built
       (8.2 us), and the fingerprint engine specification's latency budget
       counts the queueing with the review's looser 9.1 us (58.0 us for A
       and 70.3 us for B in all).
     - scenario ``w5_line_rate_group``, worst 56.1 us (A) and 68.4 us (B)
       on 65fc507; no test checks the engine's share against the bound
   * - I3
     - The link specification gave the drain of eight waiting digests in
       the stalled-result case as about 120 cycles, assuming the engine
       takes each request at once. With its reorder buffer full, the
       engine takes one request per retired result.
     - low
     - The link specification ("Stalled result port") now gives the drain
       at the engine's retire rate, one request per 48 to 49 cycles.
     - scenario ``w2_digest_order`` (grants 34 and then 48 to 49 cycles
       apart on dbd8a24)
   * - I4
     - Variant B's latency was about 66 us in the engine specification and
       about 69 us in the hash specification.
     - low
     - One derivation, in the fingerprint engine specification's
       "Latency". The others refer to it.
     - none needed (a figure)
   * - I5
     - The hash specification cleared ``start_ready`` on a clock edge,
       while the port rule clears readies asynchronously.
     - low
     - The lanes clear ``start_ready`` and the start queue's flag
       asynchronously, and the hash specification now says so.
     - top-level port rules in every scenario
   * - I6
     - The engine specification let a younger request "even retire" while
       an older miss was out, against results in order.
     - low
     - The sentence is gone. A younger request retires after the miss.
     - every scenario checks the result order

The review also found behaviour that its documents left open. Each point is
now stated, as built, in the document named: a hold without a commit ends in
the cycle after the result's transfer, and the commit's hold lives in the
commit register after the head entry is freed (engine, "Same-set stall");
the sequencer serves a commit, then an install, then a pick-up, and a miss
without a free slot takes no hold and is retried (engine, "Miss"); the
command queue's eight entries against four reissues (engine, "SDRAM not
ready and SDRAM resets"); which cycles sample the epoch and
``lookup_enable`` (engine, "Link loss"; interface, "Lookup rules"); the
SHA-256 lane's hold is decided again in every cycle, so a one-cycle ready
cannot hang it, and a line-rate group is capped at eight chunks by the
pacing (hash specification); a lane realigns after one header mismatch and
keeps one buffer until a core reset (link, "Digest link"); and the chain
carries no tenant yet (engine, "Known limitations").

The review left three weaknesses open. The first, a result already in the
result register or the store at a link loss going out as decided, is fixed
by the change below (L1). The collector has no timeout, so a start lost by a
fault stops the requests behind it until a lane finishes a later chunk. The
engine checks only ``fill failed`` and ``clear done`` against its state,
so a stray fill word or ``fill done`` would go undetected.


Results held until sent
-----------------------

The interface specification had read the requirement's "chunks in flight"
as the requests still in the engine's reorder buffer, so a result already
loaded or stored went out as decided after a link loss. A directed probe at
the pins showed the case below in both variants. A chunk stays in flight
until its result has left the return link whole, so the result store and
the framer now take part in the rule. The engine tags each result with the
epoch it was checked against, the framer's tx side sends a result of an
older epoch as ``link``, and the engine writes a result's change only once
the framer reports that it went out as decided. That changes the commit
protocol and the port between the engine and the framer, so the change is
recorded here as a later change of the architecture, and the next section
reviews it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - After ``ready``, with 4,096-byte chunks: a write of payload X as s
       at block P (new), an idle word naming s + 1, and X again as s + 401
       at block Q, so 400 lost results go ahead of it. When the host has
       the lost result of s + 360, the controller sends 40 words between
       frames that are no valid idle, start or training words, and the
       receiver declares a link loss. The result of s + 401 came back
       duplicate at P with ``fp_valid`` set, and P's count was raised,
       where it must be unresolved (``link``).
     - high
     - The tx side compares each result's epoch tag with its own copy of
       the epoch as the frame starts and in every byte after, sends an
       older one as ``link`` and spoils a frame under way, and reports each
       result with a verdict to the engine, which holds the change until
       the report and drops it on ``link`` (engine specification, "Link
       loss"; shell specification, "Link epoch").
     - scenario ``w6_link_loss_decided`` (A and B); the result framer's
       unit test with the epoch stepping in mid-traffic and tx resets,
       seen failing with the spoiling, the conversion and the link report
       each removed; the checker's link rule, seen failing in the model's
       self-test
   * - L2
     - The engine's protocol models still write a retired change at the
       transfer, so the hold until the report and the drop on a ``link``
       report are not model-checked.
     - low
     - Both models now hold a result's change and its set until a report,
       which may say ``link`` once the epoch has moved on, write the change
       only after a decided report and drop it on ``link``. Every run
       passes, and five new planted faults are caught (engine
       specification, "Protocol models"; run record "Protocol models with
       the commit held until sent").
     - ``make model``; ``make -C model planted`` with
       ``msg_commit_on_link``, ``msg_no_report_hold``,
       ``pipe_commit_at_transfer``, ``pipe_commit_on_link`` and
       ``pipe_report_releases_set``


Review of results held until sent
---------------------------------

This review of the change above was made without any part in it, from the
requirements and the changed specification alone, read at commit 5394a9f:
the interface's "Lookup rules", "Result", "Return link" and the verdict
counters, the engine specification's "Link loss", "Counter events", result
port and "Throughput and latency", and the shell specification's "Result
store and framer". It worked cases through those documents with arithmetic
only. No RTL, test or run record was read, and no simulation or model was
run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - A write of X is decided duplicate at P as s + 1,001, behind a gap of
       1,000 lost numbers. It is checked 50 to 60 us after its frame, but
       loaded only when the last lost result has entered the 64-slot store,
       about 0.35 ms after the gap (936 results at 0.37 us each). Between
       its check and its load the forwarded clock stops for 0.75 us and
       runs for 0.1 us, 256 times. A lost clock holds rx in reset only
       while the clock is missing, so each stop is a link loss of about
       0.85 us, and the epoch is back at its old value after about
       0.22 ms. The result of s + 1,001 is then loaded, tagged and sent as
       duplicate, and P's count is raised, although its chunk was in
       flight through 256 link losses. The engine specification ("Link
       loss") puts a wrap at more than 0.87 ms of stalled return link, and
       the shell specification ("Link epoch") puts losses at least 3.4 us
       apart. Neither holds for a lost clock, and a gap keeps the result
       waiting with the return link running.
     - high (a wrong verdict, in rare cases)
     - Fixed from the engine on. Every reorder buffer entry, the result
       register, the store's slots and both frame buffers carry a stale
       mark that each step of the epoch sets, so the number of steps no
       longer matters (engine specification, "Link loss"; shell
       specification, "Link epoch"). In front of the engine, every step
       also marks the descriptors in the FIFO, the held descriptor, the
       collector's queue entries and head registers and the request
       register, and the request's mark becomes its reorder buffer entry's
       (link specification, "Step marks").
     - engine harness scenario ``link_loss_epoch_wrap`` (the duplicate in
       the reorder buffer behind 200 lost results, then in the result
       register behind 63, 256 losses each), which failed on both
       duplicates with the previous engine and on the second with
       ``res_stale`` tied low; the framer's unit test, whose wrap phase
       failed on the previous framer at all three tx periods; top-level
       scenario ``w7_link_loss_wrap_in_front`` in A and B (a duplicate
       waiting in the collector's queue behind 12 requests through 256
       clock stops), which failed with ``duplicate`` and a count of two
       before the collector's marks and passes with them.
   * - H2
     - A duplicate's frame ends, so it counts as sent whole, and a tx soft
       reset starts two tx cycles later, before the give-back. During the
       reset an rx link loss moves the epoch on. After the reset a status
       frame with ``aligned`` clear goes first, and the frame follows again
       as duplicate, as the shell specification ("Link epoch") asks. That
       breaks the interface's rule that a result frame ending after such a
       status frame never carries a verdict for the epoch before
       ("Lookup rules"). The host had the first copy, so only the rule is
       wrong here. With a loss of the tx PLL's lock in place of the soft
       reset, the ODDRX2F cells are reset with the last bytes inside and
       the forwarded clock stops, so the host never gets the first copy.
       After relock the result arrives as duplicate after the loss, for a
       chunk that was in flight by the interface's own reading, and its
       change is written.
     - medium (the requirement's rule broken in a window of a few tx
       cycles, with the index and the host in agreement)
     - Not fixed, because the tx side cannot tell whether the host holds a
       frame whose end a PLL loss cut, and a verdict that the host may hold
       must stand. The interface specification ("Lookup rules") now states
       the exception: a frame whose last byte entered the byte register one
       to four tx cycles before a tx reset began. It gives the last bit at
       the pins within three tx cycles of the byte register, a figure of the
       behavioural ODDRX2F model.
     - none (a statement of the documents)
   * - H3
     - Request a (set 0) is transferred as duplicate, and its report comes
       about 0.64 us later. In that time b (set 1) is picked up and decided
       as a hit, and c (set 2) is picked up and misses with a dirty victim,
       whose copy starts before the report and goes round the chain ahead
       of a's commit. The pipeline model makes a change pending at its
       transfer and serves it ahead of every install and new lookup, so it
       never reaches such a state, nor one in which a change is dropped
       after its hold has passed to it. The engine specification
       ("Protocol models") says that the report only lengthens the time to
       the commit, which is not so. L2 therefore leaves the changed commit
       protocol unchecked, while the requirements ask for it to be
       model-checked before its RTL.
     - high (a missed requirement)
     - Fixed in the models after the RTL. Both models now take a report
       chosen freely after each transfer (decided or link), hand the commit
       to the sequencer only after a decided report, and drop the change on
       a link report. The new run ``engine_pipeline_victim`` reaches a victim
       copy of another set during the wait.
     - ``make model`` and the planted model faults ``pipe_commit_at_transfer``,
       ``pipe_commit_on_link`` and ``msg_commit_on_link``, each caught (run
       record *Protocol models with the commit held until sent*)
   * - H4
     - A duplicate's frame is spoiled at its 20th byte and is not given
       back. The shell specification ("Frames") starts a result frame only
       if the previous result frame has been given back, so by that rule
       the tx side sends status frames for ever. The link copy that "Link
       epoch" promises after the next status frame never goes, and the
       engine waits for its report and loads no further result.
     - low (a contradiction in the documents)
     - The shell specification ("Frames") now gives the rule as built. A
       result frame starts only after a status frame and with no give-back
       pending, and a spoiled or cut frame is never given back, so it holds
       up nothing.
     - the framer's unit test, whose epoch phase sends spoiled frames again
       as link
   * - H5
     - A duplicate's frame is spoiled and then sent again as ``link``, so
       two result frames with one sequence number reach the pins.
       ``core_result_sent`` pulses once for each buffer given back (shell
       specification, "Frames"), so counter 0x11 rises by one and 0x21 by
       one. The interface's description of 0x11, "a resent result counts
       again", has a verifier expect two. A frame cut by a tx reset is
       counted in the same way.
     - low (a wrong description)
     - The interface specification's counters table now counts each result
       once in 0x11, and the shell specification ("Frames") says the same of
       ``core_result_sent``.
     - none (a description)
   * - H6
     - The shell specification ("Result store and framer") gives about 56
       chunks or 0.38 ms of return-link stall before staging overruns. That
       counts from an empty pipeline. At full rate with every lookup
       missing, about nine chunks in A and ten in B are already in staging,
       the lanes and the engine when the stall starts (52.4 and 64.7 us from
       a frame's start to its digest, one chunk every 6.83 us), so the
       overrun comes after about 47 more chunks in A and 46 in B, 0.32 and
       0.31 ms.
     - low (a budget figure)
     - The shell specification ("Result store and framer") now gives the
       figure for full rate, with its derivation.
     - none (arithmetic)

Besides these, the review recomputed and confirmed the following.

- The report round trip of 0.99 us (51 core and 63 tx cycles), so one
  result with a verdict leaves every 0.99 us, or about 2.4 us with a
  sequencer step of up to 132 cycles before the commit, against 6.83 us a
  chunk and 4.59 us within a line-rate group.
- The 100 us budget with every lookup missing. The next decision comes at
  least 1.38 us after a transfer (an install and a look-up again), and the
  report 0.64 us after it, so the next load waits at most for the commit
  and its token, about 0.3 us. Its frame no longer waits behind the
  previous result frame (up to 0.37 us), so the totals stay near 58 us for
  A and 70 us for B.
- The new epoch reaches tx within 71 ns (four core and four tx cycles). A
  decided frame that starts before then is spoiled by the check in every
  byte, because a result frame takes 333 ns. With the stale marks of H1 a
  step reaches tx a core cycle later, within 82 ns, which changes neither
  conclusion.
- Reports come at least 56 tx cycles apart, far more than the four core
  cycles that ``cdc_pulse`` needs between pulses.
- The retrain time stays at about 390 us. Results of the old epoch leave
  as unresolved, with at most one report in the way.
- Twin chunks, a release and a write of one fingerprint around a loss,
  immediate and gap results, each domain's reset alone, and an epoch
  change at each byte of a frame, in the give-back cycles and during the
  report's crossing came out as the documents say, apart from the rows
  above and the points below.

The review also listed points that the documents left open for a verifier.
Each is now answered where a verifier would look, and only the first needed
a change of the RTL.

- A tx reset that starts in the cycle of a give-back. A tx reset clears the
  give-back flop and the report flops asynchronously, and in the device the
  clear can reach the give-back toggle and a report's toggle on either side
  of one clock edge, so a report could be lost or doubled. The framer now
  makes the reports in the core from the give-back toggle itself and a
  synchronized copy of how the frame went (shell specification, "Link
  epoch"). The framer's unit test now starts tx resets at four offsets
  around the give-back and counts one report per result. It passed on the
  previous framer too, because in simulation the reset reaches every flop
  at once.
- A core reset. The unsent give-backs reach the core while its half of the
  store is still held, so they give no report and no count, and the engine
  ignores a report unless it waits for one (shell specification, "Frame
  buffers"; engine specification, "Link loss"). No RTL change.
- The ``started`` and ``completed`` bits and ``sent_converted``. Cleared at
  the give-back and in the tx half's hold, or written together with
  ``completed`` (shell specification, "Link epoch").
- The bound between a frame at the pins and its counters. At most one tx
  cycle and eight core cycles, 0.1 us, counted from the flops of the RTL,
  not measured (interface specification, "Registers").
- The fall of the epoch to zero at a core reset. tx no longer takes the
  epoch. The framer sees any change of it as one step, on the core side
  (shell specification, "Link epoch").
- The latency from the byte register to the pins. Three tx cycles in the
  behavioural ODDRX2F model, assumed until the device's figure is known
  (shell specification, "Link epoch"; interface specification, "Lookup
  rules").

Review of the step marks in front of the engine
-----------------------------------------------

This review of the collector's step marks was made without any part in the
change, at commit 00c704f. It read the requirements, the interface's
"Lookup rules" and what it says of link loss, the link specification's
"Collector", "Requests", "Link loss, epochs and resets" and "Step marks",
the engine specification's "Link loss", the shell specification on
``cdc_fifo``'s levels, and the RTL of 6be693b (``collector``, ``cdc_fifo``,
``lookup_engine`` and ``receive_logic``, with ``link_monitor`` and
``clock_reset`` for the reset and epoch paths). We worked the cases through
cycle by cycle and then ran them in a new unit testbench,
``collector_steps_tb``, which puts the real ``cdc_fifo`` between a 150 MHz
writer and the collector at 90 MHz. It steps the epoch 0 to 3 rx cycles
after the last descriptor is written, so that some write pointers are
still in the synchronizer at the step. A request must come marked (or as
immediate ``link``) if any step came after its descriptor was written and
before the cycle in which the engine takes it. In the cycle of a step it
must carry an epoch that is one behind, and with no step since its write
it must come unmarked and as sent. No top-level scenario was rerun for
this review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A testbench of the engine written from the interface specification
       cannot know of ``req_stale``. The "Engine request" table lists ten
       fields and no mark, and the text says only that a descriptor of an
       older epoch becomes an immediate request. Take a write of X whose
       request reaches the engine after 256 losses with ``req_stale`` set
       and ``req_epoch`` equal to the current epoch. By the interface a
       verifier expects ``duplicate``, and the RTL answers ``link``. The
       engine harness does just that, because it ties ``req_stale`` low and
       lets the engine decide the duplicate of ``w7_link_loss_wrap_in_front``.
       The collector also decides by its own marks and one core cycle
       before the engine sees the new epoch, which the interface's
       "after the engine has seen the new epoch" does not say.
     - medium (the interface is not enough to verify from)
     - Fixed in the interface: ``stale`` is in the "Engine request" table
       with its rule, and the rule for descriptors is worded by the
       collector's own view, a cycle before the engine's. Not fixed in the
       engine harness, which still ties ``req_stale`` low.
     - not covered in the engine harness. The engine's use of the mark is
       covered at the top level by ``w7_link_loss_wrap_in_front`` (not
       rerun here)
   * - S2
     - The link specification ("Step marks") says that no step can fall
       in the FIFO's reset handshake. It can. A core reset's rx request has
       no stretch, so ``rx_rst`` and ``rx_core_rst`` are released on the
       same rx edge, three rx cycles after the core reset ends. If the
       forwarded clock stops a cycle or two later, the write side's
       handshake stops with it, and 64 core cycles later ``clock_lost``
       raises the rx reset. The link monitor has seen the fall, so the
       epoch steps while the read side still holds and ``rd_level`` reads
       zero.
     - low (a wrong argument, no wrong result)
     - No RTL change is needed, because both pointers are zero from the
       core reset until the handshake ends and nothing can be written in
       between, so zero is the true count. "Step marks" now gives that
       reason.
     - none (reasoning)
   * - S3
     - The engine specification ("Link loss") says that a request
       "carries every step since its descriptor was written". Two steps are
       not carried. One is a step while the descriptor's write pointer is
       still in the FIFO's synchronizer. The other is a step in the cycle in
       which the engine takes the request, because the request register's
       mark is sampled before that step and the engine's own step a cycle
       later is overwritten by the entry write. In both the epoch is one
       behind, so the compare catches the request, and any later step
       marks it.
     - low (a description)
     - Fixed: the engine specification names the two exceptions.
     - ``unit-collector-steps`` (the epoch one behind in the cycle of a
       step, immediate ``link`` for a pointer in the synchronizer)
   * - S4
     - Can a request of the new epoch be marked, so that a good frame is
       answered ``link``? Not in the RTL, as worked below and checked on
       every request in ``collector_steps_tb``. The interface forbids it
       only by omission, though. "Lookup rules" says which frames are
       answered ``link`` but never that a frame whose descriptor was
       written after the loss is decided as usual, so a verifier has no
       rule that fails such an answer.
     - low (a missing rule)
     - Fixed: "Lookup rules" says that a frame whose descriptor the
       receiver writes after the loss is decided as usual.
     - ``unit-collector-steps`` (no mark and no ``link`` on a request with
       no step since its write)
   * - S5
     - Before this review the marks in front of the engine had a test
       only for the queue and head path (``w7_link_loss_wrap_in_front``)
       and for ``rd_level`` alone (``cdc_fifo_tb``). ``collector_tb`` ties
       ``epoch`` and ``desc_count`` to zero, so it cannot see a fault in
       the FIFO count, the take's share of it, the step term of the pop, of
       the head register or of the request register, the hold of the next
       or request register's mark, the intake register's clear or the count
       after push and pop. The top-level scenario holds one request in
       the collector through the losses and aims at no particular stage or
       cycle.
     - medium (a verification gap)
     - ``collector_steps_tb`` added to the unit and CI lists. Each of
       those nine faults, planted in a copy of the collector, failed it
       (between 7 and 1,256 failed checks). The tenth planted fault, no
       step term in ``taken_stale``, passed, because the compare catches a
       fresh descriptor taken in the cycle of a step, so it is equivalent.
     - ``unit-collector-steps``
   * - S6
     - ``head_stale``, ``next_stale`` and ``req_stale`` have no reset, so in
       a four-state simulation ``req_stale`` is unknown from reset until
       the first entry reaches the head register. ``req_valid`` is low
       throughout, and the engine writes the mark only with a request, so
       no result changes. The four-state check looks only at pins and does
       not see it.
     - low (an unknown on an internal port)
     - Not fixed: the RTL has been laid out at full size, and the unknown
       value reaches no result, because the first request takes the mark
       of a defined head. Listed in the README's known issues.
     - not covered

The following cases held, worked through and run in ``collector_steps_tb``
unless noted.

- A step in the cycle of a take. The taken descriptor's registered test is
  cleared, and the FIFO count is ``rd_level`` less that one.
- A step in the cycle of a push. The pushed entry is in the count after
  push and pop. A hashed entry still starts its lane, and the engine
  answers it ``link``.
- A step in the cycle of a pop or a head move, from either source. The
  moved entry takes the step with it, and the count leaves it out.
- A step in the cycle of a load of the request register. The mark takes
  the step.
- A descriptor whose write pointer is in the synchronizer at the step. It
  is of the epoch before, so it becomes immediate ``link``, and any later
  step counts it.
- Gap requests before and after a step are answered ``lost`` whatever their
  mark. A digest-bad request and a drop are marked like any other and
  leave as ``link``.
- Core reset. There is no collector or hash-region reset of its own, since
  each is a stage of the core reset, which clears the epoch, the counts, the
  queue and both sides of the FIFO together. The step that the epoch's fall
  to zero makes during the reset finds every count held at zero
  (reasoning only).
- Two steps four core cycles apart, 256 and 300 steps with more than 30
  descriptors in the FIFO and the queue full, and 3,000 steps 7 to 160
  cycles apart with fresh requests in flight. Each step loads the counts
  with everything in front, which covers what the step before left.
- The 8-bit compare beside the marks can only make a request stale. A
  descriptor written after a loss always carries the new epoch, because
  the rx side writes nothing until training ends.
- A marked request whose epoch has come round is still looked up. Its
  change is dropped at the load, and a younger request of the same set
  waits for its result and is then decided on the committed set (engine
  specification, "Same-set stall"). We checked this by reading only.

In the run on this review's branch (``tests/run.sh unit``, step
``unit-collector-steps``) the testbench made 4,084 steps and checked
22,208 requests for frames. Of those, 11,890 came marked, 7,973 came as
immediate ``link`` and 58 came marked with the epoch back at their
descriptor's value, and every check passed.
