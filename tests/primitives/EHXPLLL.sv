// Behavioural ECP5 PLL: output clocks from the divider and phase parameters, LOCK after a delay
`timescale 1ns / 1fs
module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS3_DIV    = 8,
  parameter        CLKOP_ENABLE  = "ENABLED",
  parameter        CLKOS_ENABLE  = "DISABLED",
  parameter        CLKOS2_ENABLE = "DISABLED",
  parameter        CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter        FEEDBK_PATH   = "CLKOP",
  parameter        CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter        CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter        OUTDIVIDER_MUXA = "DIVA",
  parameter        OUTDIVIDER_MUXB = "DIVB",
  parameter        OUTDIVIDER_MUXC = "DIVC",
  parameter        OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter        STDBY_ENABLE  = "DISABLED",
  parameter        REFIN_RESET   = "DISABLED",
  parameter        SYNC_ENABLE   = "DISABLED",
  parameter        INT_LOCK_STICKY = "ENABLED",
  parameter        DPHASE_SOURCE = "DISABLED",
  parameter        PLLRST_ENA    = "DISABLED",
  parameter        INTFB_WAKE    = "DISABLED"
) (
  input  logic CLKI, CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // feedback divider sits behind the output chosen by FEEDBK_PATH
  function automatic int feedback_output_div();
    if (FEEDBK_PATH == "CLKOS")  return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  realtime last_edge = 0;
  real input_period = 0.0;
  real vco_period = 0.0;
  int input_edges = 0;
  logic running = 1'b0;
  bit is_sdram, is_tx;

  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;
  assign INTLOCK = LOCK;

  // input period
  always @(posedge CLKI) begin
    if (last_edge > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    input_edges++;
  end

  function automatic bit near(real period_ns, real mhz);
    real f;
    f = 1000.0 / period_ns;
    return f > mhz * 0.99 && f < mhz * 1.01;
  endfunction

  // lock
  initial begin
    LOCK = 1'b0;
    forever begin
      wait (RST === 1'b0 && input_edges > 2);
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_output_div());
      is_sdram = near(vco_period * CLKOP_DIV, 125.0) || near(vco_period * CLKOS_DIV, 125.0);
      is_tx    = near(vco_period * CLKOP_DIV, 300.0) || near(vco_period * CLKOS_DIV, 300.0);
      #(tb_clock_control::pll_lock_ns);
      if (RST !== 1'b0) continue;
      running = 1'b1;
      LOCK = 1'b1;
      wait (RST !== 1'b0);
      running = 1'b0;
      LOCK = 1'b0;
    end
  end

  function automatic bit held();
    return (is_sdram && tb_clock_control::hold_sdram) || (is_tx && tb_clock_control::hold_tx);
  endfunction

  // Each output starts its phase offset after lock, counted in VCO periods. A held output keeps
  // its time base and only skips its pulses, so it comes back in its old phase.
`define PLL_OUTPUT(clock, divider, cphase, fphase, enabled) \
  initial begin \
    clock = 1'b0; \
    if (enabled) forever begin \
      wait (running); \
      #(vco_period * ((cphase) + (fphase) / 8.0)); \
      while (running) begin \
        clock = !held(); \
        #(vco_period * (divider) / 2.0); \
        clock = 1'b0; \
        #(vco_period * (divider) / 2.0); \
      end \
      clock = 1'b0; \
    end \
  end

  `PLL_OUTPUT(CLKOP,  CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_ENABLE == "ENABLED")
  `PLL_OUTPUT(CLKOS,  CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_ENABLE == "ENABLED")
  `PLL_OUTPUT(CLKOS2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE == "ENABLED")
  `PLL_OUTPUT(CLKOS3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE == "ENABLED")
`undef PLL_OUTPUT

endmodule
