// Receive link: pins to engine requests
module receive_link
  import mildew_pkg::*;
  import link_pkg::*;
#(
  parameter int PAYLOAD_BYTES = 4096
) (
  // pins
  input  logic                        rx_clk_pin,
  input  logic [11:0]                 rx_data_pin,

  // rx domain
  output logic                        rx_clk,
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

  // pins
  logic [11:0][3:0] rx_nibble;
  logic             delay_load_n, delay_direction;
  logic [11:0]      delay_move;

  rx_phy phy (
    .rx_clk_pin      (rx_clk_pin),
    .rx_data_pin     (rx_data_pin),
    .rx_clk          (rx_clk),
    .nibble          (rx_nibble),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction)
  );

  receive_logic #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) logic_behind_pins (
    .rx_nibble       (rx_nibble),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .*
  );

endmodule
