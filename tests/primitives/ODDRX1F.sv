// Behavioural ECP5 2:1 output register: D0 leaves on the rising edge of SCLK and D1 on the falling
// edge of the same cycle
`timescale 1ns / 1fs
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic second = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q = 1'b0;
      second = 1'b0;
    end else begin
      Q = D0;
      second = D1;
    end

  always @(negedge SCLK) if (!RST) Q = second;

endmodule
