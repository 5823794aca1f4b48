// Lookup engine: bucket cache, miss slots, reorder buffer and commit.
//
// Requests enter a 32-entry reorder buffer in sequence order, and one
// sequencer takes them in that order. On a hit it reads the eight ways and
// counts and decides; on a miss it takes one of four miss slots, copies a
// dirty victim to the slot's write-back buffer, asks the SDRAM controller for
// the bucket and goes on with younger lookups. A lookup whose cache set is
// held by an older, unretired lookup waits, and everything behind it waits
// too. Results leave from the head in order. A result with a verdict other
// than unresolved waits after its transfer until the result framer reports
// whether it went out as decided or as link, and only a decided one has its
// change written to the cache.
module lookup_engine
  import mildew_pkg::*;
  import entry_code_pkg::*;
#(
  parameter int CLEAR_BUCKETS = 1 << BUCKET_BITS
) (
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic [7:0]   epoch,
  input  logic         sdram_ready,
  input  logic         lookup_enable,
  output logic         index_ready,

  // requests from the collector
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_kind,
  input  logic [3:0]   req_reason,
  input  logic [31:0]  req_seq,
  input  logic [10:0]  req_count,
  input  logic [47:0]  req_block,
  input  logic [15:0]  req_tenant,
  input  logic [7:0]   req_epoch,
  input  logic [255:0] req_fp,
  input  logic         req_fp_valid,
  input  logic         req_resync,
  input  logic         req_stale,

  // results to the framer, one whole result per transfer, and the framer's
  // report on each result sent with a verdict
  output logic         res_valid,
  input  logic         res_ready,
  output logic [383:0] res_data,
  output logic         res_stale,
  input  logic         res_sent_decided,
  input  logic         res_sent_link,

  // SDRAM controller, core side
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [1:0]   cmd_slot,
  output logic [17:0]  cmd_bucket,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [31:0]  wb_data,
  input  logic         fill_valid,
  input  logic [31:0]  fill_data,
  input  logic [1:0]   fill_slot,
  input  logic         fill_last,
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_kind,
  input  logic [1:0]   rsp_slot,

  // counter events, one cycle each
  output logic         event_ecc_corrected,
  output logic         event_ecc_uncorrectable,
  output logic         event_count_parity_error,
  output logic         event_replacement,
  output logic         event_fill_failed,
  output logic         event_wb_reissued,
  output logic         event_new,
  output logic         event_duplicate,
  output logic         event_unresolved,
  output logic         event_release
);

  localparam int ROB_LOG2  = 5;
  localparam int ROB_DEPTH = 1 << ROB_LOG2;
  localparam int SLOTS     = 4;
  localparam int SETS      = 1 << SET_BITS;

  typedef logic [ROB_LOG2-1:0] entry_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic [3:0]   reason;
    logic [31:0]  seq;
    logic [10:0]  count;
    logic [47:0]  block;
    logic [15:0]  tenant;
    logic [7:0]   epoch;
    logic [255:0] fp;
    logic         fp_valid;
    logic         resync;
  } request_t;

  // commit operations
  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;
  localparam logic [1:0] OP_CLEAR  = 2'd3;

  typedef struct packed {
    logic [3:0]  verdict;
    logic [3:0]  reason;
    logic [7:0]  flags;
    logic [47:0] stored_block;
    logic [1:0]  op;
    logic [2:0]  way;
    logic [17:0] count;
    logic [23:0] recency;
    logic [WAYS-1:0] scrub;
  } decision_t;

  // Reorder buffer entry states. A lookup that waits for its fill stays in
  // the issue state, because only the issue pointer reads that state and it
  // has moved past the lookup.
  localparam logic [2:0] ENTRY_FREE    = 3'd0;
  localparam logic [2:0] ENTRY_ISSUE   = 3'd1;
  localparam logic [2:0] ENTRY_DECIDED = 3'd3;
  localparam logic [2:0] ENTRY_FAILED  = 3'd4;

  // miss slot states
  localparam logic [1:0] FILL_IDLE  = 2'd0;
  localparam logic [1:0] FILL_ALLOC = 2'd1;
  localparam logic [1:0] FILL_SENT  = 2'd2;
  localparam logic [1:0] FILL_DONE  = 2'd3;
  localparam logic [1:0] WB_NONE    = 2'd0;
  localparam logic [1:0] WB_SENT    = 2'd1;
  localparam logic [1:0] WB_REISSUE = 2'd2;

  // index clear states
  localparam logic [1:0] CLEAR_WAIT = 2'd0;
  localparam logic [1:0] CLEAR_SENT = 2'd1;
  localparam logic [1:0] CLEAR_DONE = 2'd2;

  typedef enum logic [4:0] {
    SEQ_TAG_CLEAR,
    SEQ_IDLE,
    SEQ_COMMIT_ENCODE,
    SEQ_COMMIT_WRITE,
    SEQ_INSTALL_READ,
    SEQ_INSTALL_WRITE,
    SEQ_ROB_READ,
    SEQ_ROB_ISSUE,
    SEQ_ROB_WAIT,
    SEQ_TAG,
    SEQ_MATCH,
    SEQ_CHECK,
    SEQ_BANK_WAIT,
    SEQ_DECIDE_SELECT,
    SEQ_DECIDE_PICK,
    SEQ_DECIDE_GATHER,
    SEQ_DECIDE_COUNT,
    SEQ_DECIDE_CHANGE,
    SEQ_DECISION_WRITE,
    SEQ_VICTIM,
    SEQ_VICTIM_WAIT,
    SEQ_MISS_END
  } sequencer_t;

  // ---------------------------------------------------------------------
  // Port registers

  // Levels and the fill and response ports from other blocks go into a flop
  // before any logic sees them. The readies of the handshakes are the only
  // inputs used directly, each through one LUT into our own flops.
  logic [7:0]  epoch_q;
  logic        lookup_enable_q;
  logic        sdram_ready_q;
  logic        fill_valid_q;
  logic [31:0] fill_data_q;
  logic [1:0]  fill_slot_q;
  logic        fill_last_q;
  logic        rsp_valid_q;
  logic [1:0]  rsp_kind_q;
  logic [1:0]  rsp_slot_q;

  always_ff @(posedge core_clk) begin
    epoch_q         <= epoch;
    lookup_enable_q <= lookup_enable;
    sdram_ready_q   <= sdram_ready;
    fill_valid_q    <= fill_valid;
    fill_data_q     <= fill_data;
    fill_slot_q     <= fill_slot;
    fill_last_q     <= fill_last;
    rsp_valid_q     <= rsp_valid;
    rsp_kind_q      <= rsp_kind;
    rsp_slot_q      <= rsp_slot;
  end

  // Link epoch steps. The epoch is eight bits and comes back to a value
  // after 256 steps, so each reorder buffer entry and the result register
  // also keep a mark that every step sets. The load checks the head's mark,
  // and the check before a lookup only compares the epoch, because a
  // lookup that it lets through is answered link at the load anyway.
  logic [7:0] epoch_last;
  logic       epoch_step;

  initial epoch_last = '0;

  always_ff @(posedge core_clk)
    epoch_last <= epoch_q;

  assign epoch_step = epoch_q != epoch_last;

  // ---------------------------------------------------------------------
  // Storage

  // Reorder buffer contents, in distributed RAMs of 32 bits a part. Each part
  // has its own registered copies of the write enable, write address, write
  // data and read address, because one copy had to reach 250 RAM cells spread
  // over much of the engine and did not meet timing. With 32 bits a part, no
  // address bit drives more than 32 cells or multiplexers. A write lands a
  // cycle after it is given, before any read of the entry can reach the RAM.
  // The read address holds between reads, so the read registers need no
  // enable and keep the entry last read.
  localparam int PART_BITS      = 32;
  localparam int REQUEST_BITS   = $bits(request_t);
  localparam int DECISION_BITS  = $bits(decision_t);
  localparam int REQUEST_PARTS  = (REQUEST_BITS + PART_BITS - 1) / PART_BITS;
  localparam int DECISION_PARTS = (DECISION_BITS + PART_BITS - 1) / PART_BITS;

  logic      rob_read;
  entry_t    rob_read_entry;
  request_t  rob_request;
  decision_t rob_decision;
  logic      decision_write;
  entry_t    decision_entry;
  decision_t decision;
  logic      request_write;
  entry_t    request_entry;
  request_t  request_in;

  // the top part of each RAM is padding and reads back unused
  logic [REQUEST_PARTS*PART_BITS-1:0]  request_in_wide;
  logic [DECISION_PARTS*PART_BITS-1:0] decision_in_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQUEST_PARTS*PART_BITS-1:0]  request_out_wide;
  logic [DECISION_PARTS*PART_BITS-1:0] decision_out_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign request_in_wide  = (REQUEST_PARTS * PART_BITS)'(request_in);
  assign decision_in_wide = (DECISION_PARTS * PART_BITS)'(decision);
  assign rob_request      = request_t'(request_out_wide[REQUEST_BITS-1:0]);
  assign rob_decision     = decision_t'(decision_out_wide[DECISION_BITS-1:0]);

  for (genvar part = 0; part < REQUEST_PARTS; part++) begin : g_request_part
    (* ram_style = "distributed" *) logic [PART_BITS-1:0] ram [ROB_DEPTH];
    logic                 write;
    entry_t               write_entry;
    logic [PART_BITS-1:0] write_data;
    entry_t               read_entry;

    (* keep *)
    always_ff @(posedge core_clk) begin
      write       <= request_write;
      write_entry <= request_entry;
      write_data  <= request_in_wide[PART_BITS * part +: PART_BITS];
      if (rob_read)
        read_entry <= rob_read_entry;
    end

    always_ff @(posedge core_clk) begin
      if (write)
        ram[write_entry] <= write_data;
      request_out_wide[PART_BITS * part +: PART_BITS] <= ram[read_entry];
    end
  end

  for (genvar part = 0; part < DECISION_PARTS; part++) begin : g_decision_part
    (* ram_style = "distributed" *) logic [PART_BITS-1:0] ram [ROB_DEPTH];
    logic                 write;
    entry_t               write_entry;
    logic [PART_BITS-1:0] write_data;
    entry_t               read_entry;

    (* keep *)
    always_ff @(posedge core_clk) begin
      write       <= decision_write;
      write_entry <= decision_entry;
      write_data  <= decision_in_wide[PART_BITS * part +: PART_BITS];
      if (rob_read)
        read_entry <= rob_read_entry;
    end

    always_ff @(posedge core_clk) begin
      if (write)
        ram[write_entry] <= write_data;
      decision_out_wide[PART_BITS * part +: PART_BITS] <= ram[read_entry];
    end
  end

  // Tag, valid, dirty and recency of each set. The sequencer never reads
  // and writes the tag RAM in the same cycle, so it carries no_rw_check like
  // the banks, and Yosys adds no read-first logic after it. The count RAMs
  // keep that logic, because the engine did not route in its region with
  // the attribute on them too.
  (* no_rw_check *)
  logic [34:0]         tag_ram [SETS];
  logic                tag_write;
  logic [SET_BITS-1:0] tag_write_set;
  logic [34:0]         tag_write_data;
  logic                tag_read;
  logic [SET_BITS-1:0] tag_read_set;
  logic [34:0]         tag_read_data;

  always_ff @(posedge core_clk) begin
    if (tag_write)
      tag_ram[tag_write_set] <= tag_write_data;
    if (tag_read)
      tag_read_data <= tag_ram[tag_read_set];
  end

  // Reference counts of the eight ways of each set, two ways to a RAM. Each
  // RAM has its own copy of the read strobe, because the read register after
  // it is in fabric and one strobe would reach all 144 of its flops, and its
  // own copy of the set, which Yosys's read-first logic next to the RAM
  // compares with the write address.
  logic [WAYS-1:0]     count_write;
  logic [SET_BITS-1:0] count_write_set;
  logic [143:0]        count_write_data;
  logic [3:0]          count_read;
  logic [3:0][SET_BITS-1:0] count_read_set;
  logic [143:0]        count_read_data;

  logic [143:0]        count_ram_data;

  for (genvar pair = 0; pair < 4; pair++) begin : g_count
    logic [35:0] ram [SETS];

    always_ff @(posedge core_clk) begin
      for (int half = 0; half < 2; half++)
        if (count_write[2 * pair + half])
          ram[count_write_set][18 * half +: 18] <= count_write_data[36 * pair + 18 * half +: 18];
      if (count_read[pair])
        count_ram_data[36 * pair +: 36] <= ram[count_read_set[pair]];
    end
  end

  always_ff @(posedge core_clk)
    count_read_data <= count_ram_data;

  // fill and write-back buffers, 128 words per slot
  logic [31:0] fill_ram [SLOTS * 128];
  logic        fill_ram_write;
  logic [8:0]  fill_ram_write_address;
  logic        fill_ram_read;
  logic [8:0]  fill_ram_read_address;
  logic [31:0] fill_ram_data;
  logic [31:0] fill_word;

  always_ff @(posedge core_clk) begin
    if (fill_ram_write)
      fill_ram[fill_ram_write_address] <= fill_data_q;
    if (fill_ram_read)
      fill_ram_data <= fill_ram[fill_ram_read_address];
    fill_word <= fill_ram_data;
  end

  logic [31:0] writeback_ram [SLOTS * 128];
  logic [31:0] writeback_word;
  logic        writeback_ram_write;
  logic [8:0]  writeback_ram_write_address;
  logic [31:0] writeback_ram_write_data;
  logic        writeback_ram_read;
  logic [8:0]  writeback_ram_read_address;

  always_ff @(posedge core_clk) begin
    if (writeback_ram_write)
      writeback_ram[writeback_ram_write_address] <= writeback_ram_write_data;
    if (writeback_ram_read)
      writeback_word <= writeback_ram[writeback_ram_read_address];
  end

  // Bank chain. Packets leave the control centre's issue register for bank
  // 0 and go on bank by bank, and bank 7's packets and tokens come back to
  // the centre. The banks sit side by side, bank 0 next to the centre and
  // bank 7 farthest from it, so the way back crosses the engine's width and
  // has a relay register. Packets and tokens pass it alike, so every bank
  // still gets the token just as its own outcome is ready.
  localparam int RELAY_AFTER = WAYS - 1;

  chain_packet_t                     chain_issue;
  logic                              back_valid;
  logic [2:0]                        back_op;
  logic [6:0]                        back_index;
  logic [31:0]                       back_word;
  /* verilator lint_off UNUSEDSIGNAL */
  chain_packet_t                     packet_end;
  chain_token_t                      token_end;
  chain_token_t                      token_back;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS:0][PACKET_BITS-1:0]    packet_link;
  logic [WAYS:0][TOKEN_BITS-1:0]     token_link;
  logic [WAYS-1:0][PACKET_BITS-1:0]  packet_from;
  logic [WAYS-1:0][TOKEN_BITS-1:0]   token_from;
  logic [255:0]                      lookup_fp;
  logic [47:0]                       lookup_block;
  logic [ENTRY_BITS-1:ENTRY_CHECK_LO] commit_check;

  assign packet_link[0] = PACKET_BITS'(chain_issue);
  assign token_link[0]  = '0;

  for (genvar way = 0; way < WAYS; way++) begin : g_bank
    cache_bank #(.WAY(way)) bank (
      .clk        (core_clk),
      .packet_in  (packet_link[way]),
      .packet_out (packet_from[way]),
      .token_in   (token_link[way]),
      .token_out  (token_from[way])
    );

    if (way == RELAY_AFTER) begin : g_relay
      logic [PACKET_BITS-1:0] packet_relay;
      logic [TOKEN_BITS-1:0]  token_relay;

      always_ff @(posedge core_clk) begin
        packet_relay <= packet_from[way];
        token_relay  <= token_from[way];
      end

      assign packet_link[way + 1] = packet_relay;
      assign token_link[way + 1]  = token_relay;
    end else begin : g_hop
      assign packet_link[way + 1] = packet_from[way];
      assign token_link[way + 1]  = token_from[way];
    end
  end

  // Only the victim words and the outcome flags come back to the centre. The
  // hit is decided again from the flags, so its way is not needed here.
  assign packet_end = chain_packet_t'(packet_link[WAYS]);
  assign token_end  = chain_token_t'(token_link[WAYS]);

  always_ff @(posedge core_clk) begin
    back_valid <= packet_end.valid;
    back_op    <= packet_end.op;
    back_index <= packet_end.index;
    back_word  <= packet_end.fp[31:0];
    token_back <= token_end;
  end

  // ---------------------------------------------------------------------
  // Control state

  logic [ROB_LOG2:0]                  tail;
  logic [ROB_LOG2:0]                  head;
  logic [ROB_LOG2:0]                  issue;
  logic [ROB_DEPTH-1:0][2:0]          entry_state;
  logic [ROB_DEPTH-1:0]               entry_hold;
  logic [ROB_DEPTH-1:0][SET_BITS-1:0] entry_set;

  // Yosys keeps the state binary unless told, and every control path then
  // starts with a decode of five bits.
  (* fsm_encoding = "one-hot" *)
  sequencer_t          state;
  logic [8:0]          step;
  entry_t              lookup_entry;
  logic                lookup_replay;
  logic [1:0]          lookup_kind;
  logic [7:0]          lookup_epoch;
  logic [1:0]          lookup_slot;
  logic                lookup_dirty;
  logic [17:0]         victim_bucket;
  logic [23:0]         lookup_recency;
  decision_t           decision_next;
  logic [WAYS-1:0]     hit;
  logic [WAYS-1:0]     usable;
  logic                any_corrected;
  logic                any_uncorrectable;
  logic [WAYS-1:0]     uncorrectable_ways;
  order_t              order;

  logic [SLOTS-1:0][1:0]  slot_fill;
  logic [SLOTS-1:0][1:0]  slot_wb;
  logic [SLOTS-1:0]       slot_last;
  logic [SLOTS-1:0]       slot_done;
  logic [SLOTS-1:0][6:0]  slot_words;
  logic [SLOTS-1:0][17:0] slot_bucket;
  logic [SLOTS-1:0][17:0] slot_wb_bucket;
  logic [SLOTS-1:0][ROB_LOG2-1:0] slot_owner;
  logic [SLOTS-1:0][ROB_DEPTH-1:0] slot_owner_hot;

  // One-hot copies of the buffer pointers, so that a write to an entry's
  // state is enabled by one flop instead of a five-bit compare. The tail
  // ring moves with every request. Head and lookup entry are decoded a cycle
  // late, which is safe because neither is used in the cycle after it moves.
  logic [ROB_DEPTH-1:0] tail_hot;
  logic [ROB_DEPTH-1:0] head_hot;
  logic [ROB_DEPTH-1:0] lookup_hot;
  logic [ROB_DEPTH-1:0] entry_stepped;
  logic                 head_stepped;
  logic [ROB_DEPTH-1:0] issue_hot;
  logic                 issue_waiting;

  always_comb begin
    issue_waiting = 1'b0;
    for (int entry = 0; entry < ROB_DEPTH; entry++)
      if (issue_hot[entry] && entry_state[entry] == ENTRY_ISSUE)
        issue_waiting = 1'b1;
  end
  logic [2:0]             fills_failed;

  logic       engine_ready;
  logic [1:0] clear_state;

  logic [7:0][21:0] queue;
  logic [2:0]       queue_head;
  logic [7:0]       queue_head_hot;
  logic [2:0]       queue_tail;

  // The queue's write selects are decoded once, as kept nets, so that the
  // tail does not reach every entry bit.
  (* keep *) logic [7:0] queue_slot_first;
  (* keep *) logic [7:0] queue_slot_second;

  assign queue_slot_first  = 8'(1) << queue_tail;
  assign queue_slot_second = 8'(1) << (queue_tail + 3'd1);
  logic [3:0]       queue_count;
  logic             streaming;
  logic [1:0]       stream_slot;
  logic [6:0]       stream_index;

  logic          load_issue;
  logic          load_wait;
  logic          load_final;
  logic          head_failed;
  logic [3:0]    final_verdict;
  logic [3:0]    final_reason;
  logic [7:0]    final_flags;
  logic [1:0]    final_op;
  logic [WAYS-1:0] final_scrub;
  logic          final_gap;
  logic          req_open;
  logic          request_taken;
  logic [1:0]    request_taken_entries;
  logic [1:0]    request_kind_q;
  logic          request_stale_q;
  logic          index_clear_done;
  logic [ROB_LOG2:0] occupancy_next;
  logic          retire;
  logic [SET_BITS-1:0] write_set;
  logic [WAYS-1:0] commit_bank_ways;
  logic [WAYS-1:0] commit_clear_ways;
  logic [WAYS-1:0] commit_count_ways;
  logic [ROB_DEPTH-1:0] set_match;
  logic          commit_pending;
  logic          commit_waiting;
  logic [1:0]    commit_op;
  logic [17:0]   commit_bucket;
  logic [2:0]    commit_way;
  logic [17:0]   commit_count;
  logic [23:0]   commit_recency;
  logic [WAYS-1:0] commit_scrub;
  logic [255:0]  commit_fp;
  logic [47:0]   commit_block;
  logic [10:0]   gap_left;
  logic          gap_more;
  logic [3:0]    out_verdict;
  logic          out_replaced;
  logic          out_report;
  logic          report_wait;
  logic          sent_decided_q;
  logic          sent_link_q;
  logic [15:0]   result_tag;
  logic          result_stale;
  logic [367:0]  result;
  logic          result_valid;
  logic          result_done;

  // Local copies of the core reset, one per group of the flops it clears,
  // so that no single net reaches all of them. The control state is cleared
  // a cycle after core_rst rises and released a cycle after it falls. The
  // port flops (req_ready, index_ready, res_valid, cmd_valid, wb_valid) are
  // cleared by core_rst itself, asynchronously, and are held low by the
  // copies until the state behind them is clear.
  localparam int RESETS = 11;

  logic [RESETS-1:0] reset_local;

  for (genvar copy = 0; copy < RESETS; copy++) begin : g_reset
    (* keep *)
    always_ff @(posedge core_clk)
      reset_local[copy] <= core_rst;
  end

  // ---------------------------------------------------------------------
  // Shared conditions

  logic [ROB_LOG2:0] occupancy;
  entry_t            head_entry;
  entry_t            issue_entry;
  logic              head_ready;
  logic              head_ready_q;
  logic              queue_room;
  logic              queue_empty;
  logic [2:0]        free_slot_q;
  logic [2:0]        done_slot_q;
  logic              reissue_waiting;
  logic              usable_sdram;
  logic              sdram_lost;
  logic [2:0]        free_slot;
  logic [1:0]        reissue_slot;
  logic [2:0]        done_slot;
  logic              loader_read;
  logic              set_held;
  logic              held;
  logic              stale;
  logic [34:0]       tag;
  logic              tag_hit;
  logic              tag_hit_q;
  logic [SET_BITS-1:0] lookup_set;
  logic [2:0][SET_BITS-1:0] lookup_set_copy;

  logic [ROB_DEPTH-1:0] entry_failed;

  always_comb
    for (int entry = 0; entry < ROB_DEPTH; entry++)
      entry_failed[entry] = entry_state[entry] == ENTRY_FAILED;

  assign head_entry  = head[ROB_LOG2-1:0];
  assign issue_entry = issue[ROB_LOG2-1:0];
  // An empty buffer's head entry is free, and so is the entry just retired
  // that the late head decode still names, so neither reads as ready.
  always_comb begin
    head_ready = 1'b0;
    for (int entry = 0; entry < ROB_DEPTH; entry++)
      if (head_hot[entry] && (entry_state[entry] == ENTRY_DECIDED || entry_state[entry] == ENTRY_FAILED))
        head_ready = 1'b1;
  end

  assign sdram_lost   = engine_ready && !sdram_ready_q;
  assign usable_sdram = engine_ready && sdram_ready_q && !reissue_waiting;

  always_comb begin
    reissue_waiting = 1'b0;
    free_slot       = 3'd4;
    reissue_slot    = 2'd0;
    done_slot       = 3'd4;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_wb[slot] == WB_REISSUE) begin
        reissue_waiting = 1'b1;
        reissue_slot    = 2'(slot);
      end
      if (slot_fill[slot] == FILL_IDLE && slot_wb[slot] == WB_NONE)
        free_slot = 3'(slot);
      if (slot_fill[slot] == FILL_DONE)
        done_slot = 3'(slot);
    end
  end

  // Request port. req_ready never looks at req_valid. It is req_open of the
  // cycle before, which leaves room for the requests that may be taken in
  // that cycle, in this one and in the next, so requests can come back to
  // back. Each is written a cycle after it is taken, at the tail as moved on
  // by the one taken before.
  assign index_clear_done = clear_state == CLEAR_DONE && state != SEQ_TAG_CLEAR;
  assign occupancy_next   = occupancy + (ROB_LOG2 + 1)'(request_taken) - (ROB_LOG2 + 1)'(retire);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      index_ready <= 1'b0;
      req_open    <= 1'b0;
      req_ready   <= 1'b0;
    end else begin
      index_ready <= index_clear_done && !reset_local[10];
      req_open    <= index_clear_done && !reset_local[10] && occupancy_next <= (ROB_LOG2 + 1)'(ROB_DEPTH - 3);
      req_ready   <= req_open;
    end
  end

  // Kept apart from the equal write strobes of the request RAM's parts, with
  // one copy more for each half of the entries' states.
  (* keep *)
  always_ff @(posedge core_clk)
    request_taken <= req_valid && req_ready;

  for (genvar copy = 0; copy < 2; copy++) begin : g_request_taken
    (* keep *)
    always_ff @(posedge core_clk)
      request_taken_entries[copy] <= req_valid && req_ready;
  end

  always_ff @(posedge core_clk) begin
    request_kind_q  <= req_kind;
    request_stale_q <= req_stale;
  end

  // An entry's mark is written with the request's own, which the steps set
  // while the request was on its way, and a step in that cycle is caught by
  // the compare of the request's epoch.
  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < ROB_DEPTH; entry++)
      if (request_taken_entries[entry / 16] && tail_hot[entry])
        entry_stepped[entry] <= request_stale_q;
      else if (epoch_step)
        entry_stepped[entry] <= 1'b1;
    head_stepped <= |(head_hot & entry_stepped);
  end

  // The result register is refilled only after the framer's report on the
  // previous result and its commit are through, and not in the cycle in which
  // its last word was taken, because the head retires only in the cycle after.
  assign loader_read = !result_valid && !load_issue && !load_wait && !load_final && !commit_pending && head_ready_q;

  assign lookup_set = lookup_fp[SET_BITS-1:0];
  assign tag_hit    = tag[9] && tag[8:0] == lookup_fp[17:9];

  // same-set stall: any older lookup still holding the set, or its commit
  assign set_held = |set_match || (commit_pending && commit_bucket[SET_BITS-1:0] == lookup_set_copy[1]);

  // ---------------------------------------------------------------------
  // Strobes of the sequencer's wide loads

  // A state that is always entered from the same state has its wide loads
  // enabled by flops set in the state before, one copy per group of about
  // 48 loads. Each copy has a process of its own and the keep attribute,
  // because Yosys merges equal flops, and equal bits of one register even
  // when it is kept.
  logic [1:0] tag_capture;
  logic [1:0] check_capture;
  logic [1:0] gather_step;
  logic [1:0] count_step;
  logic [1:0] committing;
  logic [5:0] installing;
  logic [1:0] decided;

  for (genvar copy = 0; copy < 2; copy++) begin : g_strobe_pair
    (* keep *)
    always_ff @(posedge core_clk)
      tag_capture[copy] <= state == SEQ_ROB_WAIT;

    (* keep *)
    always_ff @(posedge core_clk)
      check_capture[copy] <= state == SEQ_MATCH;

    (* keep *)
    always_ff @(posedge core_clk)
      gather_step[copy] <= state == SEQ_DECIDE_PICK;

    (* keep *)
    always_ff @(posedge core_clk)
      count_step[copy] <= state == SEQ_DECIDE_GATHER;

    (* keep *)
    always_ff @(posedge core_clk)
      committing[copy] <= state == SEQ_COMMIT_ENCODE;

    (* keep *)
    always_ff @(posedge core_clk)
      decided[copy] <= state == SEQ_DECISION_WRITE;
  end

  for (genvar copy = 0; copy < 6; copy++) begin : g_installing
    (* keep *)
    always_ff @(posedge core_clk)
      installing[copy] <= state == SEQ_INSTALL_READ && step == 9'd98;
  end

  // ---------------------------------------------------------------------
  // RAM ports

  // the tag write of a miss, a cycle after its state
  logic miss_tag_write;

  always_ff @(posedge core_clk)
    miss_tag_write <= state == SEQ_MISS_END && usable_sdram && queue_room;

  // The bucket to install is registered when the sequencer picks the slot,
  // so the tag write does not wait for a slot multiplexer. A slot that is
  // done keeps its bucket until it is installed.
  logic [17:0] install_bucket;

  always_ff @(posedge core_clk)
    if (state == SEQ_IDLE)
      install_bucket <= slot_bucket[done_slot_q[1:0]];

  // Counts and recency order of a bucket (words 90 to 95) stay in the control
  // centre. An install takes them from the fill buffer ahead of the fill
  // shifts, and a victim copy writes them to the write-back buffer from the
  // count and tag reads of its lookup, while the ways' words are still on
  // their way round the chain. Every 32 bits of a tail have their own copies
  // of its strobes.
  logic [191:0] fill_tail;
  logic [191:0] victim_tail;
  logic [5:0]   fill_tail_step;
  logic [5:0]   victim_tail_step;
  logic [5:0]   victim_tail_load;
  logic         victim_tail_write;
  logic         victim_word_back;
  logic [6:0]   victim_tail_index;
  logic [191:0] victim_tail_next;

  assign victim_tail_next = {24'd0, lookup_recency, count_read_data};

  always_ff @(posedge core_clk) begin
    victim_tail_write <= state == SEQ_VICTIM && step >= 9'd1 && step <= 9'd6;
    victim_tail_index <= 7'd89 + step[6:0];
    if (reset_local[9])
      victim_tail_write <= 1'b0;
  end

  for (genvar group = 0; group < 6; group++) begin : g_tail
    (* keep *)
    always_ff @(posedge core_clk) begin
      fill_tail_step[group]   <= state == SEQ_INSTALL_READ && step >= 9'd1 && step <= 9'd6;
      victim_tail_step[group] <= state == SEQ_VICTIM && step >= 9'd1 && step <= 9'd6;
      victim_tail_load[group] <= state == SEQ_VICTIM && step == 9'd0;
    end

    logic [31:0] fill_in;
    logic [31:0] victim_in;

    if (group == 5) begin : g_top
      assign fill_in   = fill_word;
      assign victim_in = '0;
    end else begin : g_inner
      assign fill_in   = fill_tail[32 * group + 32 +: 32];
      assign victim_in = victim_tail[32 * group + 32 +: 32];
    end

    always_ff @(posedge core_clk) begin
      if (fill_tail_step[group])
        fill_tail[32 * group +: 32] <= fill_in;

      if (victim_tail_load[group])
        victim_tail[32 * group +: 32] <= victim_tail_next[32 * group +: 32];
      else if (victim_tail_step[group])
        victim_tail[32 * group +: 32] <= victim_in;
    end
  end

  // Issue register of the chain. Bank reads of a lookup and of a victim use
  // the lookup's set, and writes the set registered for the commit or the
  // install. The fill words ride in the low word of the fingerprint field.
  logic          fill_window;
  chain_packet_t issue_next;

  always_ff @(posedge core_clk)
    fill_window <= state == SEQ_INSTALL_READ && step >= 9'd7 && step <= 9'd96;

  always_comb begin
    issue_next                = '0;
    issue_next.release_lookup = lookup_kind == REQ_RELEASE;
    issue_next.set            = write_set;
    issue_next.write_ways     = commit_bank_ways;
    issue_next.clear_ways     = commit_clear_ways;
    issue_next.check          = commit_check;
    issue_next.block          = lookup_block;
    issue_next.fp             = {lookup_fp[255:32], fill_window ? fill_word : lookup_fp[31:0]};
    case (state)
      // the read leaves with the check that finds the set cached or installed
      SEQ_CHECK: begin
        issue_next.valid = !stale && (lookup_replay || (lookup_enable_q && !held && tag_hit_q));
        issue_next.last  = 1'b1;
        issue_next.op    = CHAIN_READ;
        issue_next.set   = lookup_set_copy[2];
      end
      SEQ_COMMIT_WRITE: begin
        issue_next.valid = 1'b1;
        issue_next.last  = 1'b1;
        issue_next.op    = CHAIN_COMMIT;
      end
      SEQ_INSTALL_READ: begin
        issue_next.valid = fill_window || step == 9'd98;
        issue_next.last  = step == 9'd98;
        issue_next.op    = step == 9'd98 ? CHAIN_INSTALL : CHAIN_FILL_SHIFT;
      end
      SEQ_VICTIM: begin
        issue_next.valid = step != 9'd1;
        issue_next.last  = step == 9'd91;
        issue_next.op    = step == 9'd0 ? CHAIN_VICTIM_READ : CHAIN_VICTIM_SHIFT;
        issue_next.set   = lookup_set_copy[2];
        issue_next.index = 7'd91 - step[6:0];
      end
      default: ;
    endcase
  end

  always_ff @(posedge core_clk) begin
    chain_issue <= issue_next;
    if (reset_local[9])
      chain_issue.valid <= 1'b0;
  end

  // The token is taken on copies of its valid flag, one per group of loads.
  logic [2:0] token_seen;

  for (genvar copy = 0; copy < 3; copy++) begin : g_token_seen
    (* keep *)
    always_ff @(posedge core_clk)
      token_seen[copy] <= token_end.valid && !reset_local[9];
  end

  // Read strobes and the loads of the lookup fingerprint and block come from
  // flops set in the state before, so that the wide loads start from a flop.
  // Every bank and every count RAM has its own bucket read strobe.
  (* keep *)
  always_ff @(posedge core_clk)
    tag_read <= state == SEQ_ROB_ISSUE && !core_rst;

  for (genvar pair = 0; pair < 4; pair++) begin : g_count_read
    (* keep *)
    always_ff @(posedge core_clk)
      count_read[pair] <= state == SEQ_MATCH && !core_rst;
  end

  // The loads take one copy of their strobes per 38 bits.
  logic [303:0] lookup_next;
  logic [303:0] lookup_word;
  logic [303:0] rob_word;
  logic [303:0] commit_word;
  logic [7:0]   load_from_rob;
  logic [7:0]   load_from_commit;

  assign lookup_word = {lookup_block, lookup_fp};
  assign rob_word    = {rob_request.block, rob_request.fp};
  assign commit_word = {commit_block, commit_fp};

  for (genvar group = 0; group < 8; group++) begin : g_lookup_load
    (* keep *)
    always_ff @(posedge core_clk) begin
      load_from_rob[group]    <= state == SEQ_ROB_ISSUE;
      load_from_commit[group] <= state == SEQ_IDLE && commit_waiting;
    end

    always_comb
      if (load_from_rob[group])
        lookup_next[38 * group +: 38] = rob_word[38 * group +: 38];
      else if (load_from_commit[group])
        lookup_next[38 * group +: 38] = commit_word[38 * group +: 38];
      else
        lookup_next[38 * group +: 38] = lookup_word[38 * group +: 38];
  end

  (* keep *)
  always_ff @(posedge core_clk)
    {lookup_block, lookup_fp} <= lookup_next;

  // The set bits also feed the same-set compares of all 32 entries and the
  // entry sets, so these take copies of their own: one for the compares of
  // entries 0 to 15, one for entries 16 to 31 and the commit, one for the
  // entry sets and the slot. The lookup register itself is kept too, or
  // Yosys would merge it into one of the copies.
  for (genvar copy = 0; copy < 3; copy++) begin : g_lookup_set
    (* keep *)
    always_ff @(posedge core_clk)
      lookup_set_copy[copy] <= lookup_next[SET_BITS-1:0];
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_count_set
    (* keep *)
    always_ff @(posedge core_clk)
      count_read_set[pair] <= lookup_next[SET_BITS-1:0];
  end

  always_comb begin
    request_write  = req_valid && req_ready;
    request_entry  = tail[ROB_LOG2-1:0] + ROB_LOG2'(request_taken);
    request_in     = {req_kind, req_reason, req_seq, req_count, req_block, req_tenant,
                      req_epoch, req_fp, req_fp_valid, req_resync};

    rob_read       = loader_read || (state == SEQ_ROB_READ && !load_issue);
    rob_read_entry = loader_read ? head_entry : lookup_entry;

    decision_write = state == SEQ_DECISION_WRITE;
    decision_entry = lookup_entry;

    tag_read_set    = rob_request.fp[SET_BITS-1:0];

    // Tag RAM: a miss, the clear after reset, a commit and an install, which
    // never meet. A miss marks its set invalid with the new tag a cycle after
    // the state that decides it, while the lookup still names the set, and
    // no tag read or other tag write comes sooner than three cycles later.
    tag_write      = 1'b0;
    tag_write_set  = lookup_set;
    tag_write_data = '0;
    if (miss_tag_write) begin
      tag_write           = 1'b1;
      tag_write_data[8:0] = lookup_fp[17:9];
    end
    if (state == SEQ_TAG_CLEAR) begin
      tag_write      = 1'b1;
      tag_write_set  = step[SET_BITS-1:0];
      tag_write_data = '0;
    end
    if (committing[1]) begin
      tag_write      = 1'b1;
      tag_write_set  = commit_bucket[SET_BITS-1:0];
      tag_write_data = {commit_recency, 1'b1, 1'b1, commit_bucket[17:9]};
    end
    if (installing[4]) begin
      tag_write      = 1'b1;
      tag_write_set  = install_bucket[SET_BITS-1:0];
      tag_write_data = {fill_tail[167:144], 1'b0, 1'b1, install_bucket[17:9]};
    end

    // counts: commit and install
    count_write        = '0;
    count_write_set    = write_set;
    if (committing[0])
      count_write      = commit_count_ways;
    for (int way = 0; way < WAYS; way++) begin
      if (installing[way / 2])
        count_write[way] = 1'b1;
      count_write_data[18 * way +: 18] = installing[way / 2] ? fill_tail[18 * way +: 18]
                                       : commit_scrub[way] ? 18'd0 : commit_count;
    end

    fill_ram_write         = engine_ready && fill_valid_q;
    fill_ram_write_address = {fill_slot_q, slot_words[fill_slot_q]};
    // words 90 to 95 first, for the tail, then 89 down to 0 for the chain
    fill_ram_read          = state == SEQ_INSTALL_READ && step < 9'd96;
    fill_ram_read_address  = {lookup_slot, step < 9'd6 ? 7'd90 + step[6:0] : 7'd95 - step[6:0]};

    // victim words as they come back from bank 7, and the tail's words
    victim_word_back            = back_valid && back_op == CHAIN_VICTIM_SHIFT;
    writeback_ram_write         = victim_word_back || victim_tail_write;
    writeback_ram_write_address = {lookup_slot, victim_word_back ? back_index : victim_tail_index};
    writeback_ram_write_data    = victim_word_back ? back_word : victim_tail[31:0];
  end

  // tag check: the tag and the same-set compares of all entries
  always_ff @(posedge core_clk) begin
    if (tag_capture[0])
      tag <= tag_read_data;
    if (tag_capture[1])
      for (int entry = 0; entry < ROB_DEPTH; entry++)
        set_match[entry] <= entry_hold[entry] && entry_set[entry] == lookup_set_copy[entry / 16];
  end

  // The set, the victim and the recency order are recorded at the check
  // whatever the outcome, so that their wide enables do not wait for it.
  // They only count for an entry that holds its set, and on the miss path.
  always_ff @(posedge core_clk) begin
    if (check_capture[0])
      for (int entry = 0; entry < ROB_DEPTH; entry++)
        if (lookup_hot[entry])
          entry_set[entry] <= lookup_set_copy[2];
    if (check_capture[1]) begin
      lookup_recency <= tag[34:11];
      lookup_dirty   <= tag[9] && tag[10];
      victim_bucket  <= {tag[8:0], lookup_set};
    end
  end

  // ---------------------------------------------------------------------
  // Decision

  logic [2:0]  hit_way;
  logic [2:0]  free_way;
  logic [WAYS-1:0] first_hit;
  logic [WAYS-1:0] first_hit_q;
  logic [WAYS-1:0] hit_at;
  logic [WAYS-1:0] new_at;
  logic        any_hit;
  logic        any_free;
  logic [17:0] hit_count;
  logic [47:0] hit_block;
  logic [2:0]  new_way;
  logic [2:0]  hit_way_q;
  logic        any_hit_q;
  logic        any_hit_change;
  logic [2:0]  new_way_q;
  logic        any_free_q;
  logic [17:0] hit_count_q;
  logic [47:0] hit_block_q;
  logic [15:0] raised_count_next;
  logic [15:0] raised_count;
  logic        count_repaired;
  order_t      front_hit;
  order_t      back_hit;
  order_t      front_new;
  logic [WAYS-1:0]       way_valid;
  logic [WAYS-1:0]       way_uncorrectable;
  logic [WAYS-1:0]       way_corrected;
  logic [WAYS-1:0]       way_match;
  logic [WAYS-1:0]       way_block_match;
  logic [47:0]           token_block;

  // A read's token is taken as it comes back from bank 7. It names the way
  // flags of all eight banks and the corrected block of the lowest hitting
  // way, zero without a hit.
  always_ff @(posedge core_clk) begin
    if (token_seen[0]) begin
      way_valid         <= token_back.entry_valid;
      way_uncorrectable <= token_back.uncorrectable;
      way_corrected     <= token_back.corrected;
      way_match         <= token_back.match;
      way_block_match   <= token_back.block_match;
    end
    if (token_seen[1])
      token_block <= token_back.hit_block;
  end

  // The lowest hitting way wins. Its count is picked a cycle later by
  // AND-OR with a registered one-hot select, and its block came with the
  // token.
  always_comb begin
    hit_way   = 3'd0;
    free_way  = 3'd0;
    first_hit = '0;
    hit_count = '0;
    hit_block = token_block;
    any_hit   = |hit;
    any_free  = ~&usable;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit[way])
        hit_way = 3'(way);
      if (!usable[way])
        free_way = 3'(way);
    end
    for (int way = 0; way < WAYS; way++) begin
      first_hit[way] = hit[way] && (hit & ((WAYS'(1) << way) - WAYS'(1))) == '0;
      hit_count = hit_count | (first_hit_q[way] ? count_read_data[18 * way +: 18] : 18'd0);
    end
    new_way = any_free ? free_way : order[WAYS - 1];
  end

  // The hit flags of the pick step are kept apart from their copies, or
  // Yosys would merge them back into one.
  (* keep *)
  always_ff @(posedge core_clk)
    if (state == SEQ_DECIDE_PICK)
      first_hit_q <= first_hit;

  (* keep *)
  always_ff @(posedge core_clk)
    if (state == SEQ_DECIDE_PICK)
      any_hit_q <= any_hit;

  (* keep *)
  always_ff @(posedge core_clk)
    if (state == SEQ_DECIDE_PICK)
      any_hit_change <= any_hit;

  // gather and count steps, each on its own copies of the state strobe
  always_ff @(posedge core_clk) begin
    if (gather_step[0])
      hit_block_q <= hit_block;
    if (gather_step[1]) begin
      hit_count_q <= hit_count;
      for (int position = 0; position < WAYS; position++) begin
        hit_at[position] <= order[position] == hit_way_q;
        new_at[position] <= order[position] == new_way_q;
      end
    end

    if (count_step[0]) begin
      front_hit <= move_front_at(order, hit_way_q, hit_at);
      back_hit  <= move_back_at(order, hit_way_q, hit_at);
    end
    if (count_step[1]) begin
      count_repaired <= !count_good(hit_count_q);
      raised_count   <= raised_count_next;
      front_new      <= move_front_at(order, new_way_q, new_at);
    end
  end

  // The stored block is only read back for a duplicate, so it is taken from
  // the hit way whatever the verdict. It is zero without a hit.
  always_comb begin
    if (!count_good(hit_count_q) || hit_count_q[15:0] == COUNT_MAX)
      raised_count_next = COUNT_MAX;
    else
      raised_count_next = hit_count_q[15:0] + 16'd1;

    decision_next = '0;
    decision_next.recency      = lookup_recency;
    decision_next.stored_block = hit_block_q;
    decision_next.flags[FLAG_ECC_CORRECTED] = any_corrected;
    decision_next.flags[FLAG_ECC_DROPPED]   = any_uncorrectable;
    // the recency order selects on a copy of the hit flag
    if (lookup_kind == REQ_WRITE) begin
      if (any_hit_q) begin
        decision_next.verdict      = VERDICT_DUPLICATE;
        decision_next.op           = OP_UPDATE;
        decision_next.way          = hit_way_q;
        decision_next.count        = count_encode(raised_count);
        decision_next.flags[FLAG_COUNT_REPAIRED] = count_repaired;
        decision_next.flags[FLAG_SATURATED]      = raised_count == COUNT_MAX;
      end else begin
        decision_next.verdict = VERDICT_NEW;
        decision_next.op      = OP_INSERT;
        decision_next.way     = new_way_q;
        decision_next.count   = count_encode(16'd1);
        decision_next.flags[FLAG_REPLACED] = !any_free_q;
      end
      decision_next.recency = any_hit_change ? front_hit : front_new;
    end else begin
      if (any_hit_q) begin
        decision_next.verdict = VERDICT_RELEASED;
        decision_next.op      = OP_CLEAR;
        decision_next.way     = hit_way_q;
      end else begin
        decision_next.verdict = VERDICT_ABSENT;
      end
      if (any_hit_change)
        decision_next.recency = back_hit;
    end

    // An uncorrectable way is cleared at commit whatever the verdict. Left
    // alone in a clean set, it would come back clean from the SDRAM after an
    // eviction without write-back, and a released block could match again.
    decision_next.scrub = uncorrectable_ways;
    if (decision_next.op != OP_NONE)
      decision_next.scrub = uncorrectable_ways & ~(WAYS'(1) << decision_next.way);
  end

  // The decision is written in two parts. Verdict and reason are set by
  // every path, and the rest only by a lookup decided on the banks, on three
  // copies of the strobe of the state before. An unresolved decision
  // leaves the rest as it was, and the result loader ignores it.
  localparam int DECISION_BODY = DECISION_BITS - 8;

  logic [7:0]               decision_head;
  logic [DECISION_BODY-1:0] decision_body;
  logic [DECISION_BODY-1:0] decision_body_next;
  logic [2:0]               change_step;

  assign decision_body_next = decision_next[DECISION_BODY-1:0];
  assign decision           = {decision_head, decision_body};

  for (genvar copy = 0; copy < 3; copy++) begin : g_change_step
    (* keep *)
    always_ff @(posedge core_clk)
      change_step[copy] <= state == SEQ_DECIDE_COUNT;
  end

  always_ff @(posedge core_clk)
    for (int index = 0; index < DECISION_BODY; index++)
      if (change_step[index * 3 / DECISION_BODY])
        decision_body[index] <= decision_body_next[index];

  // The head's request and decision become the result in two steps. The
  // verdict, reason, flags and block source are decided first, then the
  // result is assembled from them and from the request, which stays in the
  // read register meanwhile. A frame of an older link epoch leaves
  // unresolved and its change is dropped.
  localparam logic [1:0] BLOCK_NONE    = 2'd0;
  localparam logic [1:0] BLOCK_REQUEST = 2'd1;
  localparam logic [1:0] BLOCK_STORED  = 2'd2;

  logic [3:0]   load_verdict;
  logic [3:0]   load_reason;
  logic [7:0]   load_flags;
  logic [1:0]   load_block;
  logic [1:0]   load_op;
  logic [WAYS-1:0] load_scrub;
  logic [1:0]   final_block_low;
  logic [1:0]   final_block_high;
  logic [47:0]  final_block_value;
  logic [255:0] final_fp;
  logic [255:0] request_fp;
  logic [47:0]  request_block;
  logic [47:0]  stored_block;
  logic [7:0]   final_fp_keep;

  // The fingerprint's valid flag clears 256 result bits, so it gets one
  // registered copy per 32 bits, and the block source one per 24.
  for (genvar group = 0; group < 8; group++) begin : g_fp_keep
    (* keep *)
    always_ff @(posedge core_clk)
      if (load_wait)
        final_fp_keep[group] <= load_flags[FLAG_FP_VALID];
  end

  (* keep *)
  always_ff @(posedge core_clk)
    if (load_wait)
      final_block_low <= load_block;

  (* keep *)
  always_ff @(posedge core_clk)
    if (load_wait)
      final_block_high <= load_block;

  logic [367:0] load_data;

  // plain vectors, because Icarus takes no variable index into a structure member
  assign request_fp    = rob_request.fp;
  assign request_block = rob_request.block;
  assign stored_block  = rob_decision.stored_block;

  function automatic logic block_bit(input logic [1:0] source, input logic from_request,
                                     input logic from_store);
    case (source)
      BLOCK_REQUEST: return from_request;
      BLOCK_STORED:  return from_store;
      default:       return 1'b0;
    endcase
  endfunction

  always_comb begin
    load_flags                = '0;
    load_flags[FLAG_FP_VALID] = rob_request.fp_valid;
    load_flags[FLAG_RESYNC]   = rob_request.resync;
    load_block = BLOCK_NONE;
    load_op    = OP_NONE;
    load_scrub = '0;

    if (rob_request.kind == REQ_GAP) begin
      load_verdict = VERDICT_UNRESOLVED;
      load_reason  = REASON_LOST;
      load_flags   = '0;
    end else if (rob_request.epoch != epoch_q || head_stepped) begin
      load_verdict = VERDICT_UNRESOLVED;
      load_reason  = REASON_LINK;
    end else if (rob_request.kind == REQ_IMMEDIATE) begin
      load_verdict = VERDICT_UNRESOLVED;
      load_reason  = rob_request.reason;
    end else if (head_failed) begin
      load_verdict = VERDICT_UNRESOLVED;
      load_reason  = REASON_SDRAM;
    end else if (rob_decision.verdict == VERDICT_UNRESOLVED) begin
      load_verdict = VERDICT_UNRESOLVED;
      load_reason  = rob_decision.reason;
    end else begin
      load_verdict = rob_decision.verdict;
      load_reason  = rob_decision.reason;
      load_flags   = load_flags | rob_decision.flags;
      load_op      = rob_decision.op;
      load_scrub   = rob_decision.scrub;
      if (rob_decision.verdict == VERDICT_NEW)
        load_block = BLOCK_REQUEST;
      else if (rob_decision.verdict == VERDICT_DUPLICATE)
        load_block = BLOCK_STORED;
    end

    for (int index = 0; index < 24; index++) begin
      final_block_value[index]      = block_bit(final_block_low, request_block[index], stored_block[index]);
      final_block_value[index + 24] = block_bit(final_block_high, request_block[index + 24],
                                                stored_block[index + 24]);
    end
    for (int index = 0; index < 256; index++)
      final_fp[index] = request_fp[index] && final_fp_keep[index / 32];
    load_data = {rob_request.seq, final_reason, final_verdict, final_flags,
                 final_gap ? 16'd0 : rob_request.tenant, final_fp, final_block_value};
  end

  // Check bits of a commit's entry in two steps: XORs over 32-bit chunks of
  // the entry in every cycle, folded when the commit is encoded. The commit's
  // fingerprint and block are loaded with the result, at least two cycles
  // before the commit is encoded, and hold until it is written.
  localparam int CHUNKS = (ENTRY_DATA + 31) / 32;

  logic [9*CHUNKS-1:0]    commit_partial;
  logic [CHUNKS-1:0]      commit_partial_parity;
  logic [8:0]             commit_hamming;

  // Icarus takes no variable index into a two-dimensional packed array, so
  // the partial check bits are one flat vector, nine bits a chunk.
  always_ff @(posedge core_clk) begin : commit_chunks
    logic [ENTRY_DATA-1:0] data;
    logic [ENTRY_DATA-1:0] chunk_data;
    data = {45'd0, 1'b1, commit_block, commit_fp};
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      chunk_data = data & (ENTRY_DATA'(32'hffff_ffff) << (32 * chunk));
      for (int j = 0; j < 9; j++)
        commit_partial[9 * chunk + j] <= ^(chunk_data & HAMMING_MASK[ENTRY_DATA * j +: ENTRY_DATA]);
      commit_partial_parity[chunk] <= ^chunk_data;
    end
  end

  always_comb
    for (int j = 0; j < 9; j++) begin
      commit_hamming[j] = 1'b0;
      for (int chunk = 0; chunk < CHUNKS; chunk++)
        commit_hamming[j] ^= commit_partial[9 * chunk + j];
    end


  // ---------------------------------------------------------------------
  // Result and commit registers

  // The result and the commit's change are loaded on copies of the load
  // strobe: one per 42 bits of the result and one for its sequence number,
  // one per 38 bits of the commit's fingerprint and block, and two for the
  // rest of the change.
  logic [31:0]  result_seq;
  logic [335:0] result_rest;
  logic [7:0]   result_load;
  logic [7:0]   commit_load;
  logic [1:0]   change_load;
  logic         seq_load;
  logic [303:0] commit_data;

  // The copies are set from a twin of load_wait, whose own loads are the
  // final fields.
  logic load_wait_twin;

  (* keep *)
  always_ff @(posedge core_clk)
    load_wait_twin <= load_issue;

  for (genvar group = 0; group < 8; group++) begin : g_load
    (* keep *)
    always_ff @(posedge core_clk)
      result_load[group] <= load_wait_twin;

    (* keep *)
    always_ff @(posedge core_clk)
      commit_load[group] <= load_wait_twin;

    always_ff @(posedge core_clk) begin
      if (result_load[group])
        result_rest[42 * group +: 42] <= load_data[42 * group +: 42];
      if (commit_load[group])
        commit_data[38 * group +: 38] <= rob_word[38 * group +: 38];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_change_load
    (* keep *)
    always_ff @(posedge core_clk)
      change_load[copy] <= load_wait_twin;
  end

  (* keep *)
  always_ff @(posedge core_clk)
    seq_load <= load_wait_twin;

  assign {commit_block, commit_fp} = commit_data;

  always_ff @(posedge core_clk) begin
    if (change_load[0]) begin
      commit_bucket <= rob_request.fp[17:0];
      commit_way    <= rob_decision.way;
      commit_count  <= rob_decision.count;
    end
    if (change_load[1]) begin
      commit_op      <= final_op;
      commit_recency <= rob_decision.recency;
      commit_scrub   <= final_scrub;
    end

    // a gap's next result differs only in its sequence number
    if (seq_load)
      result_seq <= load_data[367:336];
    else if (result_done && gap_more)
      result_seq <= result_seq + 1'b1;

    // tag in the store slot's spare bytes: the epoch checked, keep, report
    if (seq_load)
      result_tag <= {rob_request.epoch, 6'd0, final_gap, final_verdict != VERDICT_UNRESOLVED};

    // res_stale may rise while a result is offered, so it is not part of
    // res_data. The framer compares the tag's epoch as it writes the slot,
    // which covers a step between the load's check and this flop's clear.
    if (seq_load)
      result_stale <= 1'b0;
    else if (epoch_step)
      result_stale <= 1'b1;
  end

  assign result = {result_seq, result_rest};

  // ---------------------------------------------------------------------
  // Result port

  // The result register drives res_data, and res_valid rises a cycle after
  // the register is loaded. A transfer is seen a cycle late, in result_done,
  // which also steps a gap on to its next sequence number.
  logic offer;

  assign res_data  = {result, result_tag};
  assign res_stale = result_stale;

  // The framer's reports are one-cycle pulses, taken into flops first. A
  // report in a reset finds report_wait clear and is ignored.
  always_ff @(posedge core_clk) begin
    sent_decided_q <= res_sent_decided;
    sent_link_q    <= res_sent_link;
  end

  always_ff @(posedge core_clk)
    offer <= !reset_local[8] && (load_final || (result_done && gap_more));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      res_valid <= 1'b0;
    else
      res_valid <= offer || (res_valid && !res_ready);
  end

  always_ff @(posedge core_clk) begin
    result_done <= res_valid && res_ready;
    if (reset_local[8])
      result_done <= 1'b0;
  end

  // ---------------------------------------------------------------------
  // Sequencer, miss slots, command queue and write-back stream

  logic       cmd_taken;
  logic       cmd_load;
  logic       cmd_pop;
  logic [21:0] queue_out;
  logic [SLOTS-1:0] slot_failing;
  logic       hold_take;
  logic       hold_drop;

  always_comb begin
    queue_out = '0;
    for (int index = 0; index < 8; index++)
      if (queue_head_hot[index])
        queue_out = queue_out | queue[index];
  end

  // Command register. It is loaded from the head of the queue only while
  // cmd_valid is low, on a flop decided a cycle before, so cmd_valid sees
  // cmd_ready and sdram_ready through one LUT. The command after a
  // write-back waits until the write-back's words are sent. cmd_valid falls
  // untaken at the end of the first cycle in which sdram_ready is low, and
  // a command dropped so is failed or sent again with the queue.
  assign cmd_pop = cmd_load && !sdram_lost;

  always_ff @(posedge core_clk) begin
    cmd_load  <= !reset_local[8] && engine_ready && sdram_ready_q && !queue_empty && !streaming
                 && !cmd_valid && !cmd_load && !cmd_taken;
    cmd_taken <= cmd_valid && cmd_ready;
    if (cmd_pop)
      {cmd_op, cmd_slot, cmd_bucket} <= queue_out;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= (cmd_load || (cmd_valid && !cmd_ready)) && sdram_ready;
  end

  // Write-back stream. The next word waits in the write-back RAM's output
  // register (prefetched) and moves into wb_data when the word there is
  // taken, so one word goes out a cycle. Every flop that sees wb_ready does
  // so through one LUT: the RAM's read enable, the word index's enable,
  // prefetched, wb_valid and the enable of wb_data. The stream ends once
  // every word is read and the last one is taken.
  (* keep *) logic stream_more;
  logic        stream_read;
  logic        prefetched;
  logic [6:0]  stream_base;
  logic [6:0]  stream_word;

  // The word index only ever counts, so that wb_ready reaches its enable
  // through one LUT, and a stream starts from wherever it stands.
  assign stream_word = stream_index - stream_base;
  assign stream_more = streaming && stream_word != 7'd96 && !reset_local[8];
  assign stream_read = stream_more && (!prefetched || !wb_valid || wb_ready);
  assign writeback_ram_read         = stream_read;
  assign writeback_ram_read_address = {stream_slot, stream_word};

  always_ff @(posedge core_clk) begin
    if (cmd_taken && cmd_op == SDRAM_WRITEBACK) begin
      streaming    <= 1'b1;
      stream_slot  <= cmd_slot;
    end else if (sdram_lost || (stream_word == 7'd96 && !prefetched && !wb_valid)) begin
      streaming    <= 1'b0;
    end
    if (reset_local[8])
      streaming <= 1'b0;

    if (cmd_taken && cmd_op == SDRAM_WRITEBACK)
      stream_base <= stream_index;
    if (stream_read)
      stream_index <= stream_index + 1'b1;

    if (prefetched && (!wb_valid || wb_ready))
      wb_data <= writeback_word;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      prefetched <= 1'b0;
      wb_valid   <= 1'b0;
    end else begin
      prefetched <= stream_read || (prefetched && wb_valid && !wb_ready);
      wb_valid   <= ((prefetched && (!wb_valid || wb_ready)) || (wb_valid && !wb_ready)) && sdram_ready;
    end
  end

  // fill failed responses, decoded per slot
  always_comb
    for (int slot = 0; slot < SLOTS; slot++)
      slot_failing[slot] = engine_ready && rsp_valid_q && rsp_kind_q == RSP_FILL_FAILED
                           && rsp_slot_q == 2'(slot) && slot_fill[slot] == FILL_SENT;

  assign retire = result_done && !gap_more;

  always_ff @(posedge core_clk) begin : control
    logic        queue_push_first;
    logic        queue_push_second;
    logic [21:0] queue_first;
    logic [21:0] queue_second;
    logic [2:0]  failed_now;
    logic [ROB_DEPTH-1:0] owners;
    logic [3:0]  count_next;
    logic        issue_step;

    // defaults for one-cycle outputs
    hold_take                <= 1'b0;
    hold_drop                <= 1'b0;
    event_ecc_corrected      <= 1'b0;
    event_ecc_uncorrectable  <= 1'b0;
    event_count_parity_error <= 1'b0;
    event_replacement        <= 1'b0;
    event_wb_reissued        <= 1'b0;
    event_new                <= 1'b0;
    event_duplicate          <= 1'b0;
    event_unresolved         <= 1'b0;
    event_release            <= 1'b0;
    queue_push_first  = 1'b0;
    queue_push_second = 1'b0;
    queue_first       = '0;
    queue_second      = '0;
    failed_now        = '0;
    issue_step        = 1'b0;

    // requests
    for (int entry = 0; entry < ROB_DEPTH; entry++)
      if (request_taken_entries[entry / 16] && tail_hot[entry]) begin
        entry_state[entry] <= request_kind_q == REQ_WRITE || request_kind_q == REQ_RELEASE ? ENTRY_ISSUE
                                                                                         : ENTRY_DECIDED;
        entry_hold[entry]  <= 1'b0;
      end
    if (request_taken) begin
      tail     <= tail + 1'b1;
      tail_hot <= {tail_hot[ROB_DEPTH-2:0], tail_hot[ROB_DEPTH-1]};
    end
    head_hot   <= ROB_DEPTH'(1) << head_entry;
    lookup_hot <= ROB_DEPTH'(1) << lookup_entry;

    // sequencer
    case (state)
      SEQ_TAG_CLEAR: begin
        step <= step + 1'b1;
        if (step == 9'(SETS - 1))
          state <= SEQ_IDLE;
      end

      SEQ_IDLE: begin
        step <= '0;
        if (commit_waiting) begin
          state <= SEQ_COMMIT_ENCODE;
        end else if (done_slot_q != 3'd4) begin
          lookup_slot <= done_slot_q[1:0];
          state       <= SEQ_INSTALL_READ;
        end else if (issue != tail) begin
          if (!issue_waiting) begin
            issue_step = 1'b1;
          end else begin
            lookup_entry  <= issue_entry;
            lookup_replay <= 1'b0;
            state         <= SEQ_ROB_READ;
          end
        end
      end

      // The banks build the new entry from their own copies of the
      // fingerprint and block, so only the check bits travel with the write.
      SEQ_COMMIT_ENCODE: begin
        commit_check <= {^{commit_partial_parity, commit_hamming}, commit_hamming};
        write_set    <= commit_bucket[SET_BITS-1:0];
        commit_bank_ways  <= commit_scrub
                             | (commit_op == OP_INSERT || commit_op == OP_CLEAR ? WAYS'(1) << commit_way : '0);
        commit_clear_ways <= commit_scrub | (commit_op == OP_CLEAR ? WAYS'(1) << commit_way : '0);
        commit_count_ways <= commit_scrub | (commit_op != OP_NONE ? WAYS'(1) << commit_way : '0);
        state <= SEQ_COMMIT_WRITE;
      end

      // The sequencer goes on at once, and the commit's hold on its set ends
      // when its token is back.
      SEQ_COMMIT_WRITE: begin
        commit_waiting <= 1'b0;
        state          <= SEQ_IDLE;
      end

      SEQ_INSTALL_READ: begin
        write_set <= install_bucket[SET_BITS-1:0];
        step <= step + 1'b1;
        if (step == 9'd98) begin
          step  <= '0;
          state <= SEQ_INSTALL_WRITE;
        end
      end

      // the waiting lookup goes round the chain behind the install
      SEQ_INSTALL_WRITE: begin
        slot_fill[lookup_slot] <= FILL_IDLE;
        slot_last[lookup_slot] <= 1'b0;
        slot_done[lookup_slot] <= 1'b0;
        lookup_entry  <= slot_owner[lookup_slot];
        lookup_replay <= 1'b1;
        state         <= SEQ_ROB_READ;
      end

      // The loader's request must still be in the read register two cycles
      // after its read, so the sequencer waits out the cycle after it too.
      SEQ_ROB_READ: begin
        if (!loader_read && !load_issue)
          state <= SEQ_ROB_ISSUE;
      end

      SEQ_ROB_ISSUE: state <= SEQ_ROB_WAIT;

      SEQ_ROB_WAIT: begin
        lookup_kind  <= rob_request.kind;
        lookup_epoch <= rob_request.epoch;
        state        <= SEQ_TAG;
      end

      // Holds are only ever set by the sequencer itself, so a stall found
      // here is still true when the lookup is checked. A hold that a retiring
      // head hands over to its commit is seen in one or the other.
      SEQ_TAG: state <= SEQ_MATCH;

      // The tag compare and the epoch check get a cycle of their own, so
      // the decision below starts from flops.
      SEQ_MATCH: begin
        tag_hit_q <= tag_hit;
        held      <= set_held;
        stale     <= lookup_epoch != epoch_q;
        state     <= SEQ_CHECK;
      end

      SEQ_CHECK: begin
        step        <= '0;
        lookup_slot <= free_slot_q[1:0];
        if (stale) begin
          decision_head <= {VERDICT_UNRESOLVED, REASON_LINK};
          state    <= SEQ_DECISION_WRITE;
          if (!lookup_replay)
            issue_step = 1'b1;
        end else if (lookup_replay) begin
          // the set was installed for this lookup, which still holds it
          state <= SEQ_BANK_WAIT;
        end else if (!lookup_enable_q) begin
          decision_head <= {VERDICT_UNRESOLVED, REASON_SDRAM};
          state    <= SEQ_DECISION_WRITE;
          issue_step = 1'b1;
        end else if (held) begin
          state <= SEQ_IDLE;
        end else if (tag_hit_q) begin
          hold_take  <= 1'b1;
          issue_step = 1'b1;
          state <= SEQ_BANK_WAIT;
        end else if (!usable_sdram) begin
          decision_head <= {VERDICT_UNRESOLVED, REASON_SDRAM};
          state    <= SEQ_DECISION_WRITE;
          issue_step = 1'b1;
        end else if (free_slot_q != 3'd4) begin
          slot_fill[free_slot_q[1:0]] <= FILL_ALLOC;
          hold_take  <= 1'b1;
          issue_step = 1'b1;
          if (tag[9] && tag[10])
            state <= SEQ_VICTIM;
          else
            state <= SEQ_MISS_END;
        end else begin
          state <= SEQ_IDLE;
        end
      end

      // the recency order is decoded while the read is on its way
      SEQ_BANK_WAIT: begin
        step  <= step + 1'b1;
        order <= order_decode(lookup_recency);
        if (token_seen[2] && token_back.op == CHAIN_READ)
          state <= SEQ_DECIDE_SELECT;
      end

      SEQ_DECIDE_SELECT: begin
        for (int way = 0; way < WAYS; way++) begin
          usable[way] <= way_valid[way] && !way_uncorrectable[way];
          hit[way]    <= way_valid[way] && !way_uncorrectable[way] && way_match[way]
                         && (lookup_kind == REQ_WRITE || way_block_match[way]);
        end
        any_corrected      <= |way_corrected;
        any_uncorrectable  <= |way_uncorrectable;
        uncorrectable_ways <= way_uncorrectable;
        state <= SEQ_DECIDE_PICK;
      end

      SEQ_DECIDE_PICK: begin
        hit_way_q   <= hit_way;
        new_way_q   <= new_way;
        any_free_q  <= any_free;
        state <= SEQ_DECIDE_GATHER;
      end

      SEQ_DECIDE_GATHER: state <= SEQ_DECIDE_COUNT;

      SEQ_DECIDE_COUNT: state <= SEQ_DECIDE_CHANGE;

      SEQ_DECIDE_CHANGE: begin
        decision_head <= {decision_next.verdict, decision_next.reason};
        event_ecc_corrected      <= any_corrected;
        event_ecc_uncorrectable  <= any_uncorrectable;
        event_count_parity_error <= lookup_kind == REQ_WRITE && any_hit_q && !count_good(hit_count_q);
        state <= SEQ_DECISION_WRITE;
      end

      // The entry is marked decided in the next cycle, on copies of this
      // state, when its decision lands in the decision RAM. The lookup
      // entry's decode still names it then, because the sequencer is idle.
      SEQ_DECISION_WRITE: state <= SEQ_IDLE;

      SEQ_VICTIM: begin
        step <= step + 1'b1;
        if (step == 9'd91)
          state <= SEQ_VICTIM_WAIT;
      end

      SEQ_VICTIM_WAIT: if (token_seen[2] && token_back.op == CHAIN_VICTIM_SHIFT) state <= SEQ_MISS_END;

      SEQ_MISS_END: begin
        if (!usable_sdram) begin
          // the SDRAM went away during the victim copy; the set stays as it was
          slot_fill[lookup_slot]   <= FILL_IDLE;
          hold_drop <= 1'b1;
          decision_head <= {VERDICT_UNRESOLVED, REASON_SDRAM};
          state    <= SEQ_DECISION_WRITE;
        end else if (queue_room) begin
          if (lookup_dirty) begin
            queue_push_first = 1'b1;
            queue_first      = {SDRAM_WRITEBACK, lookup_slot, victim_bucket};
            queue_push_second = 1'b1;
            queue_second      = {SDRAM_FILL, lookup_slot, lookup_fp[17:0]};
            slot_wb[lookup_slot]        <= WB_SENT;
            slot_wb_bucket[lookup_slot] <= victim_bucket;
          end else begin
            queue_push_first = 1'b1;
            queue_first      = {SDRAM_FILL, lookup_slot, lookup_fp[17:0]};
          end
          slot_fill[lookup_slot]   <= FILL_SENT;
          slot_bucket[lookup_slot] <= {lookup_fp[17:9], lookup_set_copy[2]};
          slot_owner[lookup_slot]  <= lookup_entry;
          slot_owner_hot[lookup_slot] <= lookup_hot;
          slot_words[lookup_slot]  <= '0;
          slot_last[lookup_slot]   <= 1'b0;
          slot_done[lookup_slot]   <= 1'b0;
          state <= SEQ_IDLE;
        end
      end

      default: state <= SEQ_IDLE;
    endcase

    // The sequencer's own changes to the lookup's entry land a cycle after
    // the state that makes them, each on a flop of its own, so that no state
    // flop reaches all 32 entries. The lookup entry's decode still names the
    // entry then, and no other lookup reads a hold sooner than five cycles
    // later.
    for (int entry = 0; entry < ROB_DEPTH; entry++) begin
      if (decided[entry / 16] && lookup_hot[entry])
        entry_state[entry] <= ENTRY_DECIDED;
      if (hold_take && lookup_hot[entry])
        entry_hold[entry] <= 1'b1;
      if (hold_drop && lookup_hot[entry])
        entry_hold[entry] <= 1'b0;
    end

    if (issue_step) begin
      issue     <= issue + 1'b1;
      issue_hot <= {issue_hot[ROB_DEPTH-2:0], issue_hot[ROB_DEPTH-1]};
    end

    // index clear after a core reset
    if (clear_state == CLEAR_WAIT && usable_sdram && state != SEQ_TAG_CLEAR && queue_empty) begin
      queue_push_first = 1'b1;
      queue_first      = {SDRAM_CLEAR, 2'd0, 18'(CLEAR_BUCKETS - 1)};
      clear_state <= CLEAR_SENT;
    end

    // write-backs lost with an SDRAM reset go out again before any new fill
    if (engine_ready && sdram_ready_q && reissue_waiting) begin
      queue_push_first = 1'b1;
      queue_first      = {SDRAM_WRITEBACK, reissue_slot, slot_wb_bucket[reissue_slot]};
      slot_wb[reissue_slot] <= WB_SENT;
      event_wb_reissued <= 1'b1;
    end

    // fill words and responses
    if (engine_ready && fill_valid_q) begin
      slot_words[fill_slot_q] <= slot_words[fill_slot_q] + 1'b1;
      if (fill_last_q) begin
        slot_words[fill_slot_q] <= '0;
        slot_last[fill_slot_q]  <= 1'b1;
      end
    end
    if (engine_ready && rsp_valid_q) begin
      case (rsp_kind_q)
        RSP_FILL_DONE: slot_done[rsp_slot_q] <= 1'b1;
        RSP_WB_DONE: slot_wb[rsp_slot_q] <= WB_NONE;
        RSP_CLEAR_DONE: if (clear_state == CLEAR_SENT) clear_state <= CLEAR_DONE;
        default: ;
      endcase
    end
    owners = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_failing[slot]) begin
        slot_fill[slot] <= FILL_IDLE;
        owners = owners | slot_owner_hot[slot];
        failed_now = 3'd1;
      end
    for (int entry = 0; entry < ROB_DEPTH; entry++)
      if (owners[entry])
        entry_state[entry] <= ENTRY_FAILED;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_fill[slot] == FILL_SENT && slot_last[slot] && slot_done[slot])
        slot_fill[slot] <= FILL_DONE;

    // SDRAM ready as the engine sees it; a fill whose data and done have both
    // arrived is still installed
    engine_ready <= sdram_ready_q;
    if (sdram_lost) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_fill[slot] == FILL_SENT) begin
          slot_fill[slot] <= FILL_IDLE;
          slot_last[slot] <= 1'b0;
          slot_done[slot] <= 1'b0;
          owners = slot_owner_hot[slot];
          for (int entry = 0; entry < ROB_DEPTH; entry++)
            if (owners[entry])
              entry_state[entry] <= ENTRY_FAILED;
        end
        if (slot_wb[slot] == WB_SENT)
          slot_wb[slot] <= WB_REISSUE;
      end
      failed_now = 3'(slot_fill[0] == FILL_SENT) + 3'(slot_fill[1] == FILL_SENT)
                 + 3'(slot_fill[2] == FILL_SENT) + 3'(slot_fill[3] == FILL_SENT);
      if (clear_state == CLEAR_SENT)
        clear_state <= CLEAR_WAIT;
    end

    // one counter pulse per failed fill
    event_fill_failed <= fills_failed != 3'd0;
    fills_failed <= fills_failed + failed_now - 3'(fills_failed != 3'd0);

    // command register, queue and write-back stream
    if (cmd_pop) begin
      queue_head     <= queue_head + 1'b1;
      queue_head_hot <= {queue_head_hot[6:0], queue_head_hot[7]};
    end

    for (int index = 0; index < 8; index++) begin
      if (queue_push_first && queue_slot_first[index])
        queue[index] <= queue_first;
      if (queue_push_second && queue_slot_second[index])
        queue[index] <= queue_second;
    end
    queue_tail  <= queue_tail + 3'(queue_push_first) + 3'(queue_push_second);
    // room for a miss's two commands, and an empty queue, as flags
    count_next = queue_count + 4'(queue_push_first) + 4'(queue_push_second) - 4'(cmd_pop);
    queue_count <= count_next;
    queue_room  <= count_next <= 4'd6;
    queue_empty <= count_next == 4'd0;
    if (sdram_lost) begin
      queue_tail  <= queue_head;
      queue_count <= '0;
      queue_room  <= 1'b1;
      queue_empty <= 1'b1;
    end

    // buffer fill level
    occupancy <= occupancy_next;

    // The head's ready flag is registered, and cleared as the head retires
    // because the head decode lags by a cycle. The free and the installable
    // slot are registered too. Only the sequencer takes a slot or installs
    // one, never twice within two cycles, and a slot freed meanwhile is only
    // seen a cycle later.
    head_ready_q <= head_ready && !retire;
    free_slot_q  <= free_slot;
    done_slot_q  <= done_slot;

    // result register
    load_issue <= loader_read;
    if (load_issue) begin
      load_wait   <= 1'b1;
      head_failed <= |(head_hot & entry_failed);
    end
    if (load_wait) begin
      load_wait     <= 1'b0;
      load_final    <= 1'b1;
      final_verdict <= load_verdict;
      final_reason  <= load_reason;
      final_flags   <= load_flags;
      final_op      <= load_op;
      final_scrub   <= load_scrub;
      final_gap     <= rob_request.kind == REQ_GAP;
    end
    if (load_final) begin
      load_final   <= 1'b0;
      result_valid <= 1'b1;
      out_verdict  <= final_verdict;
      out_replaced <= final_verdict == VERDICT_NEW && final_flags[FLAG_REPLACED];
      out_report   <= final_verdict != VERDICT_UNRESOLVED;
      gap_more     <= final_gap && rob_request.count > 11'd1;
      gap_left     <= rob_request.count;
    end
    // a commit's hold on its set ends with its token
    if (token_seen[2] && token_back.op == CHAIN_COMMIT)
      commit_pending <= 1'b0;
    // An unresolved result is counted as it is taken, and any other at the
    // framer's report, because the framer turns it into link if the epoch
    // has moved on before its frame is sent whole.
    if (result_done) begin
      event_unresolved <= !out_report;
      if (gap_more) begin
        gap_left <= gap_left - 1'b1;
        gap_more <= gap_left > 11'd2;
      end else begin
        result_valid   <= 1'b0;
        report_wait    <= out_report;
        commit_pending <= out_report;
        commit_waiting <= 1'b0;
        for (int entry = 0; entry < ROB_DEPTH; entry++)
          if (head_hot[entry]) begin
            entry_state[entry] <= ENTRY_FREE;
            entry_hold[entry]  <= 1'b0;
          end
        head <= head + 1'b1;
      end
    end

    // The held change is written only for a result sent as decided. The set
    // stays held, and the result register empty, until then.
    if (report_wait && (sent_decided_q || sent_link_q)) begin
      report_wait <= 1'b0;
      if (sent_decided_q) begin
        commit_pending    <= commit_op != OP_NONE || commit_scrub != '0;
        commit_waiting    <= commit_op != OP_NONE || commit_scrub != '0;
        event_new         <= out_verdict == VERDICT_NEW;
        event_duplicate   <= out_verdict == VERDICT_DUPLICATE;
        event_release     <= out_verdict == VERDICT_RELEASED || out_verdict == VERDICT_ABSENT;
        event_replacement <= out_replaced;
      end else begin
        commit_pending   <= 1'b0;
        event_unresolved <= 1'b1;
      end
    end

    // resets, each group on its own copy
    for (int entry = 0; entry < ROB_DEPTH; entry++)
      if (reset_local[entry / 8]) begin
        entry_state[entry] <= ENTRY_FREE;
        entry_hold[entry]  <= 1'b0;
      end
    if (reset_local[4]) begin
      tail     <= '0;
      tail_hot <= ROB_DEPTH'(1);
    end
    if (reset_local[5]) begin
      issue     <= '0;
      issue_hot <= ROB_DEPTH'(1);
    end
    if (reset_local[6]) begin
      state        <= SEQ_TAG_CLEAR;
      step         <= '0;
      clear_state  <= CLEAR_WAIT;
      engine_ready <= 1'b0;
    end
    if (reset_local[10])
      head <= '0;
    if (reset_local[7]) begin
      slot_fill      <= '0;
      slot_wb        <= '0;
      slot_last      <= '0;
      slot_done      <= '0;
      fills_failed   <= '0;
      free_slot_q    <= 3'd4;
      done_slot_q    <= 3'd4;
      head_ready_q   <= 1'b0;
      commit_pending <= 1'b0;
      commit_waiting <= 1'b0;
      report_wait    <= 1'b0;
    end
    if (reset_local[8]) begin
      queue_head     <= '0;
      queue_head_hot <= 8'd1;
      queue_tail     <= '0;
      queue_count    <= '0;
      queue_room     <= 1'b1;
      queue_empty    <= 1'b1;
      load_issue     <= 1'b0;
      load_wait      <= 1'b0;
      load_final     <= 1'b0;
      result_valid   <= 1'b0;
      gap_more       <= 1'b0;
      occupancy      <= '0;
    end
    if (reset_local[9]) begin
      event_ecc_corrected      <= 1'b0;
      event_ecc_uncorrectable  <= 1'b0;
      event_count_parity_error <= 1'b0;
      event_replacement        <= 1'b0;
      event_fill_failed        <= 1'b0;
      event_wb_reissued        <= 1'b0;
      event_new                <= 1'b0;
      event_duplicate          <= 1'b0;
      event_unresolved         <= 1'b0;
      event_release            <= 1'b0;
    end
  end

endmodule
