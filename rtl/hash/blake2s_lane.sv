// BLAKE2s-256 hash lane
//
// Four G units, one per column of the 16-word state, each split into two
// stages with one carry chain apiece. The lane keeps two chunks in flight, one
// in each stage, and they swap stages every cycle, so a G takes four cycles
// for a chunk and both stages stay busy. Message blocks sit in distributed RAM
// with one read port per G unit, and the next block of each chunk is loaded
// from staging while the current one is compressed.
module blake2s_lane #(
  parameter int PAYLOAD_BYTES = 4096
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic         start_buffer,
  input  logic         start_pass,

  output logic [9:0]   rd_addr,
  input  logic [63:0]  rd_data,

  output logic         free_valid,
  output logic         free_buffer,

  output logic         digest_valid,
  input  logic         digest_ready,
  output logic [255:0] digest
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

  if (PAYLOAD_BYTES % 64 != 0 || PAYLOAD_BYTES < 64 || PAYLOAD_BYTES > 4096) begin : g_bad_payload
    $error("blake2s_lane: PAYLOAD_BYTES must be a multiple of 64 from 64 to 4096");
  end

  function automatic logic [31:0] ror(input logic [31:0] x, input int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [31:0] iv(input int index);
    return IV_WORDS[255-32*index -: 32];
  endfunction

  function automatic logic [31:0] byte_swap(input logic [31:0] x);
    return {x[7:0], x[15:8], x[23:16], x[31:24]};
  endfunction

  // Message word of each G unit (unit 3 in the top nibble) for a round, a
  // column or diagonal step and the first or second half of G.
  function automatic logic [15:0] message_address(input logic [3:0] round, input logic diagonal,
                                                  input logic half);
    case ({round, diagonal, half})
      6'd0 : return 16'h6420;  6'd1 : return 16'h7531;  6'd2 : return 16'heca8;  6'd3 : return 16'hfdb9;
      6'd4 : return 16'hd94e;  6'd5 : return 16'h6f8a;  6'd6 : return 16'h5b01;  6'd7 : return 16'h372c;
      6'd8 : return 16'hf5cb;  6'd9 : return 16'hd208;  6'd10: return 16'h973a;  6'd11: return 16'h416e;
      6'd12: return 16'hbd37;  6'd13: return 16'hec19;  6'd14: return 16'hf452;  6'd15: return 16'h80a6;
      6'd16: return 16'ha259;  6'd17: return 16'hf470;  6'd18: return 16'h36be;  6'd19: return 16'hd8c1;
      6'd20: return 16'h8062;  6'd21: return 16'h3bac;  6'd22: return 16'h1f74;  6'd23: return 16'h9e5d;
      6'd24: return 16'h4e1c;  6'd25: return 16'hadf5;  6'd26: return 16'h8960;  6'd27: return 16'hb237;
      6'd28: return 16'h3c7d;  6'd29: return 16'h91eb;  6'd30: return 16'h28f5;  6'd31: return 16'ha640;
      6'd32: return 16'h0be6;  6'd33: return 16'h839f;  6'd34: return 16'ha1dc;  6'd35: return 16'h5472;
      6'd36: return 16'h178a;  6'd37: return 16'h5642;  6'd38: return 16'hd39f;  6'd39: return 16'h0ceb;
      default: return 16'h0;
    endcase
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
  assign start_ready = ~queued_valid & ~rst;

  // stage 1 inputs
  logic [3:0][31:0] s1_a, s1_b, s1_c, s1_d;
  logic [3:0][31:0] s1_m;
  logic [7:0][31:0] s1_h;
  logic             s1_valid;
  logic             s1_final;
  logic [5:0]       s1_block;
  logic [3:0]       s1_round;
  logic             s1_diagonal;
  logic             s1_half;

  // stage 2 inputs, with the step that stage 1 takes next
  logic [3:0][31:0] s2_a, s2_b, s2_c, s2_d;
  logic [7:0][31:0] s2_h;
  logic             s2_valid;
  logic [5:0]       s2_block;
  logic             s2_diagonal;
  logic             s2_half;
  logic [3:0]       s2_next_round;
  logic             s2_next_diagonal;
  logic             s2_next_half;
  logic             s2_next_final;
  logic [15:0]      s2_address;

  // chunk entry, oldest first
  // Entry is decided a cycle ahead for the phase that comes next, and the
  // set-up select is copied per G unit, because both fan out to every state
  // bit of stage 1. A hold cancels a pending entry, which is then decided again.
  logic       enter_ahead;
  logic       enter_armed;
  logic       enter;
  logic [4:0] enter_copy;
  logic [4:0] setup_copy;

  assign enter_ahead = advance && !s2_valid && slot_active[~phase] && !slot_entered[~phase]
                       && slot_loaded[~phase] != '0
                       && (~phase == older || !slot_active[phase] || slot_entered[phase]);
  assign enter = enter_armed && advance;

  always_ff @(posedge clk) begin
    if (rst) enter_armed <= 1'b0;
    else enter_armed <= enter_ahead;
  end

  for (genvar k = 0; k < 5; k++) begin : g_setup_copy
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        enter_copy[k] <= 1'b0;
        setup_copy[k] <= 1'b0;
      end else begin
        enter_copy[k] <= enter_ahead;
        setup_copy[k] <= enter_ahead || (advance ? s2_next_final : s1_final);
      end
    end
  end

  // A chunk's last set-up is known a cycle ahead, and the digest register's
  // enable has one registered copy per word.
  logic       finish_ahead;
  logic       finish_armed;
  logic       finish;
  logic [7:0] finish_copy;

  assign finish_ahead = s2_valid && s2_next_final && s2_block == LAST_BLOCK;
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

  // message blocks: slot, block parity and word, one copy per G unit
  logic        message_write;
  logic [5:0]  message_write_address;
  logic [31:0] message_write_data;
  logic [3:0][31:0] message_word;

  for (genvar unit = 0; unit < 4; unit++) begin : g_message
    (* ram_style = "distributed" *) logic [31:0] message [64];

    always_ff @(posedge clk) begin
      if (message_write) message[message_write_address] <= message_write_data;
    end

    // read in the stage 2 cycle for the chunk's next stage 1
    assign message_word[unit] = message[{~phase, s2_block[0], s2_address[4*unit +: 4]}];
  end

  // loader: one block at a time, 16 words, address held two cycles per word
  logic [1:0] load_need;
  for (genvar slot = 0; slot < 2; slot++) begin : g_need
    assign load_need[slot] = slot_active[slot] && slot_loaded[slot] != ALL_BLOCKS
                             && slot_loaded[slot] <= {1'b0, slot_current[slot]} + 7'd1;
  end

  assign message_write         = load_busy && load_count != '0;
  assign message_write_address = {load_slot, load_block[0], 4'(load_count - 5'd1)};
  assign message_write_data    = byte_swap(load_count[0] ? rd_data[63:32] : rd_data[31:0]);

  assign rd_addr = passing ? {queued_buffer, 7'd0, pass_count[1:0]}
                           : {slot_buffer[load_slot], load_block, load_count[3:1]};

  // stage 1: a = a + b + m, d = (d ^ a) >>> 16 or 8, or set up the next block
  logic [5:0]       next_block;
  logic [31:0]      counter_low;
  logic             final_block;
  logic [7:0][31:0] h_next;
  logic [3:0][31:0] a_round, d_round;
  logic [3:0][31:0] a_setup, b_setup, c_setup, d_setup;
  logic             setup;

  assign setup       = setup_copy[4];
  assign next_block  = enter_copy[4] ? 6'd0 : s1_block + 6'd1;
  assign counter_low = {20'd0, next_block, 6'd0} + 32'd64;
  assign final_block = next_block == LAST_BLOCK;

  for (genvar w = 0; w < 8; w++) begin : g_chain
    if (w < 4) begin : g_low
      assign h_next[w] = enter_copy[w % 4] ? H_INIT[255-32*w -: 32] : s1_h[w] ^ s1_a[w] ^ s1_c[w];
    end else begin : g_high
      assign h_next[w] = enter_copy[w % 4] ? H_INIT[255-32*w -: 32] : s1_h[w] ^ s1_b[w-4] ^ s1_d[w-4];
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_stage1
    logic [31:0] sum;
    logic [31:0] mixed;

    logic [63:0] partial;
    assign partial       = {s1_a[unit] ^ s1_b[unit] ^ s1_m[unit],
                            ((s1_a[unit] & s1_b[unit]) | (s1_a[unit] & s1_m[unit])
                             | (s1_b[unit] & s1_m[unit])) << 1};
    assign sum           = partial[63:32] + partial[31:0];
    assign mixed         = s1_d[unit] ^ sum;
    assign a_round[unit] = sum;
    assign d_round[unit] = s1_half ? ror(mixed, 8) : ror(mixed, 16);

    // The set-up values are chosen so that stage 2, run as an ordinary first
    // half, returns the next block's state (c = IV, b = h) without a bypass.
    if (unit == 0) begin : g_counter
      assign d_setup[unit] = iv(4) ^ counter_low;
    end else if (unit == 2) begin : g_final
      assign d_setup[unit] = iv(6) ^ {32{final_block}};
    end else begin : g_plain
      assign d_setup[unit] = iv(4 + unit);
    end
    assign a_setup[unit] = h_next[unit];
    assign c_setup[unit] = iv(unit) - d_setup[unit];
    assign b_setup[unit] = ror(h_next[4+unit], 20) ^ iv(unit);
  end

  // stage 2: c = c + d, b = (b ^ c) >>> 12 or 7, and the step's word shuffle
  logic [3:0][31:0] c_round, b_round;

  for (genvar unit = 0; unit < 4; unit++) begin : g_stage2
    logic [31:0] mixed;
    assign c_round[unit] = s2_c[unit] + s2_d[unit];
    assign mixed         = s2_b[unit] ^ c_round[unit];
    assign b_round[unit] = s2_half ? ror(mixed, 7) : ror(mixed, 12);
  end

  // the step after this stage 1
  logic [3:0] next_round;
  logic       next_diagonal;
  logic       next_half;
  logic       next_final;

  always_comb begin
    next_round    = s1_round;
    next_diagonal = s1_diagonal;
    next_half     = 1'b1;
    next_final    = 1'b0;
    if (setup) begin
      next_round    = 4'd0;
      next_diagonal = 1'b0;
      next_half     = 1'b0;
    end else if (s1_half) begin
      next_half = 1'b0;
      if (!s1_diagonal) begin
        next_diagonal = 1'b1;
      end else begin
        next_diagonal = 1'b0;
        next_round    = s1_round + 4'd1;
        next_final    = s1_round == 4'd9;
      end
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int unit = 0; unit < 4; unit++) begin
        if (setup_copy[unit]) begin
          s2_a[unit] <= a_setup[unit];
          s2_b[unit] <= b_setup[unit];
          s2_c[unit] <= c_setup[unit];
          s2_d[unit] <= d_setup[unit];
        end else begin
          s2_a[unit] <= a_round[unit];
          s2_b[unit] <= s1_b[unit];
          s2_c[unit] <= s1_c[unit];
          s2_d[unit] <= d_round[unit];
        end

        // A column step ends by turning the state so the next step's
        // diagonals line up with the G units, and a diagonal step turns it back.
        s1_a[unit] <= s2_a[unit];
        if (!s2_half) begin
          s1_b[unit] <= b_round[unit];
          s1_c[unit] <= c_round[unit];
          s1_d[unit] <= s2_d[unit];
        end else if (!s2_diagonal) begin
          s1_b[unit] <= b_round[(unit + 1) % 4];
          s1_c[unit] <= c_round[(unit + 2) % 4];
          s1_d[unit] <= s2_d[(unit + 3) % 4];
        end else begin
          s1_b[unit] <= b_round[(unit + 3) % 4];
          s1_c[unit] <= c_round[(unit + 2) % 4];
          s1_d[unit] <= s2_d[(unit + 1) % 4];
        end
      end

      // The chaining value only changes at a block's end, so it is updated in
      // place instead of being selected from h_next.
      for (int w = 0; w < 8; w++) begin
        if (enter_copy[w % 4]) s2_h[w] <= H_INIT[255-32*w -: 32];
        else if (s1_final) s2_h[w] <= h_next[w];
        else s2_h[w] <= s1_h[w];
      end

      s2_block         <= setup ? next_block : s1_block;
      s2_diagonal      <= s1_diagonal;
      s2_half          <= setup ? 1'b0 : s1_half;
      s2_next_round    <= next_round;
      s2_next_diagonal <= next_diagonal;
      s2_next_half     <= next_half;
      s2_next_final    <= next_final;
      s2_address       <= message_address(next_round, next_diagonal, next_half);

      s1_h        <= s2_h;
      s1_m        <= message_word;
      s1_block    <= s2_block;
      s1_round    <= s2_next_round;
      s1_diagonal <= s2_next_diagonal;
      s1_half     <= s2_next_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_final <= 1'b0;
      s2_valid <= 1'b0;
      phase    <= 1'b0;
    end else if (advance) begin
      s2_valid <= enter || (s1_valid && !finish);
      s1_valid <= s2_valid;
      s1_final <= s2_next_final;
      phase    <= ~phase;
    end
  end

  // Hold the whole pipeline while a finished chunk waits for the digest
  // register. The decision is taken a cycle ahead from stage 2's step.
  always_ff @(posedge clk) begin
    if (rst) freeze <= 1'b0;
    else freeze <= (advance ? finish_ahead : freeze)
                   && ((digest_valid && !digest_ready) || finish);
  end

  // slots, start queue, loader and release
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active  <= '0;
      slot_entered <= '0;
      slot_buffer  <= '0;
      older        <= 1'b0;
      queued_valid <= 1'b0;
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

      if (start_valid && start_ready) begin
        queued_valid  <= 1'b1;
        queued_buffer <= start_buffer;
        queued_pass   <= start_pass;
      end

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
          queued_valid <= 1'b0;
        end else if (queued_pass && slot_active == 2'b00 && !load_busy && !digest_valid) begin
          passing    <= 1'b1;
          pass_count <= '0;
        end
      end

      if (passing) begin
        pass_count <= pass_count + 3'd1;
        if (pass_count == 3'd4) begin
          passing      <= 1'b0;
          queued_valid <= 1'b0;
          free_valid   <= 1'b1;
          free_buffer  <= queued_buffer;
        end
      end

      // pipeline bookkeeping
      if (enter) begin
        slot_entered[phase] <= 1'b1;
        slot_current[phase] <= '0;
      end else if (advance && s1_valid && s1_final) begin
        slot_current[phase] <= s1_block + 6'd1;
      end
      if (finish) begin
        slot_active[phase] <= 1'b0;
        older              <= ~phase;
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
        if (load_count == 5'd16) begin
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
  always_ff @(posedge clk) begin
    if (rst) begin
      digest_valid <= 1'b0;
    end else begin
      if (digest_valid && digest_ready) digest_valid <= 1'b0;
      if (finish) digest_valid <= 1'b1;
      if (passing && pass_count == 3'd4) digest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (finish_copy[w] && advance) begin
        digest[255-32*w -: 32] <= byte_swap(h_next[w]);
      end else if (passing && pass_count != 3'd0) begin
        digest[255-32*w -: 32] <= w < 6 ? digest[191-32*w -: 32]
                                         : (w == 6 ? rd_data[63:32] : rd_data[31:0]);
      end
    end
  end

endmodule
