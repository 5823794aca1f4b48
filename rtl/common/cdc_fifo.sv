// Dual-clock FIFO with Gray-coded pointers. Each side keeps a binary and a
// Gray pointer, and the Gray pointer crosses through a synchronizer to give
// the other side its full or empty test. A reset of either side runs a
// handshake that clears both pointers, and neither side is ready until both
// sides have seen the other leave reset. The read side has an output
// register, so the RAM read is synchronous and can map to block RAM.
module cdc_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,
  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data,
  output logic [DEPTH_LOG2:0] wr_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // reset handshake
  logic wr_request, wr_echo, wr_hold;
  logic rd_request, rd_echo, rd_hold;

  cdc_reset_handshake wr_handshake (
    .clk          (wr_clk),
    .rst          (wr_rst),
    .peer_request (rd_request),
    .peer_echo    (rd_echo),
    .peer_reset   (rd_rst),
    .request      (wr_request),
    .echo         (wr_echo),
    .hold         (wr_hold)
  );

  cdc_reset_handshake rd_handshake (
    .clk          (rd_clk),
    .rst          (rd_rst),
    .peer_request (wr_request),
    .peer_echo    (wr_echo),
    .peer_reset   (wr_rst),
    .request      (rd_request),
    .echo         (rd_echo),
    .hold         (rd_hold)
  );

  logic [WIDTH-1:0] memory [DEPTH];

  pointer_t wr_binary, wr_gray, rd_gray_synced, wr_fill;
  pointer_t rd_binary, rd_gray, wr_gray_synced;
  logic     wr_accept, rd_full, rd_load;

  // write side

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  assign wr_fill   = wr_binary - from_gray(rd_gray_synced);
  assign wr_ready  = !wr_hold && !wr_fill[DEPTH_LOG2];
  assign wr_accept = wr_valid && wr_ready;
  assign wr_level  = wr_hold ? '0 : wr_fill;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_hold) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  always_ff @(posedge wr_clk)
    if (wr_accept)
      memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

  // read side
  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  assign rd_load  = !rd_hold && (rd_gray != wr_gray_synced) && (!rd_full || rd_ready);
  assign rd_valid = rd_full && !rd_hold;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_full   <= 1'b0;
    end else if (rd_hold) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_full   <= 1'b0;
    end else if (rd_load) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
      rd_full   <= 1'b1;
    end else if (rd_ready) begin
      rd_full   <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk)
    if (rd_load)
      rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];

endmodule
