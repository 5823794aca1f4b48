// Reset synchronizer, asserted asynchronously and released on the third edge
module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [2:0] reset_stage;

  initial reset_stage = '1;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in)
      reset_stage <= '1;
    else
      reset_stage <= {reset_stage[1:0], 1'b0};
  end

  assign rst_out = reset_stage[2];

endmodule
