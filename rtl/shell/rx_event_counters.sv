// Receive-clock half of the register block's event counters. It holds every
// rx_clk flop of spi_regs, so that synthesis can keep it as a module. The
// events are taken beside the receiver that raises them and cross to the
// counters in the upper shell through one more register, so that no wide bus
// crosses the engine. The core half asks for a snapshot with a level, and the
// snapshot is held from the acknowledge until the next request.
module rx_event_counters #(
  parameter int COUNTERS   = 21,
  parameter int COUNT_BITS = 8
) (
  input  logic                                rx_clk,
  input  logic [COUNTERS-1:0]                 rx_event,

  input  logic                                snapshot_request,
  output logic                                snapshot_ack,
  output logic [COUNTERS-1:0][COUNT_BITS-1:0] rx_snapshot
);

  // The counters and the handshake flops are not reset, because a reset on
  // one side would look like events to the other.
  logic [COUNTERS-1:0]                 rx_event_seen;
  logic [COUNTERS-1:0]                 rx_event_relay;
  logic [COUNTERS-1:0][COUNT_BITS-1:0] rx_count;
  logic                                snapshot_request_rx;

  initial begin
    rx_event_seen  = '0;
    rx_event_relay = '0;
    rx_count      = '0;
    rx_snapshot   = '0;
    snapshot_ack  = 1'b0;
  end

  // The relay register is placed at the counters, a device away from the
  // input register, so the crossing is one plain route in an rx cycle.
  always_ff @(posedge rx_clk) begin
    rx_event_seen  <= rx_event;
    rx_event_relay <= rx_event_seen;
  end

  cdc_sync #(.WIDTH(1)) snapshot_request_sync (
    .clk (rx_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_rx)
  );

  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < COUNTERS; i++)
      if (rx_event_relay[i])
        rx_count[i] <= rx_count[i] + 1'b1;
    if (snapshot_request_rx && !snapshot_ack)
      rx_snapshot <= rx_count;
    snapshot_ack <= snapshot_request_rx;
  end

endmodule
