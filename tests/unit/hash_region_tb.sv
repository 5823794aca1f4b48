// Hash region against hashlib: eight lanes, each with a double-buffered staging RAM model,
// digest grants held back at random, grants that name the wrong buffer, and pass-through starts
// for release frames.
`timescale 1ns / 1ps
module hash_region_tb;

  import mildew_pkg::*;

  parameter int PAYLOAD_BYTES = 256;
  // staging read latency in core cycles: the block RAM's read latch and its output register
  parameter int READ_STAGES = 2;
  localparam int MAX_WORDS = 512;
  localparam int CHUNKS = 64;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %s", text);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  logic [LANES-1:0]        start_valid = '0, start_ready, start_buffer = '0, start_pass = '0;
  logic [LANES-1:0][9:0]   rd_addr;
  logic [LANES-1:0][63:0]  rd_data;
  logic [LANES-1:0]        free_valid, free_buffer;
  logic [LANES-1:0]        digest_grant = '0, digest_grant_buffer = '0, digest_beat_valid;
  logic [LANES-1:0][31:0]  digest_beat;
  logic [LANES-1:0]        digest_valid;

  hash_region #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) dut (
    .clk(clk), .rst(rst), .start_valid(start_valid), .start_ready(start_ready),
    .start_buffer(start_buffer), .start_pass(start_pass), .rd_addr(rd_addr), .rd_data(rd_data),
    .free_valid(free_valid), .free_buffer(free_buffer), .digest_grant(digest_grant),
    .digest_grant_buffer(digest_grant_buffer), .digest_beat_valid(digest_beat_valid),
    .digest_beat(digest_beat));

  // The lane's own digest flag is watched only to count digests that had to wait.
  for (genvar lane = 0; lane < LANES; lane++) begin : taps
    assign digest_valid[lane] = dut.g_lane[lane].digest_valid;
  end

  // chunks from the vector file
  logic [63:0]  chunk_words [CHUNKS][MAX_WORDS];
  int           chunk_length [CHUNKS];
  bit           chunk_pass [CHUNKS];
  logic [255:0] chunk_digest [CHUNKS];
  int           chunk_count = 0;

  // staging RAM per lane: 1,024 x 64, bit 9 the buffer
  logic [63:0] ram [LANES][1024];
  bit          buffer_busy [LANES][2];
  int          expected [LANES][$];
  int          expected_buffer [LANES][$];
  int          pending_free [LANES][$];
  int          started = 0, finished = 0;
  longint      start_cycle [CHUNKS];
  longint      cycle = 0;
  longint      longest = 0;
  bit          offered [LANES];
  longint      valid_since [LANES];
  bit          hold [LANES];
  int          hold_length [LANES];
  int          long_waits = 0;
  bit          granted [LANES];
  bit          wrong_grant [LANES];
  int          beat_index [LANES];
  longint      grant_after [LANES];
  logic [255:0] assembled [LANES];
  int          wrong_grants = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [63:0] read_stage [READ_STAGES];

    always @(posedge clk) begin
      read_stage[0] <= ram[lane][rd_addr[lane]];
      for (int n = 1; n < READ_STAGES; n++) read_stage[n] <= read_stage[n-1];
    end

    assign rd_data[lane] = read_stage[READ_STAGES-1];
  end

  function automatic void read_vectors(input string path);
    int file, pass, words, code;
    string kind;
    logic [255:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    while ($fscanf(file, "%s %d %h %d", kind, pass, value, words) == 4 && kind == "chunk") begin
      chunk_pass[chunk_count] = pass[0];
      chunk_digest[chunk_count] = value;
      chunk_length[chunk_count] = words;
      for (int n = 0; n < words; n++) code = $fscanf(file, "%h", chunk_words[chunk_count][n]);
      chunk_count++;
    end
    $fclose(file);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // starts
        if (start_valid[lane] && start_ready[lane]) start_valid[lane] <= 1'b0;

        // frees
        if (free_valid[lane]) begin
          if (pending_free[lane].size() == 0) check(0, $sformatf("lane %0d frees with no buffer held", lane));
          else begin
            int buffer;
            buffer = pending_free[lane].pop_front();
            check(free_buffer[lane] == buffer[0], $sformatf("lane %0d frees buffer %0d, want %0d",
                                                             lane, free_buffer[lane], buffer));
            buffer_busy[lane][buffer] = 0;

            // a freed buffer is refilled at once, so a late read spoils the digest
            for (int n = 0; n < MAX_WORDS; n++) ram[lane][{buffer[0], 9'(n)}] = {$urandom, $urandom};
          end
        end

        // the lane's digest waits for its grant
        if (digest_valid[lane] && !offered[lane]) begin
          offered[lane] = 1;
          valid_since[lane] = cycle;
        end

        // beats: a header, then eight words on consecutive cycles, and only after a grant
        digest_grant[lane] <= 1'b0;
        if (digest_beat_valid[lane]) begin
          if (!granted[lane]) check(0, $sformatf("lane %0d sends a beat without a grant", lane));
          else if (beat_index[lane] == 0) begin
            int buffer;
            buffer = expected_buffer[lane].size() != 0 ? expected_buffer[lane][0] : -1;
            check(digest_beat[lane] === {28'd0, buffer[0], 3'(lane)},
                  $sformatf("lane %0d header %08x, want buffer %0d", lane, digest_beat[lane], buffer));
            beat_index[lane] = 1;
          end else begin
            assembled[lane] = {assembled[lane][223:0], digest_beat[lane]};
            if (wrong_grant[lane])
              check(digest_beat[lane] === '0, $sformatf("lane %0d sends digest words to a grant of the wrong buffer", lane));
            beat_index[lane]++;
          end
        end else if (granted[lane] && beat_index[lane] != 0) begin
          check(0, $sformatf("lane %0d pauses after beat %0d", lane, beat_index[lane] - 1));
          granted[lane] = 0;
        end

        if (granted[lane] && beat_index[lane] == 9) begin
          granted[lane] = 0;
          if (wrong_grant[lane]) begin
            wrong_grant[lane] = 0;
            wrong_grants++;
            grant_after[lane] = cycle + $urandom % 4;
          end else if (expected[lane].size() == 0) check(0, $sformatf("lane %0d gives an unexpected digest", lane));
          else begin
            int chunk;
            chunk = expected[lane].pop_front();
            void'(expected_buffer[lane].pop_front());
            check(assembled[lane] === chunk_digest[chunk],
                  $sformatf("lane %0d chunk %0d: digest %064x, want %064x", lane, chunk, assembled[lane],
                            chunk_digest[chunk]));
            if (cycle - start_cycle[chunk] > longest) longest = cycle - start_cycle[chunk];
            if (cycle - valid_since[lane] > 80) long_waits++;
            offered[lane] = 0;
            finished++;
            // Every fourth grant or so is held back for up to 200 cycles, longer than a block
            // slot, so a lane with its next chunk running must hold before that chunk overwrites
            // the digest.
            hold[lane] = ($urandom % 4) == 0;
            hold_length[lane] = 40 + $urandom % 160;
            grant_after[lane] = cycle + (hold[lane] ? hold_length[lane] : $urandom % 4);
          end
        end

        // One grant in five names the other buffer, which the lane must answer with a header
        // naming the buffer it holds, zero words, and the digest kept for the next grant.
        if (!granted[lane] && expected[lane].size() != 0 && cycle >= grant_after[lane]) begin
          granted[lane] = 1;
          beat_index[lane] = 0;
          wrong_grant[lane] = ($urandom % 5) == 0;
          digest_grant[lane] <= 1'b1;
          digest_grant_buffer[lane] <= 1'(expected_buffer[lane][0]) ^ wrong_grant[lane];
        end
      end
    end
  end

  task automatic start_chunk(input int chunk, input int lane);
    int buffer;
    while (buffer_busy[lane][0] && buffer_busy[lane][1]) @(posedge clk);
    buffer = buffer_busy[lane][0] ? 1 : 0;
    while (start_valid[lane]) @(posedge clk);
    buffer_busy[lane][buffer] = 1;
    for (int n = 0; n < chunk_length[chunk]; n++) ram[lane][{buffer[0], 9'(n)}] = chunk_words[chunk][n];
    expected[lane].push_back(chunk);
    expected_buffer[lane].push_back(buffer);
    pending_free[lane].push_back(buffer);
    start_cycle[chunk] = cycle;
    @(negedge clk);
    start_valid[lane] = 1'b1;
    start_buffer[lane] = buffer[0];
    start_pass[lane] = chunk_pass[chunk];
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "lane.txt";
    read_vectors(path);
    if (chunk_count == 0) begin
      $display("FAIL no chunks in %s", path);
      $display("hash_region: %0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      buffer_busy[lane] = '{0, 0};
      hold[lane] = lane % 2 == 1;
      hold_length[lane] = 40 + $urandom % 160;
      grant_after[lane] = hold[lane] ? 100 * PAYLOAD_BYTES / 64 + 120 + hold_length[lane] : 0;
    end
    repeat (10) @(posedge clk);
    check(start_ready === '0, "start_ready is low during reset");
    check(digest_beat_valid === '0, "digest_beat_valid is low during reset");
    @(negedge clk) rst = 1'b0;

    // every lane gets chunks in turn, two at a time where buffers allow
    for (int round = 0; round < 2; round++)
      for (int chunk = 0; chunk < chunk_count; chunk++) begin
        start_chunk(chunk, (chunk + round * 3) % LANES);
        started++;
      end

    fork
      wait (finished == started);
      begin
        repeat (200 * PAYLOAD_BYTES + 20000) @(posedge clk);
        check(0, $sformatf("only %0d of %0d digests within the time limit", finished, started));
      end
    join_any
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      check(expected[lane].size() == 0, $sformatf("lane %0d still owes %0d digests", lane, expected[lane].size()));
      check(pending_free[lane].size() == 0, $sformatf("lane %0d never freed %0d buffers", lane, pending_free[lane].size()));
    end
    check(long_waits > 0, "no digest waited longer than a block slot");
    check(wrong_grants > 0, "no grant named the wrong buffer");
    $display("hash_region: longest start to digest %0d cycles for %0d-byte chunks", longest, PAYLOAD_BYTES);
    $display("hash_region: %0d digests waited more than 80 cycles, %0d grants named the wrong buffer",
             long_waits, wrong_grants);
    $display("hash_region: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
