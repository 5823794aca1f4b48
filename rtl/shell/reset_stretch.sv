// Holds a reset request for a fixed number of cycles after a start pulse
module reset_stretch #(
  parameter int CYCLES = 512
) (
  input  logic clk,
  input  logic start,
  output logic active
);

  localparam int COUNT_BITS = $clog2(CYCLES + 1);

  // Power-up values and no reset, because the reset this drives would
  // otherwise cut its own count short. The start pulse comes from another
  // block, so it is registered before the count.
  logic                  started;
  logic [COUNT_BITS-1:0] remaining;

  initial begin
    started   = 1'b0;
    remaining = '0;
    active    = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= start;
    if (started)
      remaining <= COUNT_BITS'(CYCLES);
    else if (remaining != '0)
      remaining <= remaining - 1'b1;
    active <= started || (remaining > 1);
  end

endmodule
