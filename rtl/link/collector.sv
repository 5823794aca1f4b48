// Descriptor collector between the receiver and the lookup engine.
// It takes descriptors in sequence order, checks each number against the
// expected one, starts hash lanes, and keeps one queue entry per request in
// the order the engine must see them. Gaps, drops and descriptors of an older
// link epoch become requests that need no digest, and the queue head waits
// only when it needs the digest of its own lane.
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

  // hash region
  output logic [LANE_COUNT-1:0]           start_valid,
  input  logic [LANE_COUNT-1:0]           start_ready,
  output logic [LANE_COUNT-1:0]           start_buffer,
  output logic [LANE_COUNT-1:0]           start_pass,
  input  logic [LANE_COUNT-1:0]           digest_valid,
  output logic [LANE_COUNT-1:0]           digest_ready,
  input  logic [LANE_COUNT-1:0][255:0]    digest,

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
  } entry_t;

  localparam int QUEUE_DEPTH = 1 << QUEUE_LOG2;

  // request queue
  entry_t                queue [QUEUE_DEPTH];
  logic [QUEUE_LOG2:0]   queue_write, queue_read;
  logic                  queue_full, queue_empty;
  logic                  push, pop;
  entry_t                push_entry, head;

  assign queue_full  = (queue_write - queue_read) == (QUEUE_LOG2+1)'(QUEUE_DEPTH);
  assign queue_empty = queue_write == queue_read;
  assign head        = queue[queue_read[QUEUE_LOG2-1:0]];

  always_ff @(posedge clk)
    if (push)
      queue[queue_write[QUEUE_LOG2-1:0]] <= push_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (push)
        queue_write <= queue_write + 1'b1;
      if (pop)
        queue_read <= queue_read + 1'b1;
    end

  // sequence check of the descriptor at the FIFO head
  logic        have_base;
  logic [31:0] expected;
  logic [31:0] delta;
  logic        is_mark, is_frame, in_gap, is_resync, gap_done;
  logic        current_epoch, hashed;

  assign delta         = desc_data.seq - expected;
  assign is_mark       = desc_data.kind == DESC_MARK;
  assign is_frame      = !is_mark;
  assign in_gap        = have_base && delta != 0 && delta <= 32'(GAP_LIMIT);
  assign is_resync     = have_base && delta != 0 && delta > 32'(GAP_LIMIT);
  assign current_epoch = desc_data.epoch == epoch;
  assign hashed        = (desc_data.kind == DESC_WRITE || desc_data.kind == DESC_RELEASE) && current_epoch;

  // A frame behind a gap takes two steps: the gap entry first, then the
  // frame, which may also wait for its lane to take the start.
  logic need_gap, can_push, frame_step, lane_ready;

  assign need_gap   = in_gap && !gap_done;
  assign can_push   = !queue_full;
  assign lane_ready = start_ready[desc_data.lane];
  assign frame_step = desc_valid && is_frame && !need_gap && can_push && (!hashed || lane_ready);

  always_comb begin
    push_entry        = '0;
    push_entry.seq    = desc_data.seq;
    push_entry.block  = desc_data.block;
    push_entry.tenant = desc_data.tenant;
    push_entry.epoch  = desc_data.epoch;
    push_entry.lane   = desc_data.lane;
    push_entry.resync = is_resync;
    push             = 1'b0;
    desc_ready       = 1'b0;

    if (desc_valid && need_gap) begin
      push_entry.kind   = REQ_GAP;
      push_entry.seq    = expected;
      push_entry.count  = 11'(delta);
      push_entry.epoch  = epoch;
      push_entry.block  = '0;
      push_entry.tenant = '0;
      push_entry.resync = 1'b0;
      push             = can_push;
      desc_ready       = is_mark && can_push;
    end else if (desc_valid && is_mark) begin
      desc_ready = 1'b1;
    end else if (frame_step) begin
      push       = 1'b1;
      desc_ready = 1'b1;
      if (hashed) begin
        push_entry.kind   = desc_data.kind == DESC_RELEASE ? REQ_RELEASE : REQ_WRITE;
        push_entry.hashed = 1'b1;
      end else begin
        push_entry.kind   = REQ_IMMEDIATE;
        push_entry.reason = desc_data.kind == DESC_DROP ? desc_data.reason : REASON_LINK;
        if (!current_epoch)
          push_entry.reason = REASON_LINK;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      have_base <= 1'b0;
      expected  <= '0;
      gap_done  <= 1'b0;
    end else begin
      if (desc_valid && need_gap && can_push && !is_mark)
        gap_done <= 1'b1;
      if (desc_valid && desc_ready) begin
        gap_done  <= 1'b0;
        have_base <= 1'b1;
        expected  <= is_mark ? desc_data.seq : desc_data.seq + 1'b1;
      end
    end
  end

  // lane starts and buffers dropped without hashing
  always_comb begin
    start_valid  = '0;
    start_buffer = '0;
    start_pass   = '0;
    if (desc_valid && is_frame && !need_gap && can_push && hashed) begin
      start_valid[desc_data.lane]  = 1'b1;
      start_buffer[desc_data.lane] = desc_data.buffer;
      start_pass[desc_data.lane]   = desc_data.kind == DESC_RELEASE;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= frame_step && !current_epoch &&
                    (desc_data.kind == DESC_WRITE || desc_data.kind == DESC_RELEASE);
      drop_lane   <= desc_data.lane;
      drop_buffer <= desc_data.buffer;
    end

  // counters
  // The lost-number counter takes one event a cycle, so a gap is paid out
  // from a backlog. Gaps arrive far slower than one number a cycle on average.
  logic [15:0] lost_backlog;
  logic [15:0] lost_added;

  assign lost_added = (push && push_entry.kind == REQ_GAP) ? 16'(push_entry.count) : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_accepted <= 1'b0;
      resync_event   <= 1'b0;
      lost_backlog   <= '0;
    end else begin
      frame_accepted <= desc_valid && desc_ready &&
                        (desc_data.kind == DESC_WRITE || desc_data.kind == DESC_RELEASE);
      resync_event   <= desc_valid && desc_ready && is_resync;
      lost_backlog   <= lost_backlog + lost_added - 16'(lost_backlog != 0);
    end

  assign lost_event = lost_backlog != 0;

  assign next_seq = expected;

  // output register, loaded from the queue head
  logic head_ready, load;

  assign head_ready = !queue_empty && (!head.hashed || digest_valid[head.lane]);
  assign load       = head_ready && (!req_valid || req_ready);
  assign pop        = load;

  always_comb begin
    digest_ready = '0;
    if (load && head.hashed)
      digest_ready[head.lane] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      req_valid <= 1'b0;
    else if (load)
      req_valid <= 1'b1;
    else if (req_ready)
      req_valid <= 1'b0;

  always_ff @(posedge clk)
    if (load) begin
      req_kind     <= head.kind;
      req_reason   <= head.reason;
      req_seq      <= head.seq;
      req_count    <= head.count;
      req_block    <= head.block;
      req_tenant   <= head.tenant;
      req_epoch    <= head.epoch;
      req_resync   <= head.resync;
      req_fp_valid <= head.hashed;
      req_fp       <= head.hashed ? digest[head.lane] : '0;
    end

endmodule
