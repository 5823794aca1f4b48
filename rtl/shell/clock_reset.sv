// Clocks and resets of the shell. Three PLLs make the core, SDRAM and return
// link clocks from the 25 MHz oscillator, and the return link's 150 MHz clock
// is divided from its 300 MHz edge clock. Each domain's reset collects its
// sources as an asynchronous request (power-on, PLL lock, soft reset, link
// loss for rx), which a reset_sync releases on the domain's own clock. Every
// block then takes its reset from a reset_stage of its own, which the
// floorplan puts at the edge of the block's region.
module clock_reset #(
  parameter int SDRAM_CLOCK_PHASE = 153,
  parameter int POWER_ON_CYCLES   = 4096,
  parameter int SOFT_RESET_CYCLES = 512,
  parameter int SDRAM_STOP_CYCLES = 32
) (
  input  logic       clk_25m,

  output logic       core_clk,
  output logic       sdram_clk,
  output logic       sdram_clk_shifted,
  output logic       tx_eclk,
  output logic       tx_clk,
  input  logic       rx_clk,

  input  logic [3:0] core_soft_reset,
  input  logic       rx_link_loss,
  input  logic       core_link_loss,

  // core domain, one stage each
  output logic       engine_rst,
  output logic       hash_rst,
  output logic       collector_rst,
  output logic       receiver_core_rst,
  output logic       registers_rst,
  output logic       framer_core_rst,
  output logic       sdram_core_rst,
  output logic       sdram_stop,

  // sdram, tx and rx domains
  output logic       sdram_rst,
  output logic       sdram_cold_rst,
  output logic       framer_tx_rst,
  output logic       tx_phy_rst,
  output logic       receiver_rx_rst,
  output logic       receiver_rx_core_rst,

  output logic [2:0] core_pll_lock
);

  // The phase moves in steps of one eighth of a 625 MHz VCO cycle, 9 degrees
  // of the 125 MHz output.
  localparam int PHASE_STEPS = SDRAM_CLOCK_PHASE / 9;

  // power-on
  localparam int POWER_ON_BITS = $clog2(POWER_ON_CYCLES + 1);

  logic [POWER_ON_BITS-1:0] power_on_count;
  logic                     power_on;

  initial begin
    power_on_count = '0;
    power_on       = 1'b1;
  end

  always_ff @(posedge clk_25m) begin
    if (power_on)
      power_on_count <= power_on_count + 1'b1;
    power_on <= (power_on_count < POWER_ON_BITS'(POWER_ON_CYCLES - 1));
  end

  // Unused PLL outputs are left open on purpose.
  /* verilator lint_off PINCONNECTEMPTY */

  // core PLL, 25 MHz x 18 / 5 = 90 MHz, VCO 630 MHz
  logic core_lock;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (18),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (7),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP")
  ) core_pll (
    .CLKI         (clk_25m),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (core_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // SDRAM PLL, 25 MHz x 5 = 125 MHz, VCO 625 MHz, CLKOS shifted for the pins
  logic sdram_lock;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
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
    .CLKOS_CPHASE    (2 + PHASE_STEPS / 8),
    .CLKOS_FPHASE    (PHASE_STEPS % 8),
    .FEEDBK_PATH     ("CLKOP")
  ) sdram_pll (
    .CLKI         (clk_25m),
    .CLKFB        (sdram_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sdram_clk),
    .CLKOS        (sdram_clk_shifted),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (sdram_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // return link PLL, 25 MHz x 12 = 300 MHz, VCO 600 MHz
  logic tx_lock;
  logic tx_pll_clk;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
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
    .CLKFB_DIV       (12),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP")
  ) tx_pll (
    .CLKI         (clk_25m),
    .CLKFB        (tx_pll_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_pll_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (tx_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Edge clock start-up. The divider leaves reset while the edge clock is
  // stopped, and the edge clock restarts afterwards, so ODDRX2F sees its two
  // clocks in a fixed phase. The sequence runs again after every loss of lock.
  logic       tx_lock_osc;
  logic [4:0] tx_start_count;
  logic       tx_divider_rst, tx_stop;

  cdc_sync #(.WIDTH(1)) tx_lock_sync (
    .clk (clk_25m),
    .d   (tx_lock),
    .q   (tx_lock_osc)
  );

  initial begin
    tx_start_count = '0;
    tx_divider_rst = 1'b1;
    tx_stop        = 1'b1;
  end

  always_ff @(posedge clk_25m) begin
    if (!tx_lock_osc || power_on)
      tx_start_count <= '0;
    else if (tx_start_count != '1)
      tx_start_count <= tx_start_count + 1'b1;
    tx_divider_rst <= (tx_start_count < 5'd8);
    tx_stop        <= (tx_start_count < 5'd16);
  end

  ECLKSYNCB tx_eclk_sync (
    .ECLKI (tx_pll_clk),
    .STOP  (tx_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) tx_divider (
    .CLKI    (tx_eclk),
    .RST     (tx_divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // soft reset requests
  logic       core_reset, sdram_reset, sdram_cold_reset, tx_reset, tx_phy_reset, rx_reset, rx_core_reset;
  logic [3:0] soft_active;
  logic [2:0] soft_start;

  cdc_pulse rx_soft_pulse (
    .src_clk   (core_clk),
    .src_rst   (core_reset),
    .src_pulse (core_soft_reset[0]),
    .dst_clk   (rx_clk),
    .dst_rst   (1'b0),
    .dst_pulse (soft_start[0])
  );

  cdc_pulse tx_soft_pulse (
    .src_clk   (core_clk),
    .src_rst   (core_reset),
    .src_pulse (core_soft_reset[1]),
    .dst_clk   (tx_clk),
    .dst_rst   (1'b0),
    .dst_pulse (soft_start[1])
  );

  // An sdram soft reset is announced to the controller's core side at once
  // and starts in the sdram domain four core cycles later, so the core side's
  // readies are low before the sdram side is in reset. The crossing is not
  // masked by the core reset, because a write that also sets the core bit
  // puts the core in reset while the request is still in the delay. The
  // register block gives no pulse while the core is in reset anyway.
  logic [3:0] sdram_soft_delay;

  initial sdram_soft_delay = '0;

  always_ff @(posedge core_clk)
    sdram_soft_delay <= {sdram_soft_delay[2:0], core_soft_reset[2]};

  reset_stretch #(.CYCLES(SDRAM_STOP_CYCLES)) sdram_stop_stretch (
    .clk    (core_clk),
    .start  (core_soft_reset[2]),
    .active (sdram_stop)
  );

  cdc_pulse sdram_soft_pulse (
    .src_clk   (core_clk),
    .src_rst   (1'b0),
    .src_pulse (sdram_soft_delay[3]),
    .dst_clk   (sdram_clk),
    .dst_rst   (1'b0),
    .dst_pulse (soft_start[2])
  );

  reset_stretch #(.CYCLES(SOFT_RESET_CYCLES)) rx_soft_stretch (
    .clk    (rx_clk),
    .start  (soft_start[0]),
    .active (soft_active[0])
  );

  reset_stretch #(.CYCLES(SOFT_RESET_CYCLES)) tx_soft_stretch (
    .clk    (tx_clk),
    .start  (soft_start[1]),
    .active (soft_active[1])
  );

  reset_stretch #(.CYCLES(SOFT_RESET_CYCLES)) sdram_soft_stretch (
    .clk    (sdram_clk),
    .start  (soft_start[2]),
    .active (soft_active[2])
  );

  reset_stretch #(.CYCLES(SOFT_RESET_CYCLES)) core_soft_stretch (
    .clk    (core_clk),
    .start  (core_soft_reset[3] && !core_reset),
    .active (soft_active[3])
  );

  // link loss
  logic link_loss_active;

  reset_stretch #(.CYCLES(SOFT_RESET_CYCLES)) link_loss_stretch (
    .clk    (rx_clk),
    .start  (rx_link_loss),
    .active (link_loss_active)
  );

  // domain resets
  // Every request term is a flop or a PLL lock, never a decoded count, so
  // the asynchronous set of a reset_sync sees no decoding glitches.
  logic core_request, sdram_request, sdram_cold_request, tx_request, tx_phy_request, rx_request;

  assign core_request       = power_on || !core_lock || !sdram_lock || soft_active[3];
  assign sdram_cold_request = power_on || !sdram_lock;
  assign sdram_request      = sdram_cold_request || soft_active[2];
  assign tx_phy_request     = power_on || !tx_lock || tx_stop;
  assign tx_request         = tx_phy_request || soft_active[1];
  assign rx_request         = core_reset || soft_active[0] || link_loss_active || core_link_loss;

  reset_sync core_reset_sync (
    .clk     (core_clk),
    .rst_in  (core_request),
    .rst_out (core_reset)
  );

  reset_sync sdram_reset_sync (
    .clk     (sdram_clk),
    .rst_in  (sdram_request),
    .rst_out (sdram_reset)
  );

  // The SDRAM initialization and refresh timer restart only with the clock,
  // so a soft reset of the sdram domain keeps refresh running.
  reset_sync sdram_cold_reset_sync (
    .clk     (sdram_clk),
    .rst_in  (sdram_cold_request),
    .rst_out (sdram_cold_reset)
  );

  reset_sync tx_reset_sync (
    .clk     (tx_clk),
    .rst_in  (tx_request),
    .rst_out (tx_reset)
  );

  // The output gearing is reset only when its clocks restart. A soft reset
  // leaves the forwarded clock running and sends zero bytes.
  reset_sync tx_phy_reset_sync (
    .clk     (tx_clk),
    .rst_in  (tx_phy_request),
    .rst_out (tx_phy_reset)
  );

  reset_sync rx_reset_sync (
    .clk     (rx_clk),
    .rst_in  (rx_request),
    .rst_out (rx_reset)
  );

  reset_sync rx_core_reset_sync (
    .clk     (rx_clk),
    .rst_in  (core_reset),
    .rst_out (rx_core_reset)
  );

  // reset stages, one per block or separately placed part
  reset_stage engine_reset_stage (
    .clk     (core_clk),
    .rst_in  (core_reset),
    .rst_out (engine_rst)
  );

  reset_stage hash_reset_stage (
    .clk     (core_clk),
    .rst_in  (core_reset),
    .rst_out (hash_rst)
  );

  reset_stage collector_reset_stage (
    .clk     (core_clk),
    .rst_in  (core_reset),
    .rst_out (collector_rst)
  );

  reset_stage receiver_core_reset_stage (
    .clk     (core_clk),
    .rst_in  (core_reset),
    .rst_out (receiver_core_rst)
  );

  reset_stage registers_reset_stage (
    .clk     (core_clk),
    .rst_in  (core_reset),
    .rst_out (registers_rst)
  );

  reset_stage framer_core_reset_stage (
    .clk     (core_clk),
    .rst_in  (core_reset),
    .rst_out (framer_core_rst)
  );

  reset_stage sdram_core_reset_stage (
    .clk     (core_clk),
    .rst_in  (core_reset),
    .rst_out (sdram_core_rst)
  );

  reset_stage sdram_reset_stage (
    .clk     (sdram_clk),
    .rst_in  (sdram_reset),
    .rst_out (sdram_rst)
  );

  reset_stage sdram_cold_reset_stage (
    .clk     (sdram_clk),
    .rst_in  (sdram_cold_reset),
    .rst_out (sdram_cold_rst)
  );

  reset_stage framer_tx_reset_stage (
    .clk     (tx_clk),
    .rst_in  (tx_reset),
    .rst_out (framer_tx_rst)
  );

  reset_stage tx_phy_reset_stage (
    .clk     (tx_clk),
    .rst_in  (tx_phy_reset),
    .rst_out (tx_phy_rst)
  );

  reset_stage receiver_rx_reset_stage (
    .clk     (rx_clk),
    .rst_in  (rx_reset),
    .rst_out (receiver_rx_rst)
  );

  reset_stage receiver_rx_core_reset_stage (
    .clk     (rx_clk),
    .rst_in  (rx_core_reset),
    .rst_out (receiver_rx_core_rst)
  );

  // lock status
  cdc_sync #(.WIDTH(3)) lock_sync (
    .clk (core_clk),
    .d   ({core_lock, sdram_lock, tx_lock}),
    .q   (core_pll_lock)
  );

endmodule
