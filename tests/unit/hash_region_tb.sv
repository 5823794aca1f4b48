// Hash region against hashlib: eight lanes, each with a double-buffered staging RAM model,
// random digest back-pressure, and pass-through starts for release frames.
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
  logic [LANES-1:0]        digest_valid, digest_ready = '0;
  logic [LANES-1:0][255:0] digest;

  hash_region #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) dut (
    .clk(clk), .rst(rst), .start_valid(start_valid), .start_ready(start_ready),
    .start_buffer(start_buffer), .start_pass(start_pass), .rd_addr(rd_addr), .rd_data(rd_data),
    .free_valid(free_valid), .free_buffer(free_buffer), .digest_valid(digest_valid),
    .digest_ready(digest_ready), .digest(digest));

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

        // digests
        if (digest_valid[lane] && !offered[lane]) begin
          offered[lane] = 1;
          valid_since[lane] = cycle;
        end
        if (digest_valid[lane] && digest_ready[lane]) begin
          offered[lane] = 0;
          hold[lane] = ($urandom % 4) == 0;
          hold_length[lane] = 40 + $urandom % 160;
          if (expected[lane].size() == 0) check(0, $sformatf("lane %0d gives an unexpected digest", lane));
          else begin
            int chunk;
            chunk = expected[lane].pop_front();
            check(digest[lane] === chunk_digest[chunk],
                  $sformatf("lane %0d chunk %0d: digest %064x, want %064x", lane, chunk, digest[lane],
                            chunk_digest[chunk]));
            if (cycle - start_cycle[chunk] > longest) longest = cycle - start_cycle[chunk];
            if (cycle - valid_since[lane] > 70) long_waits++;
            finished++;
          end
        end

        // Every fourth digest or so is left for up to 200 cycles, longer than a block slot, so a
        // lane with its next chunk running must hold before that chunk overwrites the digest.
        digest_ready[lane] <= !(hold[lane] && !(offered[lane] && cycle - valid_since[lane] >= hold_length[lane]))
                              && ($urandom % 4) != 0;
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
    end
    repeat (10) @(posedge clk);
    check(start_ready === '0, "start_ready is low during reset");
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
    $display("hash_region: longest start to digest %0d cycles for %0d-byte chunks", longest, PAYLOAD_BYTES);
    $display("hash_region: %0d digests waited more than 70 cycles", long_waits);
    $display("hash_region: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
