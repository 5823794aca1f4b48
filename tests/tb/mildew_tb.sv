// Top-level testbench: controller, host and board around mildew_top, driven by a scenario's
// stimulus file and logging everything the checker of the reference model needs.
`timescale 1ns / 1fs

`ifndef TB_RX_RST
  `define TB_RX_RST dut.receiver_rx_rst
`endif
`ifndef TB_TX_RST
  `define TB_TX_RST dut.framer_tx_rst
`endif
`ifndef TB_SDRAM_RST
  `define TB_SDRAM_RST dut.sdram_rst
`endif
`ifndef TB_CORE_RST
  `define TB_CORE_RST dut.engine_rst
`endif
`ifndef TB_RX_CLK
  `define TB_RX_CLK dut.rx_sclk
`endif
`ifndef TB_TX_CLK
  `define TB_TX_CLK dut.tx_sclk
`endif
`ifndef TB_SDRAM_CLK
  `define TB_SDRAM_CLK dut.sdram_ctrl_clk
`endif
`ifndef TB_CORE_CLK
  `define TB_CORE_CLK dut.core_clk
`endif

module mildew_tb;

  import tb_clock_control::*;

  parameter int    PAYLOAD_BYTES = 256;
  parameter int    CLEAR_BUCKETS = 64;
  parameter string VARIANT = "A";

  localparam real WORD_NS = 6.6666667;
  localparam real SPI_HALF_NS = 50.0;

  // Board pins
  logic        clk_25m = 1'b0;
  logic        rx_clk_pin = 1'b0;
  logic [11:0] rx_data_pin = '0;
  wire         tx_clk_pin;
  wire  [1:0]  tx_data_pin;
  wire  [1:0]  sdram_clk;
  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;

  // A synthesized netlist has its parameters built in
`ifdef TB_GATE
  mildew_top dut (
`else
  mildew_top #(
    .VARIANT      (VARIANT),
    .PAYLOAD_BYTES(PAYLOAD_BYTES),
    .CLEAR_BUCKETS(CLEAR_BUCKETS)
  ) dut (
`endif
    .clk_25m    (clk_25m),
    .rx_clk     (rx_clk_pin),
    .rx_data    (rx_data_pin),
    .tx_clk     (tx_clk_pin),
    .tx_data    (tx_data_pin),
    .sdram_clk  (sdram_clk),
    .sdram_cke  (sdram_cke),
    .sdram_cs_n (sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n (sdram_we_n),
    .sdram_ba   (sdram_ba),
    .sdram_a    (sdram_a),
    .sdram_dqm  (sdram_dqm),
    .sdram_dq   (sdram_dq),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso)
  );

  sdram_board board (
    .fpga_clk(sdram_clk), .fpga_cke(sdram_cke), .fpga_cs_n(sdram_cs_n), .fpga_ras_n(sdram_ras_n),
    .fpga_cas_n(sdram_cas_n), .fpga_we_n(sdram_we_n), .fpga_ba(sdram_ba), .fpga_a(sdram_a),
    .fpga_dqm(sdram_dqm), .dq(sdram_dq));

  // Oscillator
  always #20 clk_25m = ~clk_25m;

`ifdef TB_PORT_RULES
  // Port rules between the blocks, on the ports of the block instances
  port_rules rules (
    .core_clk          (dut.core_clk),
    .rx_clk            (`TB_RX_CLK),
    .sdram_clk         (dut.sdram_controller.sdram_clk),
    .engine_rst        (dut.engine.core_rst),
    .hash_rst          (dut.hash_region.rst),
    .collector_rst     (dut.receiver.logic_behind_pins.requests.rst),
    .receiver_core_rst (dut.receiver.core_rst),
    .framer_core_rst   (dut.result_framer.core_rst),
    .sdram_core_rst    (dut.sdram_controller.core_rst),
    .sdram_rst         (dut.sdram_controller.sdram_rst),
    .sdram_stop        (dut.sdram_controller.sdram_stop),
    .receiver_rx_rst   (dut.receiver.rx_rst),
    .req_valid         (dut.engine.req_valid),
    .req_ready         (dut.engine.req_ready),
    .res_valid         (dut.result_framer.res_valid),
    .res_ready         (dut.result_framer.res_ready),
    .start_valid       (dut.hash_region.start_valid),
    .start_ready       (dut.hash_region.start_ready),
    .free_valid        (dut.hash_region.free_valid),
    .rd_addr           (dut.hash_region.rd_addr),
    .digest_grant      (dut.hash_region.digest_grant),
    .digest_beat_valid (dut.hash_region.digest_beat_valid),
    .cmd_valid         (dut.sdram_controller.cmd_valid),
    .cmd_ready         (dut.sdram_controller.cmd_ready),
    .wb_valid          (dut.sdram_controller.wb_valid),
    .wb_ready          (dut.sdram_controller.wb_ready),
    .fill_valid        (dut.sdram_controller.fill_valid),
    .rsp_valid         (dut.sdram_controller.rsp_valid),
    .sdram_ready       (dut.sdram_controller.sdram_ready),
    .index_ready       (dut.engine.index_ready),
    .rx_aligned        (dut.receiver.rx_aligned)
  );

  // Digest link backlog: at every grant, the number of lanes whose oldest start not yet granted
  // is at least twice a lane's time per chunk old, so that its digest must be finished
  localparam longint DIGEST_AGE = 2 * 84 * (PAYLOAD_BYTES / 64 + 1);
  longint lane_starts [8][$];
  longint core_cycles = 0;

  always @(posedge dut.core_clk) begin
    core_cycles++;
    if (dut.hash_region.rst === 1'b1) begin
      for (int lane = 0; lane < 8; lane++) lane_starts[lane].delete();
    end else begin
      for (int lane = 0; lane < 8; lane++)
        if (dut.hash_region.start_valid[lane] && dut.hash_region.start_ready[lane])
          lane_starts[lane].push_back(core_cycles);
      for (int lane = 0; lane < 8; lane++)
        if (dut.hash_region.digest_grant[lane]) begin
          int holding;
          holding = 0;
          for (int other = 0; other < 8; other++)
            if (lane_starts[other].size() > 0 && core_cycles - lane_starts[other][0] >= DIGEST_AGE) holding++;
          tb_log::line($sformatf("grant %0d %0d %0d %0d", tb_log::now_ps(), lane,
                                 dut.hash_region.digest_grant_buffer[lane], holding));
          if (lane_starts[lane].size() > 0) void'(lane_starts[lane].pop_front());
        end
    end
  end

  // Requests as the engine takes them
  always @(posedge dut.core_clk)
    if (dut.engine.req_valid === 1'b1 && dut.engine.req_ready === 1'b1)
      tb_log::line($sformatf("request %0d %0d %0d %0d %0d %012x %04x %0d %064x %0d %0d",
                             tb_log::now_ps(), dut.engine.req_kind, dut.engine.req_reason, dut.engine.req_seq,
                             dut.engine.req_count, dut.engine.req_block, dut.engine.req_tenant,
                             dut.engine.req_epoch, dut.engine.req_fp, dut.engine.req_fp_valid,
                             dut.engine.req_resync));

  // the power-on reset ends first, then the next rise is a reset in mid-traffic
  `define WAIT_SOFT_RESET(reset) \
    wait (reset === 1'b1); \
    wait (reset === 1'b0); \
    wait (reset === 1'b1); \
    @(posedge dut.core_clk);

  // A planted breach of one port rule (+plant_port=RULE) for the runs that must fail: the port is
  // forced for four core cycles of the first reset of its block after power-on.
  task automatic planted_breach(input string rule);
    case (rule)
      "REQ_READY":    begin `WAIT_SOFT_RESET(dut.engine.core_rst)                  force dut.engine.req_ready = 1'b1; end
      "REQ_VALID":    begin `WAIT_SOFT_RESET(dut.receiver.logic_behind_pins.requests.rst) force dut.engine.req_valid = 1'b1; end
      "RES_READY":    begin `WAIT_SOFT_RESET(dut.result_framer.core_rst)           force dut.result_framer.res_ready = 1'b1; end
      "RES_VALID":    begin `WAIT_SOFT_RESET(dut.engine.core_rst)                  force dut.result_framer.res_valid = 1'b1; end
      "START_READY":  begin `WAIT_SOFT_RESET(dut.hash_region.rst)                  force dut.hash_region.start_ready = 8'h04; end
      "START_VALID":  begin `WAIT_SOFT_RESET(dut.receiver.logic_behind_pins.requests.rst) force dut.hash_region.start_valid = 8'h20; end
      "FREE_VALID":   begin `WAIT_SOFT_RESET(dut.hash_region.rst)                  force dut.hash_region.free_valid = 8'h02; end
      "STAGING_READ": begin `WAIT_SOFT_RESET(dut.hash_region.rst)                  force dut.hash_region.rd_addr = {8{10'h155}}; end
      "DIGEST_GRANT": begin `WAIT_SOFT_RESET(dut.receiver.logic_behind_pins.requests.rst) force dut.hash_region.digest_grant = 8'h08; end
      "DIGEST_BEAT":  begin `WAIT_SOFT_RESET(dut.hash_region.rst)                  force dut.hash_region.digest_beat_valid = 8'h40; end
      "CMD_READY":    begin `WAIT_SOFT_RESET(dut.sdram_controller.sdram_rst)       force dut.sdram_controller.cmd_ready = 1'b1; end
      "CMD_VALID":    begin `WAIT_SOFT_RESET(dut.engine.core_rst)                  force dut.sdram_controller.cmd_valid = 1'b1; end
      "WB_READY":     begin `WAIT_SOFT_RESET(dut.sdram_controller.sdram_rst)       force dut.sdram_controller.wb_ready = 1'b1; end
      "WB_VALID":     begin `WAIT_SOFT_RESET(dut.engine.core_rst)                  force dut.sdram_controller.wb_valid = 1'b1; end
      "FILL_VALID":   begin `WAIT_SOFT_RESET(dut.engine.core_rst)                  force dut.sdram_controller.fill_valid = 1'b1; end
      "RSP_VALID":    begin `WAIT_SOFT_RESET(dut.engine.core_rst)                  force dut.sdram_controller.rsp_valid = 1'b1; end
      "SDRAM_READY":  begin `WAIT_SOFT_RESET(dut.sdram_controller.sdram_rst)       force dut.sdram_controller.sdram_ready = 1'b1; end
      "INDEX_READY":  begin `WAIT_SOFT_RESET(dut.engine.core_rst)                  force dut.engine.index_ready = 1'b1; end
      "RX_ALIGNED":   begin `WAIT_SOFT_RESET(dut.receiver.rx_rst)                  force dut.receiver.rx_aligned = 1'b1; end
      default: begin
        tb_log::error($sformatf("no planted breach named %s", rule));
        return;
      end
    endcase
    tb_log::line($sformatf("note %0d planted breach of port rule %s", tb_log::now_ps(), rule));
    // the staging read rule holds only from the sixteenth edge of the reset on
    if (rule == "STAGING_READ") repeat (20) @(posedge dut.core_clk);
    repeat (4) @(posedge dut.core_clk);
    case (rule)
      "REQ_READY":    release dut.engine.req_ready;
      "REQ_VALID":    release dut.engine.req_valid;
      "RES_READY":    release dut.result_framer.res_ready;
      "RES_VALID":    release dut.result_framer.res_valid;
      "START_READY":  release dut.hash_region.start_ready;
      "START_VALID":  release dut.hash_region.start_valid;
      "FREE_VALID":   release dut.hash_region.free_valid;
      "STAGING_READ": release dut.hash_region.rd_addr;
      "DIGEST_GRANT": release dut.hash_region.digest_grant;
      "DIGEST_BEAT":  release dut.hash_region.digest_beat_valid;
      "CMD_READY":    release dut.sdram_controller.cmd_ready;
      "CMD_VALID":    release dut.sdram_controller.cmd_valid;
      "WB_READY":     release dut.sdram_controller.wb_ready;
      "WB_VALID":     release dut.sdram_controller.wb_valid;
      "FILL_VALID":   release dut.sdram_controller.fill_valid;
      "RSP_VALID":    release dut.sdram_controller.rsp_valid;
      "SDRAM_READY":  release dut.sdram_controller.sdram_ready;
      "INDEX_READY":  release dut.engine.index_ready;
      "RX_ALIGNED":   release dut.receiver.rx_aligned;
      default: ;
    endcase
  endtask

  initial begin
    string rule;
    if ($value$plusargs("plant_port=%s", rule)) planted_breach(rule);
  end
`endif

  // Scenario settings
  int      pacing_cycles = 79;
  real     reaction_ns = 625.0;
  real     pair_delay_ns [12];
  int      pair_word_delay [12];
  real     drift_ppm = 150.0;
  real     drift_period_ns = 40000.0;
  longint  next_seq = 0;

  function automatic logic [15:0] crc16(input logic [7:0] bytes [], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < count; n++) begin
      crc ^= {bytes[n], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_pair(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] bytes [];
    bytes = new[2];
    bytes[0] = first;
    bytes[1] = second;
    return crc16(bytes, 2);
  endfunction

  function automatic logic [47:0] idle_word(input logic [31:0] seq);
    logic [7:0] bytes [];
    bytes = new[4];
    for (int n = 0; n < 4; n++) bytes[n] = seq[31 - 8 * n -: 8];
    return {seq, crc16(bytes, 4) ^ 16'hA55A};
  endfunction

  // ------------------------------------------------------------------
  // Controller clock and pairs

  logic    link_down = 1'b0;
  logic    ctl_clk = 1'b0;
  realtime link_up_at = 0;

  function automatic real half_period();
    real phase, triangle;
    phase = $realtime / drift_period_ns;
    phase = phase - $floor(phase);
    triangle = (phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase);
    return (WORD_NS / 4.0) * (1.0 + drift_ppm * 1.0e-6 * triangle);
  endfunction

  initial begin
    #100;
    forever begin
      if (link_down) begin
        ctl_clk = 1'b0;
        wait (!link_down);
        link_up_at = $realtime;
      end
      #(half_period());
      if (!link_down) ctl_clk = ~ctl_clk;
    end
  end

  always @(ctl_clk) rx_clk_pin = ctl_clk;

  // Word source
  logic [47:0] frame_words [$];
  int          frame_position = 0;
  bit          frame_request = 0;
  bit          frame_active = 0;
  bit          frame_started = 0;
  bit          frame_ignore_pacing = 0;
  bit          frame_ignore_hold_off = 0;
  bit          frame_after_reset = 0;
  bit          frame_ready_blind = 0;
  realtime     frame_start_time = 0;
  int          cut_after = 0;
  bit          frame_was_cut = 0;
  bit          frame_go = 0;
  int          training_position = 0;
  int          words_since_start = 1 << 20;
  int          bit_index = 0;
  logic [11:0] ideal = '0;

  // raw words go out between frames ahead of idle and training words
  logic [47:0] raw_words [$];

  // noise flips the first bit of one pair in every n-th word until aligned drops
  bit          noise_active = 0;
  int          noise_pair = 0;
  int          noise_every = 20;
  int          noise_count = 0;

  // status seen on the return link
  logic    status_aligned = 0, status_hold_off = 0, status_ready = 0, status_sdram_ready = 0;
  realtime hold_off_since = -1;
  int      status_frames = 0;
  bit      await_not_ready = 0;

  // the management controller waits for the first ready status before it uses the registers
  bit      ever_ready = 0;

  function automatic bit frame_may_start();
    if (frame_after_reset) return frame_go;

    // a controller that reads only aligned and hold_off, and obeys hold_off at once
    if (frame_ready_blind) begin
      if (!status_aligned || await_not_ready || status_hold_off) return 0;
      return frame_ignore_pacing || words_since_start >= pacing_cycles;
    end

    if (!status_aligned || !status_ready || await_not_ready) return 0;
    if (!frame_ignore_pacing && words_since_start < pacing_cycles) return 0;
    if (!frame_ignore_hold_off && status_hold_off && $realtime - hold_off_since > reaction_ns) return 0;
    return 1;
  endfunction

  function automatic logic [47:0] next_link_word();
    logic [47:0] word;
    word = source_link_word();
    if (noise_active) begin
      noise_count++;
      if (noise_count % noise_every == 0) word[4 * noise_pair + 3] = ~word[4 * noise_pair + 3];
    end
    return word;
  endfunction

  function automatic logic [47:0] source_link_word();
    logic [47:0] word;
    words_since_start++;
    if (!frame_active && frame_request && frame_may_start()) begin
      frame_request = 0;
      frame_active = 1;
      frame_started = 1;
      frame_go = 0;
      frame_position = 0;
      frame_start_time = $realtime;
      words_since_start = 0;
    end
    if (frame_active) begin
      word = frame_words[frame_position];
      frame_position++;
      if (cut_after > 0 && frame_position == cut_after) begin
        frame_active = 0;
        frame_was_cut = 1;
      end else if (frame_position == frame_words.size()) begin
        frame_active = 0;
      end
      return word;
    end
    if (raw_words.size() > 0) return raw_words.pop_front();
    if (!status_aligned || $realtime - link_up_at < 32 * WORD_NS) begin
      word = (training_position == 0) ? 48'hCCCC_CCCC_CCCC : 48'hAAAA_AAAA_AAAA;
      training_position = (training_position + 1) % 16;
      return word;
    end
    training_position = 0;
    return idle_word(next_seq[31:0]);
  endfunction

  // Whole-word skew is applied here, each pair taking its bits from an older word
  logic [47:0] word_history [8];

  always @(posedge ctl_clk or negedge ctl_clk) begin
    if (!link_down) begin
      if (ctl_clk && bit_index == 0) begin
        for (int n = 7; n > 0; n--) word_history[n] = word_history[n - 1];
        word_history[0] = next_link_word();
      end
      for (int pair = 0; pair < 12; pair++)
        ideal[pair] = word_history[pair_word_delay[pair]][4 * pair + 3 - bit_index];
      bit_index = (bit_index + 1) % 4;
    end
  end

  always @(link_down) if (link_down) bit_index = 0;

  // Sub-word skew is a transport delay that keeps every edge
  for (genvar pair = 0; pair < 12; pair++) begin : pairs
    realtime due [$];
    logic    level [$];
    event    pushed;

    always @(ideal[pair]) begin
      due.push_back($realtime + pair_delay_ns[pair]);
      level.push_back(ideal[pair]);
      -> pushed;
    end

    initial forever begin
      if (due.size() == 0) @(pushed);
      while (due.size() > 0) begin
        if (due[0] > $realtime) #(due[0] - $realtime);
        rx_data_pin[pair] = level[0];
        void'(due.pop_front());
        void'(level.pop_front());
      end
    end
  end

  task automatic lose_link(input real duration_ns);
    tb_log::event_line($sformatf("link_loss_start %0d", longint'(duration_ns)));
    link_down = 1'b1;
    #(duration_ns);
    link_down = 1'b0;
    tb_log::event_line("link_loss_end");
  endtask

  // ------------------------------------------------------------------
  // Return link decoder

  localparam real SAMPLE_DELAY_NS = WORD_NS / 8.0;
  logic [1:0] edge_bits [$];
  logic [7:0] stream [$];
  int         phase_lock = -1;
  int         edge_count = 0;
  int         results_since_status = 0;
  realtime    last_result_time = 0;
  int         result_count = 0;
  realtime    framing_excused_until = 0;
  logic [7:0] previous_status = 8'hFF;
  bit         results_seen [logic [31:0]];

  always @(tx_clk_pin) begin
    logic [1:0] sample;
    #(SAMPLE_DELAY_NS);
    sample = tx_data_pin;
    edge_bits.push_back(sample);
    if (edge_bits.size() > 400) void'(edge_bits.pop_front());
    edge_count++;
    decode_edge();
  end

  function automatic logic [7:0] byte_at(input int first_edge);
    logic [7:0] value;
    for (int k = 0; k < 4; k++) begin
      value[7 - k] = edge_bits[first_edge + k][0];
      value[3 - k] = edge_bits[first_edge + k][1];
    end
    return value;
  endfunction

  // hunt: the last 24 edges form a status frame
  function automatic bit status_frame_ends_here();
    logic [7:0] bytes [];
    int base;
    if (edge_bits.size() < 24) return 0;
    base = edge_bits.size() - 24;
    bytes = new[6];
    for (int n = 0; n < 6; n++) bytes[n] = byte_at(base + 4 * n);
    if (bytes[0] != 8'hB5 || bytes[1] != 8'h3C || bytes[3] != 8'h00) return 0;
    return {bytes[4], bytes[5]} == crc16_pair(bytes[2], bytes[3]);
  endfunction

  int pending_edges = 0;
  logic [7:0] frame_bytes [$];

  function automatic void decode_edge();
    if (phase_lock < 0) begin
      if (status_frame_ends_here()) begin
        phase_lock = 1;
        pending_edges = 0;
        frame_bytes.delete();
        handle_status(byte_at(edge_bits.size() - 16));
        tb_log::line($sformatf("note %0d return link framed", tb_log::now_ps()));
      end
      return;
    end
    pending_edges++;
    if (pending_edges < 4) return;
    pending_edges = 0;
    frame_bytes.push_back(byte_at(edge_bits.size() - 4));
    frame_byte();
  endfunction

  function automatic void lose_framing(input string why);
    if ($realtime > framing_excused_until)
      tb_log::error($sformatf("return link: %s", why));
    else
      tb_log::line($sformatf("note %0d return link framing lost in a reset window: %s", tb_log::now_ps(), why));
    phase_lock = -1;
    frame_bytes.delete();
  endfunction

  function automatic void frame_byte();
    if (frame_bytes[0] != 8'hB5) begin
      lose_framing($sformatf("byte %02x where a sync byte was due", frame_bytes[0]));
      return;
    end
    if (frame_bytes.size() < 2) return;
    if (frame_bytes[1] == 8'h3C) begin
      if (frame_bytes.size() < 6) return;
      if ({frame_bytes[4], frame_bytes[5]} != crc16_pair(frame_bytes[2], frame_bytes[3])
          || frame_bytes[3] != 8'h00) begin
        lose_framing("status frame CRC");
        return;
      end
      handle_status(frame_bytes[2]);
      frame_bytes.delete();
    end else if (frame_bytes[1] == 8'h4A) begin
      string text;
      if (frame_bytes.size() < 50) return;
      text = "";
      for (int n = 2; n < 50; n++) text = {text, $sformatf("%02x", frame_bytes[n])};
      tb_log::line($sformatf("result %0d %s", tb_log::now_ps(), text));
      results_seen[{frame_bytes[2], frame_bytes[3], frame_bytes[4], frame_bytes[5]}] = 1'b1;
      last_result_time = $realtime;
      result_count++;
      results_since_status++;
      if (results_since_status > 4) begin
        tb_log::error("more than four result frames without a status frame");
        results_since_status = 0;
      end
      frame_bytes.delete();
    end else begin
      lose_framing($sformatf("frame type %02x", frame_bytes[1]));
    end
  endfunction

  function automatic void handle_status(input logic [7:0] status);
    status_frames++;
    results_since_status = 0;
    if (status[7:4] != 4'h0) tb_log::error($sformatf("status reserved bits set: %02x", status));
    if (status[1] && !status_hold_off) hold_off_since = $realtime;
    if (!status[2]) await_not_ready = 0;
    if (status[2]) ever_ready = 1;
    if (!status[0] && noise_active) begin
      noise_active = 0;
      tb_log::event_line("noise_end");
    end
    status_aligned = status[0];
    status_hold_off = status[1];
    status_ready = status[2];
    status_sdram_ready = status[3];
    if (status != previous_status)
      tb_log::line($sformatf("status %0d %02x", tb_log::now_ps(), status));
    previous_status = status;
  endfunction

  // ------------------------------------------------------------------
  // SPI master

  semaphore spi_bus = new(1);

  task automatic spi_transfer(input logic [7:0] command, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    logic [39:0] out_bits;
    spi_bus.get(1);
    out_bits = {command, write_data};
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int n = 39; n >= 0; n--) begin
      spi_mosi = out_bits[n];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      if (n < 32) read_data[n] = spi_miso;
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
        tb_log::error($sformatf("spi_miso is %b during a transfer", spi_miso));
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF_NS);
    spi_bus.put(1);
  endtask

  task automatic spi_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer({1'b0, 7'(address)}, data, unused);
    tb_log::event_line($sformatf("spi_write %0d %08x", address, data));
  endtask

  task automatic spi_read(input int address, output logic [31:0] data);
    spi_transfer({1'b1, 7'(address)}, 32'h0, data);
  endtask

  // ------------------------------------------------------------------
  // Index backdoor

  task automatic bucket_word(input int bucket, input int word, input logic [31:0] value, input bit xor_in);
    int bank, row, column;
    logic [31:0] old;
    bank = (bucket >> 3) & 3;
    row = bucket >> 5;
    column = ((bucket & 7) << 7) | word;
    old = {board.sdram_high.peek(bank, row, column), board.sdram_low.peek(bank, row, column)};
    if (xor_in) value ^= old;
    board.sdram_low.poke(bank, row, column, value[15:0]);
    board.sdram_high.poke(bank, row, column, value[31:16]);
  endtask

  // a bucket image as the SDRAM models hold it, for the checker to compare with the model's
  task automatic dump_bucket(input int bucket);
    int bank, row, column;
    string words;
    bank = (bucket >> 3) & 3;
    row = bucket >> 5;
    words = "";
    for (int word = 0; word < 96; word++) begin
      column = ((bucket & 7) << 7) | word;
      words = {words, $sformatf(" %04x%04x", board.sdram_high.peek(bank, row, column),
                                board.sdram_low.peek(bank, row, column))};
    end
    tb_log::line($sformatf("bucket %0d %0d%s", tb_log::now_ps(), bucket, words));
  endtask

  // Buckets from CLEAR_BUCKETS up are cleared here, standing in for the rest of the index clear
  bit upper_clear_pending = 0;

  function automatic bit upper_bucket(input int unsigned key);
    int bucket;
    bucket = (((key >> 10) & 32'h1FFF) << 5) | (((key >> 23) & 3) << 3) | ((key & 32'h3FF) >> 7);
    return bucket >= CLEAR_BUCKETS;
  endfunction

  task automatic clear_upper_buckets();
    int unsigned keys [$];
    foreach (board.sdram_low.memory[key]) if (upper_bucket(key)) keys.push_back(key);
    foreach (keys[n]) board.sdram_low.memory.delete(keys[n]);
    tb_log::line($sformatf("note %0d testbench cleared %0d words from bucket %0d up", tb_log::now_ps(),
                           keys.size(), CLEAR_BUCKETS));
    keys.delete();
    foreach (board.sdram_high.memory[key]) if (upper_bucket(key)) keys.push_back(key);
    foreach (keys[n]) board.sdram_high.memory.delete(keys[n]);
  endtask

  // ------------------------------------------------------------------
  // Soft resets

  // edges of each domain's clock, to give a reset's length in its own cycles
  longint rx_edges = 0, tx_edges = 0, sdram_edges = 0, core_edges = 0;

  always @(posedge `TB_RX_CLK) rx_edges++;
  always @(posedge `TB_TX_CLK) tx_edges++;
  always @(posedge `TB_SDRAM_CLK) sdram_edges++;
  always @(posedge `TB_CORE_CLK) core_edges++;

  function automatic longint clock_edges(input string domain);
    case (domain)
      "rx":    return rx_edges;
      "tx":    return tx_edges;
      "sdram": return sdram_edges;
      default: return core_edges;
    endcase
  endfunction

  task automatic watch_reset(input string domain, input string access);
    longint rise, cycles;
    fork
      begin
        case (domain)
          "rx":    wait (`TB_RX_RST === 1'b1);
          "tx":    wait (`TB_TX_RST === 1'b1);
          "sdram": wait (`TB_SDRAM_RST === 1'b1);
          default: wait (`TB_CORE_RST === 1'b1);
        endcase
        tb_log::event_line($sformatf("reset_start %s", domain));

        rise = clock_edges(domain);
        case (domain)
          "rx":    wait (`TB_RX_RST === 1'b0);
          "tx":    wait (`TB_TX_RST === 1'b0);
          "sdram": wait (`TB_SDRAM_RST === 1'b0);
          default: wait (`TB_CORE_RST === 1'b0);
        endcase
        cycles = clock_edges(domain) - rise;
        case (domain)
          "rx":    @(posedge `TB_RX_CLK);
          "tx":    @(posedge `TB_TX_CLK);
          "sdram": @(posedge `TB_SDRAM_CLK);
          default: @(posedge `TB_CORE_CLK);
        endcase
        tb_log::event_line($sformatf("reset_end %s %0d", domain, cycles));
        if (domain == "tx" || domain == "core") framing_excused_until = $realtime + 20_000.0;
        if (access == "frame") frame_go = 1;
        if (access == "spi") begin
          logic [31:0] value;
          spi_read(3, value);
          tb_log::line($sformatf("spi %0d 3 %08x -", tb_log::now_ps(), value));
        end
      end
      begin
        #(3_000_000);
        tb_log::error($sformatf("%s reset did not start and end within 3 ms", domain));
      end
    join_any
    disable fork;
    if (domain == "core") begin
      wait (status_ready && !await_not_ready);
      clear_upper_buckets();
      upper_clear_pending = 0;
    end
  endtask

  task automatic note_reset(input string domain);
    if (domain == "core") await_not_ready = 1;
    if (domain == "core") upper_clear_pending = 1;
    if (domain == "tx" || domain == "core") framing_excused_until = $realtime + 60_000.0;
  endtask

  // ------------------------------------------------------------------
  // Scenario

  int stimulus;
  string line;

  task automatic wait_status(input string what, input real limit_ns);
    realtime start;
    start = $realtime;
    while (!(status_aligned && status_ready && !await_not_ready)) begin
      #(WORD_NS);
      if ($realtime - start > limit_ns) begin
        tb_log::error($sformatf("%s: no aligned and ready status within %.0f us", what, limit_ns / 1000.0));
        return;
      end
    end
  endtask

  task automatic send_frame(input int index, input longint seq, input int flags, input int cut,
                            input real loss_ns);
    frame_ignore_pacing = flags[0];
    frame_after_reset = flags[1];
    frame_ignore_hold_off = flags[2];
    frame_ready_blind = flags[3];
    if (!frame_after_reset && !frame_ready_blind) wait_status($sformatf("frame %0d", index), 5_000_000.0);
    cut_after = cut;
    frame_was_cut = 0;
    frame_started = 0;
    frame_request = 1;
    wait (frame_started);
    wait (!frame_active);
    if (frame_was_cut) begin
      tb_log::line($sformatf("sent %0d %0d %0d cut %0d", tb_log::now_ps(), index, seq,
                             longint'(frame_start_time * 1000.0)));

      // a cut with no loss time leaves the clock running, and raw words follow
      if (loss_ns > 0) lose_link(loss_ns);
    end else begin
      // the last word is on the pairs for one more word time
      #(WORD_NS);
      tb_log::line($sformatf("sent %0d %0d %0d end %0d", tb_log::now_ps(), index, seq,
                             longint'(frame_start_time * 1000.0)));
    end
  endtask

  int stalls_active = 0;

  task automatic drain(input real quiet_ns);
    realtime start;
    start = $realtime;

    // results held by a stall are not yet due
    wait (stalls_active == 0);
    #(quiet_ns);
    while ($realtime - last_result_time < quiet_ns) begin
      #(quiet_ns / 4);
      if ($realtime - start > 3_000_000.0) begin
        tb_log::error("results kept coming for 3 ms");
        return;
      end
    end
  endtask

  task automatic stall(input string domain, input real duration_ns);
    stalls_active++;
    tb_log::event_line($sformatf("stall_start %s", domain));
    if (domain == "sdram") hold_sdram = 1'b1;
    else hold_tx = 1'b1;
    #(duration_ns);
    hold_sdram = 1'b0;
    hold_tx = 1'b0;
    stalls_active--;
    tb_log::event_line($sformatf("stall_end %s", domain));
  endtask

  task automatic finish_run();
    string counters;
    logic [31:0] value;
    drain(20_000.0);

    // the receive-path harness has no registers and no SDRAM
    if (!$test$plusargs("receive_path")) begin
      counters = "counters";
      for (int address = 'h10; address <= 'h24; address++) begin
        spi_read(address, value);
        counters = {counters, $sformatf(" %0x=%0x", address, value)};
      end
      tb_log::event_line(counters);
      if (board.sdram_low.commands != board.sdram_high.commands || board.sdram_low.command_digest != board.sdram_high.command_digest)
        tb_log::error("the two SDRAMs saw different commands");
      if (board.sdram_low.commands == 0) tb_log::error("no SDRAM command was seen");
    end
`ifdef TB_PORT_RULES
    rules.summary();
`endif
    tb_log::line($sformatf("note %0d %0d results, %0d status frames, %0d SDRAM commands",
                           tb_log::now_ps(), result_count, status_frames, board.sdram_low.commands));
    tb_log::line($sformatf("done %0d", tb_log::now_ps()));
    $display("testbench: %0d results, %0d errors", result_count, tb_log::errors);
    $fclose(tb_log::fd);
    tb_log::fd = 0;
    $finish;
  endtask

  task automatic run_stimulus();
    string command;
    int code;
    forever begin
      if ($feof(stimulus) || $fgets(line, stimulus) == 0) begin
        tb_log::error("stimulus ended without 'end'");
        finish_run();
        return;
      end
      code = $sscanf(line, "%s", command);
      case (command)
        "pace": begin
          int bytes, cycles, reaction;
          code = $sscanf(line, "pace %d %d %d", bytes, cycles, reaction);
          if (bytes != PAYLOAD_BYTES) tb_log::error($sformatf("scenario built for %0d-byte payloads", bytes));
          pacing_cycles = cycles;
          reaction_ns = reaction;
        end
        "skew": begin
          int pair, ps, words;
          code = $sscanf(line, "skew %d %d %d", pair, ps, words);
          pair_delay_ns[pair] = ps / 1000.0;
          pair_word_delay[pair] = words;
        end
        "drift": begin
          int ppm, period_us;
          code = $sscanf(line, "drift %d %d", ppm, period_us);
          drift_ppm = ppm;
          drift_period_ns = period_us * 1000.0;
        end
        "next": begin
          longint value;
          code = $sscanf(line, "next %d", value);
          next_seq = value;
        end
        "frame": begin
          int index, count, flags, cut, loss;
          longint seq;
          logic [47:0] word;
          code = $sscanf(line, "frame %d %d %d %d %d %d", index, seq, count, flags, cut, loss);
          frame_words.delete();
          for (int n = 0; n < count; n++) begin
            code = $fgets(line, stimulus);
            code = $sscanf(line, "%h", word);
            frame_words.push_back(word);
          end
          send_frame(index, seq, flags, cut, loss);
        end
        "raw": begin
          int count, loss;
          logic [47:0] word;
          code = $sscanf(line, "raw %d %d", count, loss);
          for (int n = 0; n < count; n++) begin
            code = $fgets(line, stimulus);
            code = $sscanf(line, "%h", word);
            raw_words.push_back(word);
          end
          tb_log::event_line($sformatf("raw_start %0d", count));
          if (loss) tb_log::event_line("raw_loss");
          while (raw_words.size() > 0) #(WORD_NS);
          tb_log::event_line("raw_end");
        end
        "noise": begin
          code = $sscanf(line, "noise %d %d", noise_pair, noise_every);
          wait_status("noise", 5_000_000.0);
          noise_count = 0;
          noise_active = 1;
          tb_log::event_line($sformatf("noise_start %0d %0d", noise_pair, noise_every));
        end
        "idle": begin
          int duration;
          code = $sscanf(line, "idle %d", duration);
          #(duration * 1.0);
        end
        "drain": begin
          int duration;
          code = $sscanf(line, "drain %d", duration);
          drain(duration);
        end
        "stall": begin
          string domain;
          int duration;
          code = $sscanf(line, "stall %s %d", domain, duration);
          fork
            stall(domain, duration);
          join_none
        end
        "link_loss": begin
          int duration;
          code = $sscanf(line, "link_loss %d", duration);
          lose_link(duration);
        end
        "reset": begin
          string domain, access;
          int bit_number;
          code = $sscanf(line, "reset %s %s", domain, access);
          bit_number = (domain == "rx") ? 0 : (domain == "tx") ? 1 : (domain == "sdram") ? 2 : 3;
          fork
            watch_reset(domain, access);
          join_none
          note_reset(domain);
          spi_write(2, 32'(1) << bit_number);
        end
        "reset_bits": begin
          int bits;
          code = $sscanf(line, "reset_bits %d", bits);
          wait (ever_ready);

          // Each watcher is forked with a constant domain, because Verilator gave every watcher
          // forked in a loop over the bits the last domain.
          if (bits[0]) fork watch_reset("rx", "none"); join_none
          if (bits[1]) fork watch_reset("tx", "none"); join_none
          if (bits[2]) fork watch_reset("sdram", "none"); join_none
          if (bits[3]) fork watch_reset("core", "none"); join_none
          if (bits[1]) note_reset("tx");
          if (bits[3]) note_reset("core");
          spi_write(2, 32'(bits));
        end
        "await": begin
          longint seq;
          int limit_ns;
          realtime start;
          code = $sscanf(line, "await %d %d", seq, limit_ns);
          start = $realtime;
          while (!results_seen.exists(seq[31:0]) && $realtime - start < limit_ns) #(WORD_NS);
          if (results_seen.exists(seq[31:0]))
            tb_log::line($sformatf("note %0d result of %0d seen", tb_log::now_ps(), seq));
          else
            tb_log::error($sformatf("no result for seq %0d within %0d us", seq, limit_ns / 1000));
        end
        "sdram_write", "sdram_xor": begin
          int bucket, word;
          logic [31:0] value;
          code = $sscanf(line, "%s %d %d %h", command, bucket, word, value);
          wait_status("index image", 5_000_000.0);
          wait (!upper_clear_pending);
          bucket_word(bucket, word, value, command == "sdram_xor");
        end
        "sdram_dump": begin
          int bucket;
          code = $sscanf(line, "sdram_dump %d", bucket);
          wait_status("bucket image", 5_000_000.0);
          wait (!upper_clear_pending);
          dump_bucket(bucket);
        end
        "spi_write": begin
          int address;
          logic [31:0] value;
          code = $sscanf(line, "spi_write %d %h", address, value);
          wait (ever_ready);
          spi_write(address, value);
        end
        "spi_read": begin
          int address;
          string expected;
          logic [31:0] value;
          code = $sscanf(line, "spi_read %d %s", address, expected);
          wait (ever_ready);
          spi_read(address, value);
          tb_log::line($sformatf("spi %0d %0d %08x %s", tb_log::now_ps(), address, value, expected));
        end
        "end": begin
          finish_run();
          return;
        end
        default: begin
          tb_log::error($sformatf("unknown stimulus line: %s", line));
          finish_run();
          return;
        end
      endcase
    end
  endtask

  initial begin
    string stimulus_path, log_path;
    real timeout_us;
    for (int pair = 0; pair < 12; pair++) begin
      pair_delay_ns[pair] = 0.0;
      pair_word_delay[pair] = 0;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    if (!$value$plusargs("log=%s", log_path)) log_path = "tb.log";
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 20000.0;
    tb_log::fd = $fopen(log_path, "w");
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) begin
      $display("ERROR cannot open %s", stimulus_path);
      $finish;
    end
    tb_log::line($sformatf("note 0 PAYLOAD_BYTES %0d, CLEAR_BUCKETS %0d (a shortened index clear, a test setting)",
                           PAYLOAD_BYTES, CLEAR_BUCKETS));
    fork
      run_stimulus();
      begin
        #(timeout_us * 1000.0);
        tb_log::error($sformatf("scenario did not finish within %.0f us", timeout_us));
        $display("testbench: timed out");
        $fclose(tb_log::fd);
        tb_log::fd = 0;
        $finish;
      end
    join
  end

endmodule
