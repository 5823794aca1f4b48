// BLAKE2s-256 hash lane
//
// Four G units, one per column of the 16-word state, each split into two
// stages with one carry chain apiece. The lane keeps two chunks in flight, and
// they swap stages every cycle. Rather than turning the state around every
// diagonal step, each row of the state moves by a fixed amount at some step
// ends, so every state bit has one 2:1 select for it, and after ten rounds
// the state is back in place. A block's set-up runs through the same pipeline
// in two extra halves, and the message words sit in one block RAM per G unit.
module blake2s_lane #(
  parameter int PAYLOAD_BYTES = 4096
) (
  input  logic         clk,
  // The start queue takes rst asynchronously, so that start_ready is low
  // from the moment the reset asserts, and the rest of the lane synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic         start_valid,
  output logic         start_ready,
  input  logic         start_buffer,
  input  logic         start_pass,

  output logic [9:0]   rd_addr,
  input  logic [63:0]  rd_data,

  output logic         free_valid,
  output logic         free_buffer,

  output logic         digest_valid,
  output logic         digest_buffer,
  input  logic         digest_shift,
  input  logic         digest_ready,
  output logic [63:0]  digest_top
);

  localparam int BLOCKS = PAYLOAD_BYTES / 64;
  localparam logic [6:0] ALL_BLOCKS = 7'(BLOCKS);
  localparam logic [5:0] LAST_BLOCK = 6'(BLOCKS - 1);

  localparam logic [255:0] IV_WORDS = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

  // chaining value before the first block: IV with the parameter block of an
  // unkeyed 32-byte digest
  localparam logic [255:0] H_INIT = IV_WORDS ^ {32'h0101_0020, 224'h0};

  // message schedule, round 0 first, each round's first index in the top nibble
  localparam logic [639:0] SIGMA = {
    64'h0123456789abcdef, 64'hea489fd61c02b753, 64'hb8c052fdae367194, 64'h7931dcbe265a40f8,
    64'h905724afe1bc683d, 64'h2c6a0b834d75fe19, 64'hc51fed4a0763928b, 64'hdb7ec13950f4862a,
    64'h6fe9b308c2d714a5, 64'ha2847615fb9e3cd0
  };

  if (PAYLOAD_BYTES % 64 != 0 || PAYLOAD_BYTES < 64 || PAYLOAD_BYTES > 4096) begin : g_bad_payload
    $error("blake2s_lane: PAYLOAD_BYTES must be a multiple of 64 from 64 to 4096");
  end

  function automatic logic [31:0] ror(input logic [31:0] x, input int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [31:0] iv(input int index);
    return IV_WORDS[255-32*index -: 32];
  endfunction

  function automatic logic [31:0] h_init(input int index);
    return H_INIT[255-32*index -: 32];
  endfunction

  function automatic logic [31:0] byte_swap(input logic [31:0] x);
    return {x[7:0], x[15:8], x[23:16], x[31:24]};
  endfunction

  // 2:1 select with one select copy per byte
  function automatic logic [31:0] pick(input logic [3:0] select, input logic [31:0] when_set,
                                       input logic [31:0] when_clear);
    logic [31:0] picked;
    for (int b = 0; b < 4; b++) picked[8*b +: 8] = select[b] ? when_set[8*b +: 8] : when_clear[8*b +: 8];
    return picked;
  endfunction

  // A half of the block is named by {load, feed, round, diagonal, half}. The
  // feed-forward half (feed) ends a block and the load half (load) sets up the
  // next one, so a block takes 42 halves.
  function automatic logic [5:0] next_half(input logic [5:0] half_name);
    logic [3:0] round;
    logic       diagonal, half;
    {round, diagonal, half} = half_name;
    if (!half) return {round, diagonal, 1'b1};
    if (!diagonal) return {round, 2'b10};
    return {round + 4'd1, 2'b00};
  endfunction

  function automatic logic [7:0] next_step(input logic [7:0] step);
    if (step[7]) return 8'b0;
    if (step[6]) return 8'b1000_0000;
    if (step[5:0] == {4'd9, 2'b11}) return 8'b0100_0000;
    return {2'b00, next_half(step[5:0])};
  endfunction

  // Message words of the four G units for a half. Row a turns by two words
  // in every odd round, so unit u works on G number u + 2 there.
  function automatic logic [15:0] message_address(input logic [3:0] round, input logic diagonal,
                                                  input logic half);
    logic [15:0] address;
    int          g;
    for (int unit = 0; unit < 4; unit++) begin
      g = ((unit + (round[0] ? 2 : 0)) % 4) + (diagonal ? 4 : 0);
      address[4*unit +: 4] = SIGMA[639 - 64*int'(round) - 4*(2*g + int'(half)) -: 4];
    end
    return address;
  endfunction

  // chunk slots: a chunk keeps one phase of the pipeline from entry to digest
  logic [1:0]  slot_active;
  logic [1:0]  slot_entered;
  logic [1:0]  slot_buffer;
  logic [6:0]  slot_loaded [2];
  logic [5:0]  slot_current [2];
  logic        older;

  logic        queued_valid;
  logic        queued_buffer;
  logic        queued_pass;
  logic        passing;
  logic [2:0]  pass_count;

  logic        load_busy;
  logic        load_slot;
  logic [5:0]  load_block;
  logic [4:0]  load_count;

  logic        freeze;
  logic        advance;
  logic        phase;

  assign advance     = ~freeze;

  // pipeline state: stage 1 inputs, then stage 2 inputs
  logic [3:0][31:0] s1_am, s1_b, s1_c, s1_d;
  logic [7:0][31:0] s1_h;
  logic             s1_valid;
  logic [5:0]       s1_block;
  logic [7:0]       s1_step;

  logic [3:0][31:0] s2_a, s2_b, s2_c, s2_d;
  logic [7:0][31:0] s2_h;
  logic             s2_valid;
  logic [5:0]       s2_block;
  logic [7:0]       s2_next_step;

  // Chunk entry, oldest first. A chunk enters as the feed-forward half of a
  // block before block 0, with the chaining value set to its initial value.
  // Whether a slot may enter is registered, a cycle late. That only delays an
  // entry, because nothing but the slot's own entry ends its wait, and the
  // chunk that has just entered holds stage 2 in the next cycle of its phase.
  logic       enter;
  logic [1:0] slot_waiting;

  assign enter = advance && !s2_valid && slot_waiting[~phase];

  for (genvar slot = 0; slot < 2; slot++) begin : g_waiting
    always_ff @(posedge clk) begin
      if (rst) slot_waiting[slot] <= 1'b0;
      else slot_waiting[slot] <= slot_active[slot] && !slot_entered[slot] && slot_loaded[slot] != '0
                                 && (slot == older || !slot_active[1 - slot] || slot_entered[1 - slot]);
    end
  end

  // Controls of each stage are registered per byte of a G unit (index
  // 4 x unit + byte), and those of the chaining value per G unit or word.
  // With one copy per G unit, a copy was routed 5.4 ns to the select ahead of
  // the a + m adder.
  logic [15:0] load_copy, half1_copy, turn_c_copy;
  logic [15:0] half2_copy, turn_b_copy, turn_d_copy, turn_a_copy;
  logic [3:0]  entry_copy;
  logic [7:0]  feed_copy;
  logic [6:0] inject_count;
  logic       inject_final;

  logic [7:0] s1_next_step;
  logic [7:0] entry_step;
  logic       s1_entry;

  assign s1_next_step = next_step(s1_step);
  assign entry_step   = 8'b0100_0000;

  for (genvar k = 0; k < 16; k++) begin : g_stage_controls
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        load_copy[k]   <= 1'b0;
        half1_copy[k]  <= 1'b0;
        turn_c_copy[k] <= 1'b0;
        half2_copy[k]  <= 1'b0;
        turn_b_copy[k] <= 1'b0;
        turn_d_copy[k] <= 1'b0;
        turn_a_copy[k] <= 1'b0;
      end else if (advance) begin
        // for the next stage 1, from the step that stage 2 carries
        load_copy[k]   <= !enter && s2_next_step[7];
        half1_copy[k]  <= !enter && s2_next_step[0];
        turn_c_copy[k] <= !enter && s2_next_step[7:6] == 2'b00 && s2_next_step[1:0] == 2'b10;

        // for the next stage 2, from the step in stage 1
        half2_copy[k]  <= s1_step[0];
        turn_b_copy[k] <= s1_step[0];
        turn_d_copy[k] <= s1_step[0] || s1_step[7];
        turn_a_copy[k] <= s1_step[1:0] == 2'b11;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry_copy
    (* keep *) always_ff @(posedge clk) begin
      if (rst) entry_copy[k] <= 1'b0;
      else if (advance) entry_copy[k] <= enter;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_feed_copy
    (* keep *) always_ff @(posedge clk) begin
      if (rst) feed_copy[w] <= 1'b0;
      else if (advance) feed_copy[w] <= enter || s2_next_step[6];
    end
  end

  // byte counter and last-block flag, applied to v12 and v14 at the end of
  // the load half
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_count <= '0;
      inject_final <= 1'b0;
    end else if (advance) begin
      inject_count <= s1_step[7] ? 7'(s1_block) + 7'd1 : 7'd0;
      inject_final <= s1_step[7] && s1_block == LAST_BLOCK;
    end
  end

  // A chunk's last feed-forward is known a cycle ahead, and the digest
  // register's enable has one registered copy per word.
  logic       finish_ahead;
  logic       finish_armed;
  logic       finish;
  logic [7:0] finish_copy;

  assign finish_ahead = s1_valid && !s1_entry && s1_step[6] && s1_block == LAST_BLOCK;
  assign finish       = finish_armed && advance;

  always_ff @(posedge clk) begin
    if (rst) finish_armed <= 1'b0;
    else if (advance) finish_armed <= finish_ahead;
  end

  for (genvar w = 0; w < 8; w++) begin : g_finish_copy
    (* keep *) always_ff @(posedge clk) begin
      if (rst) finish_copy[w] <= 1'b0;
      else if (advance) finish_copy[w] <= finish_ahead;
    end
  end

  // message blocks: one block RAM per G unit, indexed by slot, block parity
  // and word, and a word of zeros at 64 for the feed-forward half
  localparam logic [6:0] ZERO_WORD = 7'd64;

  logic        message_write;
  logic [6:0]  message_write_address;
  logic [31:0] message_write_data;
  logic [3:0][6:0]  read_address;
  logic [3:0][31:0] message_word;
  logic [3:0][31:0] message_held;

  // The read address is registered from stage 1 for the chunk's stage 1 two
  // halves on. The block RAM's output goes through a register before a + m
  // is added, because the RAM is slow to its output. The feed-forward half
  // reads zero, so that a + m is a. The step two halves on and its word
  // addresses travel with the chunk, so the address register is loaded from
  // flip-flops. Decoded from the current step, it was seven LUT levels deep.
  logic [7:0]  s1_ahead_step, s2_ahead_step;
  logic [15:0] s1_ahead_address;
  logic        s1_ahead_zero;

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_ahead_step    <= next_step(s1_ahead_step);
      s1_ahead_step    <= enter ? 8'b0 : s2_ahead_step;
      s1_ahead_address <= enter ? message_address(4'd0, 1'b0, 1'b0)
                                : message_address(s2_ahead_step[5:2], s2_ahead_step[1], s2_ahead_step[0]);
      s1_ahead_zero    <= !enter && s2_ahead_step[6];

      for (int unit = 0; unit < 4; unit++) begin
        if (s1_ahead_zero) read_address[unit] <= ZERO_WORD;
        else read_address[unit] <= {1'b0, phase, s1_block[0] ^ s1_step[6], s1_ahead_address[4*unit +: 4]};
      end
      message_held <= message_word;
    end
  end

  // The loader never writes the block parity that is being read, so the RAM
  // needs no logic for a read and a write of one word in the same cycle.
  for (genvar unit = 0; unit < 4; unit++) begin : g_message
    (* ram_style = "block", no_rw_check *) logic [31:0] message [128];

    always_ff @(posedge clk) begin
      if (message_write) message[message_write_address] <= message_write_data;
    end

    always_ff @(posedge clk) begin
      if (advance) message_word[unit] <= message[read_address[unit]];
    end
  end

  // Loader: one block at a time, 16 words, address held two cycles per word.
  // The staging address leaves a flop and the word comes from the block RAM's
  // output register, because both cross from the staging RAMs' EBR rows. A
  // word therefore arrives three cycles after its address is decided, and
  // the writes of a block run from count 3 to 18.
  localparam logic [4:0] LOAD_DELAY = 5'd3;
  localparam logic [4:0] LOAD_LAST  = 5'd18;

  logic [9:0]  fetch_address;
  logic [63:0] staging_word;

  assign staging_word = rd_data;

  always_ff @(posedge clk) begin
    rd_addr <= fetch_address;
  end

  logic [1:0] load_need;
  for (genvar slot = 0; slot < 2; slot++) begin : g_need
    assign load_need[slot] = slot_active[slot] && slot_loaded[slot] != ALL_BLOCKS
                             && slot_loaded[slot] <= {1'b0, slot_current[slot]} + 7'd1;
  end

  // the word of zeros is written throughout reset
  assign message_write         = rst || (load_busy && load_count >= LOAD_DELAY);
  assign message_write_address = rst ? ZERO_WORD : {1'b0, load_slot, load_block[0], 4'(load_count - LOAD_DELAY)};
  assign message_write_data    = rst ? 32'd0 : byte_swap(load_count[0] ? staging_word[63:32] : staging_word[31:0]);

  assign fetch_address = passing ? {queued_buffer, 7'd0, pass_count[1:0]}
                                 : {slot_buffer[load_slot], load_block, load_count[3:1]};

  // stage 1: a = (a + m) + b, d = (d ^ a) >>> 16 or 8, with a + m added and
  // d turned on their way into stage 1
  logic [3:0][31:0] a_round, d_round;

  for (genvar unit = 0; unit < 4; unit++) begin : g_stage1
    assign a_round[unit]  = s1_am[unit] + s1_b[unit];
    assign d_round[unit]  = s1_d[unit] ^ pick(half1_copy[4*unit +: 4], ror(a_round[unit], 8),
                                              ror(a_round[unit], 16));
  end

  // stage 2: c = c + d, b = (b ^ c) >>> 12 or 7, with b already turned on its
  // way into stage 2
  logic [3:0][31:0] c_round, b_round;

  for (genvar unit = 0; unit < 4; unit++) begin : g_stage2
    assign c_round[unit] = s2_c[unit] + s2_d[unit];
    assign b_round[unit] = s2_b[unit] ^ pick(half2_copy[4*unit +: 4], ror(c_round[unit], 7),
                                             ror(c_round[unit], 12));
  end

  // stage 1 to stage 2
  // The load half writes a and b from the chaining value and c and d as
  // constants, chosen so that stage 2, run as a first half, returns the next
  // block's state: c + d = IV, b XORed with the turned IV gives h[4..7], and
  // d turns into place on its way out.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int unit = 0; unit < 4; unit++) begin
        s2_a[unit] <= pick(load_copy[4*unit +: 4], s1_h[unit], a_round[unit]);
        s2_b[unit] <= pick(load_copy[4*unit +: 4], s1_h[4 + unit] ^ ror(iv(unit), 12),
                           pick(half1_copy[4*unit +: 4], ror(s1_b[unit], 7), ror(s1_b[unit], 12)));
        s2_c[unit] <= pick(load_copy[4*unit +: 4], iv(unit) - iv(4 + (unit + 1) % 4),
                           pick(turn_c_copy[4*unit +: 4], s1_c[(unit + 2) % 4], s1_c[unit]));
        s2_d[unit] <= pick(load_copy[4*unit +: 4], iv(4 + (unit + 1) % 4), d_round[unit]);
      end

      // feed-forward, with the state back in place after round 9
      for (int w = 0; w < 8; w++) begin
        if (entry_copy[w % 4]) s2_h[w] <= h_init(w);
        else if (w < 4) s2_h[w] <= s1_h[w] ^ ({32{feed_copy[w]}} & (s1_am[w] ^ s1_c[w]));
        else s2_h[w] <= s1_h[w] ^ ({32{feed_copy[w]}} & (s1_b[w-4] ^ ror(s1_d[w-4], 16)));
      end
    end
  end

  // stage 2 to stage 1
  // Row b moves one unit and row d three at the end of every step, and row a
  // two units at the end of a diagonal step. Row c moves two units at the end
  // of a column step, on its way into the next stage 2, which is its first use.
  // Row d is kept turned by the rotation of its next stage 1, 16 after a step
  // and 8 within one, so its select picks the rotation for free.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int unit = 0; unit < 4; unit++) begin
        s1_am[unit] <= pick(turn_a_copy[4*unit +: 4], s2_a[(unit + 2) % 4], s2_a[unit]) + message_held[unit];
        s1_b[unit]  <= pick(turn_b_copy[4*unit +: 4], b_round[(unit + 1) % 4], b_round[unit]);
        s1_c[unit]  <= c_round[unit];
        s1_d[unit]  <= pick(turn_d_copy[4*unit +: 4], ror(s2_d[(unit + 3) % 4], 16), ror(s2_d[unit], 8));
      end
      s1_d[0] <= pick(turn_d_copy[3:0], ror(s2_d[3], 16), ror(s2_d[0], 8)) ^ {3'b0, inject_count, 22'b0};
      s1_d[2] <= pick(turn_d_copy[11:8], ror(s2_d[1], 16), ror(s2_d[2], 8)) ^ {32{inject_final}};
      s1_h <= s2_h;
    end
  end

  // pipeline bookkeeping
  always_ff @(posedge clk) begin
    if (advance) begin
      s2_block     <= s1_block;
      s2_next_step <= s1_next_step;
      s1_block     <= enter ? 6'd63 : s2_block + {5'd0, s2_next_step[7]};
      s1_step      <= enter ? entry_step : s2_next_step;
      s1_entry     <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      phase    <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s1_valid <= enter || (s2_valid && !finish);
      phase    <= ~phase;
    end
  end

  // Hold the whole pipeline while a finished chunk waits for the digest
  // register. The decision is taken a cycle ahead from stage 1's step.
  always_ff @(posedge clk) begin
    if (rst) freeze <= 1'b0;
    else freeze <= (advance ? finish_ahead : freeze)
                   && ((digest_valid && !digest_ready) || finish);
  end

  // Start queue, built as in the SHA-256 lane so that a start passes one LUT
  (* keep *) logic queue_clear;
  logic queue_empty;

  assign queued_valid = !queue_empty;
  assign queue_clear = passing ? pass_count == 3'd6 : queued_valid && !queued_pass && slot_active != 2'b11;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_ready <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      start_ready <= !((start_valid && start_ready) || (queued_valid && !queue_clear));
      queue_empty <= !((start_valid && start_ready) || (queued_valid && !queue_clear));
    end

  always_ff @(posedge clk)
    if (start_ready) begin
      queued_buffer <= start_buffer;
      queued_pass   <= start_pass;
    end

  // slots, loader and release
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active  <= '0;
      slot_entered <= '0;
      slot_buffer  <= '0;
      // The element form is for Icarus, which takes no assignment pattern
      // here. Synthesis keeps the whole-array form, because the element form
      // put hash_rst through three more LUTs into slot_current.
`ifdef __ICARUS__
      slot_loaded[0]  <= '0;
      slot_loaded[1]  <= '0;
      slot_current[0] <= '0;
      slot_current[1] <= '0;
`else
      slot_loaded  <= '{default: '0};
      slot_current <= '{default: '0};
`endif
      older        <= 1'b0;
      passing      <= 1'b0;
      pass_count   <= '0;
      load_busy    <= 1'b0;
      load_slot    <= 1'b0;
      load_block   <= '0;
      load_count   <= '0;
      free_valid   <= 1'b0;
      free_buffer  <= 1'b0;
    end else begin
      free_valid <= 1'b0;

      // dispatch
      if (queued_valid && !passing) begin
        if (!queued_pass && slot_active != 2'b11) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (!slot_active[slot] && (slot == 0 || slot_active[0])) begin
              slot_active[slot]  <= 1'b1;
              slot_entered[slot] <= 1'b0;
              slot_buffer[slot]  <= queued_buffer;
              slot_loaded[slot]  <= '0;
              slot_current[slot] <= '0;
              if (!slot_active[1 - slot]) older <= 1'(slot);
            end
          end
        end else if (queued_pass && slot_active == 2'b00 && !load_busy && !digest_valid) begin
          passing    <= 1'b1;
          pass_count <= '0;
        end
      end

      if (passing) begin
        pass_count <= pass_count + 3'd1;
        if (pass_count == 3'd6) begin
          passing      <= 1'b0;
          free_valid   <= 1'b1;
          free_buffer  <= queued_buffer;
        end
      end

      // pipeline bookkeeping: the chunk in stage 2 belongs to slot ~phase
      if (enter) begin
        slot_entered[~phase] <= 1'b1;
        slot_current[~phase] <= '0;
      end
      if (advance && s1_valid && s1_step[6]) begin
        slot_current[phase] <= s1_block + 6'd1;
      end
      if (finish) begin
        slot_active[~phase] <= 1'b0;
        older               <= phase;
      end

      // loader
      if (!load_busy && !passing) begin
        if (load_need[older] || load_need[~older]) begin
          load_busy  <= 1'b1;
          load_slot  <= load_need[older] ? older : ~older;
          load_block <= load_need[older] ? slot_loaded[older][5:0] : slot_loaded[~older][5:0];
          load_count <= '0;
        end
      end else if (load_busy) begin
        load_count <= load_count + 5'd1;
        if (load_count == LOAD_LAST) begin
          load_busy              <= 1'b0;
          slot_loaded[load_slot] <= slot_loaded[load_slot] + 7'd1;
          if (slot_loaded[load_slot] == ALL_BLOCKS - 7'd1) begin
            free_valid  <= 1'b1;
            free_buffer <= slot_buffer[load_slot];
          end
        end
      end
    end
  end

  // digest register
  logic [255:0] digest;

  assign digest_top = digest[255:192];

  always_ff @(posedge clk) begin
    if (rst) begin
      digest_valid <= 1'b0;
    end else begin
      if (digest_valid && digest_ready) digest_valid <= 1'b0;
      if (finish) begin
        digest_valid  <= 1'b1;
        digest_buffer <= slot_buffer[~phase];
      end
      if (passing && pass_count == 3'd6) begin
        digest_valid  <= 1'b1;
        digest_buffer <= queued_buffer;
      end
    end
  end

  // A release shifts in pass cycles 3 to 6. That is registered a cycle
  // ahead, one copy per word, so the sender's digest_shift meets only flops
  // in the enable of each word.
  // The copies have no reset, because they only move data.
  logic [7:0] pass_shift;

  for (genvar w = 0; w < 8; w++) begin : g_pass_shift
    (* keep *) always_ff @(posedge clk) begin
      pass_shift[w] <= passing && pass_count != 3'd0 && pass_count != 3'd1 && pass_count != 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (finish_copy[w] && advance) begin
        digest[255-32*w -: 32] <= byte_swap(s2_h[w]);
      end else if (pass_shift[w] || digest_shift) begin
        digest[255-32*w -: 32] <= w < 6 ? digest[191-32*w -: 32]
                                         : (w == 6 ? staging_word[63:32] : staging_word[31:0]);
      end
    end
  end

endmodule
