// Result store and return-link framer. The core writes each 46-byte result
// into a 64-entry store (eight 64-bit words a slot, six used), and the tx side
// sends result frames straight from the store, with status frames between
// them. A slot is freed only when tx reports its frame fully sent, by a
// four-phase handshake that names the slot, so after a tx reset we restart
// from the oldest unacknowledged slot and the cut frame goes out again whole.
module result_framer
  import mildew_pkg::*;
#(
  parameter int STORE_LOG2  = 6,
  parameter int PHY_LATENCY = 4
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [367:0] res_data,
  input  logic         core_ready,
  input  logic         core_sdram_ready,
  input  logic         core_force_hold_off,
  output logic         core_result_sent,
  output logic         core_result_resent,

  input  logic         rx_aligned,
  input  logic         rx_hold_off,

  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic [7:0]   tx_byte
);

  localparam int SLOTS = 1 << STORE_LOG2;

  typedef logic [STORE_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[STORE_LOG2] = value[STORE_LOG2];
    for (int i = STORE_LOG2 - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Store reset handshake. Only a core reset clears the store. The tx half
  // never requests, because a tx reset must keep every unacknowledged result.
  logic core_request, core_echo, core_hold;
  logic tx_request, tx_echo, tx_hold;

  cdc_reset_handshake core_store_handshake (
    .clk          (core_clk),
    .rst          (core_rst),
    .peer_request (tx_request),
    .peer_echo    (tx_echo),
    .peer_reset   (1'b0),
    .request      (core_request),
    .echo         (core_echo),
    .hold         (core_hold)
  );

  cdc_reset_handshake tx_store_handshake (
    .clk          (tx_clk),
    .rst          (1'b0),
    .peer_request (core_request),
    .peer_echo    (core_echo),
    .peer_reset   (core_rst),
    .request      (tx_request),
    .echo         (tx_echo),
    .hold         (tx_hold)
  );

  logic [63:0] store [SLOTS * 8];

  // core side: write pointer, acknowledge pointer
  pointer_t     write_pointer, write_gray, ack_pointer, ack_gray;
  logic         writing;
  logic [2:0]   write_word;
  logic [367:0] write_result;
  logic         store_full;

  assign store_full = (pointer_t'(write_pointer - ack_pointer) == pointer_t'(SLOTS));
  assign res_ready  = !core_hold && !writing && !store_full;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      write_pointer <= '0;
      write_gray    <= '0;
      writing       <= 1'b0;
      write_word    <= '0;
    end else if (core_hold) begin
      write_pointer <= '0;
      write_gray    <= '0;
      writing       <= 1'b0;
      write_word    <= '0;
    end else if (res_valid && res_ready) begin
      writing    <= 1'b1;
      write_word <= '0;
    end else if (writing) begin
      write_word <= write_word + 1'b1;
      if (write_word == 3'd5) begin
        writing       <= 1'b0;
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // The result is shifted up a word per write, so word 5 comes out as bytes
  // 40 to 45 followed by two zero bytes.
  always_ff @(posedge core_clk) begin
    if (res_valid && res_ready)
      write_result <= res_data;
    else if (writing)
      write_result <= write_result << 64;
  end

  always_ff @(posedge core_clk)
    if (writing)
      store[{write_pointer[STORE_LOG2-1:0], write_word}] <= write_result[367:304];

  // Sent reports. The slot named by the report is checked against the
  // oldest unacknowledged one, so a report that repeats after a tx reset
  // frees nothing. The slot bus is set a cycle before the request rises and
  // held until the echo falls, which gives it two core cycles to settle.
  logic     sent_request, sent_echo, sent_echo_last;
  pointer_t sent_slot;

  cdc_sync #(.WIDTH(1)) sent_request_sync (
    .clk (core_clk),
    .d   (sent_request),
    .q   (sent_echo)
  );

  initial sent_echo_last = 1'b0;

  always_ff @(posedge core_clk)
    sent_echo_last <= sent_echo;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ack_pointer <= '0;
      ack_gray    <= '0;
    end else if (core_hold) begin
      ack_pointer <= '0;
      ack_gray    <= '0;
    end else if (sent_echo && !sent_echo_last && sent_slot == ack_pointer
                 && ack_pointer != write_pointer) begin
      ack_pointer <= ack_pointer + 1'b1;
      ack_gray    <= to_gray(ack_pointer + 1'b1);
    end
  end

  // tx side: pointers and status from the other domains
  pointer_t write_gray_tx, ack_gray_tx, write_pointer_tx, ack_pointer_tx;
  logic     aligned_tx, hold_off_tx, force_hold_off_tx, ready_tx, sdram_ready_tx;

  cdc_sync #(.WIDTH(STORE_LOG2 + 1)) write_gray_sync (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  cdc_sync #(.WIDTH(STORE_LOG2 + 1)) ack_gray_sync (
    .clk (tx_clk),
    .d   (ack_gray),
    .q   (ack_gray_tx)
  );

  cdc_sync #(.WIDTH(5)) status_sync (
    .clk (tx_clk),
    .d   ({rx_aligned, rx_hold_off, core_force_hold_off, core_ready && !core_hold, core_sdram_ready}),
    .q   ({aligned_tx, hold_off_tx, force_hold_off_tx, ready_tx, sdram_ready_tx})
  );

  assign write_pointer_tx = from_gray(write_gray_tx);
  assign ack_pointer_tx   = from_gray(ack_gray_tx);

  logic [7:0] status_byte;

  assign status_byte = {4'b0000, sdram_ready_tx, ready_tx, hold_off_tx || force_hold_off_tx, aligned_tx};

  // Start-up guard. After a tx reset we wait until any sent report cut by
  // the reset has echoed back and the acknowledge pointer has crossed, then
  // take the send pointer from it.
  logic [4:0] startup_count;
  logic       started_up;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst)
      startup_count <= '0;
    else if (!started_up)
      startup_count <= startup_count + 1'b1;
  end

  assign started_up = (startup_count == '1);

  // frame sequencer
  typedef enum logic [2:0] {IDLE, SYNC, TYPE, BODY, CRC_HIGH, CRC_LOW} phase_t;

  phase_t      phase;
  logic [5:0]  body_left;
  logic [2:0]  byte_index, word_index;
  logic        frame_result, frame_resend, result_waiting;
  logic [2:0]  results_since_status;
  pointer_t    send_pointer, frame_slot;
  logic [15:0] crc, crc_next;
  logic        body_byte_sent;
  logic [63:0] word_buffer, read_data;
  logic [7:0]  status_latched, next_byte, body_byte;
  logic        boundary, result_available, start_result;
  logic        report_pending, sent_acked;
  logic        frame_done;
  pointer_t    done_slot;

  logic [PHY_LATENCY-1:0] sent_delay, resend_delay;

  // The high-water mark of started slots is kept through a tx reset on
  // purpose, so a frame sent again afterwards is counted as a resend.
  pointer_t started_pointer;

  assign boundary = (phase == IDLE) || (phase == CRC_LOW);

  // One result frame at a time is in flight between its start and the end of
  // its sent report, so the report never needs a queue. The return link
  // still carries over 2 million results a second this way.
  assign result_available = started_up && !tx_hold && !(phase != IDLE && frame_result)
                            && sent_delay == '0 && !report_pending && !sent_request
                            && !sent_acked && result_waiting;
  assign start_result     = result_available && results_since_status != 3'd4;

  always_ff @(posedge tx_clk)
    result_waiting <= (send_pointer != write_pointer_tx);

  // The CRC register trails the output by a byte, so the high CRC byte is
  // taken from crc_next, which already includes the last body byte.
  assign crc_next  = body_byte_sent ? crc_pkg::crc16_byte(crc, tx_byte) : crc;
  assign body_byte = frame_result  ? word_buffer[63 - 8 * byte_index -: 8]
                   : byte_index[0] ? 8'h00 : status_latched;

  assign next_byte = (phase == SYNC)     ? SYNC_BYTE
                   : (phase == TYPE)     ? (frame_result ? TYPE_RESULT : TYPE_STATUS)
                   : (phase == BODY)     ? body_byte
                   : (phase == CRC_HIGH) ? crc_next[15:8]
                   : (phase == CRC_LOW)  ? crc[7:0] : 8'h00;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      tx_byte              <= 8'h00;
      phase                <= IDLE;
      body_left            <= '0;
      byte_index           <= '0;
      frame_result         <= 1'b0;
      frame_resend         <= 1'b0;
      frame_slot           <= '0;
      results_since_status <= 3'd4;
      crc                  <= 16'hFFFF;
      body_byte_sent       <= 1'b0;
      status_latched       <= '0;
    end else begin
      tx_byte        <= next_byte;
      body_byte_sent <= (phase == BODY);
      crc            <= (phase == SYNC) ? 16'hFFFF : crc_next;

      case (phase)
        SYNC: status_latched <= status_byte;
        TYPE: begin
          body_left  <= frame_result ? 6'd45 : 6'd1;
          byte_index <= '0;
        end
        BODY: begin
          body_left  <= body_left - 1'b1;
          byte_index <= byte_index + 1'b1;
        end
        default: ;
      endcase

      if (boundary) begin
        if (started_up)
          phase <= SYNC;
        else
          phase <= IDLE;
        frame_result <= start_result;
        frame_resend <= start_result && send_pointer != started_pointer;
        frame_slot   <= send_pointer;
        if (start_result)
          results_since_status <= results_since_status + 1'b1;
        else if (started_up)
          results_since_status <= '0;
      end else if (phase == SYNC)
        phase <= TYPE;
      else if (phase == TYPE)
        phase <= BODY;
      else if (phase == BODY && body_left == '0)
        phase <= CRC_HIGH;
      else if (phase == CRC_HIGH)
        phase <= CRC_LOW;
    end
  end

  // send pointer
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst)
      send_pointer <= '0;
    else if (tx_hold)
      send_pointer <= '0;
    else if (startup_count == 5'd30)
      send_pointer <= ack_pointer_tx;
    else if (boundary && start_result)
      send_pointer <= send_pointer + 1'b1;
  end

  initial started_pointer = '0;

  always_ff @(posedge tx_clk) begin
    if (tx_hold)
      started_pointer <= '0;
    else if (boundary && start_result && send_pointer == started_pointer)
      started_pointer <= started_pointer + 1'b1;
  end

  // Store reads. Word w is read six bytes before its first byte goes out
  // and taken a cycle later. The RAM output goes straight into word_buffer,
  // because the block RAM's clock-to-output leaves no room for logic in
  // front of it at 150 MHz.
  logic read_enable, load_word;

  assign read_enable = frame_result && ((phase == SYNC) || (phase == BODY && byte_index == 3'd6 && body_left > 6'd2));
  assign load_word   = frame_result && ((phase == TYPE) || (phase == BODY && byte_index == 3'd7 && body_left > 6'd1));

  always_ff @(posedge tx_clk) begin
    if (phase == SYNC)
      word_index <= 3'd1;
    else if (read_enable)
      word_index <= word_index + 1'b1;
  end

  always_ff @(posedge tx_clk)
    if (read_enable)
      read_data <= store[{frame_slot[STORE_LOG2-1:0], (phase == SYNC) ? 3'd0 : word_index}];

  always_ff @(posedge tx_clk)
    if (load_word)
      word_buffer <= read_data;

  // Sent report, raised once the last byte has left the PHY

  assign frame_done = frame_result && (phase == CRC_LOW);

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      sent_delay   <= '0;
      resend_delay <= '0;
    end else begin
      sent_delay   <= {sent_delay[PHY_LATENCY-2:0], frame_done};
      resend_delay <= {resend_delay[PHY_LATENCY-2:0], frame_done && frame_resend};
    end
  end

  always_ff @(posedge tx_clk)
    if (frame_done)
      done_slot <= frame_slot;

  cdc_sync #(.WIDTH(1)) sent_echo_sync (
    .clk (tx_clk),
    .d   (sent_echo),
    .q   (sent_acked)
  );

  // The request and the slot bus are not reset, so the four phases stay
  // intact through a tx reset.
  initial begin
    sent_request = 1'b0;
    sent_slot    = '0;
  end

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst)
      report_pending <= 1'b0;
    else if (tx_hold)
      report_pending <= 1'b0;
    else if (sent_delay[PHY_LATENCY-1])
      report_pending <= 1'b1;
    else if (sent_request && sent_acked)
      report_pending <= 1'b0;
  end

  always_ff @(posedge tx_clk) begin
    if (sent_request == sent_acked) begin
      if (!sent_request && report_pending && sent_slot == done_slot)
        sent_request <= 1'b1;
      else if (sent_request)
        sent_request <= 1'b0;
    end
    if (!sent_request && !sent_acked)
      sent_slot <= done_slot;
  end

  // event pulses
  cdc_pulse sent_pulse (
    .src_clk   (tx_clk),
    .src_rst   (tx_rst),
    .src_pulse (sent_delay[PHY_LATENCY-1]),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_pulse (core_result_sent)
  );

  cdc_pulse resent_pulse (
    .src_clk   (tx_clk),
    .src_rst   (tx_rst),
    .src_pulse (resend_delay[PHY_LATENCY-1]),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_pulse (core_result_resent)
  );

endmodule
