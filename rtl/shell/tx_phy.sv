// Return-link output gearing: one byte per tx_clk cycle onto two pairs
module tx_phy (
  input  logic       clk,
  input  logic       eclk,
  input  logic       rst,
  input  logic [7:0] data,
  output logic       pin_clk,
  output logic [1:0] pin_data
);

  // ODDRX2F sends D0 first, so pair 0 carries bits 7 to 4 and pair 1 bits
  // 3 to 0, most significant first. The clock pair sends 1010, which puts
  // its edges on the data transitions.
  ODDRX2F data_high (
    .SCLK (clk),
    .ECLK (eclk),
    .RST  (rst),
    .D0   (data[7]),
    .D1   (data[6]),
    .D2   (data[5]),
    .D3   (data[4]),
    .Q    (pin_data[0])
  );

  ODDRX2F data_low (
    .SCLK (clk),
    .ECLK (eclk),
    .RST  (rst),
    .D0   (data[3]),
    .D1   (data[2]),
    .D2   (data[1]),
    .D3   (data[0]),
    .Q    (pin_data[1])
  );

  ODDRX2F forwarded_clock (
    .SCLK (clk),
    .ECLK (eclk),
    .RST  (rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (pin_clk)
  );

endmodule
