// SDRAM controller with the clocks and resets of the shell, against two SDRAM models: clear,
// write-backs and fills across banks and rows, a fill behind a write-back of its bucket, sdram soft
// resets during fills and write-backs, commands taken as the sdram side goes down without notice,
// write-backs held up behind a long clear, a core reset in a write-back, and a long idle spell
`timescale 1ns / 1fs
module sdram_ctrl_tb;

  import mildew_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 30) $display("FAIL %s", text);
    end
  endtask

  logic clk_25m = 1'b0;
  always #20 clk_25m = ~clk_25m;

  logic       core_clk, sdram_clk, sdram_clk_shifted, tx_eclk, tx_clk;
  logic       core_rst, sdram_rst, sdram_cold_rst, sdram_stop;
  logic [2:0] pll_lock;
  logic [3:0] soft_reset = '0;

  // With stop_unannounced set, the controller does not see the notice of an sdram soft reset, as
  // with a reset that comes without one.
  bit         stop_unannounced = 0;

  clock_reset clocks (
    .clk_25m(clk_25m), .core_clk(core_clk), .sdram_clk(sdram_clk), .sdram_clk_shifted(sdram_clk_shifted),
    .tx_eclk(tx_eclk), .tx_clk(tx_clk), .rx_clk(1'b0), .core_soft_reset(soft_reset), .rx_link_loss(1'b0),
    .core_link_loss(1'b0), .engine_rst(), .hash_rst(), .collector_rst(), .receiver_core_rst(),
    .registers_rst(), .framer_core_rst(), .sdram_core_rst(core_rst), .sdram_stop(sdram_stop),
    .sdram_rst(sdram_rst), .sdram_cold_rst(sdram_cold_rst), .framer_tx_rst(), .tx_phy_rst(),
    .receiver_rx_rst(), .receiver_rx_core_rst(), .core_pll_lock(pll_lock));

  logic        cmd_valid = 1'b0, cmd_ready;
  logic [1:0]  cmd_op = '0, cmd_slot = '0;
  logic [17:0] cmd_bucket = '0;
  logic        wb_valid = 1'b0, wb_ready;
  logic [31:0] wb_data = '0;
  logic        fill_valid, fill_last;
  logic [31:0] fill_data;
  logic [1:0]  fill_slot;
  logic        rsp_valid;
  logic [1:0]  rsp_kind, rsp_slot;
  logic        sdram_ready;

  wire  [1:0]  sdram_clk_pin;
  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_ctrl controller (
    .core_clk(core_clk), .core_rst(core_rst), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .cmd_op(cmd_op), .cmd_slot(cmd_slot), .cmd_bucket(cmd_bucket), .wb_valid(wb_valid),
    .wb_ready(wb_ready), .wb_data(wb_data), .fill_valid(fill_valid), .fill_data(fill_data),
    .fill_slot(fill_slot), .fill_last(fill_last), .rsp_valid(rsp_valid), .rsp_kind(rsp_kind),
    .rsp_slot(rsp_slot), .sdram_ready(sdram_ready), .sdram_stop(sdram_stop && !stop_unannounced),
    .sdram_clk(sdram_clk),
    .sdram_clk_shifted(sdram_clk_shifted), .sdram_rst(sdram_rst), .sdram_cold_rst(sdram_cold_rst),
    .sdram_clk_pin(sdram_clk_pin), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
    .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

  sdram_board board (
    .fpga_clk(sdram_clk_pin), .fpga_cke(sdram_cke), .fpga_cs_n(sdram_cs_n), .fpga_ras_n(sdram_ras_n),
    .fpga_cas_n(sdram_cas_n), .fpga_we_n(sdram_we_n), .fpga_ba(sdram_ba), .fpga_a(sdram_a),
    .fpga_dqm(sdram_dqm), .dq(sdram_dq));


  // what each bucket should hold
  logic [31:0] image [int unsigned];

  function automatic logic [31:0] expected_word(input int bucket, input int word);
    int unsigned key;
    key = 32'(bucket) * 128 + 32'(word);
    return image.exists(key) ? image[key] : 32'h0;
  endfunction

  // responses and fill words, in arrival order
  typedef struct {
    logic [1:0] kind;
    logic [1:0] slot;
  } response_t;

  response_t   responses [$];
  logic [31:0] fill_words [$];
  logic [1:0]  fill_slots [$];
  int          fill_lasts = 0;

  always @(posedge core_clk) if (!core_rst) begin
    if (rsp_valid) begin
      response_t response;
      response.kind = rsp_kind;
      response.slot = rsp_slot;
      responses.push_back(response);
    end
    if (fill_valid) begin
      fill_words.push_back(fill_data);
      fill_slots.push_back(fill_slot);
      if (fill_last) fill_lasts++;
    end
  end

  // no ready is high while the controller's core side is in reset, nor, after an announced sdram
  // reset, while its sdram side is
  int ready_in_reset = 0;

  always @(posedge core_clk) begin
    if (core_rst && (cmd_ready !== 1'b0 || wb_ready !== 1'b0 || sdram_ready !== 1'b0)) begin
      ready_in_reset++;
      if (ready_in_reset <= 5) $display("  %.1f ns: a ready high during a core reset", $realtime);
    end
    if (sdram_rst && !stop_unannounced && (cmd_ready === 1'b1 || wb_ready === 1'b1 || sdram_ready === 1'b1)) begin
      ready_in_reset++;
      if (ready_in_reset <= 5) $display("  %.1f ns: a ready high during an announced sdram reset", $realtime);
    end
  end

  // The ready flops must follow the controller's state exactly: high whenever the buffers have
  // room for a transfer in the next cycle and the state allows one, and low otherwise. A command
  // or word taken at an edge is in the controller's input register for a cycle, and a ready that
  // was high counts it beforehand: cmd_ready is never high two cycles in a row, and wb_ready, after
  // a cycle high, needs room for two words.
  int ready_mismatches = 0;
  int word_stalls = 0;
  int command_stalls = 0;
  logic down_room_before = 1'b0;

  always @(posedge core_clk) begin
    logic command_room, word_room;
    command_room = !core_rst && controller.sdram_ready && down_room_before && !controller.command_ready_seen &&
                   !controller.collecting && !controller.clear_replay && controller.queue_count <= 3'd3 &&
                   !controller.fill_level[4];
    word_room    = !core_rst && controller.sdram_ready && controller.collecting &&
                   (controller.word_ready_seen ? !controller.wb_last && controller.queue_count <= 3'd2
                                               : controller.queue_count <= 3'd3);
    if (cmd_ready !== command_room || wb_ready !== word_room) begin
      ready_mismatches++;
      if (ready_mismatches <= 5)
        $display("  %.1f ns: cmd_ready %b wb_ready %b, state allows %b %b", $realtime, cmd_ready, wb_ready,
                 command_room, word_room);
    end
    if (!core_rst && controller.collecting && controller.queue_count >= 3'd3 && !wb_ready) word_stalls++;
    if (!core_rst && controller.sdram_ready && controller.fill_level[4] && !cmd_ready) command_stalls++;
    down_room_before = controller.down_room;
  end

  task automatic command(input logic [1:0] op, input logic [1:0] slot, input int bucket);
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_slot = slot;
    cmd_bucket = 18'(bucket);
    do @(posedge core_clk); while (cmd_ready !== 1'b1);
    #1 cmd_valid = 1'b0;
  endtask

  // Words of a write-back that is not carried out stay out of the image. With stop set, the
  // words stop when sdram_ready falls, as the engine's do.
  task automatic write_words(input int bucket, input int seed, input int words, input bit gaps,
                             input bit record, input bit stop = 1'b0);
    for (int word = 0; word < words; word++) begin
      logic [31:0] value;
      bit taken;
      value = {16'(seed), 8'(bucket), 8'(word)} ^ 32'($urandom);
      if (record) image[32'(bucket) * 128 + 32'(word)] = value;
      @(negedge core_clk);
      if (gaps) while ($urandom_range(3) == 0) @(negedge core_clk);
      if (stop && sdram_ready !== 1'b1) return;
      wb_valid = 1'b1;
      wb_data = value;
      do @(posedge core_clk);
      while (wb_ready !== 1'b1 && core_rst !== 1'b1 && !(stop && sdram_ready !== 1'b1));
      taken = wb_ready === 1'b1 && core_rst !== 1'b1;
      #1 wb_valid = 1'b0;
      if (!taken) return;
    end
  endtask

  task automatic write_back(input logic [1:0] slot, input int bucket, input int seed, input bit gaps = 1'b0);
    command(SDRAM_WRITEBACK, slot, bucket);
    write_words(bucket, seed, BUCKET_WORDS, gaps, 1'b1);
  endtask

  task automatic sdram_soft_reset();
    @(negedge core_clk) soft_reset = 4'b0100;
    @(negedge core_clk) soft_reset = 4'b0000;
  endtask

  task automatic wait_sdram_cycle(input realtime limit_ns);
    realtime start;
    start = $realtime;
    wait (sdram_ready === 1'b0 || $realtime - start > limit_ns);
    wait (sdram_ready === 1'b1);
  endtask

  // Present a command in the last two cycles before the controller sees the sdram side go down
  // (its ready synchronizer's first flop already low). cmd_ready, high at most every other cycle,
  // takes it in one of them, while the sdram side is already in reset.
  task automatic command_as_sdram_goes_down(input logic [1:0] op, input logic [1:0] slot, input int bucket,
                                            input string what);
    bit taken;
    sdram_soft_reset();
    do @(negedge core_clk); while (!(controller.core_up && !controller.ready_sync.sync_stage[0]));
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_slot = slot;
    cmd_bucket = 18'(bucket);
    taken = 0;
    repeat (2) begin
      @(posedge core_clk);
      if (cmd_ready === 1'b1) taken = 1;
      #1 if (taken) cmd_valid = 1'b0;
    end
    cmd_valid = 1'b0;
    check(taken, $sformatf("%s: taken as the sdram side goes down", what));
  endtask

  task automatic wait_responses(input int count, input real limit_ns);
    realtime start;
    start = $realtime;
    while (responses.size() < count && $realtime - start < limit_ns) @(posedge core_clk);
    check(responses.size() >= count, $sformatf("%0d of %0d responses within %.0f ns", responses.size(),
                                               count, limit_ns));
  endtask

  task automatic expect_response(input logic [1:0] kind, input logic [1:0] slot, input string what);
    response_t response;
    if (responses.size() == 0) begin
      check(0, $sformatf("%s: no response", what));
      return;
    end
    response = responses.pop_front();
    check(response.kind == kind && response.slot == slot,
          $sformatf("%s: response %0d slot %0d, want %0d slot %0d", what, response.kind, response.slot, kind, slot));
  endtask

  task automatic expect_fill(input int bucket, input logic [1:0] slot, input string what);
    int wrong;
    wrong = 0;
    if (fill_words.size() < BUCKET_WORDS) begin
      check(0, $sformatf("%s: %0d fill words", what, fill_words.size()));
      fill_words.delete();
      fill_slots.delete();
      return;
    end
    for (int word = 0; word < BUCKET_WORDS; word++) begin
      logic [31:0] value;
      logic [1:0] tag;
      value = fill_words.pop_front();
      tag = fill_slots.pop_front();
      if (value !== expected_word(bucket, word) || tag !== slot) begin
        if (wrong == 0)
          $display("  %s: word %0d is %08x slot %0d, want %08x slot %0d", what, word, value, tag,
                   expected_word(bucket, word), slot);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d wrong fill words", what, wrong));
  endtask

  int buckets [] = '{0, 1, 7, 8, 31, 32, 5000, 'h15555, 'h2AAAA, 'h3FFFF, 'h3FFFE, 'h20000};

  initial begin
    realtime start;
    wait (core_rst === 1'b0);
    start = $realtime;
    wait (sdram_ready === 1'b1);
    check(1, $sformatf("sdram_ready after %.1f us", ($realtime - start) / 1000.0));

    // clear: earlier data is gone
    for (int word = 0; word < BUCKET_WORDS; word++) begin
      board.sdram_low.poke(0, 0, 128 + word, 16'hDEAD);
      board.sdram_high.poke(0, 0, 128 + word, 16'hBEEF);
    end
    command(SDRAM_CLEAR, 2'd0, 63);
    wait_responses(1, 2_000_000.0);
    expect_response(RSP_CLEAR_DONE, 2'd0, "clear");
    command(SDRAM_FILL, 2'd3, 1);
    wait_responses(1, 100_000.0);
    expect_response(RSP_FILL_DONE, 2'd3, "fill of a cleared bucket");
    expect_fill(1, 2'd3, "fill of a cleared bucket");
    check(fill_lasts == 1, $sformatf("fill_last seen %0d times for one fill", fill_lasts));

    // write-backs across banks and rows, then fills in another order
    foreach (buckets[n]) write_back(2'(n), buckets[n], n);
    wait_responses(buckets.size(), 200_000.0);
    foreach (buckets[n]) expect_response(RSP_WB_DONE, 2'(n), $sformatf("write-back of bucket %0x", buckets[n]));
    for (int n = buckets.size() - 1; n >= 0; n--) command(SDRAM_FILL, 2'(n + 1), buckets[n]);
    wait_responses(buckets.size(), 200_000.0);
    for (int n = buckets.size() - 1; n >= 0; n--) begin
      expect_response(RSP_FILL_DONE, 2'(n + 1), $sformatf("fill of bucket %0x", buckets[n]));
      expect_fill(buckets[n], 2'(n + 1), $sformatf("fill of bucket %0x", buckets[n]));
    end

    // a fill right behind a write-back of its bucket reads the new data
    write_back(2'd2, 'h15555, 99);
    command(SDRAM_FILL, 2'd1, 'h15555);
    wait_responses(2, 100_000.0);
    expect_response(RSP_WB_DONE, 2'd2, "write-back before a fill");
    expect_response(RSP_FILL_DONE, 2'd1, "fill after a write-back");
    expect_fill('h15555, 2'd1, "fill after a write-back");

    // an sdram soft reset during fills: every fill gets one response, done or failed
    for (int n = 0; n < 4; n++) command(SDRAM_FILL, 2'(n), buckets[n + 4]);
    wait (fill_words.size() > 10);
    @(negedge core_clk) soft_reset = 4'b0100;
    @(negedge core_clk) soft_reset = 4'b0000;
    wait_responses(4, 300_000.0);
    begin
      int done_count, failed_count;
      done_count = 0;
      failed_count = 0;
      for (int n = 0; n < 4; n++) begin
        response_t response;
        if (responses.size() == 0) break;
        response = responses.pop_front();
        check(response.slot == 2'(n), $sformatf("response %0d after the reset is for slot %0d", n, response.slot));
        if (response.kind == RSP_FILL_DONE) done_count++;
        else if (response.kind == RSP_FILL_FAILED) failed_count++;
        else check(0, $sformatf("response kind %0d to a fill", response.kind));
      end
      check(done_count + failed_count == 4 && failed_count > 0,
            $sformatf("fills across the reset: %0d done, %0d failed", done_count, failed_count));
    end
    fill_words.delete();
    fill_slots.delete();
    start = $realtime;
    wait (sdram_ready === 1'b0 || $realtime - start > 50_000.0);
    wait (sdram_ready === 1'b1);
    check(1, "sdram_ready back after the soft reset");

    // the index survives the reset and a long idle spell
    #300_000;
    foreach (buckets[n]) begin
      command(SDRAM_FILL, 2'(n), buckets[n]);
      wait_responses(1, 100_000.0);
      expect_response(RSP_FILL_DONE, 2'(n), $sformatf("fill of bucket %0x after the reset", buckets[n]));
      expect_fill(buckets[n], 2'(n), $sformatf("fill of bucket %0x after the reset", buckets[n]));
    end

    // An sdram reset cuts a write-back. A word offered all through the reset is not taken while
    // sdram_ready is low, the write-back gets no response, and sent again it lands whole.
    command(SDRAM_WRITEBACK, 2'd1, 'h2AAAA);
    write_words('h2AAAA, 7, 30, 1'b1, 1'b0);
    sdram_soft_reset();
    @(negedge core_clk);
    wb_valid = 1'b1;
    wb_data = 32'h5EED_0001;
    begin
      int offered, taken;
      offered = 0;
      taken = 0;
      while (sdram_ready !== 1'b0) @(posedge core_clk);
      while (sdram_ready !== 1'b1) begin
        @(posedge core_clk);
        offered++;
        if (wb_ready === 1'b1) taken++;
      end
      #1 wb_valid = 1'b0;
      check(taken == 0 && offered > 100, $sformatf("a word offered through an sdram reset: taken %0d times in %0d cycles",
                                                   taken, offered));
    end
    #20_000;
    check(responses.size() == 0, $sformatf("%0d responses to a write-back cut by an sdram reset", responses.size()));
    responses.delete();
    write_back(2'd1, 'h2AAAA, 8);
    command(SDRAM_FILL, 2'd2, 'h2AAAA);
    wait_responses(2, 100_000.0);
    expect_response(RSP_WB_DONE, 2'd1, "write-back sent again after an sdram reset");
    expect_response(RSP_FILL_DONE, 2'd2, "fill after the write-back sent again");
    expect_fill('h2AAAA, 2'd2, "fill after the write-back sent again");

    // the same with words that stop as sdram_ready falls: the write-back can be sent again
    command(SDRAM_WRITEBACK, 2'd3, 'h2AAAA);
    fork
      write_words('h2AAAA, 12, BUCKET_WORDS, 1'b1, 1'b0, 1'b1);
      begin
        repeat (40) @(posedge core_clk);
        sdram_soft_reset();
      end
    join
    wait_sdram_cycle(50_000.0);
    #20_000;
    check(responses.size() == 0, $sformatf("%0d responses to a write-back whose words stopped", responses.size()));
    responses.delete();
    write_back(2'd3, 'h2AAAA, 13);
    command(SDRAM_FILL, 2'd0, 'h2AAAA);
    wait_responses(2, 100_000.0);
    expect_response(RSP_WB_DONE, 2'd3, "write-back sent again after its words stopped");
    expect_response(RSP_FILL_DONE, 2'd0, "fill after the write-back sent again");
    expect_fill('h2AAAA, 2'd0, "fill after the write-back sent again");

    // Commands taken in the cycle in which the sdram side goes down, which only a reset without
    // notice allows: the fill fails, the write-back's words are dropped, and the clear runs once
    // the SDRAM is ready again.
    stop_unannounced = 1;
    command_as_sdram_goes_down(SDRAM_FILL, 2'd3, 'h3FFFF, "fill");
    wait_responses(1, 50_000.0);
    check(sdram_ready === 1'b0, "fill failed before sdram_ready rises");
    expect_response(RSP_FILL_FAILED, 2'd3, "fill taken as the sdram side goes down");
    check(fill_words.size() == 0, $sformatf("%0d words of a failed fill", fill_words.size()));
    wait (sdram_ready === 1'b1);

    command_as_sdram_goes_down(SDRAM_WRITEBACK, 2'd0, 'h3FFFE, "write-back");
    write_words('h3FFFE, 9, BUCKET_WORDS, 1'b0, 1'b0, 1'b1);
    wait (sdram_ready === 1'b1);
    #20_000;
    check(responses.size() == 0, $sformatf("%0d responses to a write-back taken as the sdram side goes down",
                                           responses.size()));
    responses.delete();
    command(SDRAM_FILL, 2'd0, 'h3FFFE);
    wait_responses(1, 100_000.0);
    expect_response(RSP_FILL_DONE, 2'd0, "fill of a bucket whose write-back was dropped");
    expect_fill('h3FFFE, 2'd0, "fill of a bucket whose write-back was dropped");

    write_back(2'd2, 0, 10);
    wait_responses(1, 100_000.0);
    expect_response(RSP_WB_DONE, 2'd2, "write-back of bucket 0");
    command_as_sdram_goes_down(SDRAM_CLEAR, 2'd1, 0, "clear");
    wait (sdram_ready === 1'b1);
    wait_responses(1, 100_000.0);
    expect_response(RSP_CLEAR_DONE, 2'd1, "clear taken as the sdram side goes down");
    for (int word = 0; word < BUCKET_WORDS; word++) image.delete(word);
    #20_000;
    check(responses.size() == 0, $sformatf("%0d responses after one clear", responses.size()));
    command(SDRAM_FILL, 2'd1, 0);
    wait_responses(1, 100_000.0);
    expect_response(RSP_FILL_DONE, 2'd1, "fill of the bucket cleared after the reset");
    expect_fill(0, 2'd1, "fill of the bucket cleared after the reset");
    stop_unannounced = 0;

    // back-pressure: write-backs behind a clear of 64 buckets fill the down FIFO and the buffer
    // in front of it, and a fifth fill waits for the first of four to finish
    command(SDRAM_CLEAR, 2'd0, 63);
    for (int key = 0; key < 64 * 128; key++) image.delete(key);
    for (int n = 0; n < 9; n++) write_back(2'(n), 100 + n * 9, 20 + n, 1'b1);
    for (int n = 0; n < 5; n++) command(SDRAM_FILL, 2'(n), 100 + n * 9);
    wait_responses(15, 2_000_000.0);
    expect_response(RSP_CLEAR_DONE, 2'd0, "clear ahead of the write-backs");
    for (int n = 0; n < 9; n++) expect_response(RSP_WB_DONE, 2'(n), $sformatf("write-back %0d behind the clear", n));
    for (int n = 0; n < 5; n++) begin
      expect_response(RSP_FILL_DONE, 2'(n), $sformatf("fill %0d behind the write-backs", n));
      expect_fill(100 + n * 9, 2'(n), $sformatf("fill %0d behind the write-backs", n));
    end
    check(word_stalls > 0, "write-back words held with the buffer full");
    check(command_stalls > 0, "a fifth fill held");

    // a core reset in a write-back: nothing of the old core side comes back, and a command
    // presented from the first cycle after the reset is taken
    command(SDRAM_FILL, 2'd3, 7);
    command(SDRAM_WRITEBACK, 2'd2, 'h15555);
    fork
      write_words('h15555, 11, 40, 1'b1, 1'b0);
      begin
        #150;
        @(negedge core_clk) soft_reset = 4'b1000;
        @(negedge core_clk) soft_reset = 4'b0000;
      end
    join
    wait (core_rst === 1'b1);
    wb_valid = 1'b0;
    responses.delete();
    fill_words.delete();
    fill_slots.delete();
    image.delete(32'('h15555) * 128);
    for (int word = 0; word < BUCKET_WORDS; word++) image.delete(32'('h15555) * 128 + 32'(word));
    cmd_valid = 1'b1;
    cmd_op = SDRAM_FILL;
    cmd_slot = 2'd0;
    cmd_bucket = 18'(100);
    wait (core_rst === 1'b0);
    do @(posedge core_clk); while (cmd_ready !== 1'b1);
    #1 cmd_valid = 1'b0;
    wait_responses(1, 100_000.0);
    expect_response(RSP_FILL_DONE, 2'd0, "fill presented as the core reset ends");
    expect_fill(100, 2'd0, "fill presented as the core reset ends");
    #20_000;
    check(responses.size() == 0 && fill_words.size() == 0,
          $sformatf("%0d responses and %0d words after a core reset", responses.size(), fill_words.size()));

    check(ready_in_reset == 0, $sformatf("a ready high in reset in %0d cycles", ready_in_reset));
    check(ready_mismatches == 0, $sformatf("cmd_ready and wb_ready differ from the state in %0d cycles",
                                           ready_mismatches));
    check(tb_log::errors == 0, $sformatf("%0d errors from the SDRAM models", tb_log::errors));
    check(board.sdram_low.commands == board.sdram_high.commands && board.sdram_low.command_digest == board.sdram_high.command_digest,
          "both SDRAMs saw the same commands");
    $display("sdram_ctrl: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #8_000_000;
    $display("FAIL time limit");
    $display("sdram_ctrl: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
