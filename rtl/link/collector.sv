// Descriptor collector between the receiver and the lookup engine.
// It takes descriptors in sequence order, checks each number against the
// expected one, starts hash lanes, and keeps one queue entry per request in
// the order the engine must see them. Gaps, drops and descriptors of an older
// link epoch become requests that need no digest. Every epoch step marks
// each request still on its way to the engine, so that it is answered link
// however many steps follow. A hashed entry at the head
// grants its own lane on the digest link and takes the nine beats that come
// back straight into the request register, so digests arrive in sequence
// order and no other lane can block the head. Every signal to and from the
// hash region and the engine leaves or enters a flop here.
module collector
  import mildew_pkg::*;
  import link_pkg::*;
#(
  parameter int LANE_COUNT  = LANES,
  parameter int QUEUE_LOG2  = 5
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [7:0]                      epoch,

  // descriptors
  input  logic                            desc_valid,
  output logic                            desc_ready,
  input  descriptor_t                     desc_data,
  input  logic [6:0]                      desc_count,

  // hash region
  output logic [LANE_COUNT-1:0]           start_valid,
  input  logic [LANE_COUNT-1:0]           start_ready,
  output logic [LANE_COUNT-1:0]           start_buffer,
  output logic [LANE_COUNT-1:0]           start_pass,
  output logic [LANE_COUNT-1:0]           digest_grant,
  output logic [LANE_COUNT-1:0]           digest_grant_buffer,
  input  logic [LANE_COUNT-1:0]           digest_beat_valid,
  input  logic [LANE_COUNT-1:0][31:0]     digest_beat,

  // buffers given back without hashing
  output logic                            drop_valid,
  output logic [2:0]                      drop_lane,
  output logic                            drop_buffer,

  // engine requests
  output logic                            req_valid,
  input  logic                            req_ready,
  output logic [1:0]                      req_kind,
  output logic [3:0]                      req_reason,
  output logic [31:0]                     req_seq,
  output logic [10:0]                     req_count,
  output logic [47:0]                     req_block,
  output logic [15:0]                     req_tenant,
  output logic [7:0]                      req_epoch,
  output logic [255:0]                    req_fp,
  output logic                            req_fp_valid,
  output logic                            req_resync,
  output logic                            req_stale,

  // registers and counters
  output logic [31:0]                     next_seq,
  output logic                            frame_accepted,
  output logic                            lost_event,
  output logic                            resync_event
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  reason;
    logic [31:0] seq;
    logic [10:0] count;
    logic [47:0] block;
    logic [15:0] tenant;
    logic [7:0]  epoch;
    logic        resync;
    logic        hashed;
    logic [2:0]  lane;
    logic        buffer;
  } entry_t;

  localparam int QUEUE_DEPTH = 1 << QUEUE_LOG2;

  logic [7:0] epoch_last;
  logic       step;

  // request queue
  entry_t                queue [QUEUE_DEPTH];
  logic [QUEUE_LOG2:0]   queue_write, queue_read;
  logic                  queue_full, queue_empty;
  logic                  push, pop;
  entry_t                push_entry, head;

  logic [QUEUE_LOG2:0]   queue_count, queue_count_next, stale_entries;
  logic                  pop_stale;

  assign head             = queue[queue_read[QUEUE_LOG2-1:0]];
  assign queue_count_next = queue_count + (QUEUE_LOG2+1)'(push) - (QUEUE_LOG2+1)'(pop);

  // The RAM is written at the write pointer in every cycle that the queue is
  // not full, so the push decision only moves the pointer and never reaches
  // the RAM's write enables. That slot holds no entry until the pointer
  // moves past it.
  always_ff @(posedge clk)
    if (!queue_full)
      queue[queue_write[QUEUE_LOG2-1:0]] <= push_entry;

  // Full and empty are registered from the next count, to keep the pointer
  // arithmetic off the push and pop decisions.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_full  <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      if (push)
        queue_write <= queue_write + 1'b1;
      if (pop)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count_next;
      queue_full  <= queue_count_next == (QUEUE_LOG2+1)'(QUEUE_DEPTH);
      queue_empty <= queue_count_next == '0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stale_entries <= '0;
    else if (step)
      stale_entries <= queue_count_next;
    else if (pop && stale_entries != 0)
      stale_entries <= stale_entries - 1'b1;

  assign pop_stale = step || stale_entries != 0;

  // Intake register. A descriptor is taken only into an empty register, and
  // its distance from the expected number is worked out on the way in, so the
  // FIFO handshake and the subtraction stay off the decision path. The
  // expected number cannot move in between, because only the held
  // descriptor moves it, and it moves a cycle after the descriptor is
  // consumed, so that the consume decision reaches a flop and not the 32
  // enables. The register stays closed for that cycle. One descriptor every
  // three cycles is far more than the link delivers.
  descriptor_t held;
  logic        held_valid, held_gap, held_resync, take, consume;
  logic [10:0] held_count;
  logic        have_base;
  logic [31:0] expected;
  logic [31:0] delta;

  assign delta = desc_data.seq - expected;
  assign take  = desc_valid && desc_ready;

  // desc_ready is the register's empty flag as a flop of its own, so that
  // it is low throughout a reset without the reset passing through logic.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      held_valid <= take || (held_valid && !consume);
      desc_ready <= !(take || held_valid);
    end

  always_ff @(posedge clk)
    if (take) begin
      held        <= desc_data;
      held_gap    <= have_base && delta != 0 && delta <= 32'(GAP_LIMIT);
      held_resync <= have_base && delta != 0 && delta > 32'(GAP_LIMIT);
      held_count  <= 11'(delta);
    end

  logic is_mark, is_frame, current_epoch, hashed, gap_done;

  // Epoch steps. A descriptor's epoch alone comes back into date after 256
  // steps, so a step also marks what is on its way: the descriptors that the
  // FIFO holds (counted off as they are taken), the held descriptor, the
  // queue's entries (counted off as they pop), the two head registers and
  // the request register. A descriptor that reaches the FIFO's read side
  // only after a step was written before the rx reset that made it, so its
  // epoch is one behind, and the next step, if any, counts it.
  logic [6:0] stale_descriptors;
  logic       taken_stale;

  initial epoch_last = '0;

  always_ff @(posedge clk)
    epoch_last <= epoch;

  assign step        = epoch != epoch_last;
  assign taken_stale = step || stale_descriptors != 0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stale_descriptors <= '0;
    else if (step)
      stale_descriptors <= desc_count - 7'(take);
    else if (take && stale_descriptors != 0)
      stale_descriptors <= stale_descriptors - 1'b1;

  // The epoch test is registered and so one cycle late after a link loss.
  // A descriptor caught in that cycle is hashed with its old epoch, and the
  // engine answers it link all the same, because the step marks its queue
  // entry. Once out of date, the held descriptor stays so.
  always_ff @(posedge clk)
    if (take)
      current_epoch <= desc_data.epoch == epoch && !taken_stale;
    else
      current_epoch <= current_epoch && !step;

  assign is_mark       = held.kind == DESC_MARK;
  assign is_frame      = !is_mark;
  assign hashed        = (held.kind == DESC_WRITE || held.kind == DESC_RELEASE) && current_epoch;

  // A frame behind a gap takes two steps: the gap entry first, then the
  // frame, which may also wait for its lane's start register to empty.
  logic need_gap, can_push, frame_step, start_free;

  assign need_gap   = held_gap && !gap_done;
  assign can_push   = !queue_full;
  assign start_free = !start_valid[held.lane];
  assign frame_step = held_valid && is_frame && !need_gap && can_push && (!hashed || start_free);

  always_comb begin
    push_entry        = '0;
    push_entry.seq    = held.seq;
    push_entry.block  = held.block;
    push_entry.tenant = held.tenant;
    push_entry.epoch  = held.epoch;
    push_entry.lane   = held.lane;
    push_entry.buffer = held.buffer;
    push_entry.resync = held_resync;
    push              = 1'b0;
    consume           = 1'b0;

    if (held_valid && need_gap) begin
      push_entry.kind   = REQ_GAP;
      push_entry.seq    = expected;
      push_entry.count  = held_count;
      push_entry.epoch  = epoch;
      push_entry.block  = '0;
      push_entry.tenant = '0;
      push_entry.resync = 1'b0;
      push              = can_push;
      consume           = is_mark && can_push;
    end else if (held_valid && is_mark) begin
      consume = 1'b1;
    end else if (frame_step) begin
      push    = 1'b1;
      consume = 1'b1;
      if (hashed) begin
        push_entry.kind   = held.kind == DESC_RELEASE ? REQ_RELEASE : REQ_WRITE;
        push_entry.hashed = 1'b1;
      end else begin
        push_entry.kind   = REQ_IMMEDIATE;
        push_entry.reason = (held.kind == DESC_DROP && current_epoch) ? held.reason : REASON_LINK;
      end
    end
  end

  // A mark that is behind or too far ahead is ignored, because idle words
  // never resync.
  logic        consumed, consumed_mark, consumed_ignored;
  logic [31:0] consumed_seq;

  always_ff @(posedge clk) begin
    consumed_seq     <= held.seq;
    consumed_mark    <= is_mark;
    consumed_ignored <= is_mark && held_resync;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      consumed  <= 1'b0;
      have_base <= 1'b0;
      expected  <= '0;
      gap_done  <= 1'b0;
    end else begin
      consumed <= consume;
      if (held_valid && need_gap && can_push && !is_mark)
        gap_done <= 1'b1;
      if (consume)
        gap_done <= 1'b0;
      if (consumed && !consumed_ignored) begin
        have_base <= 1'b1;
        expected  <= consumed_mark ? consumed_seq : consumed_seq + 1'b1;
      end
    end
  end

  // Lane starts. A start waits in its lane's register until the lane takes
  // it, so start_ready reaches only that register and never the intake. A
  // second start for the same lane holds the intake until the first is taken.
  // The set term is a kept net, so start_ready passes one LUT.
  (* keep *) logic [LANE_COUNT-1:0] start_set;

  always_comb
    for (int lane = 0; lane < LANE_COUNT; lane++)
      start_set[lane] = frame_step && hashed && held.lane == 3'(lane);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      start_valid <= '0;
    else
      start_valid <= start_set | (start_valid & ~start_ready);

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (!start_valid[lane]) begin
        start_buffer[lane] <= held.buffer;
        start_pass[lane]   <= held.kind == DESC_RELEASE;
      end

  // buffers given back without hashing
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= frame_step && !current_epoch &&
                    (held.kind == DESC_WRITE || held.kind == DESC_RELEASE);
      drop_lane   <= held.lane;
      drop_buffer <= held.buffer;
    end

  // counters
  // The lost-number counter takes one event a cycle, so a gap is paid out
  // from a backlog. Gaps arrive far slower than one number a cycle on average.
  logic [15:0] lost_backlog, lost_next;
  logic [15:0] lost_added;
  logic        gap_push;

  assign gap_push   = push && push_entry.kind == REQ_GAP;
  assign lost_added = gap_push ? 16'(push_entry.count) : '0;
  assign lost_next  = lost_backlog + lost_added - 16'(lost_event);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_accepted <= 1'b0;
      resync_event   <= 1'b0;
      lost_backlog   <= '0;
      lost_event     <= 1'b0;
    end else begin
      frame_accepted <= consume && (held.kind == DESC_WRITE || held.kind == DESC_RELEASE);
      resync_event   <= consume && held_resync && is_frame;
      lost_backlog   <= lost_next;
      // Same as lost_next != 0, because a gap counts at least one number
      // and lost_event is set exactly while the backlog is not zero.
      lost_event     <= gap_push || lost_backlog[15:1] != 0;
    end

  assign next_seq = expected;

  // Queue head, prefetched into two registers. Taking from the queue then
  // depends only on how many are held, never on a handshake of the same
  // cycle. The head moves on in the cycle after its request is loaded
  // (loaded), which is early enough because the request register is full
  // in that cycle and cannot load again.
  entry_t      head_entry, next_entry;
  logic [1:0]  head_count;
  logic        head_valid, head_take, load, loaded;

  assign head_valid = head_count != 0;
  assign head_take  = !queue_empty && head_count != 2'd2;
  assign pop        = head_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_count <= '0;
      loaded     <= 1'b0;
    end else begin
      head_count <= head_count + 2'(head_take) - 2'(loaded);
      loaded     <= load;
    end

  entry_t head_source;
  logic   head_move;

  // With one entry held and loaded, next_entry is stale and either source
  // will do, so the select looks at flops only.
  assign head_move   = loaded || (head_take && head_count == 2'd0);
  assign head_source = (loaded && head_count == 2'd2) ? next_entry : head;

  logic head_stale, next_stale;

  always_ff @(posedge clk) begin
    if (head_move)
      head_entry <= head_source;
    if (!loaded && head_take && head_count != 2'd0)
      next_entry <= head;
  end

  always_ff @(posedge clk) begin
    if (head_move)
      head_stale <= step || ((loaded && head_count == 2'd2) ? next_stale : pop_stale);
    else if (step)
      head_stale <= 1'b1;
    if (!loaded && head_take && head_count != 2'd0)
      next_stale <= pop_stale;
    else if (step)
      next_stale <= 1'b1;
  end

  // Digest link. A grant goes out only for the head entry, while the request
  // register is empty and no other grant is outstanding, so the nine beats
  // always find room and no lane waits on another. Each lane's beat enters a
  // register of its own, the granted lane's is picked a cycle later, and the
  // words are shifted into req_fp from the bottom a cycle after that.
  logic [LANE_COUNT-1:0]       lane_beat_valid;
  logic [LANE_COUNT-1:0][31:0] lane_beat;
  logic [2:0]                  granted_lane;
  logic                        granted_buffer;
  logic                        awaiting, grant_issue, lane_hit;
  logic [3:0]                  beat_count;
  logic                        picked_header, picked_last, header_bad;
  logic [7:0]                  picked_word;
  logic [31:0]                 picked_beat;

  assign grant_issue = head_valid && head_entry.hashed && !awaiting && !req_valid && !loaded && !picked_last;
  assign lane_hit    = awaiting && lane_beat_valid[granted_lane];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      digest_grant <= '0;
      awaiting     <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANE_COUNT; lane++)
        digest_grant[lane] <= grant_issue && head_entry.lane == 3'(lane);
      if (grant_issue)
        awaiting <= 1'b1;
      else if (lane_hit && beat_count == 4'd8)
        awaiting <= 1'b0;
    end

  always_ff @(posedge clk) begin
    digest_grant_buffer <= {LANE_COUNT{head_entry.buffer}};
    if (grant_issue) begin
      granted_lane   <= head_entry.lane;
      granted_buffer <= head_entry.buffer;
    end
  end

  // beats
  always_ff @(posedge clk or posedge rst)
    if (rst)
      lane_beat_valid <= '0;
    else
      lane_beat_valid <= digest_beat_valid;

  always_ff @(posedge clk)
    lane_beat <= digest_beat;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_count    <= '0;
      picked_header <= 1'b0;
      picked_word   <= '0;
      picked_last   <= 1'b0;
    end else begin
      picked_header <= lane_hit && beat_count == 4'd0;
      picked_word   <= {8{lane_hit && beat_count != 4'd0}};
      picked_last   <= lane_hit && beat_count == 4'd8;
      if (grant_issue)
        beat_count <= '0;
      else if (lane_hit)
        beat_count <= beat_count == 4'd8 ? 4'd0 : beat_count + 4'd1;
    end

  always_ff @(posedge clk)
    picked_beat <= lane_beat[granted_lane];

  // A header that does not name the granted lane and buffer can only come
  // from a fault. The request then goes out unresolved (reason digest) with
  // no fingerprint, and its words are not taken.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      header_bad <= 1'b0;
    else if (picked_header)
      header_bad <= picked_beat != {28'd0, granted_buffer, granted_lane};

  // Request register. It loads with the last beat of a digest, or with an
  // entry that needs none.
  (* keep *) logic load_plain;

  assign load_plain = head_valid && !head_entry.hashed && !req_valid;
  assign load       = picked_last || load_plain;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      req_valid <= 1'b0;
    else if (load)
      req_valid <= 1'b1;
    else if (req_ready)
      req_valid <= 1'b0;

  // The request fields follow the head while the register is empty, so
  // their enable is a flop and req_ready reaches none of them. Eleven copies
  // of the empty flag drive the 379 enables, one copy per field group, kept
  // apart in synthesis so that no single net fans out to all of them.
  localparam int OPEN_COPIES = 11;
  logic [OPEN_COPIES-1:0] request_open;

  for (genvar k = 0; k < OPEN_COPIES; k++) begin : g_open
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst)
        request_open[k] <= 1'b1;
      else
        request_open[k] <= !(load || (req_valid && !req_ready));
  end

  logic digest_bad;

  assign digest_bad = head_entry.hashed && header_bad;

  always_ff @(posedge clk) begin
    if (request_open[8]) begin
      req_seq   <= head_entry.seq;
      req_count <= head_entry.count;
    end
    if (request_open[9])
      req_block <= head_entry.block;
    if (request_open[10]) begin
      req_kind     <= digest_bad ? REQ_IMMEDIATE : head_entry.kind;
      req_reason   <= digest_bad ? REASON_DIGEST : head_entry.reason;
      req_tenant   <= head_entry.tenant;
      req_epoch    <= head_entry.epoch;
      req_resync   <= head_entry.resync;
      req_fp_valid <= head_entry.hashed && !header_bad;
    end
  end

  always_ff @(posedge clk)
    if (request_open[10])
      req_stale <= head_stale || step;
    else if (step)
      req_stale <= 1'b1;

  // The fingerprint is cleared while the register is empty and no grant is
  // outstanding, and the eight words then shift in, bits 255:224 first.
  logic [255:0] fp_shifted;

  assign fp_shifted = {req_fp[223:0], picked_beat};

  for (genvar k = 0; k < 8; k++) begin : g_fp
    always_ff @(posedge clk)
      if (picked_word[k] && !header_bad)
        req_fp[32 * k +: 32] <= fp_shifted[32 * k +: 32];
      else if (request_open[k] && !awaiting)
        req_fp[32 * k +: 32] <= '0;
  end

endmodule
