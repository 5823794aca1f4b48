// Reset stage at the edge of a region: asserted with its input, released on the second edge after it
module reset_stage (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Two flops, so that a release that reaches the stage late, after a long
  // route from the domain's synchronizer, can only move the region's release
  // by a cycle and never hands the whole region a metastable reset.
  logic [1:0] stage;

  initial stage = '1;

  // Kept, because synthesis would otherwise merge the equal stages of a
  // domain into one.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in)
      stage <= '1;
    else
      stage <= {stage[0], 1'b0};
  end

  assign rst_out = stage[1];

endmodule
