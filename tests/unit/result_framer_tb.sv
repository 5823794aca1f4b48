// Result framer: results in order on the return link, and the store handshake across short core resets
`timescale 1ns / 1ps

module result_framer_tb;

  import mildew_pkg::*;

  parameter real CORE_NS = 11.111;
  parameter real TX_NS = 6.667;

  logic         core_clk = 1'b0, tx_clk = 1'b0;
  logic         core_rst = 1'b1, tx_rst = 1'b1;
  logic         res_valid = 1'b0;
  logic [367:0] res_data = '0;
  wire          res_ready;
  wire          core_result_sent, core_result_resent;
  wire  [7:0]   tx_byte;

  result_framer dut (
    .core_clk(core_clk), .core_rst(core_rst), .res_valid(res_valid), .res_ready(res_ready),
    .res_data(res_data), .core_ready(1'b1), .core_sdram_ready(1'b1), .core_force_hold_off(1'b0),
    .core_result_sent(core_result_sent), .core_result_resent(core_result_resent),
    .rx_aligned(1'b1), .rx_hold_off(1'b0), .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_byte(tx_byte));

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(TX_NS / 2.0) tx_clk = ~tx_clk;

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    crc ^= {data, 8'h00};
    for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  // CRC of bytes first to last of the frame being decoded
  logic [7:0] frame [$];

  function automatic logic [15:0] frame_crc(input int first, input int last);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = first; n <= last; n++) crc = crc16_step(crc, frame[n]);
    return crc;
  endfunction

  // Results handed over, numbered from 1
  int unsigned handed = 0;
  bit          feeding = 1'b0;
  real         core_rst_rose = -1.0e9;
  int unsigned first_after_reset = 1;

  function automatic logic [367:0] result_of(input int unsigned number);
    logic [367:0] value;
    value = '0;
    value[367:336] = number;
    for (int n = 0; n < 10; n++) value[335 - 32 * n -: 32] = number * 32'h9E37_79B9 + n;
    return value;
  endfunction

  // Each result goes over whole, and some are held back a cycle.
  always @(posedge core_clk) begin
    if (core_rst && res_ready) fail("res_ready high in a core reset");
    if (res_valid && res_ready) handed++;
    #0.1;
    res_valid = feeding && !core_rst && ($urandom % 5 != 0);
    res_data = result_of(handed + 1);
  end

  always @(posedge core_rst) begin
    core_rst_rose = $realtime;
    first_after_reset = handed + 1;
  end

  // Return-link decoder, one byte a tx cycle
  int unsigned last_result = 0;
  int          results_seen = 0;
  int          status_seen = 0;
  int          results_since_status = 0;
  bit          hunting = 1'b1;
  logic [7:0]  previous_byte = 8'h00;
  real         frame_start = 0.0;

  // only a frame under way when a core reset rises may be cut
  function automatic bit excused();
    return core_rst_rose > frame_start - 8.0 * TX_NS || tx_rst;
  endfunction

  task automatic judge_result();
    logic [15:0] crc;
    int unsigned number;
    logic [367:0] value;
    crc = {frame[48], frame[49]};
    if (crc != frame_crc(2, 47)) begin
      if (!excused()) fail("result frame CRC");
      hunting = 1'b1;
      return;
    end
    for (int n = 0; n < 46; n++) value[367 - 8 * n -: 8] = frame[2 + n];
    number = value[367:336];
    results_seen++;
    results_since_status++;
    if (results_since_status > 4) fail("more than four result frames without a status frame");
    if (value != result_of(number)) fail($sformatf("result %0d corrupt", number));
    else if (number <= last_result) fail($sformatf("result %0d after %0d", number, last_result));
    else if (number != last_result + 1 && !(number == first_after_reset && number > last_result))
      fail($sformatf("result %0d after %0d, results skipped without a reset", number, last_result));
    else if (number < first_after_reset && !excused())
      fail($sformatf("result %0d from before the core reset sent after it", number));
    last_result = number;
  endtask

  always @(posedge tx_clk) begin
    logic [7:0] value;
    value = tx_byte;
    if (hunting) begin
      if (previous_byte == SYNC_BYTE && (value == TYPE_STATUS || value == TYPE_RESULT)) begin
        hunting = 1'b0;
        frame_start = $realtime;
        frame.delete();
        frame.push_back(SYNC_BYTE);
        frame.push_back(value);
      end
    end else if (frame.size() == 0 && value != SYNC_BYTE) begin
      if (!excused()) fail($sformatf("byte %02x where a sync byte was due", value));
      hunting = 1'b1;
    end else begin
      if (frame.size() == 0) frame_start = $realtime;
      frame.push_back(value);
      if (frame.size() == 2 && value != TYPE_STATUS && value != TYPE_RESULT) begin
        if (!excused()) fail($sformatf("frame type %02x", value));
        hunting = 1'b1;
      end else if (frame[1] == TYPE_STATUS && frame.size() == 6) begin
        if ({frame[4], frame[5]} != frame_crc(2, 3)) begin
          if (!excused()) fail("status frame CRC");
          hunting = 1'b1;
        end else begin
          logic [7:0] status;
          status = frame[2];
          status_seen++;
          results_since_status = 0;
          if (!status[2] && !status[1]) fail("status with ready clear and hold_off clear");
        end
        frame.delete();
      end else if (frame[1] == TYPE_RESULT && frame.size() == 50) begin
        judge_result();
        frame.delete();
      end
    end
    previous_byte = value;
  end

  // Resets come 100 ps after an edge of their own clock, as a reset synchronizer drives them
  task automatic pulse_core_reset(input int cycles);
    #0.1 core_rst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
  endtask

  // The tx side must hold from three tx cycles after a core reset rises until it echoes the request
  // that follows the reset. A gap there lets it take buffers that the next handshake empties. The
  // levels are sampled on the falling edge, clear of the flops' own edge.
  bit watching = 1'b0;
  bit echoed = 1'b0;
  int cycles_out_of_hold = 0;
  int tx_edges_since_reset = 0;

  always @(posedge tx_clk) tx_edges_since_reset++;
  always @(posedge core_rst) tx_edges_since_reset = 0;

  always @(negedge tx_clk) begin
    if (watching && !echoed) begin
      if (dut.tx_store_handshake.echo === 1'b1 && dut.core_store_handshake.request === 1'b1) echoed = 1'b1;
      else if (tx_edges_since_reset >= 3) begin
        checks++;
        if (dut.tx_store_handshake.hold !== 1'b1) cycles_out_of_hold++;
      end
    end
  end

  // results as fast as the store takes them, then a drain at one result per 56 tx cycles or better
  task automatic traffic(input real ns);
    int unsigned earlier;
    real limit;
    earlier = last_result;
    feeding = 1'b1;
    #(ns);
    feeding = 1'b0;
    limit = $realtime + 100.0 * TX_NS + (handed - last_result) * 56.0 * TX_NS;
    while (last_result != handed && $realtime < limit) #(TX_NS);
    if (last_result <= earlier) fail($sformatf("no result came out in %0.0f ns of traffic", ns));
    if (last_result != handed)
      fail($sformatf("%0d results handed over, the last one sent is %0d", handed, last_result));
  endtask

  // one directed case: a first reset, then a second one delay core cycles after the request falls
  task automatic return_phase_case(input int first_cycles, input int delay, input int second_cycles);
    int out_of_hold;
    @(posedge core_clk);
    pulse_core_reset(first_cycles);
    wait (dut.core_store_handshake.request === 1'b1);
    wait (dut.core_store_handshake.request === 1'b0);
    repeat (delay) @(posedge core_clk);
    @(posedge core_clk);
    cycles_out_of_hold = 0;
    echoed = 1'b0;
    tx_edges_since_reset = 0;
    watching = 1'b1;
    pulse_core_reset(second_cycles);
    wait (echoed);
    watching = 1'b0;
    out_of_hold = cycles_out_of_hold;
    if (out_of_hold != 0)
      fail($sformatf("reset of %0d cycles, %0d cycles after the request fell: tx side out of hold for %0d cycles before the second handshake",
                     second_cycles, delay, out_of_hold));
    $display("core reset of %0d, then %0d cycles %0d after the request fell: tx out of hold %0d cycles in between",
             first_cycles, second_cycles, delay, out_of_hold);
    wait (!dut.core_store_handshake.hold && !dut.tx_store_handshake.hold);
    traffic(2000.0);
  endtask

  initial begin
    repeat (4) @(posedge tx_clk);
    #0.1 tx_rst = 1'b0;
    repeat (6) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    wait (!dut.core_store_handshake.hold && !dut.tx_store_handshake.hold);

    // ordinary operation with the store full for a while, and a soft-reset length core reset in mid-traffic
    traffic(10000.0);
    feeding = 1'b1;
    #(1000.0);
    @(posedge core_clk);
    pulse_core_reset(512);
    traffic(1000.0);

    // a short second reset in the return phase of the first handshake
    for (int delay = 0; delay < 6; delay++)
      for (int second = 1; second <= 2; second++)
        return_phase_case(8, delay, second);

    if (results_seen < 100) fail($sformatf("only %0d results were decoded", results_seen));
    $display("result framer, core %0.3f ns, tx %0.3f ns: %0d results, %0d status frames, %0d hold checks",
             CORE_NS, TX_NS, results_seen, status_seen, checks);
    $display("result_framer: %0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

  initial begin
    #(5_000_000.0);
    fail("the bench did not finish in 5 ms");
    $display("result_framer: 0 passed, 1 failed");
    $finish;
  end

endmodule
