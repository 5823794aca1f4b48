// Receive link logic behind the pins: training, frames, staging and requests
module receive_logic
  import mildew_pkg::*;
  import link_pkg::*;
#(
  parameter int PAYLOAD_BYTES = 4096
) (
  // gearing and input delays
  input  logic [11:0][3:0]            rx_nibble,
  output logic                        delay_load_n,
  output logic [11:0]                 delay_move,
  output logic                        delay_direction,

  // rx domain
  input  logic                        rx_clk,
  // Besides resetting the receiver, rx_rst makes the staging allocation,
  // which only the core reset clears, give back a buffer left open.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        rx_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                        rx_core_rst,
  output logic                        rx_aligned,
  output logic                        rx_hold_off,
  output logic                        rx_link_loss,
  output logic [EVENTS-1:0]           rx_events,

  // core domain
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        collector_rst,
  output logic                        core_link_loss,
  output logic                        rx_clock_active,
  output logic [7:0]                  epoch,
  output logic [31:0]                 next_seq,
  output logic                        frame_accepted,
  output logic                        lost_event,
  output logic                        resync_event,
  output logic                        link_loss_event,

  // hash region
  output logic [LANES-1:0]            start_valid,
  input  logic [LANES-1:0]            start_ready,
  output logic [LANES-1:0]            start_buffer,
  output logic [LANES-1:0]            start_pass,
  input  logic [LANES-1:0][9:0]       rd_addr,
  output logic [LANES-1:0][63:0]      rd_data,
  input  logic [LANES-1:0]            free_valid,
  input  logic [LANES-1:0]            free_buffer,
  output logic [LANES-1:0]            digest_grant,
  output logic [LANES-1:0]            digest_grant_buffer,
  input  logic [LANES-1:0]            digest_beat_valid,
  input  logic [LANES-1:0][31:0]      digest_beat,

  // engine requests
  output logic                        req_valid,
  input  logic                        req_ready,
  output logic [1:0]                  req_kind,
  output logic [3:0]                  req_reason,
  output logic [31:0]                 req_seq,
  output logic [10:0]                 req_count,
  output logic [47:0]                 req_block,
  output logic [15:0]                 req_tenant,
  output logic [7:0]                  req_epoch,
  output logic [255:0]                req_fp,
  output logic                        req_fp_valid,
  output logic                        req_resync,
  output logic                        req_stale
);

  // training
  logic [47:0] word;

  rx_align align (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .nibble          (rx_nibble),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .word            (word),
    .aligned         (rx_aligned)
  );

  // The epoch changes only while the rx domain is in reset, and stays put
  // for thousands of rx cycles before the first frame, so a plain level
  // synchronizer carries it.
  logic [7:0] rx_epoch;

  cdc_sync #(.WIDTH(8)) epoch_sync (
    .clk (rx_clk),
    .d   (epoch),
    .q   (rx_epoch)
  );

  // frames
  logic        alloc_request, alloc_grant, alloc_commit, alloc_abort;
  logic [2:0]  open_lane;
  logic        open_buffer;
  logic        stage_write;
  logic [8:0]  stage_index;
  logic [63:0] stage_data;
  logic        desc_write_valid, desc_write_ready;
  descriptor_t desc_write_data;
  logic [EVENTS-1:0] frame_events;

  deframer #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) frames (
    .clk           (rx_clk),
    .rst           (rx_rst),
    .core_rst      (rx_core_rst),
    .word          (word),
    .aligned       (rx_aligned),
    .epoch         (rx_epoch),
    .alloc_request (alloc_request),
    .alloc_grant   (alloc_grant),
    .alloc_commit  (alloc_commit),
    .alloc_abort   (alloc_abort),
    .open_lane     (open_lane),
    .open_buffer   (open_buffer),
    .stage_write   (stage_write),
    .stage_index   (stage_index),
    .stage_data    (stage_data),
    .desc_valid    (desc_write_valid),
    .desc_ready    (desc_write_ready),
    .desc_data     (desc_write_data),
    .events        (frame_events),
    .link_failed   (rx_link_loss)
  );

  // retrain count, from a flop like every other event to the register block
  logic aligned_last, retrain_done;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      aligned_last <= 1'b0;
      retrain_done <= 1'b0;
    end else begin
      aligned_last <= rx_aligned;
      retrain_done <= rx_aligned && !aligned_last;
    end

  always_comb begin
    rx_events = frame_events;
    rx_events[EVENT_RETRAIN_DONE] = retrain_done;
  end

  // staging
  logic       drop_valid, drop_buffer;
  logic [2:0] drop_lane;

  staging buffers (
    .rx_clk        (rx_clk),
    .alloc_rst     (rx_core_rst),
    .rx_rst        (rx_rst),
    .alloc_request (alloc_request),
    .alloc_grant   (alloc_grant),
    .alloc_commit  (alloc_commit),
    .alloc_abort   (alloc_abort),
    .open_lane     (open_lane),
    .open_buffer   (open_buffer),
    .stage_write   (stage_write),
    .stage_index   (stage_index),
    .stage_data    (stage_data),
    .hold_off      (rx_hold_off),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .free_valid    (free_valid),
    .free_buffer   (free_buffer),
    .drop_valid    (drop_valid),
    .drop_lane     (drop_lane),
    .drop_buffer   (drop_buffer)
  );

  // descriptor crossing, reset only with the core on both sides
  logic        desc_read_valid, desc_read_ready;
  descriptor_t desc_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  desc_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  desc_count;

  cdc_fifo #(.WIDTH(DESCRIPTOR_BITS), .DEPTH_LOG2(5)) descriptor_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_core_rst),
    .wr_valid (desc_write_valid),
    .wr_ready (desc_write_ready),
    .wr_data  (desc_write_data),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (desc_read_valid),
    .rd_ready (desc_read_ready),
    .rd_data  (desc_read_data),
    .wr_level (desc_level),
    .rd_level (desc_count)
  );

  // forwarded clock activity, a free-running count that is never reset
  logic [2:0] activity_count;

  initial activity_count = '0;

  always_ff @(posedge rx_clk)
    activity_count <= activity_count + 1'b1;

  link_monitor monitor (
    .clk          (core_clk),
    .rst          (core_rst),
    .rx_rst       (rx_rst),
    .rx_activity  (activity_count[2]),
    .epoch        (epoch),
    .clock_lost   (core_link_loss),
    .clock_active (rx_clock_active),
    .loss_event   (link_loss_event)
  );

  // requests
  collector requests (
    .clk            (core_clk),
    .rst            (collector_rst),
    .epoch          (epoch),
    .desc_valid     (desc_read_valid),
    .desc_ready     (desc_read_ready),
    .desc_data      (desc_read_data),
    .desc_count     (desc_count),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_buffer   (start_buffer),
    .start_pass     (start_pass),
    .digest_grant        (digest_grant),
    .digest_grant_buffer (digest_grant_buffer),
    .digest_beat_valid   (digest_beat_valid),
    .digest_beat         (digest_beat),
    .drop_valid     (drop_valid),
    .drop_lane      (drop_lane),
    .drop_buffer    (drop_buffer),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_kind       (req_kind),
    .req_reason     (req_reason),
    .req_seq        (req_seq),
    .req_count      (req_count),
    .req_block      (req_block),
    .req_tenant     (req_tenant),
    .req_epoch      (req_epoch),
    .req_fp         (req_fp),
    .req_fp_valid   (req_fp_valid),
    .req_resync     (req_resync),
    .req_stale      (req_stale),
    .next_seq       (next_seq),
    .frame_accepted (frame_accepted),
    .lost_event     (lost_event),
    .resync_event   (resync_event)
  );

endmodule
