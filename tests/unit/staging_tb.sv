// Staging buffers: frames written on the receive clock, read back through every lane's read port
`timescale 1ns / 1ps
module staging_tb;

  import mildew_pkg::*;

  // core cycles from an address to its data
  parameter int READ_CYCLES = 2;
  localparam int BUFFERS = 2 * LANES;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %s", text);
    end
  endtask

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  always #3.333 rx_clk = ~rx_clk;
  always #5.555 core_clk = ~core_clk;

  logic                   alloc_rst = 1'b1, rx_rst = 1'b1, core_rst = 1'b1;
  logic                   alloc_request = 1'b0, alloc_grant, alloc_commit = 1'b0, alloc_abort = 1'b0;
  logic [2:0]             open_lane;
  logic                   open_buffer;
  logic                   stage_write = 1'b0;
  logic [8:0]             stage_index = '0;
  logic [63:0]            stage_data = '0;
  logic                   hold_off;
  logic [LANES-1:0][9:0]  rd_addr = '0;
  logic [LANES-1:0][63:0] rd_data;
  logic [LANES-1:0]       free_valid = '0, free_buffer = '0;
  logic                   drop_valid = 1'b0, drop_buffer = 1'b0;
  logic [2:0]             drop_lane = '0;

  staging dut (.*);

  // what each buffer should hold
  logic [63:0] contents [LANES][1024];

  // One frame on the receive side: request, 512 words, commit. Inputs change
  // and outputs are sampled on the falling edge.
  task automatic write_frame(input int lane, input int buffer);
    @(negedge rx_clk) alloc_request = 1'b1;
    while (!alloc_grant) @(negedge rx_clk);
    @(negedge rx_clk) alloc_request = 1'b0;
    check(open_lane == 3'(lane) && open_buffer == buffer[0],
          $sformatf("frame for lane %0d buffer %0d opened lane %0d buffer %0d", lane, buffer, open_lane, open_buffer));
    for (int n = 0; n < 512; n++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      contents[lane][{buffer[0], 9'(n)}] = word;
      stage_write = 1'b1;
      stage_index = 9'(n);
      stage_data  = word;
      @(negedge rx_clk);
    end
    stage_write  = 1'b0;
    alloc_commit = 1'b1;
    @(negedge rx_clk) alloc_commit = 1'b0;
    repeat (4) @(negedge rx_clk);
  endtask

  // Every lane reads a random word of the given buffers each core cycle, and
  // each word is checked READ_CYCLES cycles after its address.
  bit          reading = 1'b0;
  bit [1:0]    readable = 2'b11;
  int          words_checked = 0;
  logic [9:0]  sent [LANES][$];

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sent[lane].size() == READ_CYCLES) begin
        logic [9:0] address;
        address = sent[lane].pop_front();
        check(rd_data[lane] === contents[lane][address],
              $sformatf("lane %0d word %03x: read %016x, want %016x", lane, address, rd_data[lane],
                        contents[lane][address]));
        words_checked++;
      end
      if (reading) begin
        logic [9:0] address;
        address = 10'($urandom);
        if (!readable[address[9]]) address[9] = ~address[9];
        rd_addr[lane] = address;
        sent[lane].push_back(address);
      end else begin
        sent[lane].delete();
      end
    end
  end

  task automatic read_for(input int cycles, input bit [1:0] buffers);
    readable = buffers;
    reading = 1'b1;
    repeat (cycles) @(posedge core_clk);
    reading = 1'b0;
    repeat (READ_CYCLES + 2) @(posedge core_clk);
  endtask

  task automatic free_buffer_of_every_lane(input int buffer);
    @(negedge core_clk);
    free_valid  = '1;
    free_buffer = {LANES{buffer[0]}};
    @(negedge core_clk) free_valid = '0;
    repeat (10) @(negedge core_clk);
  endtask

  initial begin
    repeat (8) @(posedge core_clk);
    alloc_rst = 1'b0;
    rx_rst    = 1'b0;
    core_rst  = 1'b0;
    repeat (8) @(posedge rx_clk);

    // fill all sixteen buffers, lanes in turn and buffer 0 first
    for (int frame = 0; frame < BUFFERS; frame++) write_frame(frame % LANES, frame / LANES);
    repeat (8) @(negedge rx_clk);
    check(hold_off, "hold_off low with every buffer busy");
    check(!alloc_grant, "a grant with every buffer busy");
    read_for(2000, 2'b11);

    // buffer 0 of every lane comes back and is written again while buffer 1 is read
    free_buffer_of_every_lane(0);
    check(!hold_off, "hold_off still high with eight buffers free");
    fork
      for (int lane = 0; lane < LANES; lane++) write_frame(lane, 0);
      read_for(5000, 2'b10);
    join
    read_for(2000, 2'b11);

    // and then buffer 1
    free_buffer_of_every_lane(1);
    fork
      for (int lane = 0; lane < LANES; lane++) write_frame(lane, 1);
      read_for(5000, 2'b01);
    join
    read_for(2000, 2'b11);

`ifdef SYNTHESIS
    // the blocks are the ones read, 18 bits each with the top six unused
    check(dut.lane[3].slice[2].ram.memory[5] == contents[3][5][53:36], "lane 3 word 5 is not in its third block");
    check(dut.lane[6].slice[3].ram.memory[517][9:0] == contents[6][517][63:54],
          "lane 6 word 517 is not in its fourth block");
`endif

    check(words_checked > 100000, $sformatf("only %0d words checked", words_checked));
    $display("staging: %0d words read back", words_checked);
    $display("staging: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
