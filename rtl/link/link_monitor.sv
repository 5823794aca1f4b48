// Link epoch and forwarded-clock watch in the core domain.
// Every rx reset, whatever its source, advances the epoch, because the frames
// in flight behind it are lost. A forwarded clock that stops is seen here as a
// toggle from the rx domain that no longer moves, and the rx domain is then
// held in reset until the clock comes back.
module link_monitor #(
  parameter int TIMEOUT_CYCLES = 64
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       rx_rst,
  input  logic       rx_activity,
  output logic [7:0] epoch,
  output logic       clock_lost,
  output logic       clock_active,
  output logic       loss_event
);

  // rx reset and clock activity
  logic rx_in_reset, activity, activity_last, rx_in_reset_last;

  cdc_sync #(.WIDTH(2)) rx_state_sync (
    .clk (clk),
    .d   ({rx_rst, rx_activity}),
    .q   ({rx_in_reset, activity})
  );

  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] quiet;

  // Both levels leave the monitor from flops of their own.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      activity_last <= 1'b0;
      quiet         <= '0;
      clock_lost    <= 1'b0;
      clock_active  <= 1'b1;
    end else begin
      activity_last <= activity;
      if (activity != activity_last) begin
        quiet        <= '0;
        clock_lost   <= 1'b0;
        clock_active <= 1'b1;
      end else if (quiet != ($clog2(TIMEOUT_CYCLES+1))'(TIMEOUT_CYCLES)) begin
        quiet <= quiet + 1'b1;
      end else begin
        clock_lost   <= 1'b1;
        clock_active <= 1'b0;
      end
    end
  end

  // The rx reset that a core reset causes is still high when the core leaves
  // reset, so the edge detector starts high and that reset is not counted.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_in_reset_last <= 1'b1;
      epoch            <= '0;
      loss_event       <= 1'b0;
    end else begin
      rx_in_reset_last <= rx_in_reset;
      loss_event       <= rx_in_reset && !rx_in_reset_last;
      if (rx_in_reset && !rx_in_reset_last)
        epoch <= epoch + 1'b1;
    end
  end

endmodule
