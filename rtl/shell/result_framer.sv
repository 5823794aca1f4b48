// Result store and return-link framer. The core takes each 46-byte result
// from the engine whole, with a two-byte tag, writes it into a 64-slot store
// as six words, and copies the oldest unsent results, one at a time, into two
// frame buffers that the tx side reads. Each buffer is handed over
// and given back by a toggle on each side, and a slot is freed only when tx
// gives its buffer back after the frame has left the pins. The toggles and
// the buffer order survive a tx reset, so tx then sends the same buffer again
// whole. Every slot and buffer is marked stale at each step of the link
// epoch, tx sends a stale result as unresolved (link), and the core reports
// to the engine how each result it waits for went, at its buffer's give-back.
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
  input  logic [383:0] res_data,
  input  logic         res_stale,
  input  logic [7:0]   core_epoch,
  input  logic         core_ready,
  input  logic         core_sdram_ready,
  input  logic         core_force_hold_off,
  output logic         core_result_sent,
  output logic         core_result_resent,
  output logic         core_sent_decided,
  output logic         core_sent_link,

  input  logic         rx_aligned,
  input  logic         rx_hold_off,

  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic [7:0]   tx_byte
);

  localparam int SLOTS = 1 << STORE_LOG2;

  typedef logic [STORE_LOG2:0] pointer_t;

  // Store reset handshake. Only a core reset clears the store and the frame
  // buffers. The tx half never requests, because a tx reset must keep them.
  logic core_request, core_echo, core_hold, core_busy;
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
    .peer_reset   (core_busy),
    .request      (tx_request),
    .echo         (tx_echo),
    .hold         (tx_hold)
  );

  // The tx half holds on the core reset stretched until the fall of the first
  // request that was still up after it. A short core reset in the return
  // phase of the previous handshake would otherwise reach the tx half only as
  // a brief level, and it would leave hold until the second request came.
  logic core_request_after_reset;

  initial core_busy = 1'b1;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_busy                <= 1'b1;
      core_request_after_reset <= 1'b0;
    end else begin
      core_request_after_reset <= core_request;
      if (core_request_after_reset && !core_request)
        core_busy <= 1'b0;
    end
  end

  // Capture register. A result is taken whole into it and then written into
  // the store as six words, one a cycle, by a one-hot word select. res_ready
  // is a flop that sees res_valid through one LUT. It falls after every
  // transfer and rises again two cycles after the last word is written, if
  // the store has room and is out of reset. Each 48 bits of the capture
  // register have their own copy of res_ready, so no enable reaches more
  // than 48 flops.
  localparam int GROUPS = 8;

  logic [63:0]  store [SLOTS * 8];
  pointer_t     write_pointer, feed_pointer, ack_pointer;
  pointer_t     write_pointer_next, ack_pointer_next;
  logic         store_open, capture_idle, capture_busy, capture_start;
  logic [GROUPS-1:0] ready_copy;
  logic [383:0] capture;
  logic [5:0]   word_select;
  logic         last_word;
  logic [2:0]   store_word;
  logic [63:0]  word_data;
  logic [383:0] capture_words;
  logic [1:0]   given_back_core, given_back_seen;
  logic                  store_write;
  logic [STORE_LOG2+2:0] store_address;
  logic [63:0]           store_data;

  // Link epoch steps. A result is stale once the epoch has stepped after
  // its request's check. Each slot and buffer gets a mark that every step
  // sets, so no number of steps can bring a result's epoch back into date.
  logic [7:0] epoch_core, epoch_last;
  logic       epoch_step, capture_stale;

  initial begin
    epoch_core = '0;
    epoch_last = '0;
  end

  always_ff @(posedge core_clk) begin
    epoch_core <= core_epoch;
    epoch_last <= epoch_core;
  end

  assign epoch_step = epoch_core != epoch_last;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      res_ready     <= 1'b0;
      capture_idle  <= 1'b0;
      capture_busy  <= 1'b0;
      capture_start <= 1'b0;
    end else begin
      res_ready     <= capture_idle && !(res_valid && res_ready);
      capture_idle  <= store_open && !capture_busy && !(res_valid && res_ready);
      capture_busy  <= (res_valid && res_ready) || (capture_busy && !last_word);
      capture_start <= res_valid && res_ready;
    end
  end

  // Yosys merges equal flops, so each copy has a process of its own and
  // the keep attribute.
  for (genvar group = 0; group < GROUPS; group++) begin : g_capture
    (* keep *)
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst)
        ready_copy[group] <= 1'b0;
      else
        ready_copy[group] <= capture_idle && !(res_valid && res_ready);

    always_ff @(posedge core_clk)
      if (res_valid && ready_copy[group])
        capture[48 * group +: 48] <= res_data[48 * group +: 48];
  end

  logic capture_marked;

  always_ff @(posedge core_clk)
    if (res_valid && ready_copy[0])
      capture_marked <= res_stale;

  // Word w holds result bytes 8w to 8w+7, byte 8w in bits 63:56, and word 5
  // ends in the tag.
  assign capture_words = capture;
  assign last_word     = word_select[5];

  // The engine marks a result that went stale in its result register, and
  // the compare covers a step between the engine's check and the slot write.
  always_ff @(posedge core_clk)
    capture_stale <= capture_marked || capture[15:8] != epoch_core;

  always_comb begin
    word_data  = '0;
    store_word = '0;
    for (int word = 0; word < 6; word++)
      if (word_select[word]) begin
        word_data  = word_data | capture_words[64 * (5 - word) +: 64];
        store_word = store_word | 3'(word);
      end
  end

  always_comb begin
    write_pointer_next = write_pointer;
    ack_pointer_next   = ack_pointer;
    if (core_hold) begin
      write_pointer_next = '0;
      ack_pointer_next   = '0;
    end else begin
      if (last_word)
        write_pointer_next = write_pointer + 1'b1;
      // a buffer given back frees the oldest slot
      if (given_back_core != given_back_seen)
        ack_pointer_next = ack_pointer + 1'b1;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      write_pointer <= '0;
      ack_pointer   <= '0;
      word_select   <= '0;
      store_open    <= 1'b0;
      store_write   <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      ack_pointer   <= ack_pointer_next;
      word_select   <= {word_select[4:0], capture_start};
      store_open    <= pointer_t'(write_pointer_next - ack_pointer_next) != pointer_t'(SLOTS) && !core_hold;
      store_write   <= |word_select && !core_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    store_address <= {write_pointer[STORE_LOG2-1:0], store_word};
    store_data    <= word_data;
  end

  always_ff @(posedge core_clk)
    if (store_write)
      store[store_address] <= store_data;

  // Frame buffers. Buffer b holds a result while filled[b] differs from the
  // tx side's given_back[b]. The toggles have power-up values and no reset,
  // so a reset on one side is never taken for a hand-over by the other.
  logic [1:0]  filled;
  logic [63:0] frame_buffer [16];
  logic        fill_buffer, feeding, feed_write, feed_done;
  logic [2:0]  feed_word, feed_write_word;
  logic [63:0] feed_data;
  logic [1:0]  buffer_free;

  initial begin
    filled          = '0;
    given_back_seen = '0;
  end

  logic [1:0] given_back;

  cdc_sync #(.WIDTH(2)) given_back_sync (
    .clk (core_clk),
    .d   (given_back),
    .q   (given_back_core)
  );

  assign buffer_free = ~(filled ^ given_back_core);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      feed_pointer    <= '0;
      fill_buffer     <= 1'b0;
      feeding         <= 1'b0;
      feed_word       <= '0;
      feed_write      <= 1'b0;
      feed_write_word <= '0;
      feed_done       <= 1'b0;
    end else if (core_hold) begin
      feed_pointer    <= '0;
      fill_buffer     <= 1'b0;
      feeding         <= 1'b0;
      feed_word       <= '0;
      feed_write      <= 1'b0;
      feed_write_word <= '0;
      feed_done       <= 1'b0;
    end else begin
      feed_write      <= feeding;
      feed_write_word <= feed_word;
      feed_done       <= feed_write && feed_write_word == 3'd5;

      if (!feeding && !feed_write && !feed_done && feed_pointer != write_pointer
          && buffer_free[fill_buffer]) begin
        feeding   <= 1'b1;
        feed_word <= '0;
      end else if (feeding) begin
        feed_word <= feed_word + 1'b1;
        if (feed_word == 3'd5)
          feeding <= 1'b0;
      end

      if (feed_done) begin
        fill_buffer  <= !fill_buffer;
        feed_pointer <= feed_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk)
    if (feeding)
      feed_data <= store[{feed_pointer[STORE_LOG2-1:0], feed_word}];

  // Stale slots. Results go stale in order, because a step that reaches a
  // result reaches every older one still here, so the stale slots are the
  // first stale_slots of those not yet copied, counted from the feed
  // pointer. A step, or a stale result written, makes every such slot stale.
  pointer_t stale_slots, unfed_next;

  assign unfed_next = write_pointer_next - (feed_pointer + pointer_t'(feed_done));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      stale_slots <= '0;
    else if (core_hold)
      stale_slots <= '0;
    else if (epoch_step || (last_word && capture_stale))
      stale_slots <= unfed_next;
    else if (feed_done && stale_slots != '0)
      stale_slots <= stale_slots - 1'b1;
  end

  always_ff @(posedge core_clk)
    if (feed_write)
      frame_buffer[{fill_buffer, feed_write_word}] <= feed_data;

  // Each buffer's tag also goes into flops, so tx can read it as the frame
  // starts without a second read port on the buffer RAM. Tag bytes: the
  // epoch the result was checked against, then bit 1 keep (a gap result,
  // never sent as link) and bit 0 report (the engine waits for the report
  // on this result).
  logic [1:0] buffer_keep, buffer_report;

  always_ff @(posedge core_clk)
    if (feed_write && feed_write_word == 3'd5)
      {buffer_keep[fill_buffer], buffer_report[fill_buffer]} <= feed_data[1:0];

  // Buffer stale marks, set with the tag from the slot's mark and then by
  // every step. tx takes them through a synchronizer. A mark is written a
  // core cycle before its fill toggle, so tx never sees the toggle first.
  logic [1:0] buffer_stale;

  initial buffer_stale = '0;

  always_ff @(posedge core_clk)
    for (int buffer = 0; buffer < 2; buffer++)
      if (feed_write && feed_write_word == 3'd5 && fill_buffer == 1'(buffer))
        buffer_stale[buffer] <= stale_slots != '0 || epoch_step;
      else if (epoch_step)
        buffer_stale[buffer] <= 1'b1;

  // The hand-over toggles a cycle after the last word is written, so the
  // buffer has settled long before tx sees the toggle.
  always_ff @(posedge core_clk)
    if (feed_done && !core_hold)
      filled[fill_buffer] <= !filled[fill_buffer];

  // Buffers come back in the order they were filled, one per result frame.
  always_ff @(posedge core_clk)
    given_back_seen <= given_back_core;

  // tx side: hand-over and status from the other domains
  logic [1:0] filled_tx, buffer_full;
  logic       aligned_tx, hold_off_tx, force_hold_off_tx, ready_tx, sdram_ready_tx;

  cdc_sync #(.WIDTH(2)) filled_sync (
    .clk (tx_clk),
    .d   (filled),
    .q   (filled_tx)
  );

  // Registered before it crosses, so the synchronizer never sees a glitch
  // of the gate.
  logic ready_core;

  initial ready_core = 1'b0;

  always_ff @(posedge core_clk)
    ready_core <= core_ready && !core_hold;

  cdc_sync #(.WIDTH(5)) status_sync (
    .clk (tx_clk),
    .d   ({rx_aligned, rx_hold_off, core_force_hold_off, ready_core, core_sdram_ready}),
    .q   ({aligned_tx, hold_off_tx, force_hold_off_tx, ready_tx, sdram_ready_tx})
  );

  // The stale marks cross as levels. The copy has no reset, so a tx reset
  // keeps it current.
  logic [1:0] stale_tx;

  cdc_sync #(.WIDTH(2)) stale_sync (
    .clk (tx_clk),
    .d   (buffer_stale),
    .q   (stale_tx)
  );

  assign buffer_full = filled_tx ^ given_back;

  logic [7:0] status_byte;

  // Hold-off is also raised while the core is not ready, because after a core
  // reset the receiver aligns long before the index clear ends.
  assign status_byte = {4'b0000, sdram_ready_tx, ready_tx, hold_off_tx || force_hold_off_tx || !ready_tx,
                        aligned_tx};

  // frame sequencer
  typedef enum logic [2:0] {IDLE, SYNC, TYPE, BODY, CRC_HIGH, CRC_LOW} phase_t;

  localparam logic [7:0] LINK_FLAGS = 8'((1 << FLAG_FP_VALID) | (1 << FLAG_RESYNC));

  phase_t      phase;
  logic [5:0]  body_left;
  logic [2:0]  byte_index, word_index;
  logic        frame_result, frame_resend, frame_buffer_index;
  logic [2:0]  results_since_status;
  logic [15:0] crc, crc_next;
  logic        body_byte_sent;
  logic [63:0] word_buffer;
  logic [7:0]  status_latched, next_byte, body_byte, result_byte;
  logic        boundary, start_result, load_word, give_back;
  logic [PHY_LATENCY-1:0] sent_delay, resend_delay;

  // Stale check. frame_keep is the tag of the result frame under way, and
  // frame_repeat marks a frame that already left the framer whole before a
  // tx reset cancelled its give-back, which is sent again exactly as before.
  logic        frame_keep;
  logic        frame_repeat, frame_converted, frame_spoiled, epoch_moved, spoil;
  logic        patch_verdict, patch_flags, patch_block;

  // The oldest buffer, and whether each buffer's frame was started, are kept
  // through a tx reset on purpose, so the frame cut by the reset is sent
  // again and counted as resent. So are whether it left whole and whether
  // it went as link.
  logic       next_buffer;
  logic [1:0] started, completed, sent_converted;

  logic tx_running;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst)
      tx_running <= 1'b0;
    else
      tx_running <= 1'b1;
  end

  assign boundary = (phase == IDLE) || (phase == CRC_LOW);

  // A result frame waits until the previous one has been given back, so a
  // status frame always follows a result frame. The return link still
  // carries over 2.5 million results a second this way.
  assign start_result = tx_running && !tx_hold && buffer_full[next_buffer] && !(phase != IDLE && frame_result)
                        && sent_delay == '0 && results_since_status != 3'd4;

  always_ff @(posedge tx_clk)
    epoch_moved <= stale_tx[frame_buffer_index];

  // A frame sent as decided whose epoch moves on before its last byte is
  // spoiled: the rest of its body goes as zero bytes and its CRC inverted,
  // and it is sent again. The resent frame then goes as link.
  assign spoil = frame_spoiled
                 || (frame_result && !frame_repeat && !frame_keep && !frame_converted && epoch_moved
                     && (phase == BODY || phase == CRC_HIGH || phase == CRC_LOW));

  // The CRC register trails the output by a byte, so the high CRC byte is
  // taken from crc_next, which already includes the last body byte.
  assign crc_next = body_byte_sent ? crc_pkg::crc16_byte(crc, tx_byte) : crc;

  // A result sent as link keeps its sequence number, tenant and fingerprint,
  // and the engine's link verdict, flags and zero block go in their place.
  always_comb begin
    result_byte = word_buffer[63 - 8 * byte_index -: 8];
    if (patch_verdict)
      result_byte = {REASON_LINK, VERDICT_UNRESOLVED};
    else if (patch_flags)
      result_byte = result_byte & LINK_FLAGS;
    else if (patch_block)
      result_byte = 8'h00;
  end

  assign body_byte = spoil        ? 8'h00
                   : frame_result ? result_byte
                   : byte_index[0] ? 8'h00 : status_latched;

  assign next_byte = (phase == SYNC)     ? SYNC_BYTE
                   : (phase == TYPE)     ? (frame_result ? TYPE_RESULT : TYPE_STATUS)
                   : (phase == BODY)     ? body_byte
                   : (phase == CRC_HIGH) ? crc_next[15:8] ^ {8{spoil}}
                   : (phase == CRC_LOW)  ? crc[7:0] ^ {8{spoil}} : 8'h00;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      tx_byte              <= 8'h00;
      phase                <= IDLE;
      body_left            <= '0;
      byte_index           <= '0;
      frame_result         <= 1'b0;
      frame_resend         <= 1'b0;
      frame_buffer_index   <= 1'b0;
      results_since_status <= 3'd4;
      crc                  <= 16'hFFFF;
      body_byte_sent       <= 1'b0;
      status_latched       <= '0;
      frame_keep           <= 1'b0;
      frame_repeat         <= 1'b0;
      frame_converted      <= 1'b0;
      frame_spoiled        <= 1'b0;
      patch_verdict        <= 1'b0;
      patch_flags          <= 1'b0;
      patch_block          <= 1'b0;
    end else if (tx_hold && frame_result && phase != IDLE) begin
      // A core reset cuts the result frame under way, because its buffer is
      // about to be refilled.
      tx_byte      <= 8'h00;
      phase        <= IDLE;
      frame_result <= 1'b0;
    end else begin
      tx_byte        <= next_byte;
      body_byte_sent <= (phase == BODY);
      crc            <= (phase == SYNC) ? 16'hFFFF : crc_next;
      frame_spoiled  <= spoil && !boundary;

      // bytes 4, 5 and 40 to 45 of a result sent as link
      patch_verdict <= frame_result && frame_converted && phase == BODY && body_left == 6'd42;
      patch_flags   <= frame_result && frame_converted && phase == BODY && body_left == 6'd41;
      patch_block   <= frame_result && frame_converted && phase == BODY && body_left <= 6'd6 && body_left != '0;

      case (phase)
        SYNC: status_latched <= status_byte;
        TYPE: begin
          body_left  <= frame_result ? 6'd45 : 6'd1;
          byte_index <= '0;
          if (frame_result)
            frame_converted <= frame_repeat ? sent_converted[frame_buffer_index] : !frame_keep && epoch_moved;
        end
        BODY: begin
          body_left  <= body_left - 1'b1;
          byte_index <= byte_index + 1'b1;
        end
        default: ;
      endcase

      if (boundary) begin
        phase              <= SYNC;
        frame_result       <= start_result;
        frame_resend       <= start_result && started[next_buffer];
        frame_buffer_index <= next_buffer;
        if (start_result) begin
          results_since_status <= results_since_status + 1'b1;
          frame_keep           <= buffer_keep[next_buffer];
          frame_repeat         <= completed[next_buffer];
          frame_converted      <= 1'b0;
        end else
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

  // Buffer reads. The buffer is distributed RAM read without a clock, so each
  // word is taken into word_buffer just before its first byte goes out.
  assign load_word = frame_result && ((phase == TYPE) || (phase == BODY && byte_index == 3'd7 && body_left > 6'd1));

  always_ff @(posedge tx_clk) begin
    if (phase == TYPE)
      word_index <= 3'd1;
    else if (load_word)
      word_index <= word_index + 1'b1;
  end

  always_ff @(posedge tx_clk)
    if (load_word)
      word_buffer <= frame_buffer[{frame_buffer_index, (phase == TYPE) ? 3'd0 : word_index}];

  // Give back the buffer once the last byte has left the ODDRX2F. A tx reset
  // before that cancels it, and the frame is sent again. A spoiled frame is
  // never given back.
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      sent_delay   <= '0;
      resend_delay <= '0;
    end else if (tx_hold) begin
      sent_delay   <= '0;
      resend_delay <= '0;
    end else begin
      sent_delay   <= {sent_delay[PHY_LATENCY-2:0], frame_result && phase == CRC_LOW && !spoil};
      resend_delay <= {resend_delay[PHY_LATENCY-2:0], frame_result && phase == CRC_LOW && !spoil && frame_resend};
    end
  end

  assign give_back = sent_delay[PHY_LATENCY-1];

  initial begin
    given_back     = '0;
    next_buffer    = 1'b0;
    started        = '0;
    completed      = '0;
    sent_converted = '0;
  end

  // While the store is held for a core reset, every full buffer is given
  // back unsent, because its result belongs to the index before the reset.
  // A frame counts as whole once its last byte has been in the byte register
  // for a cycle, because the output gearing has taken it by then.
  always_ff @(posedge tx_clk) begin
    if (tx_hold) begin
      given_back  <= filled_tx;
      next_buffer <= 1'b0;
      started     <= '0;
      completed   <= '0;
    end else begin
      if (boundary && start_result)
        started[next_buffer] <= 1'b1;
      if (sent_delay[0]) begin
        completed[frame_buffer_index]      <= 1'b1;
        sent_converted[frame_buffer_index] <= frame_converted;
      end
      if (give_back) begin
        given_back[frame_buffer_index] <= !given_back[frame_buffer_index];
        started[frame_buffer_index]    <= 1'b0;
        completed[frame_buffer_index]  <= 1'b0;
        next_buffer                    <= !next_buffer;
      end
    end
  end

  // event pulses and reports
  cdc_pulse sent_pulse (
    .src_clk   (tx_clk),
    .src_rst   (tx_rst),
    .src_pulse (give_back),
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

  // Reports. The core sees how a frame went from the buffer's give-back
  // toggle itself, so a tx reset in the give-back cycle cancels both or
  // neither. sent_converted is written three tx cycles before the toggle
  // and held until the buffer's next frame, so it has settled when the
  // toggle is seen. Buffers given back unsent for a core reset come while
  // the core half is still held and give no report.
  logic [1:0] converted_core, returned;

  cdc_sync #(.WIDTH(2)) converted_sync (
    .clk (core_clk),
    .d   (sent_converted),
    .q   (converted_core)
  );

  assign returned = given_back_core ^ given_back_seen;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_sent_decided <= 1'b0;
      core_sent_link    <= 1'b0;
    end else begin
      core_sent_decided <= !core_hold && |(returned & buffer_report & ~converted_core);
      core_sent_link    <= !core_hold && |(returned & buffer_report & converted_core);
    end
  end

endmodule
