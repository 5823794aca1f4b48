// Four-state check in Icarus: after reset, no output of mildew_top may be unknown
`timescale 1ns / 1fs
module four_state_tb;

  parameter int PAYLOAD_BYTES = 256;
  parameter int CLEAR_BUCKETS = 64;

  logic        clk_25m = 1'b0;
  logic        rx_clk = 1'b0;
  logic [11:0] rx_data = '0;
  wire         tx_clk;
  wire  [1:0]  tx_data;
  wire  [1:0]  sdram_clk;
  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire         spi_miso;

  // VARIANT is left at its default: Icarus takes no string parameter, and the hash region of the
  // variant comes from the file list anyway
  mildew_top #(.PAYLOAD_BYTES(PAYLOAD_BYTES), .CLEAR_BUCKETS(CLEAR_BUCKETS)) dut (
    .clk_25m(clk_25m), .rx_clk(rx_clk), .rx_data(rx_data), .tx_clk(tx_clk), .tx_data(tx_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  always #20 clk_25m = ~clk_25m;

  // the controller's clock runs with training words on every pair
  always #1.6667 rx_clk = ~rx_clk;
  int bit_count = 0;
  always @(rx_clk) begin
    rx_data <= {12{(bit_count % 64) < 2 ? 1'b1 : bit_count[0] ? 1'b0 : 1'b1}};
    bit_count++;
  end

  // status frames on the return link
  // Each pin is sampled a quarter period after every edge of the forwarded clock, as the host does, and the
  // last 24 edges are tested for a whole status frame (B5 3C status 00 CRC).
  logic [47:0] edges = '0;
  logic [7:0]  status;
  int          status_frames = 0;
  logic        ready_seen = 1'b0, sdram_ready_seen = 1'b0;
  realtime     ready_at = 0.0, sdram_ready_at = 0.0;

  function automatic logic [7:0] frame_byte(input logic [47:0] bits, input int index);
    logic [7:0] value;
    for (int k = 0; k < 4; k++) begin
      value[7 - k] = bits[46 - 2 * (4 * index + k)];
      value[3 - k] = bits[47 - 2 * (4 * index + k)];
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_two(input logic [7:0] first, input logic [7:0] second);
    logic [15:0] crc;
    crc = 16'hFFFF;
    crc ^= {first, 8'h00};
    for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    crc ^= {second, 8'h00};
    for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  always @(tx_clk) begin
    #0.833;
    edges = {edges[45:0], tx_data[1], tx_data[0]};
    if (frame_byte(edges, 0) === 8'hB5 && frame_byte(edges, 1) === 8'h3C && frame_byte(edges, 3) === 8'h00
        && {frame_byte(edges, 4), frame_byte(edges, 5)} === crc16_two(frame_byte(edges, 2), 8'h00)) begin
      status = frame_byte(edges, 2);
      status_frames++;
      if (status[3] && !sdram_ready_seen) begin
        sdram_ready_seen = 1'b1;
        sdram_ready_at = $realtime;
        $display("four_state: first status with sdram_ready at %.1f us (%02x)", $realtime / 1000.0, status);
      end
      if (status[2] && !ready_seen) begin
        ready_seen = 1'b1;
        ready_at = $realtime;
        $display("four_state: first status with ready at %.1f us (%02x)", $realtime / 1000.0, status);
      end
    end
  end

  // SDRAM commands other than NOP at the rising edge of the clock pin
  int      commands = 0;
  int      command_kinds [8];
  realtime first_command_at = 0.0;

  always @(posedge sdram_clk[0])
    if (sdram_cs_n === 1'b0 && sdram_cke === 1'b1 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111) begin
      if (commands == 0) first_command_at = $realtime;
      commands++;
      command_kinds[{sdram_ras_n, sdram_cas_n, sdram_we_n}]++;
    end

  // The data bus may float, and spi_miso floats while deselected, but no pin may be unknown
  int passed = 0;
  int failed = 0;
  int samples = 0;
  string first_failure = "";

  task automatic look(input string name, input logic [63:0] value, input int width);
    for (int b = 0; b < width; b++)
      if (value[b] === 1'bx) begin
        failed++;
        if (first_failure == "") first_failure = $sformatf("%s[%0d] unknown at %0t", name, b, $time);
        return;
      end
    passed++;
  endtask

  // Pins are watched from settle_us until after_us past the first status with ready, so the window holds the
  // SDRAM start-up, the index clear and the first ready status. A run that reaches limit_us without ready
  // fails, and so does one that saw no SDRAM command where +sdram_commands asks for them.
  initial begin
    real settle_us, after_us, limit_us;
    realtime settle_at;
    if (!$value$plusargs("settle_us=%f", settle_us)) settle_us = 150.0;
    if (!$value$plusargs("after_us=%f", after_us)) after_us = 10.0;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 600.0;
    #(settle_us * 1000.0);
    settle_at = $realtime;
    while (!(ready_seen && $realtime >= (ready_at > settle_at ? ready_at : settle_at) + after_us * 1000.0)
           && $realtime < limit_us * 1000.0) begin
      @(posedge clk_25m);
      #7;
      look("tx_clk", tx_clk, 1);
      look("tx_data", tx_data, 2);
      look("sdram_clk", sdram_clk, 2);
      look("sdram_cke", sdram_cke, 1);
      look("sdram_cs_n", sdram_cs_n, 1);
      look("sdram_ras_n", sdram_ras_n, 1);
      look("sdram_cas_n", sdram_cas_n, 1);
      look("sdram_we_n", sdram_we_n, 1);
      look("sdram_ba", sdram_ba, 2);
      look("sdram_a", sdram_a, 13);
      look("sdram_dqm", sdram_dqm, 4);
      look("sdram_dq", sdram_dq, 32);
      look("spi_miso", spi_miso, 1);
      samples++;
    end

    $display("four_state: %0d samples of every output pin from %.1f to %.1f us", samples, settle_at / 1000.0,
             $realtime / 1000.0);
    $display("four_state: %0d status frames, %0d SDRAM commands from %.1f us (precharge %0d, mode %0d, refresh %0d, active %0d, write %0d, read %0d)",
             status_frames, commands, first_command_at / 1000.0, command_kinds[3'b010], command_kinds[3'b000],
             command_kinds[3'b001], command_kinds[3'b011], command_kinds[3'b100], command_kinds[3'b101]);
    if (ready_seen) begin
      passed++;
    end else begin
      failed++;
      if (first_failure == "") first_failure = $sformatf("no status with ready by %.1f us", limit_us);
    end
    if ($test$plusargs("sdram_commands")) begin
      if (commands > 0) begin
        passed++;
      end else begin
        failed++;
        if (first_failure == "") first_failure = "no SDRAM command in the run";
      end
    end
    if (first_failure != "") $display("FAIL %s", first_failure);
    $display("four_state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
