// Toggle-based pulse crossing
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // The toggle and the edge detector are never reset. A reset only masks
  // pulses, because clearing the toggle on one side would look like an event
  // on the other.
  logic toggle;

  initial toggle = 1'b0;

  logic src_event;

  assign src_event = src_pulse && !src_rst;

  always_ff @(posedge src_clk)
    if (src_event)
      toggle <= ~toggle;

  logic toggle_synced;

  cdc_sync #(.WIDTH(1), .STAGES(2)) toggle_sync (
    .clk (dst_clk),
    .d   (toggle),
    .q   (toggle_synced)
  );

  logic toggle_last;

  initial toggle_last = 1'b0;

  always_ff @(posedge dst_clk)
    toggle_last <= toggle_synced;

  assign dst_pulse = (toggle_synced != toggle_last) && !dst_rst;

endmodule
