// Hold rule of the engine's result port, bound into every lookup_engine of a build
`timescale 1ns / 1ps
module result_port_rules (
  input logic        core_clk,
  input logic        core_rst,
  input logic        res_valid,
  input logic        res_ready,
  input logic        res_first,
  input logic [63:0] res_data
);

  // A word offered and not taken must be offered again unchanged in the next
  // cycle. The engine takes its reset a cycle late, so the rule is waived in a
  // core reset and for three cycles after it.
  logic        stalled = 1'b0;
  logic        stalled_first;
  logic [63:0] stalled_data;
  logic [2:0]  reset_seen = '1;
  int          held = 0;

  always @(posedge core_clk) begin
    reset_seen <= {reset_seen[1:0], core_rst};

    if (stalled && !core_rst && reset_seen == 3'b000) begin
      held++;
      if (!res_valid)
        tb_log::error("result port: res_valid fell while its word was not taken");
      else if (res_first !== stalled_first || res_data !== stalled_data)
        tb_log::error($sformatf("result port: word changed while not taken, %0b %016x to %0b %016x",
                                stalled_first, stalled_data, res_first, res_data));
    end

    stalled       <= res_valid && !res_ready;
    stalled_first <= res_first;
    stalled_data  <= res_data;
  end

  final $display("result port: %0d stalled cycles held", held);

endmodule

bind lookup_engine result_port_rules result_port_rules (
  .core_clk  (core_clk),
  .core_rst  (core_rst),
  .res_valid (res_valid),
  .res_ready (res_ready),
  .res_first (res_first),
  .res_data  (res_data)
);
