// Collector behind the descriptor FIFO through link epoch steps, up to 256 and more in a row
`timescale 1ns / 1ps
module collector_steps_tb;

  import mildew_pkg::*;
  import link_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %s", text);
    end
  endtask

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst = 1'b1;
  logic rx_core_rst = 1'b1;
  always #5.555 core_clk = ~core_clk;
  always #3.333 rx_clk = ~rx_clk;

  logic [7:0] epoch = '0;

  // descriptor FIFO, as in the receiver
  logic        wr_valid = 1'b0, wr_ready;
  descriptor_t wr_data = '0;
  logic        desc_valid, desc_ready;
  descriptor_t desc_data;
  logic [5:0]  wr_level;
  logic [6:0]  desc_count;

  cdc_fifo #(.WIDTH(DESCRIPTOR_BITS), .DEPTH_LOG2(5)) fifo (
    .wr_clk(rx_clk), .wr_rst(rx_core_rst), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
    .rd_clk(core_clk), .rd_rst(rst), .rd_valid(desc_valid), .rd_ready(desc_ready), .rd_data(desc_data),
    .wr_level(wr_level), .rd_level(desc_count));

  logic [LANES-1:0]        start_valid, start_ready = '0, start_buffer, start_pass;
  logic [LANES-1:0]        digest_grant, digest_grant_buffer;
  logic [LANES-1:0]        digest_beat_valid = '0;
  logic [LANES-1:0][31:0]  digest_beat = '0;
  logic                    drop_valid, drop_buffer;
  logic [2:0]              drop_lane;
  logic                    req_valid, req_ready = 1'b0, req_fp_valid, req_resync, req_stale;
  logic [1:0]              req_kind;
  logic [3:0]              req_reason;
  logic [31:0]             req_seq, next_seq;
  logic [10:0]             req_count;
  logic [47:0]             req_block;
  logic [15:0]             req_tenant;
  logic [7:0]              req_epoch;
  logic [255:0]            req_fp;
  logic                    frame_accepted, lost_event, resync_event;

  collector dut (
    .clk(core_clk), .rst(rst), .epoch(epoch), .desc_valid(desc_valid), .desc_ready(desc_ready),
    .desc_data(desc_data), .desc_count(desc_count), .start_valid(start_valid), .start_ready(start_ready),
    .start_buffer(start_buffer), .start_pass(start_pass), .digest_grant(digest_grant),
    .digest_grant_buffer(digest_grant_buffer), .digest_beat_valid(digest_beat_valid),
    .digest_beat(digest_beat), .drop_valid(drop_valid), .drop_lane(drop_lane),
    .drop_buffer(drop_buffer), .req_valid(req_valid), .req_ready(req_ready), .req_kind(req_kind),
    .req_reason(req_reason), .req_seq(req_seq), .req_count(req_count), .req_block(req_block),
    .req_tenant(req_tenant), .req_epoch(req_epoch), .req_fp(req_fp), .req_fp_valid(req_fp_valid),
    .req_resync(req_resync), .req_stale(req_stale), .next_seq(next_seq), .frame_accepted(frame_accepted),
    .lost_event(lost_event), .resync_event(resync_event));

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // lanes, each finishing its chunks in start order after a random time
  int     lane_buffer [LANES][$];
  longint lane_done [LANES][$];
  bit     granted [LANES];
  int     beat [LANES];
  int     hash_limit = 300;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    always @(posedge core_clk) begin
      if (rst) begin
        start_ready[lane] <= 1'b0;
        digest_beat_valid[lane] <= 1'b0;
        granted[lane] = 0;
        beat[lane] = 0;
      end else begin
        start_ready[lane] <= lane_buffer[lane].size() < 2;
        if (start_valid[lane] && start_ready[lane]) begin
          lane_buffer[lane].push_back(int'(start_buffer[lane]));
          lane_done[lane].push_back(cycle + 20 + longint'($urandom % hash_limit));
        end
        if (digest_grant[lane]) begin
          granted[lane] = 1;
          beat[lane] = 0;
        end
        digest_beat_valid[lane] <= 1'b0;
        if (granted[lane] && lane_buffer[lane].size() != 0 && cycle >= lane_done[lane][0]) begin
          digest_beat[lane] <= beat[lane] == 0 ? {28'd0, 1'(lane_buffer[lane][0]), 3'(lane)} : 32'(beat[lane]);
          digest_beat_valid[lane] <= 1'b1;
          beat[lane]++;
          if (beat[lane] == 9) begin
            granted[lane] = 0;
            void'(lane_buffer[lane].pop_front());
            void'(lane_done[lane].pop_front());
          end
        end
      end
    end
  end

  // link losses
  // The rx side writes no descriptor while rx_quiet is set, as in an rx reset, and the epoch
  // steps a few rx cycles after the last write.
  bit rx_quiet = 1'b0;
  int increments = 0;

  // descriptors written, by number
  typedef struct {
    int          steps;
    logic [1:0]  kind;
    logic [3:0]  reason;
    logic [7:0]  epoch;
  } written_t;

  written_t written [int];
  bit       answered [int];
  int       frames_written = 0;
  int       frames_answered = 0;
  int       marked_requests = 0;
  int       link_requests = 0;
  int       wrapped_requests = 0;

  bit          writer_on = 1'b0;
  int          write_percent = 50;
  bit          have = 1'b0;
  descriptor_t pending = '0;
  int          seq_next = 1000;

  always @(posedge rx_clk) begin
    if (wr_valid && wr_ready) begin
      if (wr_data.kind != DESC_MARK) begin
        written[int'(wr_data.seq)] = '{increments, wr_data.kind, wr_data.reason, wr_data.epoch};
        frames_written++;
      end
      have = 1'b0;
    end
    if (have && rx_quiet)
      have = 1'b0;
    if (!have && !rx_quiet && writer_on && int'($urandom % 100) < write_percent) begin
      int choice;
      choice = int'($urandom % 100);
      pending        = '0;
      pending.epoch  = epoch;
      pending.lane   = 3'(seq_next % LANES);
      pending.buffer = 1'((seq_next / LANES) % 2);
      pending.block  = 48'(seq_next);
      if (choice < 80) pending.kind = DESC_WRITE;
      else if (choice < 85) pending.kind = DESC_RELEASE;
      else if (choice < 95) begin
        pending.kind   = DESC_DROP;
        pending.reason = REASON_CRC;
      end else begin
        pending.kind = DESC_MARK;
        seq_next += int'($urandom % 3);
      end
      pending.seq = 32'(seq_next);
      if (pending.kind != DESC_MARK) seq_next++;
      have = 1'b1;
    end
    wr_valid <= have;
    wr_data  <= pending;
  end

  // engine
  // Each request is checked against the steps that came after its descriptor was written.
  bit     engine_on = 1'b0;
  int     steps_done = 0;
  logic [7:0] epoch_prev = '0;

  always @(posedge core_clk) begin
    bit step_now;
    step_now = epoch != epoch_prev;
    if (rst) req_ready <= 1'b0;
    else begin
      if (req_valid && req_ready && req_kind != REQ_GAP) begin
        int seq;
        bit link;
        seq  = int'(req_seq);
        link = req_kind == REQ_IMMEDIATE && req_reason == REASON_LINK;
        if (!written.exists(seq)) check(0, $sformatf("request %0d for no descriptor written", seq));
        else if (answered.exists(seq)) check(0, $sformatf("request %0d twice", seq));
        else begin
          written_t entry;
          entry = written[seq];
          answered[seq] = 1;
          frames_answered++;
          if (req_stale) marked_requests++;
          if (link) link_requests++;
          if (steps_done > entry.steps) begin
            if (req_epoch == epoch) wrapped_requests++;
            check(req_stale || link,
                  $sformatf("request %0d written before step %0d taken at cycle %0d after %0d steps, unmarked (kind %0d reason %0d epoch %0d, now %0d)",
                            seq, entry.steps + 1, cycle, steps_done, req_kind, req_reason, req_epoch, epoch));
          end else if (step_now) begin
            check(req_stale || link || req_epoch != epoch,
                  $sformatf("request %0d taken in the cycle of step %0d with the new epoch", seq, steps_done + 1));
          end else begin
            check(!req_stale && !link && req_epoch == entry.epoch && req_epoch == epoch,
                  $sformatf("request %0d of the current epoch (no step since its write) marked %0d kind %0d reason %0d epoch %0d, now %0d",
                            seq, req_stale, req_kind, req_reason, req_epoch, epoch));
            if (entry.kind == DESC_DROP)
              check(req_kind == REQ_IMMEDIATE && req_reason == entry.reason, $sformatf("drop %0d kind %0d reason %0d", seq, req_kind, req_reason));
            else
              check(req_kind == (entry.kind == DESC_WRITE ? REQ_WRITE : REQ_RELEASE) && req_fp_valid,
                    $sformatf("frame %0d kind %0d fp_valid %0d", seq, req_kind, req_fp_valid));
          end
        end
      end
      req_ready <= engine_on && ($urandom % 4 != 0);
    end
    if (step_now) steps_done++;
    epoch_prev = epoch;
  end

  // One link loss. The last descriptor may be written up to lead rx cycles before the step, so
  // that with a small lead its write pointer is still in the synchronizer. The count moves just
  // after the edge, so that a write on an rx edge that meets the core edge counts as before it.
  task automatic link_loss(input int lead, input int quiet_cycles);
    @(negedge core_clk);
    rx_quiet = 1'b1;
    repeat (lead) @(posedge rx_clk);
    @(posedge core_clk);
    epoch <= epoch + 1'b1;
    #0.1 increments++;
    repeat (quiet_cycles) @(posedge core_clk);
    #0.1 rx_quiet = 1'b0;
  endtask

  task automatic run_for(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    int fill_wait;
    repeat (8) @(posedge core_clk);
    #0.1 rx_core_rst = 1'b0;
    @(negedge core_clk) rst = 1'b0;
    repeat (40) @(posedge core_clk);

    // traffic with now and then a loss
    writer_on = 1'b1;
    engine_on = 1'b1;
    for (int n = 0; n < 40; n++) begin
      run_for(50 + int'($urandom % 400));
      link_loss(int'($urandom % 4), 4 + int'($urandom % 60));
    end
    run_for(2000);
    $display("collector steps: phase 1 done at %0d, %0d steps, %0d requests", cycle, increments, frames_answered);

    // everything in front of the engine full, then 256 losses and 44 more
    for (int round = 0; round < 2; round++) begin
      engine_on = 1'b0;
      write_percent = 100;
      hash_limit = 40;
      fill_wait = 0;
      while (desc_count < 7'd30 && fill_wait < 20000) begin
        @(posedge core_clk);
        fill_wait++;
      end
      check(desc_count >= 7'd30, $sformatf("descriptor FIFO holds only %0d before the losses", desc_count));
      run_for(200);
      for (int n = 0; n < (round == 0 ? 256 : 300); n++) link_loss(int'($urandom % 4), 4 + int'($urandom % 8));
      run_for(100);
      engine_on = 1'b1;
      write_percent = 50;
      hash_limit = 300;
      run_for(8000);
      $display("collector steps: wrap round %0d done at %0d, %0d steps, %0d requests", round, cycle, increments,
               frames_answered);
    end

    // random stalls, losses at random offsets, two losses close together
    for (int n = 0; n < 400; n++) begin
      engine_on = ($urandom % 3) != 0;
      write_percent = 20 + int'($urandom % 80);
      run_for(int'($urandom % 300));
      if ($urandom % 4 == 0) begin
        link_loss(int'($urandom % 4), 4);
        link_loss(int'($urandom % 4), 4 + int'($urandom % 20));
      end else
        link_loss(int'($urandom % 4), 4 + int'($urandom % 200));
    end

    // dense losses with short chunks, so that steps meet loads, pops and transfers of fresh requests
    engine_on = 1'b1;
    write_percent = 3;
    hash_limit = 10;
    for (int n = 0; n < 3000; n++) begin
      run_for(6 + int'($urandom % 150));
      link_loss(int'($urandom % 4), 1 + int'($urandom % 4));
    end
    hash_limit = 300;

    // drain
    engine_on = 1'b1;
    run_for(100);
    writer_on = 1'b0;
    run_for(20000);
    check(frames_answered == frames_written,
          $sformatf("%0d frames written, %0d requests for them", frames_written, frames_answered));
    check(wrapped_requests != 0, "no marked request came with the epoch back at its descriptor's value");
    $display("collector steps: %0d steps, %0d frames, %0d marked, %0d immediate link, %0d with the epoch come round",
             increments, frames_answered, marked_requests, link_requests, wrapped_requests);
    $display("collector steps: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (3000000) @(posedge core_clk);
    $display("FAIL time limit");
    $display("collector steps: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
