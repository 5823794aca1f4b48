// Multi-flop synchronizer for levels and Gray codes
module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages carry power-up values instead of a reset, so a reset on either
  // side never shows up as a false level change at the output.
  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  initial sync_stage = '0;

  always_ff @(posedge clk) begin
    sync_stage[0] <= d;
    for (int i = 1; i < STAGES; i++)
      sync_stage[i] <= sync_stage[i-1];
  end

  assign q = sync_stage[STAGES-1];

endmodule
