// Behavioural ECP5 4:1 input gearing. Q0 is the oldest bit. Each ALIGNWD pulse moves the word
// boundary one bit later. A data edge inside the sampling window of a clock edge gives a random bit.
`timescale 1ns / 1fs
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3, Q2, Q1, Q0
);

  logic [7:0] history = '0;
  logic [1:0] slip = '0;
  realtime last_data_edge = 0;
  realtime last_clock_edge = -1.0;
  bit window_violations_seen = 0;

  initial {Q3, Q2, Q1, Q0} = '0;

  function automatic logic sample();
    if ($realtime - last_data_edge < tb_clock_control::iddr_setup_ns && last_data_edge > 0)
      return 1'($urandom);
    return D;
  endfunction

  always @(D) begin
    // a data edge just after a clock edge replaces the bit taken there
    if (last_clock_edge >= 0 && $realtime - last_clock_edge < tb_clock_control::iddr_hold_ns)
      history[0] <= 1'($urandom);
    last_data_edge = $realtime;
  end

  always @(posedge ECLK or negedge ECLK) begin
    history <= {history[6:0], sample()};
    last_clock_edge = $realtime;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      slip <= '0;
      {Q3, Q2, Q1, Q0} <= '0;
    end else begin
      if (ALIGNWD) slip <= slip + 2'd1;
      Q0 <= history[slip + 3];
      Q1 <= history[slip + 2];
      Q2 <= history[slip + 1];
      Q3 <= history[slip];
    end
  end

endmodule
