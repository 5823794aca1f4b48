// SDRAM controller out of context, for its unit timing run alone
module sdram_ctrl_unit (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [1:0]  cmd_slot,
  input  logic [17:0] cmd_bucket,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [31:0] wb_data,
  output logic        fill_valid,
  output logic [31:0] fill_data,
  output logic [1:0]  fill_slot,
  output logic        fill_last,
  output logic        rsp_valid,
  output logic [1:0]  rsp_kind,
  output logic [1:0]  rsp_slot,
  output logic        sdram_ready,
  input  logic        sdram_stop,
  input  logic        sdram_clk,
  input  logic        sdram_clk_shifted,
  input  logic        sdram_rst,
  input  logic        sdram_cold_rst,
  output logic [1:0]  sdram_clk_pin,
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

  sdram_ctrl #(.OUT_OF_CONTEXT(1'b1)) controller (.*);

endmodule
