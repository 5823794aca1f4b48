// Pin and clock-primitive probe with the ports of mildew_top
//
// We place and route this small design against the shared constraint file to
// learn early whether nextpnr accepts the pinout, the I/O standards and the
// edge-clock, gearing, delay and PLL cells in the sites the floorplan assumes.
module pin_probe (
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

  logic sdram_ctrl_clk, sdram_out_clk, sdram_lock;
  logic tx_eclk_pll, tx_lock;
  logic core_clk, core_lock;

  // sdram PLL, 125 MHz and a shifted copy for the pins
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(6)
  ) sdram_pll (
    .CLKI(clk_25m), .CLKFB(sdram_ctrl_clk), .CLKOP(sdram_ctrl_clk), .CLKOS(sdram_out_clk),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(sdram_lock)
  );

  // tx PLL, 300 MHz edge clock
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "300" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) tx_pll (
    .CLKI(clk_25m), .CLKFB(tx_eclk_pll), .CLKOP(tx_eclk_pll),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(tx_lock)
  );

  // core PLL, 90 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) core_pll (
    .CLKI(clk_25m), .CLKFB(core_clk), .CLKOP(core_clk),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(core_lock)
  );

  // receive clocking
  logic rx_eclk, rx_sclk;

  ECLKSYNCB rx_eclk_sync (.ECLKI(rx_clk), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) rx_clk_div (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  // receive pairs
  logic [11:0] rx_delayed;
  logic [11:0][3:0] rx_nibble;
  logic [47:0] rx_word;
  logic [5:0] rx_tap_count;

  for (genvar pair = 0; pair < 12; pair++) begin : g_rx_pair
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(rx_data[pair]), .LOADN(1'b1), .MOVE(rx_tap_count[5] && rx_tap_count[3:0] == pair[3:0]),
      .DIRECTION(1'b0), .Z(rx_delayed[pair]), .CFLAG()
    );

    IDDRX2F gearbox (
      .D(rx_delayed[pair]), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(rx_nibble[pair][3]), .Q1(rx_nibble[pair][2]), .Q2(rx_nibble[pair][1]), .Q3(rx_nibble[pair][0])
    );
  end

  always_ff @(posedge rx_sclk) begin
    rx_word <= rx_nibble;
    rx_tap_count <= rx_tap_count + 6'd1;
  end

  // transmit clocking and pairs
  logic tx_eclk, tx_sclk;
  logic [2:0][3:0] tx_nibble;
  logic [47:0] rx_word_tx;

  ECLKSYNCB tx_eclk_sync (.ECLKI(tx_eclk_pll), .STOP(1'b0), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) tx_clk_div (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  always_ff @(posedge tx_sclk) begin
    rx_word_tx <= rx_word;
    tx_nibble[0] <= 4'b1010;
    tx_nibble[1] <= ^rx_word_tx[23:0] ? rx_word_tx[3:0] : rx_word_tx[7:4];
    tx_nibble[2] <= ^rx_word_tx[47:24] ? rx_word_tx[11:8] : rx_word_tx[15:12];
  end

  logic [2:0] tx_pin;

  for (genvar pair = 0; pair < 3; pair++) begin : g_tx_pair
    ODDRX2F gearbox (
      .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(1'b0),
      .D0(tx_nibble[pair][3]), .D1(tx_nibble[pair][2]), .D2(tx_nibble[pair][1]), .D3(tx_nibble[pair][0]),
      .Q(tx_pin[pair])
    );
  end

  assign tx_clk = tx_pin[0];
  assign tx_data = tx_pin[2:1];

  // sdram pins
  logic [31:0] dq_out, dq_in;
  logic dq_drive;
  logic [47:0] rx_word_sdram;

  for (genvar chip = 0; chip < 2; chip++) begin : g_sdram_clk
    ODDRX1F clock_out (.SCLK(sdram_out_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[chip]));
  end

  assign sdram_dq = dq_drive ? dq_out : 'z;
  assign dq_in = sdram_dq;

  always_ff @(posedge sdram_ctrl_clk) begin
    rx_word_sdram <= rx_word;
    dq_drive <= rx_word_sdram[47];
    dq_out <= rx_word_sdram[31:0] ^ dq_in;
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= rx_word_sdram[46:42] ^ dq_in[4:0];
    sdram_ba <= rx_word_sdram[41:40];
    sdram_a <= rx_word_sdram[12:0] ^ dq_in[31:19];
    sdram_dqm <= rx_word_sdram[16:13];
  end

  // spi, sampled in core
  logic [2:0] spi_sync [3];
  logic [31:0] spi_shift;

  always_ff @(posedge core_clk) begin
    spi_sync[0] <= {spi_sck, spi_cs_n, spi_mosi};
    spi_sync[1] <= spi_sync[0];
    spi_sync[2] <= spi_sync[1];
    if (spi_sync[2][2] == 1'b0 && spi_sync[1][2] == 1'b1)
      spi_shift <= {spi_shift[30:0], spi_sync[1][0] ^ sdram_lock ^ tx_lock ^ core_lock};
    spi_miso <= spi_sync[1][1] ? 1'b0 : spi_shift[31];
  end

endmodule
