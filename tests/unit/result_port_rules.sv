// Hold rule of the engine's result port, bound into every lookup_engine of a build
`timescale 1ns / 1ps
module result_port_rules (
  input logic         core_clk,
  input logic         core_rst,
  input logic         res_valid,
  input logic         res_ready,
  input logic [383:0] res_data
);

  // A result offered and not taken must be offered again unchanged in the
  // next cycle, and res_valid is low in a core reset.
  logic         stalled = 1'b0;
  logic [383:0] stalled_data;
  int           held = 0;

  always @(posedge core_clk) begin
    if (core_rst && res_valid)
      tb_log::error("result port: res_valid high in a core reset");

    if (stalled && !core_rst) begin
      held++;
      if (!res_valid)
        tb_log::error("result port: res_valid fell while its result was not taken");
      else if (res_data !== stalled_data)
        tb_log::error($sformatf("result port: result changed while not taken, %096x to %096x",
                                stalled_data, res_data));
    end

    stalled      <= res_valid && !res_ready && !core_rst;
    stalled_data <= res_data;
  end

  final $display("result port: %0d stalled cycles held", held);

endmodule

bind lookup_engine result_port_rules result_port_rules (
  .core_clk  (core_clk),
  .core_rst  (core_rst),
  .res_valid (res_valid),
  .res_ready (res_ready),
  .res_data  (res_data)
);
