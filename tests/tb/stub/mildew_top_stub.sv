// Pin-level stand-in for mildew_top that only answers with status frames and register reads,
// used to exercise the testbench itself. It decides no chunk, so every scenario fails on it.
`timescale 1ns / 1fs
module mildew_top #(
  parameter VARIANT = "A",
  parameter int PAYLOAD_BYTES = 4096,
  parameter int CLEAR_BUCKETS = 1 << 18
) (
  input  logic        clk_25m,
  input  logic        rx_clk,
  input  logic [11:0] rx_data,
  output logic        tx_clk,
  output logic [1:0]  tx_data,
  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  logic tx_eclk, tx_lock, core_clk, core_lock, rx_eclk;
  logic sdram_ctrl_clk;
  logic rx_rst = 1'b1, tx_rst = 1'b1, sdram_rst = 1'b1, core_rst = 1'b1;
  // nets of mildew_top's reset stages that the testbench watches
  wire  engine_rst = core_rst, receiver_rx_rst = rx_rst, framer_tx_rst = tx_rst;
  wire  rx_clk_divided, tx_clk_divided;
  wire  rx_sclk = rx_clk_divided;
  wire  tx_sclk = tx_clk_divided;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1)) tx_pll (
    .CLKI(clk_25m), .CLKFB(tx_eclk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(tx_eclk),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(tx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(7), .CLKOP_CPHASE(3)) core_pll (
    .CLKI(clk_25m), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(core_clk),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  ECLKSYNCB rx_edge (.ECLKI(rx_clk), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF rx_divider (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_clk_divided));
  CLKDIVF tx_divider (.CLKI(tx_eclk), .RST(~tx_lock), .ALIGNWD(1'b0), .CDIVX(tx_clk_divided));

  assign sdram_ctrl_clk = core_clk;
  assign sdram_clk = {core_clk, core_clk};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = 5'b01111;
  assign sdram_ba = '0;
  assign sdram_a = '0;
  assign sdram_dqm = '1;

  // resets
  initial begin
    wait (core_lock && tx_lock);
    #1000;
    {rx_rst, tx_rst, sdram_rst, core_rst} = '0;
  end

  // status frames: B5 3C status 00 crc
  logic [7:0] frame [6];
  int position = 0;
  logic [7:0] current;
  logic [7:0] status;
  assign status = core_rst ? 8'h00 : 8'h0D;

  function automatic logic [15:0] crc16_two(input logic [7:0] first, input logic [7:0] second);
    logic [15:0] crc;
    crc = 16'hFFFF;
    crc ^= {first, 8'h00};
    for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    crc ^= {second, 8'h00};
    for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  always @(posedge tx_clk_divided) begin
    if (position == 0) begin
      frame[0] = 8'hB5;
      frame[1] = 8'h3C;
      frame[2] = status;
      frame[3] = 8'h00;
      {frame[4], frame[5]} = crc16_two(status, 8'h00);
    end
    current <= frame[position];
    position = (position + 1) % 6;
  end

  ODDRX2F clock_out (.SCLK(tx_clk_divided), .ECLK(tx_eclk), .RST(1'b0), .D3(1'b1), .D2(1'b0),
                     .D1(1'b1), .D0(1'b0), .Q(tx_clk));
  ODDRX2F data_high (.SCLK(tx_clk_divided), .ECLK(tx_eclk), .RST(1'b0), .D3(current[4]),
                     .D2(current[5]), .D1(current[6]), .D0(current[7]), .Q(tx_data[0]));
  ODDRX2F data_low (.SCLK(tx_clk_divided), .ECLK(tx_eclk), .RST(1'b0), .D3(current[0]),
                    .D2(current[1]), .D1(current[2]), .D0(current[3]), .Q(tx_data[1]));

  // registers: ID only, soft resets pulse for a microsecond
  logic [39:0] shift_in = '0;
  logic [31:0] shift_out = '0;
  int bits = 0;

  always @(negedge spi_cs_n) bits = 0;

  always @(posedge spi_sck) if (!spi_cs_n) begin
    shift_in = {shift_in[38:0], spi_mosi};
    bits++;
    if (bits == 8) shift_out = (shift_in[7:0] == 8'h80) ? 32'h4D44_0A01 : 32'h0;
    if (bits == 40 && !shift_in[39] && shift_in[38:32] == 7'd2) begin
      fork
        begin
          logic [3:0] which;
          which = shift_in[3:0];
          #50;
          if (which[0]) rx_rst = 1'b1;
          if (which[1]) tx_rst = 1'b1;
          if (which[2]) sdram_rst = 1'b1;
          if (which[3]) core_rst = 1'b1;
          #1000;
          {rx_rst, tx_rst, sdram_rst, core_rst} = '0;
        end
      join_none
    end
  end

  always @(negedge spi_sck) if (!spi_cs_n && bits >= 8) begin
    spi_miso = shift_out[31];
    shift_out = shift_out << 1;
  end

  initial spi_miso = 1'b0;
  always @(spi_cs_n) if (spi_cs_n) spi_miso = 1'b0;

endmodule
