// The SDRAM PHY alone with the design's pins and clock names, placed and routed for the crossing check's own test
module crossing_sdram_capture (
  input  logic        clk_25m,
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

  logic sdram_ctrl_clk, sdram_out_clk;

  // the design's SDRAM PLL settings, CLKOS 153 degrees behind CLKOP
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (1),
    .FEEDBK_PATH     ("CLKOP")
  ) sdram_pll (
    .CLKI (clk_25m), .CLKFB (sdram_ctrl_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (sdram_ctrl_clk),
    .CLKOS (sdram_out_clk), .CLKOS2 (), .CLKOS3 (), .LOCK (), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  crossing_sdram_controller sdram_controller (
    .clk         (sdram_ctrl_clk),
    .clk_shifted (sdram_out_clk),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq
  );

endmodule


// A counter drives the PHY, and the read data feeds back into the write data, so every capture register stays
module crossing_sdram_controller (
  input  logic        clk,
  input  logic        clk_shifted,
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

  logic [31:0] count = '0;
  logic [31:0] read_data, write_data;
  logic        cold_rst = 1'b1;

  always_ff @(posedge clk) begin
    cold_rst   <= 1'b0;
    count      <= count + 1'b1;
    write_data <= count ^ read_data;
  end

  sdram_phy phy (
    .clk          (clk),
    .clk_shifted  (clk_shifted),
    .cold_rst     (cold_rst),
    .phy_cke      (count[0]),
    .phy_command  (count[4:1]),
    .phy_ba       (count[6:5]),
    .phy_a        (count[19:7]),
    .phy_dqm      (count[20]),
    .phy_dq_out   (write_data),
    .phy_dq_drive (count[21]),
    .phy_dq_in    (read_data),
    .sdram_clk_pin(sdram_clk),
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

endmodule
