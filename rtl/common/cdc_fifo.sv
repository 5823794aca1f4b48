// Dual-clock FIFO with Gray-coded pointers. Each side keeps a binary and a
// Gray pointer, and the Gray pointer crosses through a synchronizer to the
// other side, where full or empty is decided into a flop one cycle later, so
// the RAM enables see no pointer arithmetic. A reset of either side runs a
// handshake that clears both pointers, and neither side is ready until both
// have seen the other leave reset.
module cdc_fifo #(
  parameter int WIDTH           = 32,
  parameter int DEPTH_LOG2      = 4,
  parameter bit OUTPUT_REGISTER = (DEPTH_LOG2 >= 7)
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
  logic wr_request, wr_echo, wr_hold, wr_busy;
  logic rd_request, rd_echo, rd_hold, rd_busy;

  cdc_reset_handshake wr_handshake (
    .clk          (wr_clk),
    .rst          (wr_rst),
    .peer_request (rd_request),
    .peer_echo    (rd_echo),
    .peer_reset   (rd_busy),
    .request      (wr_request),
    .echo         (wr_echo),
    .hold         (wr_hold)
  );

  cdc_reset_handshake rd_handshake (
    .clk          (rd_clk),
    .rst          (rd_rst),
    .peer_request (wr_request),
    .peer_echo    (wr_echo),
    .peer_reset   (wr_busy),
    .request      (rd_request),
    .echo         (rd_echo),
    .hold         (rd_hold)
  );

  // Each side's reset level is stretched until the fall of the first request
  // that was still up after the reset, and the other side holds on that. A
  // reset in the return phase of the previous handshake would otherwise reach
  // the other side only as a short level, which it can miss, and it would
  // leave hold until the next request came.
  logic wr_request_after_reset, rd_request_after_reset;

  initial wr_busy = 1'b1;
  initial rd_busy = 1'b1;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_busy                <= 1'b1;
      wr_request_after_reset <= 1'b0;
    end else begin
      wr_request_after_reset <= wr_request;
      if (wr_request_after_reset && !wr_request)
        wr_busy <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_busy                <= 1'b1;
      rd_request_after_reset <= 1'b0;
    end else begin
      rd_request_after_reset <= rd_request;
      if (rd_request_after_reset && !rd_request)
        rd_busy <= 1'b0;
    end
  end

  logic [WIDTH-1:0] memory [DEPTH];

  pointer_t         wr_binary, wr_gray, wr_fill, rd_gray_synced, rd_binary_synced;
  logic             wr_full, wr_settling, wr_accept;
  pointer_t         rd_binary, rd_gray, rd_gray_ahead, wr_gray_synced;
  logic             rd_waiting, rd_load, ram_full, ram_take;
  logic [WIDTH-1:0] ram_data;

  // write side

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  initial rd_binary_synced = '0;

  always_ff @(posedge wr_clk)
    rd_binary_synced <= from_gray(rd_gray_synced);

  assign wr_fill   = wr_binary - rd_binary_synced;
  assign wr_ready  = !wr_hold && !wr_full;
  assign wr_accept = wr_valid && wr_ready;
  assign wr_level  = wr_hold || wr_settling ? '0 : wr_fill;

  // Full is decided for the pointer after this cycle's write, against the
  // read pointer as last seen, which can only lag the true one. It is held
  // set for one cycle after hold as well, because the binary copy of the
  // read pointer is a cycle later than the handshake that ends hold.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_binary   <= '0;
      wr_gray     <= '0;
      wr_full     <= 1'b1;
      wr_settling <= 1'b1;
    end else if (wr_hold) begin
      wr_binary   <= '0;
      wr_gray     <= '0;
      wr_full     <= 1'b1;
      wr_settling <= 1'b1;
    end else if (wr_settling) begin
      wr_full     <= 1'b1;
      wr_settling <= 1'b0;
    end else begin
      if (wr_accept) begin
        wr_binary <= wr_binary + 1'b1;
        wr_gray   <= to_gray(wr_binary + 1'b1);
      end
      wr_full <= wr_accept ? wr_fill == pointer_t'(DEPTH - 1) : wr_fill[DEPTH_LOG2];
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

  assign rd_load = !rd_hold && rd_waiting && (!ram_full || ram_take);

  // Not empty is decided the same way, for the pointer after this cycle's
  // load against the write pointer as last seen.
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_binary     <= '0;
      rd_gray       <= '0;
      rd_gray_ahead <= to_gray(pointer_t'(1));
      rd_waiting    <= 1'b0;
      ram_full      <= 1'b0;
    end else if (rd_hold) begin
      rd_binary     <= '0;
      rd_gray       <= '0;
      rd_gray_ahead <= to_gray(pointer_t'(1));
      rd_waiting    <= 1'b0;
      ram_full      <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_binary     <= rd_binary + 1'b1;
        rd_gray       <= rd_gray_ahead;
        rd_gray_ahead <= to_gray(rd_binary + pointer_t'(2));
      end
      rd_waiting <= rd_load ? rd_gray_ahead != wr_gray_synced : rd_gray != wr_gray_synced;
      if (rd_load)
        ram_full <= 1'b1;
      else if (ram_take)
        ram_full <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk)
    if (rd_load)
      ram_data <= memory[rd_binary[DEPTH_LOG2-1:0]];

  // A block RAM's output reaches the fabric late, so a deep FIFO takes it
  // into a register of its own before anyone else sees it.
  if (OUTPUT_REGISTER) begin : output_stage
    logic             out_full;
    logic [WIDTH-1:0] out_data;

    assign ram_take = ram_full && (!out_full || rd_ready);

    always_ff @(posedge rd_clk or posedge rd_rst) begin
      if (rd_rst)
        out_full <= 1'b0;
      else if (rd_hold)
        out_full <= 1'b0;
      else if (ram_take)
        out_full <= 1'b1;
      else if (rd_ready)
        out_full <= 1'b0;
    end

    always_ff @(posedge rd_clk)
      if (ram_take)
        out_data <= ram_data;

    assign rd_valid = out_full && !rd_hold;
    assign rd_data  = out_data;
  end else begin : no_output_stage
    assign ram_take = rd_ready;
    assign rd_valid = ram_full && !rd_hold;
    assign rd_data  = ram_data;
  end

endmodule
