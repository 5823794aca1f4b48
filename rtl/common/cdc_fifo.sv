// Dual-clock FIFO with Gray-coded pointers. Each side keeps a binary and a
// Gray pointer, and the Gray pointer crosses through a synchronizer to the
// other side, where full or empty is decided into a flop one cycle later, so
// the RAM enables see no pointer arithmetic. A reset of either side runs a
// handshake that clears both pointers, and neither side is ready until both
// have seen the other leave reset. rd_level counts the entries the read side
// can see, including those in its output registers.
module cdc_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit BLOCK_RAM  = (DEPTH_LOG2 >= 7)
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
  output logic [DEPTH_LOG2:0] wr_level,
  output logic [DEPTH_LOG2+1:0] rd_level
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

  pointer_t         wr_binary, wr_ahead, wr_gray, wr_fill, wr_fill_ahead, rd_gray_synced, rd_binary_synced;
  logic             wr_full, wr_settling, wr_accept;
  pointer_t         rd_binary, rd_gray, rd_gray_ahead, wr_gray_synced;
  logic             rd_waiting, rd_load, ram_full, ram_take;

  // write side

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  initial rd_binary_synced = '0;

  always_ff @(posedge wr_clk)
    rd_binary_synced <= from_gray(rd_gray_synced);

  assign wr_fill       = wr_binary - rd_binary_synced;
  assign wr_fill_ahead = wr_ahead - rd_binary_synced;
  assign wr_ready      = !wr_hold && !wr_full;
  assign wr_accept     = wr_valid && wr_ready;
  assign wr_level      = wr_hold || wr_settling ? '0 : wr_fill;

  // Full is decided for the pointer after this cycle's write, against the
  // read pointer as last seen, which can only lag the true one. It is held
  // set for one cycle after hold as well, because the binary copy of the
  // read pointer is a cycle later than the handshake that ends hold. The
  // pointer is also kept one ahead, so that both outcomes are a subtract
  // and a select, and the RAM takes its address from a copy of its own.
  logic [DEPTH_LOG2-1:0] wr_address;

  (* keep *)
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)
      wr_address <= '0;
    else if (wr_hold)
      wr_address <= '0;
    else if (wr_accept)
      wr_address <= wr_ahead[DEPTH_LOG2-1:0];

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_binary   <= '0;
      wr_ahead    <= pointer_t'(1);
      wr_gray     <= '0;
      wr_full     <= 1'b1;
      wr_settling <= 1'b1;
    end else if (wr_hold) begin
      wr_binary   <= '0;
      wr_ahead    <= pointer_t'(1);
      wr_gray     <= '0;
      wr_full     <= 1'b1;
      wr_settling <= 1'b1;
    end else if (wr_settling) begin
      wr_full     <= 1'b1;
      wr_settling <= 1'b0;
    end else begin
      if (wr_accept) begin
        wr_binary <= wr_ahead;
        wr_ahead  <= wr_ahead + 1'b1;
        wr_gray   <= to_gray(wr_ahead);
      end
      wr_full <= wr_accept ? wr_fill_ahead[DEPTH_LOG2] : wr_fill[DEPTH_LOG2];
    end
  end

  // read side
  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  assign rd_load = !rd_hold && rd_waiting && (!ram_full || ram_take);

  // The synchronized write pointer never falls behind the read pointer.
  logic [DEPTH_LOG2+1:0] rd_stored;

  assign rd_stored = (DEPTH_LOG2+2)'(pointer_t'(from_gray(wr_gray_synced) - rd_binary));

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

  // RAM
  if (BLOCK_RAM) begin : block_ram
    logic out_full;

    assign ram_take = ram_full && (!out_full || rd_ready);
    assign rd_valid = out_full && !rd_hold;
    assign rd_level = rd_hold ? '0 : rd_stored + (DEPTH_LOG2+2)'(ram_full) + (DEPTH_LOG2+2)'(out_full);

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

`ifdef SYNTHESIS
    // A DP16KD's read data reaches the fabric 4.1 to 4.3 ns after the clock
    // without its output register and about 0.7 ns with it. Yosys never maps
    // that register, so we instantiate the block RAMs. They are 1,024 x 18
    // true dual-port blocks, because in the 36-bit shape half of the read
    // data leaves through port A's output register, and which enable governs
    // that register there is not stated anywhere we could check. The read
    // latch loads on CEB and the output register on OCEB, as in the model
    // below.
    localparam int BLOCKS = (WIDTH + 17) / 18;

    logic [18*BLOCKS-1:0] write_word, read_word;
    logic [9:0]           write_row, read_row;

    if (DEPTH_LOG2 > 10) begin : too_deep
      $error("cdc_fifo: a block RAM FIFO holds at most 1,024 entries");
    end

    assign write_word = (18*BLOCKS)'(wr_data);
    assign write_row  = 10'(wr_address);
    assign read_row   = 10'(rd_binary[DEPTH_LOG2-1:0]);
    assign rd_data    = read_word[WIDTH-1:0];

    for (genvar b = 0; b < BLOCKS; b++) begin : slice
      logic [17:0] write_bits, read_bits;

      assign write_bits = write_word[18*b +: 18];
      assign read_word[18*b +: 18] = read_bits;

      DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("AUTO")
      ) ram (
        // port A writes, with both byte enables on ADA1 and ADA0
        .CLKA(wr_clk), .CEA(wr_accept), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_row[9]), .ADA12(write_row[8]), .ADA11(write_row[7]), .ADA10(write_row[6]),
        .ADA9(write_row[5]), .ADA8(write_row[4]), .ADA7(write_row[3]), .ADA6(write_row[2]),
        .ADA5(write_row[1]), .ADA4(write_row[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
        .DIA17(write_bits[17]), .DIA16(write_bits[16]), .DIA15(write_bits[15]), .DIA14(write_bits[14]),
        .DIA13(write_bits[13]), .DIA12(write_bits[12]), .DIA11(write_bits[11]), .DIA10(write_bits[10]),
        .DIA9(write_bits[9]), .DIA8(write_bits[8]), .DIA7(write_bits[7]), .DIA6(write_bits[6]),
        .DIA5(write_bits[5]), .DIA4(write_bits[4]), .DIA3(write_bits[3]), .DIA2(write_bits[2]),
        .DIA1(write_bits[1]), .DIA0(write_bits[0]),

        // port B reads
        .CLKB(rd_clk), .CEB(rd_load), .WEB(1'b0), .OCEB(ram_take), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_row[9]), .ADB12(read_row[8]), .ADB11(read_row[7]), .ADB10(read_row[6]),
        .ADB9(read_row[5]), .ADB8(read_row[4]), .ADB7(read_row[3]), .ADB6(read_row[2]),
        .ADB5(read_row[1]), .ADB4(read_row[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(read_bits[17]), .DOB16(read_bits[16]), .DOB15(read_bits[15]), .DOB14(read_bits[14]),
        .DOB13(read_bits[13]), .DOB12(read_bits[12]), .DOB11(read_bits[11]), .DOB10(read_bits[10]),
        .DOB9(read_bits[9]), .DOB8(read_bits[8]), .DOB7(read_bits[7]), .DOB6(read_bits[6]),
        .DOB5(read_bits[5]), .DOB4(read_bits[4]), .DOB3(read_bits[3]), .DOB2(read_bits[2]),
        .DOB1(read_bits[1]), .DOB0(read_bits[0])
      );
    end
`else
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] ram_data;

    always_ff @(posedge wr_clk)
      if (wr_accept)
        memory[wr_address] <= wr_data;

    always_ff @(posedge rd_clk) begin
      if (rd_load)
        ram_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
      if (ram_take)
        rd_data <= ram_data;
    end
`endif
  end else begin : distributed_ram
    logic [WIDTH-1:0] memory [DEPTH];

    assign ram_take = rd_ready;
    assign rd_valid = ram_full && !rd_hold;
    assign rd_level = rd_hold ? '0 : rd_stored + (DEPTH_LOG2+2)'(ram_full);

    // The slot at the write pointer is written in every cycle that the FIFO
    // is ready, whether or not an entry is offered, so the RAM's write
    // enables come from flops and not from wr_valid. The slot lies beyond
    // every entry the reader can see, and an accept moves the pointer past it.
    always_ff @(posedge wr_clk)
      if (wr_ready)
        memory[wr_address] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_load)
        rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
  end

endmodule

`ifdef SYNTHESIS
// Port list of the ECP5 block RAM for read_slang, which reads only the
// primitives' black boxes that lack it. synth_ecp5 replaces it with its own.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
         DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
         DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
         DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
         DOB2, DOB1, DOB0
);
endmodule
`endif
