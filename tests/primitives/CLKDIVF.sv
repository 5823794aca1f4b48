// Behavioural ECP5 clock divider (DIV "2.0" and "4.0")
`timescale 1ns / 1fs
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  localparam int HALF = (DIV == "4.0") ? 2 : 1;

  int count = 0;
  logic swallow = 1'b0;
  logic align_seen = 1'b0;

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0" && DIV != "4.0") $fatal(1, "CLKDIVF model: DIV %s not modelled", DIV);
  end

  // ALIGNWD swallows one input cycle, so the divided clock slips by one input period
  always @(posedge ALIGNWD) swallow = 1'b1;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX = 1'b0;
      count = 0;
      swallow = 1'b0;
    end else if (swallow) begin
      swallow = 1'b0;
    end else begin
      count++;
      if (count == HALF) begin
        count = 0;
        CDIVX = ~CDIVX;
      end
    end
  end

endmodule
