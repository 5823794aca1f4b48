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
  logic [BUFFERS-1:0] free_toggle;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      free_toggle <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (free_valid[l])
          free_toggle[2*l + int'(free_buffer[l])] <= !free_toggle[2*l + int'(free_buffer[l])];
        if (drop_valid && drop_lane == 3'(l) && !(free_valid[l] && free_buffer[l] == drop_buffer))
          free_toggle[2*l + int'(drop_buffer)] <= !free_toggle[2*l + int'(drop_buffer)];
      end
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

      if (open && (commit || abort || rx_rst))
        open <= 1'b0;
      if (open && (abort || rx_rst) && !commit)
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
  logic [LANE_COUNT-1:0] write_lane;
  logic [9:0]            write_address;
  logic [63:0]           write_data;

  always_ff @(posedge rx_clk) begin
    for (int l = 0; l < LANE_COUNT; l++)
      write_lane[l] <= stage_write && open && !rx_rst && open_lane == 3'(l);
    write_address <= {open_buffer, stage_index};
    write_data    <= stage_data;
  end

  // lane RAMs
  for (genvar l = 0; l < LANE_COUNT; l++) begin : lane
    logic [63:0] memory [1024];

    always_ff @(posedge rx_clk)
      if (write_lane[l])
        memory[write_address] <= write_data;

    always_ff @(posedge core_clk)
      rd_data[l] <= memory[rd_addr[l]];
  end

endmodule
