// Testbench hooks into the clock models
package tb_clock_control;

  // Stops the outputs of the PLL that makes the named clock, without dropping LOCK
  bit hold_sdram = 1'b0;
  bit hold_tx    = 1'b0;

  // Sampling window around each IDDRX2F edge, in ns, inside which a data edge gives a random bit
  real iddr_setup_ns = 0.12;
  real iddr_hold_ns  = 0.12;

  // EHXPLLL lock time in ns
  real pll_lock_ns = 2000.0;

endpackage
