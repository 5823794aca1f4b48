// SDRAM controller
//
// Takes fill, write-back and clear commands from the engine in the core
// domain and carries them out on the two SDRAMs in the sdram domain. One
// crossing FIFO carries commands with their write-back words down and one
// carries fill words with the responses up, so order is kept without any
// handshake between the two. The core side remembers the fills and the clear
// it has handed over, and when the sdram side goes through a soft reset it
// answers those fills as failed and sends the clear again. Its readies fall
// on the shell's notice of that reset, before the sdram side is in reset.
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
  input  logic        sdram_stop,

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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIFO_DEPTH_LOG2+1:0] up_rd_level, down_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sdram_up, core_up;

  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) down_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(down_wr_valid), .wr_ready(down_wr_ready),
    .wr_data(down_wr_data),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_valid(down_rd_valid), .rd_ready(down_rd_ready),
    .rd_data(down_rd_data),
    .wr_level(down_wr_level), .rd_level(down_rd_level)
  );

  cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) up_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_valid(up_wr_valid), .wr_ready(up_wr_ready),
    .wr_data(up_wr_data),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(up_rd_valid), .rd_ready(1'b1),
    .rd_data(up_rd_data),
    .wr_level(up_wr_level), .rd_level(up_rd_level)
  );

  cdc_sync #(.WIDTH(1)) ready_sync (.clk(core_clk), .d(sdram_up), .q(core_up));

  // engine's side
  // Commands and words are registered as they come and used a cycle later,
  // so nothing of the engine's reaches more than one LUT into our flops.
  // The valids are registered bare and matched with a copy of our own ready,
  // so that the readies' last LUT is the only logic they meet.
  logic        command_valid_seen, command_ready_seen, word_valid_seen, word_ready_seen;
  logic        command_taken, word_taken;
  logic [1:0]  taken_op, taken_slot;
  logic [17:0] taken_bucket;
  logic [31:0] taken_word;
  logic        taken_fill, taken_writeback, taken_clear;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      command_valid_seen <= 1'b0;
      command_ready_seen <= 1'b0;
      word_valid_seen    <= 1'b0;
      word_ready_seen    <= 1'b0;
    end else begin
      command_valid_seen <= cmd_valid;
      command_ready_seen <= cmd_ready;
      word_valid_seen    <= wb_valid;
      word_ready_seen    <= wb_ready;
    end
  end

  assign command_taken = command_valid_seen && command_ready_seen;
  assign word_taken    = word_valid_seen && word_ready_seen;

  always_ff @(posedge core_clk) begin
    taken_op        <= cmd_op;
    taken_fill      <= cmd_op == SDRAM_FILL;
    taken_writeback <= cmd_op == SDRAM_WRITEBACK;
    taken_clear     <= cmd_op == SDRAM_CLEAR;
    taken_slot      <= cmd_slot;
    taken_bucket    <= cmd_bucket;
    taken_word      <= wb_data;
  end

  // sdram side's state
  // An sdram soft reset is announced a few cycles ahead, and the readies
  // fall on the notice, before the sdram side is in reset.
  logic stop_seen;
  logic was_up;
  logic down_event;
  logic up;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      stop_seen <= 1'b0;
      was_up    <= 1'b0;
    end else begin
      stop_seen <= sdram_stop;
      was_up    <= core_up;
    end
  end

  // The up FIFO's block RAM output is registered once before any decision.
  logic        up_valid;
  logic [35:0] up_data;
  logic        up_fill_done;
  logic        up_clear_done;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      up_valid      <= 1'b0;
      up_fill_done  <= 1'b0;
      up_clear_done <= 1'b0;
    end else begin
      up_valid      <= up_rd_valid;
      up_fill_done  <= up_rd_valid && up_rd_data[35] && up_rd_data[1:0] == RSP_FILL_DONE;
      up_clear_done <= up_rd_valid && up_rd_data[35] && up_rd_data[1:0] == RSP_CLEAR_DONE;
    end
  end

  always_ff @(posedge core_clk)
    up_data <= up_rd_data;

  // core side
  logic        collecting, collecting_next;
  logic [6:0]  wb_remaining;
  logic        wb_last, wb_second_last, wb_more_next;
  logic [1:0]  fill_queue [FILL_QUEUE];
  logic [FILL_QUEUE:0] fill_level, fill_level_next;
  logic        fill_empty, fill_full_next;
  logic        clear_pending;
  logic        clear_replay, clear_replay_next;
  logic [1:0]  clear_slot;
  logic [17:0] clear_count;
  logic        flushing, flushing_next;
  logic        lost;
  logic        accept_writeback;
  logic        accept_clear;
  logic        accept_fill;
  logic        word_push;
  logic        replay_push;
  logic        take;
  logic        clear_merge;
  logic        fill_pop;

  assign down_event = was_up && !core_up;
  assign up         = core_up && !flushing && !stop_seen;
  assign take       = up_valid && core_up && !flushing;

  // A command that reaches us as the sdram side goes down, which only a
  // reset without notice allows, is lost with everything the sdram side
  // held: a fill is answered failed and a clear is sent again. One taken in
  // the cycle that sees the sdram side go down is emptied with the queue,
  // and one in the cycle after never enters it.
  assign lost             = down_event || flushing;
  assign accept_writeback = command_taken && taken_writeback;
  assign accept_clear     = command_taken && taken_clear;
  assign accept_fill      = command_taken && taken_fill;
  assign word_push        = word_taken && collecting;

  // A clear that comes while another is outstanding, as when the engine
  // sends its clear again after an sdram reset that we are already
  // replaying, is merged with it and answered by the one clear done.
  assign clear_merge = accept_clear && clear_pending;

  assign fill_empty = fill_level[0];
  assign fill_pop   = flushing ? !fill_empty : core_up && up_fill_done;

  // Queue of four entries in front of the down FIFO. It pops on a registered
  // copy of the FIFO's ready, which is a Gray decode and subtract, and the
  // copy keeps two places spare for its cycle of lag. The one push that can
  // meet a FIFO just gone into reset belongs to a command the sdram side has
  // lost anyway.
  logic [32:0] queue [4];
  logic [1:0]  queue_read, queue_write;
  logic [2:0]  queue_count, queue_count_next;
  logic        queue_any, queue_room;
  logic        queue_push;
  logic        queue_pop;
  logic [32:0] queue_data;
  logic        select_word;
  logic        select_replay;
  logic        down_room;

  // room while the level is below the depth less two, tested on its bits
  // rather than by a compare, which would add a second carry chain to the
  // FIFO's subtract
  always_ff @(posedge core_clk)
    down_room <= down_wr_ready && !down_wr_level[FIFO_DEPTH_LOG2] && !(&down_wr_level[FIFO_DEPTH_LOG2-1:1]);

  // The replay waits for sdram_ready, which is never high while flushing.
  assign replay_push = clear_replay && sdram_ready && !collecting && queue_room;

  // Only one of the three pushes can come in a cycle, because cmd_ready is
  // low while collecting or replaying and for a cycle after each command.
  // The data is therefore selected by two flops of its own, which keep the
  // wide select off the state flops.
  assign queue_push    = word_push || replay_push || (command_taken && !clear_merge && !flushing);
  assign queue_pop     = queue_any && down_room;
  assign down_wr_valid = queue_pop;
  assign down_wr_data  = queue[queue_read];

  // down FIFO: {1, 7'b0, single, op, slot, 2'b0, bucket} or {0, word}, where
  // single marks a command that covers one bucket, so the sequencer need not
  // test the bucket count on its side
  always_comb begin
    if (select_word)
      queue_data = {1'b0, taken_word};
    else if (select_replay)
      queue_data = {1'b1, 7'b0, clear_count == 18'd0, SDRAM_CLEAR, clear_slot, 2'b0, clear_count};
    else
      queue_data = {1'b1, 7'b0, !taken_clear || taken_bucket == 18'd0, taken_op, taken_slot, 2'b0,
                    taken_bucket};
  end

  always_ff @(posedge core_clk)
    if (queue_push)
      queue[queue_write] <= queue_data;

  // state after this cycle
  always_comb begin
    // words still here belong to commands the sdram side has lost
    queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);
    if (down_event) queue_count_next = '0;

    // A write-back cut by an sdram reset ends there. Its remaining words are
    // not taken, and the engine sends the write-back again once sdram_ready
    // is back.
    collecting_next = collecting;
    if (accept_writeback && !flushing)
      collecting_next = 1'b1;
    else if (word_push && wb_last)
      collecting_next = 1'b0;
    if (down_event)
      collecting_next = 1'b0;
    wb_more_next = collecting_next && (accept_writeback || (word_push ? !wb_second_last : !wb_last));

    // When the sdram side goes down it has lost everything it held, so the
    // fills still owed fail and the clear starts again.
    clear_replay_next = clear_replay && !replay_push;
    if ((down_event && clear_pending) || (lost && accept_clear)) clear_replay_next = 1'b1;

    // one-hot count of the fills in flight
    fill_level_next = fill_level;
    if (accept_fill && !fill_pop)
      fill_level_next = fill_level << 1;
    else if (fill_pop && !accept_fill)
      fill_level_next = fill_level >> 1;
    fill_full_next = fill_level_next[FILL_QUEUE];

    flushing_next = down_event || (flushing && !fill_level_next[0]);
  end

  // The readies are flops, decided from the state after this cycle and
  // never from the engine's valids. A command or word taken at this edge
  // reaches the state a cycle later, so a ready that was high counts it
  // beforehand, whether it came or not: cmd_ready is never high two cycles
  // in a row, and wb_ready leaves room for one more word. A command is taken
  // at most every other cycle, and words one a cycle.
  (* keep *) logic command_room;
  (* keep *) logic word_room;
  (* keep *) logic word_room_after_take;

  assign command_room = up && down_room && !collecting_next && !clear_replay_next &&
                        queue_count_next <= 3'd3 && !fill_full_next;
  assign word_room            = up && collecting_next && queue_count_next <= 3'd3;
  assign word_room_after_take = up && wb_more_next && queue_count_next <= 3'd2;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      cmd_ready   <= 1'b0;
      wb_ready    <= 1'b0;
      sdram_ready <= 1'b0;
    end else begin
      cmd_ready   <= command_room && !cmd_ready;
      wb_ready    <= wb_ready ? word_room_after_take : word_room;
      sdram_ready <= up;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      queue_read     <= '0;
      queue_write    <= '0;
      queue_count    <= '0;
      queue_any      <= 1'b0;
      queue_room     <= 1'b1;
      collecting     <= 1'b0;
      wb_remaining   <= '0;
      wb_last        <= 1'b0;
      wb_second_last <= 1'b0;
      clear_pending  <= 1'b0;
      clear_replay   <= 1'b0;
      fill_level     <= (FILL_QUEUE+1)'(1);
      flushing       <= 1'b0;
      select_word    <= 1'b0;
      select_replay  <= 1'b0;
      fill_valid     <= 1'b0;
      rsp_valid      <= 1'b0;
    end else begin
      if (queue_push) queue_write <= queue_write + 1'b1;
      if (queue_pop) queue_read <= queue_read + 1'b1;
      if (down_event) begin
        queue_read  <= '0;
        queue_write <= '0;
      end
      queue_count <= queue_count_next;
      queue_any   <= queue_count_next != '0;
      queue_room  <= queue_count_next <= 3'd3;

      if (accept_writeback) begin
        wb_remaining   <= 7'(BUCKET_WORDS);
        wb_last        <= BUCKET_WORDS == 1;
        wb_second_last <= BUCKET_WORDS == 2;
      end else if (word_push) begin
        wb_remaining   <= wb_remaining - 1'b1;
        wb_last        <= wb_remaining == 7'd2;
        wb_second_last <= wb_remaining == 7'd3;
      end

      if (accept_clear && !clear_pending)
        clear_pending <= 1'b1;
      else if (core_up && !flushing && up_clear_done)
        clear_pending <= 1'b0;

      collecting    <= collecting_next;
      clear_replay  <= clear_replay_next;
      fill_level    <= fill_level_next;
      flushing      <= flushing_next;
      select_word   <= collecting_next;
      select_replay <= clear_replay_next && !collecting_next;

      fill_valid <= take && !up_data[35];
      rsp_valid  <= (take && up_data[35]) || (flushing && !fill_empty);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept_clear && !clear_pending) begin
      clear_slot  <= taken_slot;
      clear_count <= taken_bucket;
    end

    // fills in flight, oldest first
    if (fill_pop)
      for (int i = 0; i < FILL_QUEUE - 1; i++) fill_queue[i] <= fill_queue[i+1];
    for (int i = 0; i < FILL_QUEUE; i++)
      if (accept_fill && (fill_pop ? fill_level[i+1] : fill_level[i])) fill_queue[i] <= taken_slot;

    fill_data <= up_data[31:0];
    fill_slot <= up_data[33:32];
    fill_last <= up_data[34];
    rsp_kind  <= flushing ? RSP_FILL_FAILED : up_data[1:0];
    rsp_slot  <= flushing ? fill_queue[0] : up_data[33:32];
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
