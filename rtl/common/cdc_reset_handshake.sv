// One side of the reset handshake between the two halves of a crossing FIFO.
// A local reset raises a request to the other side, a four-phase handshake
// whose acknowledge is simply our request synchronized back. The request
// stays up until the reset has ended, so a reset of any length makes one
// handshake and the other side, which holds while it echoes, holds all
// through. Each side holds its pointers at zero while it is in reset, while
// its own request is out, while it echoes the other side's request, and while
// the other side's reset (or a longer level covering it) is high.
module cdc_reset_handshake #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic peer_request,
  input  logic peer_echo,
  input  logic peer_reset,
  output logic request,
  output logic echo,
  output logic hold
);

  // peer signals
  logic acked;
  logic peer_in_reset;

  cdc_sync #(.WIDTH(3), .STAGES(STAGES)) peer_sync (
    .clk (clk),
    .d   ({peer_request, peer_echo, peer_reset}),
    .q   ({echo, acked, peer_in_reset})
  );

  // request phases
  logic in_reset;
  logic pending;
  logic request_flop;

  initial in_reset = 1'b1;
  initial pending = 1'b1;
  initial request_flop = 1'b0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      in_reset <= 1'b1;
    else
      in_reset <= 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pending <= 1'b1;
    else if (request_flop && acked && !in_reset)
      pending <= 1'b0;
  end

  // The request is not reset, because forcing it would break the four
  // phases. Once acknowledged it stays up until the cycle after the reset
  // ends, so a reset of any length makes one handshake. A reset that lands
  // in the return phase leaves pending set, and the next request follows as
  // soon as the acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (request_flop == acked)
      request_flop <= request_flop ? in_reset : pending;
  end

  assign request = request_flop;

  // hold
  logic hold_flop;

  initial hold_flop = 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      hold_flop <= 1'b1;
    else
      hold_flop <= pending || request_flop || acked || echo || peer_in_reset;
  end

  assign hold = hold_flop;

endmodule
