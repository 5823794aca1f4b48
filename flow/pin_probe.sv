// Pin and clock-primitive probe with the ports and shell instance names of mildew_top
//
// We place and route this small design against the shared constraint file and
// the floorplan to learn whether nextpnr accepts the pinout, the I/O standards
// and the edge-clock, gearing, delay and PLL cells in their fixed sites. Two
// seeds of it also give the shell-lock check a pair of images in CI.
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

  logic        core_clk, sdram_ctrl_clk, sdram_out_clk, tx_eclk, tx_sclk, rx_sclk;
  logic [2:0]  lock;
  logic [47:0] rx_word;

  probe_clock_reset clock_reset (
    .clk_25m        (clk_25m),
    .core_clk       (core_clk),
    .sdram_ctrl_clk (sdram_ctrl_clk),
    .sdram_out_clk  (sdram_out_clk),
    .tx_eclk        (tx_eclk),
    .tx_sclk        (tx_sclk),
    .lock           (lock)
  );

  probe_receiver receiver (
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .rx_sclk (rx_sclk),
    .word    (rx_word)
  );

  probe_tx_phy tx_phy (
    .tx_eclk (tx_eclk),
    .tx_sclk (tx_sclk),
    .word    (rx_word),
    .tx_clk  (tx_clk),
    .tx_data (tx_data)
  );

  probe_sdram sdram_controller (
    .clk         (sdram_ctrl_clk),
    .clk_out     (sdram_out_clk),
    .word        (rx_word),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  probe_registers registers (
    .clk      (core_clk),
    .lock     (lock),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

endmodule


// Three PLLs and the return link's edge clock, with the instance names of clock_reset
module probe_clock_reset (
  input  logic       clk_25m,
  output logic       core_clk,
  output logic       sdram_ctrl_clk,
  output logic       sdram_out_clk,
  output logic       tx_eclk,
  output logic       tx_sclk,
  output logic [2:0] lock
);

  logic tx_pll_clk;

  // sdram PLL, 125 MHz and a shifted copy for the pins
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(6)
  ) sdram_pll (
    .CLKI(clk_25m), .CLKFB(sdram_ctrl_clk), .CLKOP(sdram_ctrl_clk), .CLKOS(sdram_out_clk),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(lock[1])
  );

  // tx PLL, 300 MHz edge clock
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) tx_pll (
    .CLKI(clk_25m), .CLKFB(tx_pll_clk), .CLKOP(tx_pll_clk),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(lock[0])
  );

  // core PLL, 90 MHz
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) core_pll (
    .CLKI(clk_25m), .CLKFB(core_clk), .CLKOP(core_clk),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(lock[2])
  );

  ECLKSYNCB tx_eclk_sync (.ECLKI(tx_pll_clk), .STOP(1'b0), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

endmodule


// Receive pins, with the instance names of receive_link
module probe_receiver (
  input  logic        rx_clk,
  input  logic [11:0] rx_data,
  output logic        rx_sclk,
  output logic [47:0] word
);

  logic [47:0] phy_word;

  probe_rx_phy phy (.rx_clk(rx_clk), .rx_data(rx_data), .rx_sclk(rx_sclk), .word(phy_word));

  always_ff @(posedge rx_sclk)
    word <= phy_word;

endmodule


module probe_rx_phy (
  input  logic        rx_clk,
  input  logic [11:0] rx_data,
  output logic        rx_sclk,
  output logic [47:0] word
);

  logic eclk;

  ECLKSYNCB eclk_sync (.ECLKI(rx_clk), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) eclk_divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  logic [11:0]      delayed;
  logic [11:0][3:0] nibble;
  logic [5:0]       tap_count;

  for (genvar pair = 0; pair < 12; pair++) begin : g_pair
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A(rx_data[pair]), .LOADN(1'b1), .MOVE(tap_count[5] && tap_count[3:0] == pair[3:0]),
      .DIRECTION(1'b0), .Z(delayed[pair]), .CFLAG()
    );

    IDDRX2F gearing (
      .D(delayed[pair]), .SCLK(rx_sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(nibble[pair][3]), .Q1(nibble[pair][2]), .Q2(nibble[pair][1]), .Q3(nibble[pair][0])
    );
  end

  always_ff @(posedge rx_sclk) begin
    word <= nibble;
    tap_count <= tap_count + 6'd1;
  end

endmodule


// Return pins
module probe_tx_phy (
  input  logic        tx_eclk,
  input  logic        tx_sclk,
  input  logic [47:0] word,
  output logic        tx_clk,
  output logic [1:0]  tx_data
);

  logic [47:0]      word_tx;
  logic [2:0][3:0]  nibble;
  logic [2:0]       pin;

  always_ff @(posedge tx_sclk) begin
    word_tx <= word;
    nibble[0] <= 4'b1010;
    nibble[1] <= ^word_tx[23:0] ? word_tx[3:0] : word_tx[7:4];
    nibble[2] <= ^word_tx[47:24] ? word_tx[11:8] : word_tx[15:12];
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    ODDRX2F gearing (
      .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(1'b0),
      .D0(nibble[pair][3]), .D1(nibble[pair][2]), .D2(nibble[pair][1]), .D3(nibble[pair][0]),
      .Q(pin[pair])
    );
  end

  assign tx_clk = pin[0];
  assign tx_data = pin[2:1];

endmodule


// SDRAM pins
module probe_sdram (
  input  logic        clk,
  input  logic        clk_out,
  input  logic [47:0] word,
  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  logic [31:0] dq_out, dq_in;
  logic        dq_drive;
  logic [47:0] word_sdram;

  for (genvar chip = 0; chip < 2; chip++) begin : g_clock
    ODDRX1F clock_forward (.SCLK(clk_out), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[chip]));
  end

  assign sdram_dq = dq_drive ? dq_out : 'z;
  assign dq_in = sdram_dq;

  always_ff @(posedge clk) begin
    word_sdram <= word;
    dq_drive <= word_sdram[47];
    dq_out <= word_sdram[31:0] ^ dq_in;
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= word_sdram[46:42] ^ dq_in[4:0];
    sdram_ba <= word_sdram[41:40];
    sdram_a <= word_sdram[12:0] ^ dq_in[31:19];
    sdram_dqm <= word_sdram[16:13];
  end

endmodule


// SPI pins, sampled in the core clock
module probe_registers (
  input  logic       clk,
  input  logic [2:0] lock,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso
);

  logic [2:0]  pins [3];
  logic [31:0] shift;

  always_ff @(posedge clk) begin
    pins[0] <= {spi_sck, spi_cs_n, spi_mosi};
    pins[1] <= pins[0];
    pins[2] <= pins[1];
    if (pins[2][2] == 1'b0 && pins[1][2] == 1'b1)
      shift <= {shift[30:0], pins[1][0] ^ ^lock};
    spi_miso <= pins[1][1] ? 1'b0 : shift[31];
  end

endmodule
