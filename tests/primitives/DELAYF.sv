// Behavioural ECP5 input delay: 128 taps of 25 ps, LOADN reloads DEL_VALUE, MOVE steps one tap
`timescale 1ns / 1fs
module DELAYF #(
  parameter     DEL_MODE  = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam real TAP_NS = 0.025;
  localparam int LAST_TAP = 127;

  int taps = DEL_VALUE;

  initial Z = 1'b0;

  always @(negedge LOADN) taps = DEL_VALUE;

  // DIRECTION low adds delay, high removes it
  always @(posedge MOVE)
    if (LOADN === 1'b1) begin
      if (DIRECTION === 1'b0 && taps < LAST_TAP) taps++;
      else if (DIRECTION === 1'b1 && taps > 0) taps--;
    end

  assign CFLAG = (DIRECTION === 1'b0) ? (taps == LAST_TAP) : (taps == 0);

  always @(A) Z <= #(taps * TAP_NS) A;

endmodule
