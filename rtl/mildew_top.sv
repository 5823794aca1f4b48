// Fingerprint engine, both variants: the shell, the hash region of the variant and the lookup engine
module mildew_top
  import mildew_pkg::*;
  import link_pkg::*;
#(
  parameter string VARIANT       = "A",
  parameter int    PAYLOAD_BYTES = 4096,
  parameter int    CLEAR_BUCKETS = 262144
) (
  input  logic        clk_25m,

  input  logic        rx_clk,
  input  logic [11:0] rx_data,

  output logic        tx_clk,
  output logic [1:0]  tx_data,

  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  localparam logic [31:0] ID = (VARIANT == "B") ? 32'h4D44_0B01 : 32'h4D44_0A01;

  // clocks and resets
  logic       core_clk, sdram_ctrl_clk, sdram_out_clk, tx_eclk, tx_sclk, rx_sclk;
  logic       hash_rst, receiver_core_rst, registers_rst, framer_core_rst;
  logic       sdram_core_rst, sdram_stop, sdram_rst, sdram_cold_rst, framer_tx_rst, tx_phy_rst;
  logic       receiver_rx_rst, receiver_rx_core_rst;
  logic [2:0] pll_lock;
  logic [3:0] soft_reset;
  logic       rx_link_loss, core_link_loss;

  // The engine takes its reset both asynchronously and into registered copies.
  /* verilator lint_off SYNCASYNCNET */
  logic       engine_rst;
  /* verilator lint_on SYNCASYNCNET */

  logic       collector_rst;

  clock_reset clock_reset (
    .clk_25m              (clk_25m),
    .core_clk             (core_clk),
    .sdram_clk            (sdram_ctrl_clk),
    .sdram_clk_shifted    (sdram_out_clk),
    .tx_eclk              (tx_eclk),
    .tx_clk               (tx_sclk),
    .rx_clk               (rx_sclk),
    .core_soft_reset      (soft_reset),
    .rx_link_loss         (rx_link_loss),
    .core_link_loss       (core_link_loss),
    .engine_rst           (engine_rst),
    .hash_rst             (hash_rst),
    .collector_rst        (collector_rst),
    .receiver_core_rst    (receiver_core_rst),
    .registers_rst        (registers_rst),
    .framer_core_rst      (framer_core_rst),
    .sdram_core_rst       (sdram_core_rst),
    .sdram_stop           (sdram_stop),
    .sdram_rst            (sdram_rst),
    .sdram_cold_rst       (sdram_cold_rst),
    .framer_tx_rst        (framer_tx_rst),
    .tx_phy_rst           (tx_phy_rst),
    .receiver_rx_rst      (receiver_rx_rst),
    .receiver_rx_core_rst (receiver_rx_core_rst),
    .core_pll_lock        (pll_lock)
  );

  // receive link, staging and collector
  logic                       rx_aligned, rx_hold_off, rx_clock_active;
  logic [EVENTS-1:0]          rx_events;
  logic [7:0]                 epoch;
  logic [31:0]                next_seq;
  logic                       frame_accepted, lost_event, resync_event, link_loss_event;

  logic [LANES-1:0]           start_valid, start_ready, start_buffer, start_pass;
  logic [LANES-1:0][9:0]      rd_addr;
  logic [LANES-1:0][63:0]     rd_data;
  logic [LANES-1:0]           free_valid, free_buffer;
  logic [LANES-1:0]           digest_grant, digest_grant_buffer, digest_beat_valid;
  logic [LANES-1:0][31:0]     digest_beat;

  logic                       req_valid, req_ready, req_fp_valid, req_resync, req_stale;
  logic [1:0]                 req_kind;
  logic [3:0]                 req_reason;
  logic [31:0]                req_seq;
  logic [10:0]                req_count;
  logic [47:0]                req_block;
  logic [15:0]                req_tenant;
  logic [7:0]                 req_epoch;
  logic [255:0]               req_fp;

  receive_link #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) receiver (
    .rx_clk_pin      (rx_clk),
    .rx_data_pin     (rx_data),
    .rx_clk          (rx_sclk),
    .rx_rst          (receiver_rx_rst),
    .rx_core_rst     (receiver_rx_core_rst),
    .rx_aligned      (rx_aligned),
    .rx_hold_off     (rx_hold_off),
    .rx_link_loss    (rx_link_loss),
    .rx_events       (rx_events),
    .core_clk        (core_clk),
    .core_rst        (receiver_core_rst),
    .collector_rst   (collector_rst),
    .core_link_loss  (core_link_loss),
    .rx_clock_active (rx_clock_active),
    .epoch           (epoch),
    .next_seq        (next_seq),
    .frame_accepted  (frame_accepted),
    .lost_event      (lost_event),
    .resync_event    (resync_event),
    .link_loss_event (link_loss_event),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_buffer    (start_buffer),
    .start_pass      (start_pass),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .free_valid      (free_valid),
    .free_buffer     (free_buffer),
    .digest_grant        (digest_grant),
    .digest_grant_buffer (digest_grant_buffer),
    .digest_beat_valid   (digest_beat_valid),
    .digest_beat         (digest_beat),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_kind        (req_kind),
    .req_reason      (req_reason),
    .req_seq         (req_seq),
    .req_count       (req_count),
    .req_block       (req_block),
    .req_tenant      (req_tenant),
    .req_epoch       (req_epoch),
    .req_fp          (req_fp),
    .req_fp_valid    (req_fp_valid),
    .req_resync      (req_resync),
    .req_stale       (req_stale)
  );

  // hash lanes of the variant
  hash_region #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) hash_region (
    .clk          (core_clk),
    .rst          (hash_rst),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_buffer (start_buffer),
    .start_pass   (start_pass),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .free_valid   (free_valid),
    .free_buffer  (free_buffer),
    .digest_grant        (digest_grant),
    .digest_grant_buffer (digest_grant_buffer),
    .digest_beat_valid   (digest_beat_valid),
    .digest_beat         (digest_beat)
  );

  // lookup engine
  logic         res_valid, res_ready, res_stale, res_sent_decided, res_sent_link;
  logic [383:0] res_data;
  logic         cmd_valid, cmd_ready;
  logic [1:0]   cmd_op, cmd_slot;
  logic [17:0]  cmd_bucket;
  logic         wb_valid, wb_ready;
  logic [31:0]  wb_data;
  logic         fill_valid, fill_last;
  logic [31:0]  fill_data;
  logic [1:0]   fill_slot;
  logic         rsp_valid;
  logic [1:0]   rsp_kind, rsp_slot;
  logic         sdram_ready, index_ready, lookup_enable;
  logic         ecc_corrected, ecc_uncorrectable, count_parity_error, replacement, fill_failed, wb_reissued;
  logic         verdict_new, verdict_duplicate, verdict_unresolved, verdict_release;

  lookup_engine #(.CLEAR_BUCKETS(CLEAR_BUCKETS)) engine (
    .core_clk                 (core_clk),
    .core_rst                 (engine_rst),
    .epoch                    (epoch),
    .sdram_ready              (sdram_ready),
    .lookup_enable            (lookup_enable),
    .index_ready              (index_ready),
    .req_valid                (req_valid),
    .req_ready                (req_ready),
    .req_kind                 (req_kind),
    .req_reason               (req_reason),
    .req_seq                  (req_seq),
    .req_count                (req_count),
    .req_block                (req_block),
    .req_tenant               (req_tenant),
    .req_epoch                (req_epoch),
    .req_fp                   (req_fp),
    .req_fp_valid             (req_fp_valid),
    .req_resync               (req_resync),
    .req_stale                (req_stale),
    .res_valid                (res_valid),
    .res_ready                (res_ready),
    .res_data                 (res_data),
    .res_stale                (res_stale),
    .res_sent_decided         (res_sent_decided),
    .res_sent_link            (res_sent_link),
    .cmd_valid                (cmd_valid),
    .cmd_ready                (cmd_ready),
    .cmd_op                   (cmd_op),
    .cmd_slot                 (cmd_slot),
    .cmd_bucket               (cmd_bucket),
    .wb_valid                 (wb_valid),
    .wb_ready                 (wb_ready),
    .wb_data                  (wb_data),
    .fill_valid               (fill_valid),
    .fill_data                (fill_data),
    .fill_slot                (fill_slot),
    .fill_last                (fill_last),
    .rsp_valid                (rsp_valid),
    .rsp_kind                 (rsp_kind),
    .rsp_slot                 (rsp_slot),
    .event_ecc_corrected      (ecc_corrected),
    .event_ecc_uncorrectable  (ecc_uncorrectable),
    .event_count_parity_error (count_parity_error),
    .event_replacement        (replacement),
    .event_fill_failed        (fill_failed),
    .event_wb_reissued        (wb_reissued),
    .event_new                (verdict_new),
    .event_duplicate          (verdict_duplicate),
    .event_unresolved         (verdict_unresolved),
    .event_release            (verdict_release)
  );

  // SDRAM controller
  sdram_ctrl sdram_controller (
    .core_clk          (core_clk),
    .core_rst          (sdram_core_rst),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_slot          (cmd_slot),
    .cmd_bucket        (cmd_bucket),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_data           (wb_data),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_slot         (fill_slot),
    .fill_last         (fill_last),
    .rsp_valid         (rsp_valid),
    .rsp_kind          (rsp_kind),
    .rsp_slot          (rsp_slot),
    .sdram_ready       (sdram_ready),
    .sdram_clk         (sdram_ctrl_clk),
    .sdram_clk_shifted (sdram_out_clk),
    .sdram_stop        (sdram_stop),
    .sdram_rst         (sdram_rst),
    .sdram_cold_rst    (sdram_cold_rst),
    .sdram_clk_pin     (sdram_clk),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_ba          (sdram_ba),
    .sdram_a           (sdram_a),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq          (sdram_dq)
  );

  // result store, framer and return link
  logic       force_hold_off, result_sent, result_resent;
  logic [7:0] tx_byte;

  result_framer result_framer (
    .core_clk            (core_clk),
    .core_rst            (framer_core_rst),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .res_stale           (res_stale),
    .core_epoch          (epoch),
    .core_ready          (index_ready),
    .core_sdram_ready    (sdram_ready),
    .core_force_hold_off (force_hold_off),
    .core_result_sent    (result_sent),
    .core_result_resent  (result_resent),
    .core_sent_decided   (res_sent_decided),
    .core_sent_link      (res_sent_link),
    .rx_aligned          (rx_aligned),
    .rx_hold_off         (rx_hold_off),
    .tx_clk              (tx_sclk),
    .tx_rst              (framer_tx_rst),
    .tx_byte             (tx_byte)
  );

  tx_phy tx_phy (
    .clk      (tx_sclk),
    .eclk     (tx_eclk),
    .rst      (tx_phy_rst),
    .data     (tx_byte),
    .pin_clk  (tx_clk),
    .pin_data (tx_data)
  );

  // registers and counters, one event bit per counter from 0x10 up
  logic        spi_miso_out, spi_miso_oe;
  logic [20:0] rx_counter_events, core_counter_events;

  always_comb begin
    rx_counter_events     = '0;
    rx_counter_events[6]  = rx_events[EVENT_HEADER_ERROR];
    rx_counter_events[7]  = rx_events[EVENT_CRC_ERROR];
    rx_counter_events[8]  = rx_events[EVENT_OVERRUN];
    rx_counter_events[14] = rx_events[EVENT_RETRAIN_DONE];
    rx_counter_events[15] = rx_events[EVENT_WORD_ERROR];

    core_counter_events     = '0;
    core_counter_events[0]  = frame_accepted;
    core_counter_events[1]  = result_sent;
    core_counter_events[2]  = verdict_new;
    core_counter_events[3]  = verdict_duplicate;
    core_counter_events[4]  = verdict_unresolved;
    core_counter_events[5]  = verdict_release;
    core_counter_events[9]  = lost_event;
    core_counter_events[10] = ecc_corrected;
    core_counter_events[11] = ecc_uncorrectable;
    core_counter_events[12] = count_parity_error;
    core_counter_events[13] = link_loss_event;
    core_counter_events[16] = replacement;
    core_counter_events[17] = result_resent;
    core_counter_events[18] = fill_failed;
    core_counter_events[19] = resync_event;
    core_counter_events[20] = wb_reissued;
  end

  spi_regs #(.ID(ID)) registers (
    .clk             (core_clk),
    .rst             (registers_rst),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso_out),
    .spi_miso_oe     (spi_miso_oe),
    .force_hold_off  (force_hold_off),
    .lookup_enable   (lookup_enable),
    .soft_reset      (soft_reset),
    .rx_clk          (rx_sclk),
    .rx_aligned      (rx_aligned),
    .rx_hold_off     (rx_hold_off),
    .rx_event        (rx_counter_events),
    .ready           (index_ready),
    .sdram_ready     (sdram_ready),
    .rx_clock_active (rx_clock_active),
    .pll_lock        (pll_lock),
    .link_epoch      (epoch),
    .next_seq        (next_seq),
    .core_event      (core_counter_events)
  );

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

endmodule
