// Receive path in the place of mildew_top: receive link and hash region from the pins to the engine
// requests, which are logged for the checker. The result framer sends status frames only, so the
// controller in the testbench sees alignment and hold-off as it would on the board.
`timescale 1ns / 1fs
module mildew_top #(
  parameter string VARIANT = "A",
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

  import mildew_pkg::*;

  // clocks
  logic tx_eclk, tx_lock, core_clk, core_lock;
  logic sdram_ctrl_clk;
  wire  rx_clk_divided;
  wire  rx_sclk = rx_clk_divided;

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

  logic tx_clk_internal;
  wire  tx_sclk = tx_clk_internal;
  CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(~tx_lock), .ALIGNWD(1'b0),
                                     .CDIVX(tx_clk_internal));

  // resets: released after lock, each synchronized to its clock
  logic power_on_rst = 1'b1;
  initial begin
    wait (core_lock && tx_lock);
    #500;
    power_on_rst = 1'b0;
  end

  logic core_rst, tx_rst, rx_rst, rx_core_rst;
  // nets of mildew_top's reset stages that the testbench watches
  wire  engine_rst = core_rst, receiver_rx_rst = rx_rst, framer_tx_rst = tx_rst;
  logic sdram_rst;
  assign sdram_rst = power_on_rst;
  assign sdram_ctrl_clk = core_clk;

  reset_sync core_reset (.clk(core_clk), .rst_in(power_on_rst), .rst_out(core_rst));
  reset_sync tx_reset (.clk(tx_clk_internal), .rst_in(power_on_rst), .rst_out(tx_rst));
  reset_sync rx_reset (.clk(rx_clk_divided), .rst_in(power_on_rst), .rst_out(rx_rst));
  reset_sync rx_core_reset (.clk(rx_clk_divided), .rst_in(core_rst), .rst_out(rx_core_rst));

  // receive link and hash region
  logic [LANES-1:0]         start_valid, start_ready, start_buffer, start_pass;
  logic [LANES-1:0][9:0]    rd_addr;
  logic [LANES-1:0][63:0]   rd_data;
  logic [LANES-1:0]         free_valid, free_buffer;
  logic [LANES-1:0]         digest_grant, digest_grant_buffer, digest_beat_valid;
  logic [LANES-1:0][31:0]   digest_beat;
  logic                     rx_aligned, rx_hold_off, rx_link_loss, core_link_loss, rx_clock_active;
  logic [4:0]               rx_events;
  logic [7:0]               epoch;
  logic [31:0]              next_seq;
  logic                     frame_accepted, lost_event, resync_event, link_loss_event;
  logic                     req_valid, req_ready;
  logic [1:0]               req_kind;
  logic [3:0]               req_reason;
  logic [31:0]              req_seq;
  logic [10:0]              req_count;
  logic [47:0]              req_block;
  logic [15:0]              req_tenant;
  logic [7:0]               req_epoch;
  logic [255:0]             req_fp;
  logic                     req_fp_valid, req_resync, req_stale;

  receive_link #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) link (
    .rx_clk_pin(rx_clk), .rx_data_pin(rx_data), .rx_clk(rx_clk_divided), .rx_rst(rx_rst),
    .rx_core_rst(rx_core_rst), .rx_aligned(rx_aligned), .rx_hold_off(rx_hold_off),
    .rx_link_loss(rx_link_loss), .rx_events(rx_events), .core_clk(core_clk), .core_rst(core_rst),
    .collector_rst(core_rst),
    .core_link_loss(core_link_loss), .rx_clock_active(rx_clock_active), .epoch(epoch),
    .next_seq(next_seq), .frame_accepted(frame_accepted), .lost_event(lost_event),
    .resync_event(resync_event), .link_loss_event(link_loss_event), .start_valid(start_valid),
    .start_ready(start_ready), .start_buffer(start_buffer), .start_pass(start_pass), .rd_addr(rd_addr),
    .rd_data(rd_data), .free_valid(free_valid), .free_buffer(free_buffer), .digest_grant(digest_grant),
    .digest_grant_buffer(digest_grant_buffer), .digest_beat_valid(digest_beat_valid),
    .digest_beat(digest_beat), .req_valid(req_valid), .req_ready(req_ready),
    .req_kind(req_kind), .req_reason(req_reason), .req_seq(req_seq), .req_count(req_count),
    .req_block(req_block), .req_tenant(req_tenant), .req_epoch(req_epoch), .req_fp(req_fp),
    .req_fp_valid(req_fp_valid), .req_resync(req_resync), .req_stale(req_stale));

  hash_region #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) hashes (
    .clk(core_clk), .rst(core_rst), .start_valid(start_valid), .start_ready(start_ready),
    .start_buffer(start_buffer), .start_pass(start_pass), .rd_addr(rd_addr), .rd_data(rd_data),
    .free_valid(free_valid), .free_buffer(free_buffer), .digest_grant(digest_grant),
    .digest_grant_buffer(digest_grant_buffer), .digest_beat_valid(digest_beat_valid),
    .digest_beat(digest_beat));

  // requests are taken with random back-pressure and logged
  always @(posedge core_clk) begin
    if (core_rst) req_ready <= 1'b0;
    else begin
      if (req_valid && req_ready)
        tb_log::line($sformatf("request %0d %0d %0d %0d %0d %012x %04x %0d %064x %0d %0d",
                               tb_log::now_ps(), req_kind, req_reason, req_seq, req_count, req_block,
                               req_tenant, req_epoch, req_fp, req_fp_valid, req_resync));
      req_ready <= ($urandom % 3) != 0;
    end
  end

  // status frames only
  logic [7:0] tx_byte;
  logic       result_sent, result_resent;

  result_framer framer (
    .core_clk(core_clk), .core_rst(core_rst), .res_valid(1'b0), .res_ready(), .res_data('0), .res_stale(1'b0),
    .core_ready(!core_rst), .core_sdram_ready(1'b1), .core_force_hold_off(1'b0),
    .core_result_sent(result_sent), .core_result_resent(result_resent), .rx_aligned(rx_aligned),
    .rx_hold_off(rx_hold_off), .tx_clk(tx_clk_internal), .tx_rst(tx_rst), .tx_byte(tx_byte));

  tx_phy return_pins (.clk(tx_clk_internal), .eclk(tx_eclk), .rst(tx_rst), .data(tx_byte),
                      .pin_clk(tx_clk), .pin_data(tx_data));

  // no SDRAM and no registers here
  assign sdram_clk = '0;
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = 5'b01111;
  assign sdram_ba = '0;
  assign sdram_a = '0;
  assign sdram_dqm = '1;
  assign spi_miso = 1'b0;

endmodule
