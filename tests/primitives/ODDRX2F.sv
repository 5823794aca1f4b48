// Behavioural ECP5 4:1 output gearing. D0 leaves first, on the first ECLK rising edge of the
// SCLK cycle after the one in which it was taken.
`timescale 1ns / 1fs
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3, D2, D1, D0,
  output logic Q
);

  logic [3:0] word = '0;
  logic [3:0] shift = '0;
  int position = 0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) word <= '0;
    else word <= {D3, D2, D1, D0};

  // SCLK comes from ECLK through CLKDIVF, so it is read a moment after the ECLK edge to avoid
  // a race between the two processes
  always @(posedge ECLK) begin
    #0.001;
    if (SCLK) begin
      shift = word;
      position = 0;
    end
    Q = shift[position];
    position = (position + 1) % 4;
  end

  always @(negedge ECLK) begin
    #0.001;
    Q = shift[position];
    position = (position + 1) % 4;
  end

endmodule
