// Staging buffers between the receiver and the hash lanes.
// Each lane owns one RAM of two 4 KiB buffers, written on the receive clock
// and read on the core clock. Buffers are dealt to lanes in turn. The busy
// state lives on the receive side and a buffer comes back when the core side
// flips its toggle, so every buffer has its own single-bit crossing. The
// allocation state is reset only with the core, and an rx reset only gives
// back a buffer that a frame had open.
module staging
  import mildew_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  // receive side
  input  logic                             rx_clk,
  input  logic                             alloc_rst,
  input  logic                             rx_rst,
  input  logic                             alloc_request,
  output logic                             alloc_grant,
  input  logic                             alloc_commit,
  input  logic                             alloc_abort,
  output logic [2:0]                       open_lane,
  output logic                             open_buffer,
  input  logic                             stage_write,
  input  logic [8:0]                       stage_index,
  input  logic [63:0]                      stage_data,
  output logic                             hold_off,

  // core side
  input  logic                             core_clk,
  input  logic                             core_rst,
  input  logic [LANE_COUNT-1:0][9:0]       rd_addr,
  output logic [LANE_COUNT-1:0][63:0]      rd_data,
  input  logic [LANE_COUNT-1:0]            free_valid,
  input  logic [LANE_COUNT-1:0]            free_buffer,
  input  logic                             drop_valid,
  input  logic [2:0]                       drop_lane,
  input  logic                             drop_buffer
);

  localparam int BUFFERS = 2 * LANE_COUNT;

  // core side: one toggle per buffer
  // A lane's free enters a register of its own first, because it comes from
  // the hash region and may pass only one LUT on its way in.
  logic [BUFFERS-1:0] free_toggle, freeing;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      freeing     <= '0;
      free_toggle <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        freeing[2*l]     <= free_valid[l] && !free_buffer[l];
        freeing[2*l + 1] <= free_valid[l] && free_buffer[l];
      end
      for (int b = 0; b < BUFFERS; b++)
        if (freeing[b] || (drop_valid && drop_lane == 3'(b / 2) && drop_buffer == 1'(b % 2)))
          free_toggle[b] <= !free_toggle[b];
    end
  end

  // receive side
  logic [BUFFERS-1:0]    toggle_synced, toggle_seen, freed, busy, busy_ahead;
  logic [LANE_COUNT-1:0] lane_free, first_busy;
  logic [2:0]            turn;
  logic                  open;
  logic                  take_buffer;

  cdc_sync #(.WIDTH(BUFFERS)) toggle_sync (
    .clk (rx_clk),
    .d   (free_toggle),
    .q   (toggle_synced)
  );

  // The grant is registered from the busy flags as they will be in the
  // request's cycle, so a buffer given back just before it is seen. Each
  // lane's share of that is worked out a cycle ahead, with the frees still
  // in the synchronizer, and only the lane's turn is selected before the
  // grant. Grants and aborts move the flags in between, but the next request
  // is a header away.
  assign busy_ahead = busy & ~freed & ~(toggle_synced ^ toggle_seen);

  always_ff @(posedge rx_clk)
    for (int l = 0; l < LANE_COUNT; l++) begin
      lane_free[l]  <= !busy_ahead[2*l] || !busy_ahead[2*l + 1];
      first_busy[l] <= busy_ahead[2*l];
    end

  always_ff @(posedge rx_clk or posedge alloc_rst)
    if (alloc_rst) begin
      alloc_grant <= 1'b0;
      take_buffer <= 1'b0;
    end else begin
      alloc_grant <= !open && lane_free[turn] && !(alloc_request && alloc_grant);
      take_buffer <= first_busy[turn];
    end

  // The end of a frame is taken a cycle late, to keep the descriptor FIFO's
  // ready off the allocation state. The buffer stays open for that cycle,
  // and the next request is a header away.
  logic commit, abort;

  always_ff @(posedge rx_clk or posedge alloc_rst)
    if (alloc_rst) begin
      commit <= 1'b0;
      abort  <= 1'b0;
    end else begin
      commit <= alloc_commit;
      abort  <= alloc_abort;
    end

  // The rx reset only ends the open frame here, so it is taken into a flop
  // first, which keeps the reset stage's path to one LUT.
  logic rx_reset_seen;

  always_ff @(posedge rx_clk)
    rx_reset_seen <= rx_rst;

  // A core reset clears the toggles on both sides. A change still in the
  // synchronizer as it ends can only free a buffer that is free already.
  always_ff @(posedge rx_clk or posedge alloc_rst) begin
    if (alloc_rst) begin
      busy        <= '0;
      turn        <= '0;
      open        <= 1'b0;
      open_lane   <= '0;
      open_buffer <= 1'b0;
      toggle_seen <= '0;
      freed       <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      freed       <= toggle_synced ^ toggle_seen;
      busy        <= busy & ~freed;

      if (alloc_request && alloc_grant) begin
        busy[2*turn + int'(take_buffer)] <= 1'b1;
        open        <= 1'b1;
        open_lane   <= turn;
        open_buffer <= take_buffer;
        turn        <= turn + 1'b1;
      end

      if (open && (commit || abort || rx_reset_seen))
        open <= 1'b0;
      if (open && (abort || rx_reset_seen) && !commit)
        busy[2*open_lane + int'(open_buffer)] <= 1'b0;
    end
  end

  // hold-off level, counted by halves, summed and compared in three cycles
  logic [1:0][3:0] busy_half;
  logic [4:0]      busy_count;

  always_ff @(posedge rx_clk or posedge alloc_rst)
    if (alloc_rst) begin
      busy_half  <= '0;
      busy_count <= '0;
      hold_off   <= 1'b0;
    end else begin
      busy_half[0] <= 4'($countones(busy[BUFFERS/2-1:0]));
      busy_half[1] <= 4'($countones(busy[BUFFERS-1:BUFFERS/2]));
      busy_count   <= 5'(busy_half[0]) + 5'(busy_half[1]);
      hold_off     <= 5'(BUFFERS) - busy_count < 5'(HOLD_OFF_FREE);
    end

  // write pipeline
  // Each lane's four RAMs take address and data from register copies of
  // their own, because one register reaching all 32 blocks over two EBR rows
  // routed at 6 ns.
  logic [LANE_COUNT-1:0]       write_lane;
  logic [LANE_COUNT-1:0][9:0]  write_address;
  logic [LANE_COUNT-1:0][63:0] write_data;

  always_ff @(posedge rx_clk)
    for (int l = 0; l < LANE_COUNT; l++)
      write_lane[l] <= stage_write && open && !rx_reset_seen && open_lane == 3'(l);

  for (genvar l = 0; l < LANE_COUNT; l++) begin : write_copy
    (* keep *)
    always_ff @(posedge rx_clk) begin
      write_address[l] <= {open_buffer, stage_index};
      write_data[l]    <= stage_data;
    end
  end

  // lane RAMs
  // The read port is registered at both ends. The lane presents its address
  // from a flop, and the data leaves the block RAM's output register, two core
  // cycles after the address. Without that register a DP16KD drives its data
  // about 4.1 ns after the clock, which left the long wire to the lane and the
  // lane's logic too little of the cycle.
  for (genvar l = 0; l < LANE_COUNT; l++) begin : lane
`ifdef SYNTHESIS
    // Yosys never maps the output register, so the four 1,024 x 18 blocks of
    // a lane are instantiated, in the crossing FIFO's shape.
    logic [71:0] write_word, read_word;

    assign write_word = 72'(write_data[l]);
    assign rd_data[l] = read_word[63:0];

    for (genvar b = 0; b < 4; b++) begin : slice
      logic [17:0] write_bits, read_bits;

      assign write_bits = write_word[18*b +: 18];
      assign read_word[18*b +: 18] = read_bits;

      DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("AUTO")
      ) ram (
        // port A writes on the receive clock, both byte enables on ADA1 and ADA0
        .CLKA(rx_clk), .CEA(write_lane[l]), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_address[l][9]), .ADA12(write_address[l][8]), .ADA11(write_address[l][7]),
        .ADA10(write_address[l][6]), .ADA9(write_address[l][5]), .ADA8(write_address[l][4]),
        .ADA7(write_address[l][3]), .ADA6(write_address[l][2]), .ADA5(write_address[l][1]),
        .ADA4(write_address[l][0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
        .DIA17(write_bits[17]), .DIA16(write_bits[16]), .DIA15(write_bits[15]), .DIA14(write_bits[14]),
        .DIA13(write_bits[13]), .DIA12(write_bits[12]), .DIA11(write_bits[11]), .DIA10(write_bits[10]),
        .DIA9(write_bits[9]), .DIA8(write_bits[8]), .DIA7(write_bits[7]), .DIA6(write_bits[6]),
        .DIA5(write_bits[5]), .DIA4(write_bits[4]), .DIA3(write_bits[3]), .DIA2(write_bits[2]),
        .DIA1(write_bits[1]), .DIA0(write_bits[0]),

        // port B reads on the core clock, read latch and output register always enabled
        .CLKB(core_clk), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(rd_addr[l][9]), .ADB12(rd_addr[l][8]), .ADB11(rd_addr[l][7]), .ADB10(rd_addr[l][6]),
        .ADB9(rd_addr[l][5]), .ADB8(rd_addr[l][4]), .ADB7(rd_addr[l][3]), .ADB6(rd_addr[l][2]),
        .ADB5(rd_addr[l][1]), .ADB4(rd_addr[l][0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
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
    logic [63:0] memory [1024];
    logic [63:0] read_latch;

    always_ff @(posedge rx_clk)
      if (write_lane[l])
        memory[write_address[l]] <= write_data[l];

    always_ff @(posedge core_clk) begin
      read_latch <= memory[rd_addr[l]];
      rd_data[l] <= read_latch;
    end
`endif
  end

endmodule
