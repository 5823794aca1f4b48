// SDRAM controller
//
// Takes fill, write-back and clear commands from the engine in the core
// domain and carries them out on the two SDRAMs in the sdram domain. One
// crossing FIFO carries commands with their write-back words down and one
// carries fill words with the responses up, so order is kept without any
// handshake between the two. The core side remembers the fills and the clear
// it has handed over, and when the sdram side goes through a soft reset it
// answers those fills as failed and sends the clear again.
module sdram_ctrl
  import mildew_pkg::*;
#(
  parameter int CAS_LATENCY    = 3,
  parameter int READ_LATENCY   = 4,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RC           = 9,
  parameter int T_RAS          = 6,
  parameter int T_RFC          = 9,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2,
  parameter int INIT_CYCLES    = 12_500,
  parameter int REFRESH_EARLY  = 800,
  parameter int REFRESH_LATE   = 960,
  parameter bit OUT_OF_CONTEXT = 1'b0
) (
  // The crossing FIFOs take the resets asynchronously and our own logic
  // synchronously, which suits a reset with synchronous release either way.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_clk,
  input  logic        core_rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [1:0]  cmd_slot,
  input  logic [17:0] cmd_bucket,

  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [31:0] wb_data,

  output logic        fill_valid,
  output logic [31:0] fill_data,
  output logic [1:0]  fill_slot,
  output logic        fill_last,

  output logic        rsp_valid,
  output logic [1:0]  rsp_kind,
  output logic [1:0]  rsp_slot,

  output logic        sdram_ready,

  input  logic        sdram_clk,
  input  logic        sdram_clk_shifted,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        sdram_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        sdram_cold_rst,

  output logic [1:0]  sdram_clk_pin,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam int FIFO_DEPTH_LOG2 = 9;
  localparam int FILL_QUEUE      = 4;

  // crossings
  logic        down_wr_valid, down_wr_ready;
  logic [32:0] down_wr_data;
  logic        down_rd_valid, down_rd_ready;
  logic [32:0] down_rd_data;
  logic        up_wr_valid, up_wr_ready;
  logic [35:0] up_wr_data;
  logic        up_rd_valid;
  logic [35:0] up_rd_data;
  logic [FIFO_DEPTH_LOG2:0] up_wr_level, down_wr_level;
  logic        sdram_up, core_up;

  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) down_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(down_wr_valid), .wr_ready(down_wr_ready),
    .wr_data(down_wr_data),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_valid(down_rd_valid), .rd_ready(down_rd_ready),
    .rd_data(down_rd_data),
    .wr_level(down_wr_level)
  );

  cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) up_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_valid(up_wr_valid), .wr_ready(up_wr_ready),
    .wr_data(up_wr_data),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(up_rd_valid), .rd_ready(1'b1),
    .rd_data(up_rd_data),
    .wr_level(up_wr_level)
  );

  cdc_sync #(.WIDTH(1)) ready_sync (.clk(core_clk), .d(sdram_up), .q(core_up));

  // core side
  logic        collecting, collecting_next;
  logic [6:0]  wb_remaining;
  logic        wb_last;
  logic        wb_poisoned, wb_poisoned_next;
  logic [1:0]  fill_queue [FILL_QUEUE];
  logic [FILL_QUEUE:0] fill_level, fill_level_next;
  logic        fill_empty, fill_full_next;
  logic        clear_pending;
  logic        clear_replay, clear_replay_next;
  logic [1:0]  clear_slot;
  logic [17:0] clear_count;
  logic        was_up;
  logic        down_event;
  logic        flushing, flushing_next;
  logic        up_next;
  logic        accept_cmd;
  logic        accept_writeback;
  logic        accept_clear;
  logic        accept_fill;
  logic        accept_word;
  logic        replay_push;
  logic        take;
  logic        fill_push;
  logic        clear_merge;
  logic        fill_pop;

  // The up FIFO's block RAM output is registered once before any decision.
  logic        up_valid;
  logic [35:0] up_data;
  logic        up_fill_done;
  logic        up_clear_done;

  always_ff @(posedge core_clk) begin
    up_valid      <= up_rd_valid && !core_rst;
    up_data       <= up_rd_data;
    up_fill_done  <= up_rd_valid && !core_rst && up_rd_data[35] && up_rd_data[1:0] == RSP_FILL_DONE;
    up_clear_done <= up_rd_valid && !core_rst && up_rd_data[35] && up_rd_data[1:0] == RSP_CLEAR_DONE;
  end

  // A two-entry skid buffer feeds the down FIFO. It pushes on a registered
  // copy of the FIFO's ready, which is a Gray decode and subtract, and the
  // copy keeps two places spare for its cycle of lag. The one push that can
  // meet a FIFO just gone into reset belongs to a command the sdram side has
  // lost anyway, and the core side treats it as lost when ready falls.
  logic [32:0] skid [2];
  logic [1:0]  skid_count, skid_count_next;
  logic        skid_one, skid_full, skid_full_next;
  logic        skid_read;
  logic        skid_write;
  logic        skid_push;
  logic [32:0] skid_data;
  logic        select_word;
  logic        select_replay;
  logic        skid_pop;
  logic        down_room;

  // room while the level is below the depth less two, tested on its bits
  // rather than by a compare, which would add a second carry chain to the
  // FIFO's subtract
  always_ff @(posedge core_clk)
    down_room <= down_wr_ready && !down_wr_level[FIFO_DEPTH_LOG2] && !(&down_wr_level[FIFO_DEPTH_LOG2-1:1]);

  assign skid_pop      = (skid_one || skid_full) && down_room;
  assign down_wr_valid = skid_pop;
  assign down_wr_data  = skid[skid_read];

  assign down_event       = was_up && !core_up;
  assign accept_cmd       = cmd_valid && cmd_ready;
  assign accept_writeback = accept_cmd && cmd_op == SDRAM_WRITEBACK;
  assign accept_clear     = accept_cmd && cmd_op == SDRAM_CLEAR;
  assign accept_fill      = accept_cmd && cmd_op == SDRAM_FILL;
  assign accept_word      = wb_valid && wb_ready;
  assign take             = up_valid && core_up && !flushing;

  // The replay waits for sdram_ready, which is never high while flushing. In
  // the one cycle where it is still high as the sdram side goes down, the
  // push is dropped with the buffer and the replay stays set.
  assign replay_push = clear_replay && sdram_ready && !collecting && !skid_full;

  // A clear that comes while another is outstanding, as when the engine
  // sends its clear again after an sdram reset that we are already
  // replaying, is merged with it and answered by the one clear done.
  assign clear_merge = accept_clear && clear_pending;

  assign fill_push  = accept_fill;
  assign fill_empty = fill_level[0];
  assign fill_pop   = flushing ? !fill_empty : core_up && up_fill_done;

  // Only one of the three pushes can come in a cycle, because cmd_ready is low
  // while collecting or replaying. The data is therefore selected by two
  // flops of its own, which keep the wide select off the state flops.
  assign skid_push = (accept_word && !wb_poisoned) || replay_push || (accept_cmd && !clear_merge);

  // down FIFO: {1, 7'b0, single, op, slot, 2'b0, bucket} or {0, word}, where
  // single marks a command that covers one bucket, so the sequencer need not
  // test the bucket count on its side
  always_comb begin
    if (select_word)
      skid_data = {1'b0, wb_data};
    else if (select_replay)
      skid_data = {1'b1, 7'b0, clear_count == 18'd0, SDRAM_CLEAR, clear_slot, 2'b0, clear_count};
    else
      skid_data = {1'b1, 7'b0, cmd_op != SDRAM_CLEAR || cmd_bucket == 18'd0, cmd_op, cmd_slot, 2'b0, cmd_bucket};
  end

  always_ff @(posedge core_clk) begin
    if (skid_push) begin
      skid[skid_write] <= skid_data;
      skid_write <= !skid_write;
    end
    if (skid_pop) skid_read <= !skid_read;
    skid_count <= skid_count_next;
    skid_one   <= skid_count_next == 2'd1;
    skid_full  <= skid_count_next == 2'd2;
    // words still here belong to commands the sdram side has lost
    if (down_event || core_rst) begin
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end
  end

  // state after this cycle
  assign up_next = !core_rst && core_up && !flushing;

  always_comb begin
    skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
    if (down_event) skid_count_next = '0;

    // A write-back cut by an sdram reset takes and drops its remaining words
    // until sdram_ready rises again, and no longer. An engine that stops the
    // words when sdram_ready falls can then send the write-back again.
    collecting_next = collecting;
    if (accept_writeback)
      collecting_next = 1'b1;
    else if ((accept_word && wb_last) || (wb_poisoned && up_next))
      collecting_next = 1'b0;

    // When the sdram side goes down it has lost everything it held, so the
    // fills still owed fail, the clear starts again and the rest of a
    // write-back is dropped. Ready was decided a cycle earlier, so a command
    // can still be taken in that cycle, and it is treated the same way.
    wb_poisoned_next = wb_poisoned;
    if (accept_writeback) wb_poisoned_next = 1'b0;
    if (down_event) wb_poisoned_next = 1'b1;

    clear_replay_next = clear_replay && !replay_push;
    if (down_event && (clear_pending || accept_clear)) clear_replay_next = 1'b1;

    // one-hot count of the fills in flight
    fill_level_next = fill_level;
    if (fill_push && !fill_pop)
      fill_level_next = fill_level << 1;
    else if (fill_pop && !fill_push)
      fill_level_next = fill_level >> 1;
    fill_full_next = (fill_level[FILL_QUEUE] || (fill_level[FILL_QUEUE-1] && fill_push)) && !fill_pop;

    flushing_next = down_event || (flushing && !fill_empty);

    skid_full_next = skid_count_next == 2'd2;

    if (core_rst) begin
      skid_count_next   = '0;
      skid_full_next    = 1'b0;
      collecting_next   = 1'b0;
      wb_poisoned_next  = 1'b0;
      clear_replay_next = 1'b0;
      fill_level_next   = (FILL_QUEUE+1)'(1);
      fill_full_next    = 1'b0;
      flushing_next     = 1'b0;
    end
  end

  // Both ready flags are flops decided from the state after this cycle, so
  // they match the state cycle for cycle and the engine's decisions start at
  // a register. The reset clears them asynchronously, so that they fall with
  // core_rst as before, and its release is synchronous.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      cmd_ready <= 1'b0;
      wb_ready  <= 1'b0;
    end else begin
      cmd_ready <= up_next && !collecting_next && !clear_replay_next && !skid_full_next && !fill_full_next;
      wb_ready  <= collecting_next && (wb_poisoned_next || !skid_full_next);
    end
  end

  always_ff @(posedge core_clk) begin
    was_up <= core_up;

    if (accept_writeback) begin
      wb_remaining <= 7'(BUCKET_WORDS - 1);
      wb_last      <= BUCKET_WORDS == 1;
    end else if (accept_word) begin
      wb_remaining <= wb_remaining - 1'b1;
      wb_last      <= wb_remaining == 7'd1;
    end

    if (accept_clear && !clear_pending) begin
      clear_pending <= 1'b1;
      clear_slot    <= cmd_slot;
      clear_count   <= cmd_bucket;
    end else if (core_up && !flushing && up_clear_done)
      clear_pending <= 1'b0;

    // fills in flight, oldest first
    if (fill_pop)
      for (int i = 0; i < FILL_QUEUE - 1; i++) fill_queue[i] <= fill_queue[i+1];
    for (int i = 0; i < FILL_QUEUE; i++)
      if (fill_push && (fill_pop ? fill_level[i+1] : fill_level[i])) fill_queue[i] <= cmd_slot;

    collecting    <= collecting_next;
    wb_poisoned   <= wb_poisoned_next;
    clear_replay  <= clear_replay_next;
    select_word   <= collecting_next && !wb_poisoned_next;
    select_replay <= clear_replay_next && !collecting_next;
    fill_level    <= fill_level_next;
    flushing      <= flushing_next;

    fill_valid <= take && !up_data[35];
    fill_data  <= up_data[31:0];
    fill_slot  <= up_data[33:32];
    fill_last  <= up_data[34];
    rsp_valid  <= (take && up_data[35]) || (flushing && !fill_empty);
    rsp_kind   <= flushing ? RSP_FILL_FAILED : up_data[1:0];
    rsp_slot   <= flushing ? fill_queue[0] : up_data[33:32];

    sdram_ready <= up_next;

    if (core_rst) begin
      was_up        <= 1'b0;
      wb_remaining  <= '0;
      wb_last       <= 1'b0;
      clear_pending <= 1'b0;
      clear_slot    <= '0;
      clear_count   <= '0;
      fill_valid    <= 1'b0;
      rsp_valid     <= 1'b0;
    end
  end

  // sdram side
  logic        phy_cke;
  logic [3:0]  phy_command;
  logic [1:0]  phy_ba;
  logic [12:0] phy_a;
  logic        phy_dqm;
  logic [31:0] phy_dq_out;
  logic        phy_dq_drive;
  logic [31:0] phy_dq_in;

  sdram_sequencer #(
    .CAS_LATENCY(CAS_LATENCY), .READ_LATENCY(READ_LATENCY),
    .T_RCD(T_RCD), .T_RP(T_RP), .T_RC(T_RC), .T_RAS(T_RAS), .T_RFC(T_RFC), .T_WR(T_WR), .T_MRD(T_MRD),
    .INIT_CYCLES(INIT_CYCLES), .REFRESH_EARLY(REFRESH_EARLY), .REFRESH_LATE(REFRESH_LATE)
  ) sequencer (
    .clk(sdram_clk), .cold_rst(sdram_cold_rst), .rst(sdram_rst),
    .fifo_valid(down_rd_valid), .fifo_data(down_rd_data), .fifo_ready(down_rd_ready),
    .up_valid(up_wr_valid), .up_data(up_wr_data), .up_ready(up_wr_ready),
    .up_half_full(up_wr_level >= (FIFO_DEPTH_LOG2+1)'(1 << (FIFO_DEPTH_LOG2 - 1))),
    .ready(sdram_up),
    .phy_cke, .phy_command, .phy_ba, .phy_a, .phy_dqm, .phy_dq_out, .phy_dq_drive, .phy_dq_in
  );

  sdram_phy #(.OUT_OF_CONTEXT(OUT_OF_CONTEXT)) phy (
    .clk(sdram_clk), .clk_shifted(sdram_clk_shifted), .cold_rst(sdram_cold_rst),
    .phy_cke, .phy_command, .phy_ba, .phy_a, .phy_dqm, .phy_dq_out, .phy_dq_drive, .phy_dq_in,
    .sdram_clk_pin, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

endmodule
