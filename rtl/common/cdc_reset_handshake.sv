// One side of the reset handshake between the two halves of a crossing FIFO.
// A local reset leaves a pending request, which is passed to the other side
// as a four-phase handshake whose acknowledge is simply our request
// synchronized back. Each side holds its pointers at zero while it is in
// reset, while its own request is out, while it echoes the other side's
// request, and while the other side is in reset.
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
  logic pending;

  initial pending = 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pending <= 1'b1;
    else if (request && acked)
      pending <= 1'b0;
  end

  // The request is not reset. Forcing it would break the four phases, and
  // a reset that lands mid-handshake only leaves pending set, so another
  // full handshake follows once the current one has closed.
  logic request_flop;

  initial request_flop = 1'b0;

  always_ff @(posedge clk) begin
    if (request_flop == acked)
      request_flop <= !request_flop && pending;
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
