// SDRAM command sequencer
//
// Runs the two x16 SDRAMs as one 32-bit bus with burst length one, so a fill,
// a write-back or the clear of one slot opens one row and reads or writes one
// column per cycle. Because every column is its own command, a burst can stall
// for write data or stop for a refresh at any word and resume from the same
// column. Commands arrive in order through the down FIFO, and fill words and
// responses leave in order through the up FIFO. A soft reset (rst) or a reset
// of the core side aborts the operation under way, and only cold_rst stops the
// refresh timer and restarts initialization.
module sdram_sequencer
  import mildew_pkg::*;
#(
  parameter int CAS_LATENCY   = 3,
  parameter int READ_LATENCY  = 4,
  parameter int T_RCD         = 3,
  parameter int T_RP          = 3,
  parameter int T_RC          = 9,
  parameter int T_RAS         = 6,
  parameter int T_RFC         = 9,
  parameter int T_WR          = 2,
  parameter int T_MRD         = 2,
  parameter int INIT_CYCLES   = 12_500,
  parameter int REFRESH_EARLY = 800,
  parameter int REFRESH_LATE  = 960
) (
  input  logic        clk,
  input  logic        cold_rst,
  input  logic        rst,

  // down FIFO: bit 32 set marks a command, clear a write-back word, and bit
  // 24 of a command marks one that covers a single bucket
  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,
  output logic        fifo_ready,

  // up FIFO: {response, last, slot, data or response kind}
  output logic        up_valid,
  output logic [35:0] up_data,
  input  logic        up_ready,
  input  logic        up_half_full,

  output logic        ready,

  // physical layer, two cycles ahead of the pins
  output logic        phy_cke,
  output logic [3:0]  phy_command,
  output logic [1:0]  phy_ba,
  output logic [12:0] phy_a,
  output logic        phy_dqm,
  output logic [31:0] phy_dq_out,
  output logic        phy_dq_drive,
  input  logic [31:0] phy_dq_in
);

  // burst length 1, sequential, programmed CAS latency
  localparam logic [12:0] MODE_REGISTER = {6'b000000, 3'(CAS_LATENCY), 4'b0000};

  localparam int SLOT_WORDS  = 128;
  localparam int TRACK_DEPTH = READ_LATENCY + 3;

  // One-hot state, so every decision tests a single flop.
  logic in_init_wait;
  logic in_init_precharge;
  logic in_init_refresh;
  logic in_init_mode;
  logic in_idle;
  logic in_burst;
  logic in_close;

  logic [$clog2(INIT_CYCLES+1)-1:0] init_count;
  logic       init_waited;
  logic       initialized;
  logic [4:0] ready_hold;

  // Timing counters count down to zero when their limit is met, and each has
  // a flag that is set as it reaches zero. tRCD has its own counter, so that
  // the ACTIVE decision loads only counters that nothing else loads.
  logic [3:0] wait_count;
  logic       wait_done;
  logic [3:0] rcd_count;
  logic       rcd_done;
  logic [3:0] rc_count;
  logic       rc_done;
  logic [3:0] ras_count;
  logic       ras_done;
  logic [3:0] wr_count;
  logic       wr_done;
  logic [9:0] refresh_age;
  logic       refresh_early;
  logic       refresh_late;

  // operation under way
  logic        op_active;
  logic [1:0]  op_kind;
  logic        op_is_fill;
  logic        op_is_writeback;
  logic        op_is_clear;
  logic [1:0]  op_slot;
  logic [17:0] op_bucket;
  logic [17:0] op_buckets_left;
  logic        op_last_bucket;
  logic        op_advance;
  logic [6:0]  op_word;
  logic        op_at_last;
  logic        op_complete;
  logic        op_writes;

  // Registered, so the FIFO's pointer arithmetic stays out of the command
  // decision. A fill starts only while the up FIFO is less than half full,
  // which leaves room for its 96 words, its response, the cycle of lag and
  // the markers in flight, and needs no comparator on the level.
  // The up FIFO is never full when an operation starts, so it is not ready
  // only while one of its sides is in reset. A core reset therefore also
  // abandons the operation, and no fill words reach a core side that never
  // asked for them. The reset joins the same register, so its long route from
  // the shell ends at a flip-flop and not in the command decision.
  logic up_room;
  logic abort;
  logic reset_seen, cold_reset_seen;

  initial begin
    reset_seen      = 1'b1;
    cold_reset_seen = 1'b1;
  end

  // Both resets are registered once here, so each reaches the sequencer's
  // flops from a flop of its own and through one LUT at most.
  always_ff @(posedge clk) begin
    reset_seen      <= rst;
    cold_reset_seen <= cold_rst;
    up_room         <= !up_half_full;
    abort           <= reset_seen || cold_reset_seen || !up_ready;
  end

  // Two-entry ring on the down FIFO. Its block RAM output is slow, and the
  // ring's ready is a flop decided from the count after this cycle. A pop
  // moves only the read pointer, so the command decision drives no wide clock
  // enable. The command marks, and the marks of commands that cover a single
  // bucket, are kept in flops beside the ring, so the head's kind is one LUT
  // from flops.
  logic [31:0] skid [2];
  logic [1:0]  skid_mark;
  logic [1:0]  skid_single;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_read;
  logic        skid_write;
  logic        down_valid;
  logic [31:0] down_data;
  logic        down_ready;
  logic        down_word;
  logic        down_command;

  assign skid_load    = fifo_valid && fifo_ready;
  assign down_valid   = skid_valid;
  assign down_data    = skid[skid_read];
  assign down_word    = skid_valid && !skid_mark[skid_read];
  assign down_command = skid_valid && skid_mark[skid_read];

  // Commands from a core side that has since been reset must not run. The
  // resets reach the ring only through the registered abort.
  assign skid_count_next = abort ? 2'd0 : skid_count + 2'(skid_load) - 2'(down_ready);

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid[skid_write]        <= fifo_data[31:0];
      skid_mark[skid_write]   <= fifo_data[32];
      skid_single[skid_write] <= fifo_data[24];
      skid_write              <= !skid_write;
    end
    if (down_ready) skid_read <= !skid_read;
    skid_count <= skid_count_next;
    skid_valid <= skid_count_next != 2'd0;
    fifo_ready <= skid_count_next != 2'd2;
    if (abort) begin
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end
  end

  // command decision
  logic op_startable;
  logic issue_precharge;
  logic issue_refresh;
  logic issue_mode;
  logic issue_active;
  logic issue_read;
  logic issue_write;
  logic burst_go;
  logic burst_leave;
  logic op_load;
  logic close_go;
  logic respond;

  assign op_startable = op_is_fill ? up_room : op_is_writeback ? down_word : 1'b1;
  assign burst_go     = in_burst && rcd_done && !abort && !refresh_late;
  assign close_go     = in_close && rcd_done && ras_done && wr_done;

  assign issue_precharge = (in_init_wait && init_waited) || close_go;
  assign issue_refresh   = ((in_init_precharge || in_init_refresh) && wait_done) ||
                           (in_idle && wait_done && refresh_early);
  assign issue_mode      = in_init_mode && wait_done;
  assign issue_active    = in_idle && wait_done && !refresh_early && op_active && !abort &&
                           op_startable && rc_done && (T_RP > 1 || !op_advance);
  assign issue_read      = burst_go && op_is_fill;
  assign issue_write     = burst_go && (op_is_clear || (op_is_writeback && down_word));

  assign burst_leave = abort || refresh_late || (op_is_writeback && down_command) ||
                       ((issue_read || issue_write) && op_at_last);

  // A write-back word is taken as it is written. While idle, a command is
  // taken to start an operation and a stray word is dropped.
  assign op_load    = in_idle && !op_active && !abort && down_command;
  assign down_ready = (issue_write && op_is_writeback) ||
                      (in_idle && !op_active && !abort && down_valid);

  assign respond = close_go && op_active && op_complete && !abort && (!op_is_clear || op_last_bucket);

  // The address and bank follow the state, not the command, because only the
  // command pins must wait for the decision. ACTIVE is issued only when idle,
  // the mode register only in its own state, and the column commands only in
  // a burst. Every PRECHARGE falls outside a burst and so gets A10 high.
  always_comb begin
    phy_cke      = 1'b1;
    phy_command  = {1'b0,
                    !(issue_active || issue_precharge || issue_refresh || issue_mode),
                    !(issue_read || issue_write || issue_refresh || issue_mode),
                    !(issue_write || issue_precharge || issue_mode)};
    phy_ba       = in_init_mode ? 2'b00 : op_bucket[4:3];
    phy_a        = in_idle      ? op_bucket[17:5] :
                   in_init_mode ? MODE_REGISTER :
                                  {2'b00, !in_burst, op_bucket[2:0], op_word};
    phy_dqm      = !initialized;
    phy_dq_out   = op_is_writeback ? down_data : 32'b0;
    phy_dq_drive = (in_burst || in_close) && op_writes;
  end

  // sequencer state
  always_ff @(posedge clk) begin
    refresh_early <= refresh_age >= 10'(REFRESH_EARLY - 1);
    refresh_late  <= refresh_age >= 10'(REFRESH_LATE - 1);
    // the age stops once the late flag is up, which keeps both flags set
    if (initialized && !refresh_late) refresh_age <= refresh_age + 1'b1;
    // No PRECHARGE or mode register command comes with a REFRESH, so the age
    // is loaded outside the wait counter's chain of loads. The flags lag the
    // age by a cycle, which tRFC covers.
    if (issue_refresh) refresh_age <= 10'd1;

    if (issue_precharge) begin
      wait_count <= 4'(T_RP - 1);
      wait_done  <= (T_RP <= 1);
    end else if (issue_refresh) begin
      wait_count <= 4'(T_RFC - 1);
      wait_done  <= (T_RFC <= 1);
    end else if (issue_mode) begin
      wait_count <= 4'(T_MRD - 1);
      wait_done  <= (T_MRD <= 1);
    end else if (!wait_done) begin
      wait_count <= wait_count - 1'b1;
      wait_done  <= wait_count == 1;
    end

    if (issue_active) begin
      op_writes <= !op_is_fill;
      rcd_count <= 4'(T_RCD - 1);
      rcd_done  <= (T_RCD <= 1);
      rc_count  <= 4'(T_RC - 1);
      rc_done   <= (T_RC <= 1);
      ras_count <= 4'(T_RAS - 1);
      ras_done  <= (T_RAS <= 1);
    end else begin
      if (!rcd_done) begin
        rcd_count <= rcd_count - 1'b1;
        rcd_done  <= rcd_count == 1;
      end
      if (!rc_done) begin
        rc_count <= rc_count - 1'b1;
        rc_done  <= rc_count == 1;
      end
      if (!ras_done) begin
        ras_count <= ras_count - 1'b1;
        ras_done  <= ras_count == 1;
      end
    end

    if (issue_write) begin
      wr_count <= 4'(T_WR - 1);
      wr_done  <= (T_WR <= 1);
    end else if (!wr_done) begin
      wr_count <= wr_count - 1'b1;
      wr_done  <= wr_count == 1;
    end

    if (issue_read || issue_write) begin
      op_word    <= op_word + 1'b1;
      op_at_last <= op_word == (op_is_clear ? 7'(SLOT_WORDS - 2) : 7'(BUCKET_WORDS - 2));
    end

    // state
    in_init_wait      <= in_init_wait && !init_waited;
    in_init_precharge <= (in_init_wait && init_waited) || (in_init_precharge && !wait_done);
    in_init_refresh   <= (in_init_precharge && wait_done) || (in_init_refresh && !wait_done);
    in_init_mode      <= (in_init_refresh && wait_done) || (in_init_mode && !wait_done);
    in_idle           <= issue_mode || close_go || (in_idle && !issue_active);
    in_burst          <= issue_active || (in_burst && !burst_leave);
    in_close          <= (in_burst && burst_leave) || (in_close && !close_go);

    if (in_init_wait) begin
      init_count  <= init_count - 1'b1;
      init_waited <= init_count == 1;
    end

    if (issue_mode) initialized <= 1'b1;

    if (in_idle) begin
      if (issue_active)
        op_complete <= 1'b0;
      else if (op_active && op_is_writeback && down_command)
        // the core side lost this write-back's words, so it is never done
        op_active <= 1'b0;
      else if (op_load)
        op_active <= 1'b1;
    end

    if (in_burst) begin
      if (abort || refresh_late || (op_is_writeback && down_command)) begin
        if (abort || (op_is_writeback && down_command)) op_active <= 1'b0;
      end else if ((issue_read || issue_write) && op_at_last)
        op_complete <= 1'b1;
    end

    if (close_go && op_complete) begin
      op_word     <= 7'd0;
      op_at_last  <= 1'b0;
      op_complete <= 1'b0;
      if (op_last_bucket) op_active <= 1'b0;
    end

    // The next bucket of a clear is taken in the first idle cycle, which a
    // tRP of two or more keeps free of ACTIVE, so the wide enable is decided
    // from one flop.
    op_advance <= close_go && op_complete && !op_last_bucket && !abort;
    if (op_advance) begin
      op_bucket       <= op_bucket + 1'b1;
      op_buckets_left <= op_buckets_left - 1'b1;
      op_last_bucket  <= op_buckets_left == 1;
    end

    if (abort) begin
      op_active   <= 1'b0;
      op_complete <= 1'b0;
    end

    // While no operation is open the operation registers follow the head of
    // the command buffer, so that starting one needs nothing but op_active.
    // An empty buffer is not followed, to keep unknown values off the
    // address pins.
    if (!op_active && down_valid) begin
      op_kind         <= down_data[23:22];
      op_is_fill      <= down_data[23:22] == SDRAM_FILL;
      op_is_writeback <= down_data[23:22] == SDRAM_WRITEBACK;
      op_is_clear     <= down_data[23:22] == SDRAM_CLEAR;
      op_slot         <= down_data[21:20];
      op_bucket       <= (down_data[23:22] == SDRAM_CLEAR) ? 18'd0 : down_data[17:0];
      op_buckets_left <= (down_data[23:22] == SDRAM_CLEAR) ? down_data[17:0] : 18'd0;
      op_last_bucket  <= skid_single[skid_read];
    end
    if (!op_active) begin
      op_word    <= 7'd0;
      op_at_last <= 1'b0;
    end

    if (cold_reset_seen) begin
      in_init_wait      <= 1'b1;
      in_init_precharge <= 1'b0;
      in_init_refresh   <= 1'b0;
      in_init_mode      <= 1'b0;
      in_idle           <= 1'b0;
      in_burst          <= 1'b0;
      in_close          <= 1'b0;
      init_count        <= ($clog2(INIT_CYCLES+1))'(INIT_CYCLES);
      init_waited       <= 1'b0;
      initialized       <= 1'b0;
      wait_count        <= '0;
      wait_done         <= 1'b1;
      rcd_count         <= '0;
      rcd_done          <= 1'b1;
      rc_count          <= '0;
      rc_done           <= 1'b1;
      ras_count         <= '0;
      ras_done          <= 1'b1;
      wr_count          <= '0;
      wr_done           <= 1'b1;
      refresh_age       <= '0;
      refresh_early     <= 1'b0;
      refresh_late      <= 1'b0;
      op_active         <= 1'b0;
      op_kind           <= SDRAM_FILL;
      op_is_fill        <= 1'b1;
      op_is_writeback   <= 1'b0;
      op_is_clear       <= 1'b0;
      op_slot           <= '0;
      op_bucket         <= '0;
      op_buckets_left   <= '0;
      op_last_bucket    <= 1'b1;
      op_advance        <= 1'b0;
      op_word           <= '0;
      op_at_last        <= 1'b0;
      op_complete       <= 1'b0;
      op_writes         <= 1'b0;
    end
  end

  // the core side must see ready fall for every soft reset
  always_ff @(posedge clk) begin
    if (reset_seen || cold_reset_seen) ready_hold <= '1;
    else if (ready_hold != 0) ready_hold <= ready_hold - 1'b1;
    ready <= initialized && !reset_seen && !cold_reset_seen && ready_hold == 0;
  end

  // read data and responses to the up FIFO
  typedef struct packed {
    logic       valid;
    logic       response;
    logic       last;
    logic [1:0] slot;
    logic [1:0] kind;
  } marker_t;

  marker_t track [TRACK_DEPTH];
  marker_t track_in;
  marker_t track_out;

  // markers enter with their command and leave with its read data
  always_comb begin
    track_in = '0;
    if (issue_read) begin
      track_in.valid = 1'b1;
      track_in.last  = op_at_last;
      track_in.slot  = op_slot;
    end else if (respond) begin
      track_in.valid    = 1'b1;
      track_in.response = 1'b1;
      track_in.slot     = op_slot;
      case (op_kind)
        SDRAM_FILL:      track_in.kind = RSP_FILL_DONE;
        SDRAM_WRITEBACK: track_in.kind = RSP_WB_DONE;
        default:         track_in.kind = RSP_CLEAR_DONE;
      endcase
    end
  end

  assign track_out = track[TRACK_DEPTH-1];

  always_ff @(posedge clk) begin
    track[0] <= track_in;
    for (int i = 1; i < TRACK_DEPTH; i++) track[i] <= track[i-1];
    up_valid <= track_out.valid;
    up_data  <= {track_out.response, track_out.last, track_out.slot,
                 track_out.response ? {30'b0, track_out.kind} : phy_dq_in};
    if (abort || cold_reset_seen) begin
      for (int i = 0; i < TRACK_DEPTH; i++) track[i] <= '0;
      up_valid <= 1'b0;
    end
  end

endmodule
