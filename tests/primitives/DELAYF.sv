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

  // A transport delay longer than a bit time must keep every edge, and a delayed
  // nonblocking assignment does not do that in every simulator, so the edges queue here.
  realtime due [$];
  logic    level [$];
  realtime last_due = 0;
  event    pushed;

  always @(A) begin
    realtime when;
    when = $realtime + taps * TAP_NS;
    if (when < last_due) when = last_due;
    last_due = when;
    due.push_back(when);
    level.push_back(A);
    -> pushed;
  end

  initial forever begin
    if (due.size() == 0) @(pushed);
    while (due.size() > 0) begin
      if (due[0] > $realtime) #(due[0] - $realtime);
      Z = level[0];
      void'(due.pop_front());
      void'(level.pop_front());
    end
  end

endmodule
