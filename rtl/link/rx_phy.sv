// Receive link pins: input delays, 4:1 gearing and the receive clocks
module rx_phy #(
  parameter int PAIRS = 12
) (
  input  logic                  rx_clk_pin,
  input  logic [PAIRS-1:0]      rx_data_pin,
  output logic                  rx_clk,
  output logic [PAIRS-1:0][3:0] nibble,
  input  logic                  delay_load_n,
  input  logic [PAIRS-1:0]      delay_move,
  input  logic                  delay_direction
);

  // edge clock and divided clock
  // The divider phase is left free. Any word phase it gives is absorbed by the
  // fabric bit alignment, which keeps the start-up free of the stop/reset
  // sequence of the edge clock.
  logic eclk;

  ECLKSYNCB eclk_sync (
    .ECLKI (rx_clk_pin),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) eclk_divider (
    .CLKI    (eclk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_clk)
  );

  // per-pair delay and gearing
  // The delay is always stepped from tap zero, so its end flag is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar p = 0; p < PAIRS; p++) begin : pair
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A         (rx_data_pin[p]),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move[p]),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      .CFLAG     ()
    );

    // Q0 is the first bit in time.
    IDDRX2F gearing (
      .D       (delayed),
      .SCLK    (rx_clk),
      .ECLK    (eclk),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (nibble[p][3]),
      .Q1      (nibble[p][2]),
      .Q2      (nibble[p][1]),
      .Q3      (nibble[p][0])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
