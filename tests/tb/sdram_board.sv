// Two x16 SDRAMs behind the board: the I/O and board delays of the SDRAM timing budget, typical
// corner. The clock pins arrive 3.3 ns late and the command pins 3.5 ns late, and the return of
// read data is folded into the models' tAC and tOH (1.5 ns more each).
`timescale 1ns / 1fs
module sdram_board #(
  parameter real CLOCK_DELAY   = 3.3,
  parameter real COMMAND_DELAY = 3.5,
  parameter real RETURN_DELAY  = 1.5
) (
  input  logic [1:0]  fpga_clk,
  input  logic        fpga_cke,
  input  logic        fpga_cs_n,
  input  logic        fpga_ras_n,
  input  logic        fpga_cas_n,
  input  logic        fpga_we_n,
  input  logic [1:0]  fpga_ba,
  input  logic [12:0] fpga_a,
  input  logic [3:0]  fpga_dqm,
  inout  wire  [31:0] dq
);

  logic [1:0]  clk;
  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;

  // Each of these changes at most once a half cycle, so an inertial delay keeps every edge.
  assign #(CLOCK_DELAY) clk = fpga_clk;
  assign #(COMMAND_DELAY) {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm} =
    {fpga_cke, fpga_cs_n, fpga_ras_n, fpga_cas_n, fpga_we_n, fpga_ba, fpga_a, fpga_dqm};

  // the controller promises a refresh at least every 7.8125 us, so that is checked as well
  sdram_model #(.NAME("sdram low"), .T_AC(5.4 + RETURN_DELAY), .T_OH(2.5 + RETURN_DELAY),
                .MAX_REFRESH_GAP(7812.5)) sdram_low (
    .clk(clk[0]), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
    .dqm(dqm[1:0]), .dq(dq[15:0]));

  sdram_model #(.NAME("sdram high"), .T_AC(5.4 + RETURN_DELAY), .T_OH(2.5 + RETURN_DELAY),
                .MAX_REFRESH_GAP(7812.5)) sdram_high (
    .clk(clk[1]), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
    .dqm(dqm[3:2]), .dq(dq[31:16]));

endmodule
