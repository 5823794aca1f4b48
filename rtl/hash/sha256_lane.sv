// SHA-256 hash lane
//
// The lane hashes one staging buffer at a time in 66-cycle block slots: 64
// rounds, a feed-forward cycle and a cycle that loads the next block's state.
// Message words are read from staging just in time into a 15-word schedule
// window. K + W is added two cycles ahead of its round, and h + K + W (for a)
// and d + h + K + W (for e) one cycle ahead, so each round is a carry-save tree
// in front of a single carry-propagate add. The chaining value doubles as the
// digest register, and the lane holds still before the next chunk's first
// feed-forward until the digest has been taken. The digest sender shifts it
// out 64 bits at a time.
module sha256_lane #(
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

  localparam int DATA_BLOCKS = PAYLOAD_BYTES / 64;
  localparam logic [6:0] PAD_BLOCK = 7'(DATA_BLOCKS);
  localparam logic [6:0] LAST_DATA_BLOCK = 7'(DATA_BLOCKS - 1);
  localparam logic [63:0] MESSAGE_BITS = 64'(PAYLOAD_BYTES) * 64'd8;

  localparam logic [255:0] IV = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

  if (PAYLOAD_BYTES % 64 != 0 || PAYLOAD_BYTES < 64 || PAYLOAD_BYTES > 4096) begin : g_bad_payload
    $error("sha256_lane: PAYLOAD_BYTES must be a multiple of 64 from 64 to 4096");
  end

  function automatic logic [31:0] ror(input logic [31:0] x, input int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [31:0] big_sigma0(input logic [31:0] x);
    return ror(x, 2) ^ ror(x, 13) ^ ror(x, 22);
  endfunction

  function automatic logic [31:0] big_sigma1(input logic [31:0] x);
    return ror(x, 6) ^ ror(x, 11) ^ ror(x, 25);
  endfunction

  function automatic logic [31:0] small_sigma0(input logic [31:0] x);
    return ror(x, 7) ^ ror(x, 18) ^ (x >> 3);
  endfunction

  function automatic logic [31:0] small_sigma1(input logic [31:0] x);
    return ror(x, 17) ^ ror(x, 19) ^ (x >> 10);
  endfunction

  // 3:2 compressor, carry already shifted into place
  function automatic logic [63:0] csa(input logic [31:0] x, input logic [31:0] y,
                                      input logic [31:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  function automatic logic [31:0] round_constant(input logic [5:0] index);
    case (index)
      6'd0 : return 32'h428a2f98;  6'd1 : return 32'h71374491;  6'd2 : return 32'hb5c0fbcf;  6'd3 : return 32'he9b5dba5;
      6'd4 : return 32'h3956c25b;  6'd5 : return 32'h59f111f1;  6'd6 : return 32'h923f82a4;  6'd7 : return 32'hab1c5ed5;
      6'd8 : return 32'hd807aa98;  6'd9 : return 32'h12835b01;  6'd10: return 32'h243185be;  6'd11: return 32'h550c7dc3;
      6'd12: return 32'h72be5d74;  6'd13: return 32'h80deb1fe;  6'd14: return 32'h9bdc06a7;  6'd15: return 32'hc19bf174;
      6'd16: return 32'he49b69c1;  6'd17: return 32'hefbe4786;  6'd18: return 32'h0fc19dc6;  6'd19: return 32'h240ca1cc;
      6'd20: return 32'h2de92c6f;  6'd21: return 32'h4a7484aa;  6'd22: return 32'h5cb0a9dc;  6'd23: return 32'h76f988da;
      6'd24: return 32'h983e5152;  6'd25: return 32'ha831c66d;  6'd26: return 32'hb00327c8;  6'd27: return 32'hbf597fc7;
      6'd28: return 32'hc6e00bf3;  6'd29: return 32'hd5a79147;  6'd30: return 32'h06ca6351;  6'd31: return 32'h14292967;
      6'd32: return 32'h27b70a85;  6'd33: return 32'h2e1b2138;  6'd34: return 32'h4d2c6dfc;  6'd35: return 32'h53380d13;
      6'd36: return 32'h650a7354;  6'd37: return 32'h766a0abb;  6'd38: return 32'h81c2c92e;  6'd39: return 32'h92722c85;
      6'd40: return 32'ha2bfe8a1;  6'd41: return 32'ha81a664b;  6'd42: return 32'hc24b8b70;  6'd43: return 32'hc76c51a3;
      6'd44: return 32'hd192e819;  6'd45: return 32'hd6990624;  6'd46: return 32'hf40e3585;  6'd47: return 32'h106aa070;
      6'd48: return 32'h19a4c116;  6'd49: return 32'h1e376c08;  6'd50: return 32'h2748774c;  6'd51: return 32'h34b0bcb5;
      6'd52: return 32'h391c0cb3;  6'd53: return 32'h4ed8aa4a;  6'd54: return 32'h5b9cca4f;  6'd55: return 32'h682e6ff3;
      6'd56: return 32'h748f82ee;  6'd57: return 32'h78a5636f;  6'd58: return 32'h84c87814;  6'd59: return 32'h8cc70208;
      6'd60: return 32'h90befffa;  6'd61: return 32'ha4506ceb;  6'd62: return 32'hbef9a3f7;  6'd63: return 32'hc67178f2;
      default: return 32'h0;
    endcase
  endfunction

  // slot sequencing
  // A staging word reaches the lane three cycles after its address is
  // decided, so a block's first address is decided in cycle 64 of the slot
  // before, and the front moves on to the next block in cycle 63.
  localparam logic [6:0] SLOT_END    = 7'd65;
  localparam logic [6:0] FETCH_START = 7'd64;
  localparam logic [6:0] FRONT_TURN  = 7'd63;

  logic [6:0] slot_cycle;
  logic       running;
  logic       passing;
  logic       freeze;
  logic       advance;

  logic       queued_valid;
  logic       queued_buffer;
  logic       queued_pass;

  logic       front_valid;
  logic       front_buffer;
  logic [6:0] front_block;
  logic       front_more;
  logic       queued_hash;
  logic       back_valid;
  logic       back_buffer;
  logic       back_first;
  logic       back_last;

  logic       feed_cycle;
  logic       next_first;
  logic       word_from_staging;
  logic       word_from_pad;
  logic       window_shift;

  assign advance = running & ~freeze;

  logic running_next;
  logic freeze_next;

  // Slot cycles 63 and 2 are decoded into registers, so the enable computed
  // from them is two LUT levels deep.
  logic at_hold;
  logic at_two;

  logic [6:0] slot_next;

  always_comb begin
    slot_next = slot_cycle;
    if (passing) begin
      slot_next = slot_cycle == 7'd6 ? 7'd0 : slot_cycle + 7'd1;
    end else if (!running) begin
      if (queued_hash) slot_next = FETCH_START;
    end else if (advance) begin
      slot_next = slot_cycle + 7'd1;
      if (slot_cycle == SLOT_END || (at_two && !front_valid)) slot_next = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      at_hold <= 1'b0;
      at_two  <= 1'b0;
    end else begin
      at_hold <= slot_next == FRONT_TURN;
      at_two  <= slot_next == 7'd2;
    end
  end

  always_comb begin
    running_next = running;
    if (!running && !passing && queued_valid && !queued_pass) running_next = 1'b1;
    if (advance && at_two && !front_valid) running_next = 1'b0;
  end

  // The lane holds in cycle 64 of the first block's slot, ahead of that
  // block's feed-forward, while the last digest waits. The staging reads do
  // not stop with the lane, so the hold must fall where no word is on its way:
  // the current block's last word has arrived, and the next block's first
  // address is the one held.
  assign freeze_next = running && (advance ? at_hold : freeze)
                       && back_valid && back_first && digest_valid && !digest_ready;

  // Registered copies of advance drive the clock enables of the datapath, one
  // copy per group of 32 to 64 flip-flops, kept apart in synthesis.
  localparam int STEP_COPIES = 20;
  logic [STEP_COPIES-1:0] step;

  for (genvar k = 0; k < STEP_COPIES; k++) begin : g_step
    (* keep *) always_ff @(posedge clk) begin
      if (rst) step[k] <= 1'b0;
      else step[k] <= running_next && !freeze_next;
    end
  end

  assign front_more  = front_valid & (front_block != PAD_BLOCK);
  assign queued_hash = queued_valid & ~queued_pass;

  // Start queue. start_ready is a flop, and a start reaches it through one
  // LUT. The queue's full flag is kept inverted (queue_empty), which makes its
  // next value the same function as start_ready's, so one LUT drives both and
  // synthesis has no second function of the handshake to build. The two
  // flops differ only in reset. The queued start is copied while start_ready
  // is high, which needs no handshake at all.
  (* keep *) logic queue_clear;
  logic queue_empty;

  assign queued_valid = !queue_empty;
  assign queue_clear = !passing && (running ? advance && slot_cycle == FRONT_TURN && !front_more && queued_hash
                                            : queued_valid && (!queued_pass || !digest_valid));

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

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cycle   <= '0;
      running      <= 1'b0;
      passing      <= 1'b0;
      front_valid  <= 1'b0;
      front_buffer <= 1'b0;
      front_block  <= '0;
      back_valid   <= 1'b0;
      back_first   <= 1'b0;
      back_last    <= 1'b0;
    end else begin
      running    <= running_next;
      slot_cycle <= slot_next;

      if (passing) begin
        if (slot_cycle == 7'd6) passing <= 1'b0;
      end else if (!running) begin
        if (queued_hash) begin
          front_valid  <= 1'b1;
          front_buffer <= queued_buffer;
          front_block  <= '0;
        end else if (queued_valid && !digest_valid) begin
          passing      <= 1'b1;
          front_buffer <= queued_buffer;
          front_block  <= '0;
        end
      end else if (advance) begin
        // next block: same chunk, then a queued chunk back to back
        if (slot_cycle == FRONT_TURN) begin
          if (front_more) begin
            front_block <= front_block + 7'd1;
          end else if (queued_hash) begin
            front_valid  <= 1'b1;
            front_buffer <= queued_buffer;
            front_block  <= '0;
          end else begin
            front_valid <= 1'b0;
          end
        end

        // compression hands over to the loaded block after the feed-forward
        if (at_two) begin
          back_valid  <= front_valid;
          back_buffer <= front_buffer;
          back_first <= front_block == '0;
          back_last  <= front_block == PAD_BLOCK;
        end
      end
    end
  end

  // Cycle flags are registered a cycle ahead, so they cost no LUT level.
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_cycle        <= 1'b0;
      next_first        <= 1'b0;
      word_from_staging <= 1'b0;
      word_from_pad     <= 1'b0;
      window_shift      <= 1'b0;
      freeze            <= 1'b0;
    end else begin
      freeze <= freeze_next;

      if (advance) begin
        feed_cycle        <= slot_cycle == 7'd1;
        next_first        <= front_block == '0;
        word_from_staging <= slot_cycle <= 7'd15 && front_block != PAD_BLOCK;
        word_from_pad     <= slot_cycle <= 7'd15 && front_block == PAD_BLOCK;
        window_shift      <= slot_cycle <= 7'd63;
      end
    end
  end

  // Staging read, one address held for two cycles per 64-bit word. The
  // address leaves a flop and the word comes from the block RAM's output
  // register, because both cross from the staging RAMs' EBR rows. Word n of
  // the slot (cycles 1 to 16) thus comes from the address decided in cycle
  // n - 3.
  logic [2:0]  fetch_word;
  logic [63:0] staging_word;
  assign staging_word = rd_data;

  assign fetch_word = 3'((slot_cycle >= FETCH_START ? slot_cycle - FETCH_START : slot_cycle + 7'd2) >> 1);

  always_ff @(posedge clk) begin
    rd_addr      <= passing ? {front_buffer, 7'd0, slot_cycle[1:0]}
                            : {front_buffer, front_block[5:0], fetch_word};
  end

  // message schedule
  // The newest word of the window is held in two registers, one for a word
  // from staging and one for a computed or padding word, and picked where it
  // is read. A staging word thus passes one LUT between the block RAM's
  // output register and a flop, as the port between the blocks requires.
  logic [14:0][31:0] window;
  logic [14:1][31:0] window_older;
  logic [31:0]       newest_staged;
  logic [31:0]       newest_other;
  logic              newest_from_staging;
  logic [31:0]       word_pad;
  logic [31:0]       word_computed;
  logic [63:0]       schedule_partial;
  logic [63:0]       schedule_sum;

  assign window = {window_older, newest_from_staging ? newest_staged : newest_other};

  // W[t-7] + sigma0(W[t-15]) + W[t-16] is added a cycle ahead, so only
  // sigma1(W[t-2]) is left for the cycle that needs the word.
  logic [31:0] schedule_older;

  assign schedule_partial = csa(window[5], small_sigma0(window[13]), window[14]);
  assign schedule_sum     = {small_sigma1(window[1]), schedule_older};
  assign word_computed    = schedule_sum[63:32] + schedule_sum[31:0];

  logic [31:0] constant_k;
  logic [31:0] kw;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      if (window_shift) begin
        window_older        <= window[13:0];
        newest_staged       <= slot_cycle[0] ? staging_word[63:32] : staging_word[31:0];
        newest_other        <= word_from_pad ? word_pad : word_computed;
        newest_from_staging <= word_from_staging;
      end
      schedule_older <= schedule_partial[63:32] + schedule_partial[31:0];
    end
  end

  // The padding word is registered a cycle ahead, and K is looked up in two
  // registered stages from the slot counter two cycles ahead: the four
  // quarters of the table by the index's low four bits, one LUT each, then the
  // quarter. A lookup by table halves was mapped up to six LUT levels deep.
  logic [3:0][31:0] constant_quarter;
  logic [1:0]       constant_select;

  always_ff @(posedge clk) begin
    if (step[1]) begin
      case (slot_cycle)
        7'd0:  word_pad <= 32'h8000_0000;
        7'd14: word_pad <= MESSAGE_BITS[63:32];
        7'd15: word_pad <= MESSAGE_BITS[31:0];
        default: word_pad <= 32'h0;
      endcase
      for (int q = 0; q < 4; q++) constant_quarter[q] <= round_constant({2'(q), slot_cycle[3:0]});
      constant_select <= slot_cycle[5:4];
      constant_k      <= constant_quarter[constant_select];
      kw              <= constant_k + window[0];
    end
  end

  // The chaining value, the words added into it and the state-load controls
  // fan out to every state word, so each word has its own copy of them, kept
  // apart in synthesis.
  logic [7:0]  word_feed;
  logic [7:0]  word_load;
  logic [7:0]  word_clear;
  logic [31:0] byte_base_iv;

  for (genvar w = 0; w < 8; w++) begin : g_control_copy
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        word_feed[w]  <= 1'b0;
        word_load[w]  <= 1'b0;
        word_clear[w] <= 1'b0;
      end else if (step[2 + w]) begin
        word_feed[w]  <= slot_cycle == 7'd1 && back_valid;
        word_load[w]  <= slot_cycle == 7'd2;
        word_clear[w] <= slot_cycle == 7'd1;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_byte
      (* keep *) always_ff @(posedge clk) begin
        if (rst) byte_base_iv[4*w+k] <= 1'b0;
        else if (step[2 + w] && feed_cycle) byte_base_iv[4*w+k] <= next_first;
      end
    end
  end

  // compression state
  logic [31:0] a, b, c, d, e, f, g, h;
  logic [31:0] p_a, p_e;
  logic [255:0] chain;
  logic [31:0] state [8];
  logic [31:0] base [8];
  logic [31:0] sum [8];

  assign state = '{a, b, c, d, e, f, g, h};

  for (genvar w = 0; w < 8; w++) begin : g_feed
    for (genvar k = 0; k < 4; k++) begin : g_byte
      assign base[w][8*k +: 8] = byte_base_iv[4*w+k] ? IV[224-32*w+8*k +: 8]
                                                      : chain[224-32*w+8*k +: 8];
    end
    assign sum[w] = base[w] + state[w];
  end

  // round: five terms for a, three for e
  logic [31:0] sigma1_e, ch_efg, sigma0_a, maj_abc;
  logic [63:0] a_tree1, a_tree2, a_tree3;
  logic [63:0] e_tree;
  logic [31:0] a_next, e_next;

  assign sigma1_e = big_sigma1(e);
  assign ch_efg   = (e & f) ^ (~e & g);
  assign sigma0_a = big_sigma0(a);
  assign maj_abc  = (a & b) ^ (a & c) ^ (b & c);

  assign a_tree1 = csa(p_a, sigma1_e, ch_efg);
  assign a_tree2 = csa(a_tree1[63:32], a_tree1[31:0], sigma0_a);
  assign a_tree3 = csa(a_tree2[63:32], a_tree2[31:0], maj_abc);
  assign a_next  = a_tree3[63:32] + a_tree3[31:0];

  assign e_tree = csa(p_e, sigma1_e, ch_efg);
  assign e_next = e_tree[63:32] + e_tree[31:0];

  // h + K + W and d + h + K + W for the next round
  logic [31:0] h_ahead, d_ahead;
  logic [63:0] p_e_tree;
  logic [31:0] p_a_next, p_e_next;

  // In the feed-forward cycle c and h take the next block's d and h, which the
  // zero round of the load cycle does not use, so the load cycle's p needs no
  // select of the chaining value. Per-byte copies of the flags serve this path.
  // The words a and e have no load select, so their copies of the load flag
  // serve bytes 0 and 1 of h here.
  logic [1:0] load_copy;
  logic [3:0] byte_load;
  logic [7:0] byte_feed;

  assign byte_load = {load_copy, word_load[4], word_load[0]};

  for (genvar k = 0; k < 8; k++) begin : g_ahead_copy
    (* keep *) always_ff @(posedge clk) begin
      if (rst) byte_feed[k] <= 1'b0;
      else if (step[10]) byte_feed[k] <= slot_cycle == 7'd1;
    end

    if (k < 2) begin : g_load
      (* keep *) always_ff @(posedge clk) begin
        if (rst) load_copy[k] <= 1'b0;
        else if (step[10]) load_copy[k] <= slot_cycle == 7'd2;
      end
    end

    if (k < 4) begin : g_byte
      assign h_ahead[8*k +: 8] = byte_load[k] ? h[8*k +: 8] : g[8*k +: 8];
    end
  end

  assign d_ahead = c;

  assign p_e_tree = csa(d_ahead, h_ahead, kw);
  assign p_a_next = h_ahead + kw;
  assign p_e_next = p_e_tree[63:32] + p_e_tree[31:0];

  // In the feed-forward cycle a, b, d, e, f and g are cleared and p carries the next
  // block's a and e, so the load cycle's round returns them unchanged.
  always_ff @(posedge clk) begin
    if (step[10]) begin
      for (int k = 0; k < 4; k++) begin
        if (byte_feed[k]) p_a[8*k +: 8] <= next_first ? IV[224+8*k +: 8] : sum[0][8*k +: 8];
        else p_a[8*k +: 8] <= p_a_next[8*k +: 8];
        if (byte_feed[4+k]) p_e[8*k +: 8] <= next_first ? IV[96+8*k +: 8] : sum[4][8*k +: 8];
        else p_e[8*k +: 8] <= p_e_next[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[11]) a <= word_clear[0] ? 32'h0 : a_next;
  end

  always_ff @(posedge clk) begin
    if (step[12]) e <= word_clear[4] ? 32'h0 : e_next;
  end

  always_ff @(posedge clk) begin
    if (step[13]) begin
      if (word_clear[1]) b <= 32'h0;
      else b <= word_load[1] ? base[1] : a;

      if (word_clear[2]) c <= next_first ? IV[159:128] : sum[3];
      else c <= word_load[2] ? base[2] : b;
    end
  end

  always_ff @(posedge clk) begin
    if (step[14]) begin
      if (word_clear[3]) d <= 32'h0;
      else d <= word_load[3] ? base[3] : c;

      if (word_clear[5]) f <= 32'h0;
      else f <= word_load[5] ? base[5] : e;
    end
  end

  always_ff @(posedge clk) begin
    if (step[15]) begin
      if (word_clear[6]) g <= 32'h0;
      else g <= word_load[6] ? base[6] : f;

      if (word_clear[7]) h <= next_first ? IV[31:0] : sum[7];
      else h <= word_load[7] ? base[7] : g;
    end
  end

  // chaining value, shifted in from staging for a release and shifted out to
  // the digest sender
  // A release shifts in slot cycles 3 to 6. That is registered a cycle ahead,
  // one copy per word, so the sender's digest_shift meets only flops in the
  // enable of each word.
  // The copies have no reset, because they only move data.
  logic [7:0] pass_shift;

  for (genvar w = 0; w < 8; w++) begin : g_chain
    (* keep *) always_ff @(posedge clk) begin
      pass_shift[w] <= passing && slot_cycle[6:3] == 4'd0 && slot_cycle[2] != slot_cycle[1];
    end

    always_ff @(posedge clk) begin
      if (step[16 + w / 2] && word_feed[w]) begin
        chain[255-32*w -: 32] <= sum[w];
      end else if (pass_shift[w] || digest_shift) begin
        if (w < 6) chain[255-32*w -: 32] <= chain[191-32*w -: 32];
        else chain[255-32*w -: 32] <= w == 6 ? staging_word[63:32] : staging_word[31:0];
      end
    end
  end

  assign digest_top = chain[255:192];

  // digest and buffer release
  always_ff @(posedge clk) begin
    if (rst) begin
      digest_valid <= 1'b0;
      free_valid   <= 1'b0;
      free_buffer  <= 1'b0;
    end else begin
      free_valid  <= 1'b0;
      free_buffer <= front_buffer;

      if (digest_valid && digest_ready) digest_valid <= 1'b0;

      if (advance && feed_cycle && back_valid && back_last) begin
        digest_valid  <= 1'b1;
        digest_buffer <= back_buffer;
      end
      if (passing && slot_cycle == 7'd6) begin
        digest_valid  <= 1'b1;
        digest_buffer <= front_buffer;
        free_valid    <= 1'b1;
      end

      if (advance && front_valid && front_block == LAST_DATA_BLOCK && slot_cycle == 7'd16)
        free_valid <= 1'b1;
    end
  end

endmodule
