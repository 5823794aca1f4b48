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

  initial begin
    real settle_us, watch_us;
    if (!$value$plusargs("settle_us=%f", settle_us)) settle_us = 150.0;
    if (!$value$plusargs("watch_us=%f", watch_us)) watch_us = 100.0;
    #(settle_us * 1000.0);
    repeat (int'(watch_us * 1000.0 / 40.0)) begin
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
    if (first_failure != "") $display("FAIL %s", first_failure);
    $display("four_state: %0d samples of every output pin", samples);
    $display("four_state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
