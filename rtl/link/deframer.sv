// Frame and idle-word decoder of the receive link.
// Between frames it checks idle words, and one that names a gap of 1 to 1,024
// numbers becomes a mark descriptor. A frame's header is checked one word
// after it ends, the staging buffer is taken one word later, and the payload
// goes to staging 64 bits at a time through a 48-to-64-bit gearbox. The
// payload CRC is compared in the cycle after the last body word, and the
// descriptor is registered in the next and written in the one after. A run
// of bad words, or of frames that fail a CRC, is taken as a lost link.
module deframer
  import mildew_pkg::*;
  import link_pkg::*;
#(
  parameter int PAYLOAD_BYTES = 4096,
  parameter int LOSS_RUN      = 32,
  parameter int LOSS_FRAMES   = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       core_rst,
  input  logic [47:0]                word,
  input  logic                       aligned,
  input  logic [7:0]                 epoch,

  // staging allocation
  output logic                       alloc_request,
  input  logic                       alloc_grant,
  output logic                       alloc_commit,
  output logic                       alloc_abort,
  input  logic [2:0]                 open_lane,
  input  logic                       open_buffer,

  // staging write
  output logic                       stage_write,
  output logic [8:0]                 stage_index,
  output logic [63:0]                stage_data,

  // descriptors
  output logic                       desc_valid,
  input  logic                       desc_ready,
  output descriptor_t                desc_data,

  output logic [EVENTS-1:0]          events,
  output logic                       link_failed
);

  localparam int WRITE_WORDS    = (PAYLOAD_BYTES + 5) / 6;
  localparam int RELEASE_WORDS  = RELEASE_BODY_WORDS;
  localparam int WRITE_LAST     = PAYLOAD_BYTES - 6 * (WRITE_WORDS - 1);
  localparam int RELEASE_LAST   = 32 - 6 * (RELEASE_WORDS - 1);
  localparam int WRITE_RAM      = PAYLOAD_BYTES / 8;
  localparam int RELEASE_RAM    = 4;

  // CRC update matrices
  localparam logic [32*64-1:0] DATA_FULL       = crc_pkg::crc32c_data_matrix(6);
  localparam logic [32*64-1:0] DATA_TWO        = crc_pkg::crc32c_data_matrix(2);
  localparam logic [32*64-1:0] DATA_EIGHT      = crc_pkg::crc32c_data_matrix(8);
  localparam logic [32*64-1:0] STATE_FULL      = crc_pkg::crc32c_state_matrix(6);
  localparam logic [32*64-1:0] STATE_EIGHT     = crc_pkg::crc32c_state_matrix(8);
  localparam logic [32*64-1:0] PAD_WRITE       = crc_pkg::crc32c_state_matrix(6 - WRITE_LAST);
  localparam logic [32*64-1:0] PAD_RELEASE     = crc_pkg::crc32c_state_matrix(6 - RELEASE_LAST);
  localparam logic [47:0]      TAIL_WRITE      = ~48'd0 << (8 * (6 - WRITE_LAST));
  localparam logic [47:0]      TAIL_RELEASE    = ~48'd0 << (8 * (6 - RELEASE_LAST));
  localparam logic [16*64-1:0] IDLE_DATA       = crc_pkg::crc16_data_matrix(4);
  localparam logic [15:0]      IDLE_CONSTANT   = crc_pkg::crc16_bytes(crc_pkg::CRC16_INIT, 64'd0, 4) ^ IDLE_XOR;

  // input stages: word class and CRC terms of the word alone
  // Only the register part of each CRC update stays in the loop. The data
  // part is taken two cycles early, first as parities of three 16-bit slices
  // and then combined. A single stage left chains of eight LUTs, because the
  // mapper shares terms across the CRC-32C and CRC-16 trees. The word enters
  // through two registers, one for the classes and one for the CRC terms,
  // which load each bit some sixty times.
  function automatic logic [2:0][31:0] slice_terms(input logic [32*64-1:0] matrix, input logic [47:0] bits);
    logic [2:0][31:0] terms;
    for (int slice = 0; slice < 3; slice++)
      terms[slice] = crc_pkg::crc32c_apply(matrix, {bits & (48'hFFFF << (16 * slice)), 16'd0});
    return terms;
  endfunction

  // The word classes are compared a nibble at a time here and reduced in
  // the next stage, because a 48-bit compare alone is four LUTs deep.
  function automatic logic [11:0] nibbles_equal(input logic [47:0] value, input logic [47:0] pattern);
    logic [11:0] result;
    for (int n = 0; n < 12; n++)
      result[n] = value[4*n +: 4] == pattern[4*n +: 4];
    return result;
  endfunction

  logic [47:0] class_word, crc_word;

  (* keep *)
  always_ff @(posedge clk)
    class_word <= word;

  (* keep *)
  always_ff @(posedge clk)
    crc_word <= word;

  logic [47:0]      early_word;
  logic [11:0]      early_start, early_marker, early_fill;
  logic [2:0][31:0] early_full, early_eight, early_two, early_write_tail, early_release_tail;
  logic [1:0][15:0] early_idle;

  always_ff @(posedge clk) begin
    early_word         <= class_word;
    early_start        <= nibbles_equal(class_word, START_WORD);
    early_marker       <= nibbles_equal(class_word, TRAIN_MARKER);
    early_fill         <= nibbles_equal(class_word, TRAIN_FILL);
    early_idle[0]      <= crc_pkg::crc16_apply(IDLE_DATA, {class_word[47:32], 48'd0});
    early_idle[1]      <= crc_pkg::crc16_apply(IDLE_DATA, {16'd0, class_word[31:16], 32'd0});
    early_full         <= slice_terms(DATA_FULL, crc_word);
    early_eight        <= slice_terms(DATA_EIGHT, crc_word);
    early_two          <= slice_terms(DATA_TWO, crc_word);
    early_write_tail   <= slice_terms(DATA_FULL, crc_word & TAIL_WRITE);
    early_release_tail <= slice_terms(DATA_FULL, crc_word & TAIL_RELEASE);
  end

  logic [47:0] in_word;
  logic        in_aligned, in_start, in_idle, in_training;
  logic [31:0] term_full, term_eight, term_header, term_write_tail, term_release_tail;
  logic [31:0] write_target, release_target;

  // The idle tests take the sequence field from a copy of the word of their
  // own. Both are kept, or synthesis merges them.
  logic [31:0] idle_word;

  (* keep *)
  always_ff @(posedge clk)
    in_word <= early_word;

  (* keep *)
  always_ff @(posedge clk)
    idle_word <= early_word[47:16];

  always_ff @(posedge clk) begin
    in_start          <= &early_start;
    in_training       <= &early_marker || &early_fill;
    in_idle           <= (early_idle[0] ^ early_idle[1] ^ IDLE_CONSTANT) == early_word[15:0];
    term_full         <= early_full[0] ^ early_full[1] ^ early_full[2];
    term_eight        <= early_eight[0] ^ early_eight[1] ^ early_eight[2];
    term_header       <= early_two[0] ^ early_two[1] ^ early_two[2] ^ ~early_word[31:0];
    term_write_tail   <= early_write_tail[0] ^ early_write_tail[1] ^ early_write_tail[2] ^ write_target;
    term_release_tail <= early_release_tail[0] ^ early_release_tail[1] ^ early_release_tail[2] ^ release_target;
  end

  logic word_aligned, early_aligned;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_aligned  <= 1'b0;
      early_aligned <= 1'b0;
      in_aligned    <= 1'b0;
    end else begin
      word_aligned  <= aligned;
      early_aligned <= word_aligned;
      in_aligned    <= early_aligned;
    end

  // frame state
  typedef enum logic [1:0] {HUNT, HEADER, BODY, DISCARD} state_t;

  state_t      state;
  logic        in_header;
  logic [9:0]  index;
  logic [9:0]  body_before_last;
  logic        release_frame;
  logic [31:0] header_crc_running, header_crc_copy, header_crc_last, body_crc, body_crc_end, body_crc_release;
  logic [7:0]  header_crc_nonzero;
  logic [31:0] seq, seq_next;
  logic [47:0] block;
  logic [15:0] tenant;
  logic        type_ok;
  logic [31:0] body_crc_expected;
  logic        header_ok, header_bad, granted;
  logic        body_first, last_body_word;

  assign in_header = state == HEADER;

  // The body CRC starts again in the last header cycle, from four flops set
  // in the cycle before, eight step bits each. Outside a frame its value is
  // never read. The early step of the last header word is taken on header
  // word 2 from two flops set the same way.
  logic [3:0] body_restart;
  logic [1:0] last_take;

  for (genvar c = 0; c < 4; c++) begin : body_restart_copy
    (* keep *)
    always_ff @(posedge clk)
      body_restart[c] <= in_header && index[1:0] == 2'd2;
  end

  for (genvar c = 0; c < 2; c++) begin : last_take_copy
    (* keep *)
    always_ff @(posedge clk)
      last_take[c] <= in_header && index[1:0] == 2'd1;
  end

  // frame end: the payload CRC is compared one cycle after the last body
  // word, and the descriptor is registered in the cycle after that
  logic        end_compare, end_pending, end_good;
  logic [31:0] end_crc_write, end_crc_release;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      end_compare <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      end_compare <= last_body_word && header_ok;
      end_pending <= end_compare;
    end

  // The last word is stepped in full like every other, with its padding
  // masked out of the data, which leaves the CRC advanced over as many zero
  // bytes as there is padding. The expected CRC, inverted and advanced over
  // the same zero bytes, is folded into the last word's term, so a good
  // frame leaves zero. Both targets are built in two register stages from
  // the header's CRC field, which is complete five words before the last
  // body word at the earliest. The zero test is reduced through kept nibble
  // and half flags, which the mapper would otherwise chain six LUTs deep.
  (* keep *) logic [7:0] write_nonzero, release_nonzero;
  (* keep *) logic [1:0] write_any, release_any;

  for (genvar n = 0; n < 8; n++) begin : end_nibble
    assign write_nonzero[n]   = |end_crc_write[4*n +: 4];
    assign release_nonzero[n] = |end_crc_release[4*n +: 4];
  end

  assign write_any   = {|write_nonzero[7:4], |write_nonzero[3:0]};
  assign release_any = {|release_nonzero[7:4], |release_nonzero[3:0]};

  always_ff @(posedge clk)
    end_good <= release_frame ? release_any == '0 : write_any == '0;

  // header fields
  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      case (index[1:0])
        2'd0: begin
          seq          <= in_word[47:16];
          seq_next     <= in_word[47:16] + 1'b1;
          block[47:32] <= in_word[15:0];
        end
        2'd1: begin
          block[31:0] <= in_word[47:16];
          tenant      <= in_word[15:0];
        end
        2'd2: begin
          type_ok                  <= in_word[33:32] == TYPE_WRITE || in_word[33:32] == TYPE_RELEASE;
          body_crc_expected[31:16] <= in_word[15:0];
        end
        default:
          body_crc_expected[15:0] <= in_word[47:32];
      endcase
    end
  end

  // CRC registers
  // Every output bit of a register step is a module of its own until after
  // mapping (crc32c_step_bit), so each is a balanced tree of three LUTs.
  // Mapped together, the bits shared terms and chained them five LUTs deep.
  function automatic logic [31:0] group_mask(input logic [32*64-1:0] matrix, input int row, input int group);
    logic [31:0] mask;
    int          found;
    mask  = '0;
    found = 0;
    for (int k = 0; k < 32; k++)
      if (matrix[64*row + k]) begin
        if (found / 4 == group)
          mask[k] = 1'b1;
        found++;
      end
    return mask;
  endfunction

  function automatic logic [31:0] combine(input logic [31:0][7:0] parts);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^parts[i];
    return result;
  endfunction

  logic [31:0]      header_next, header_last_next, body_next, write_end, release_end;
  logic [31:0][7:0] write_pad, release_pad, write_pad_next, release_pad_next;

  for (genvar i = 0; i < 32; i++) begin : crc_row
    crc32c_step_bit #(.MASK(STATE_FULL[64*i +: 32]), .START(crc_pkg::CRC32C_INIT[i])) header_bit (
      .state   (header_crc_running),
      .term    (term_full[i]),
      .restart (!in_header),
      .next    (header_next[i])
    );

    crc32c_step_bit #(.MASK(STATE_EIGHT[64*i +: 32])) last_bit (
      .state   (header_crc_copy),
      .term    (term_eight[i]),
      .restart (1'b0),
      .next    (header_last_next[i])
    );

    crc32c_step_bit #(.MASK(STATE_FULL[64*i +: 32]), .START(crc_pkg::CRC32C_INIT[i])) body_bit (
      .state   (body_crc),
      .term    (term_full[i]),
      .restart (body_restart[i / 8]),
      .next    (body_next[i])
    );

    crc32c_step_bit #(.MASK(STATE_FULL[64*i +: 32])) write_bit (
      .state   (body_crc_end),
      .term    (term_write_tail[i]),
      .restart (1'b0),
      .next    (write_end[i])
    );

    crc32c_step_bit #(.MASK(STATE_FULL[64*i +: 32])) release_bit (
      .state   (body_crc_release),
      .term    (term_release_tail[i]),
      .restart (1'b0),
      .next    (release_end[i])
    );

    for (genvar g = 0; g < 8; g++) begin : pad_group
      assign write_pad_next[i][g]   = ^(~body_crc_expected & group_mask(PAD_WRITE, i, g));
      assign release_pad_next[i][g] = ^(~body_crc_expected & group_mask(PAD_RELEASE, i, g));
    end
  end

  // The received header CRC is folded into the last header term, inverted,
  // so a good header leaves zero. It is kept as one bit a nibble, and the
  // check on body word 0 is an OR of eight flops. The register part of the
  // last two bytes is taken a word early, together with header word 2, as
  // one step of eight bytes (six of data and two of zeros), so that only the
  // last word's term and the nibble test remain on header word 3.
  function automatic logic [7:0] nibbles_nonzero(input logic [31:0] value);
    logic [7:0] result;
    for (int n = 0; n < 8; n++)
      result[n] = |value[4*n +: 4];
    return result;
  endfunction

  // The early step of the last header word reads a copy of the running
  // header CRC of its own, which halves the load on each register bit. Both
  // are kept, or synthesis merges them.
  (* keep *)
  always_ff @(posedge clk)
    header_crc_running <= header_next;

  (* keep *)
  always_ff @(posedge clk)
    header_crc_copy <= header_next;

  // Each frame-end step reads a copy of the body CRC of its own. All three
  // are kept, or synthesis merges them.
  (* keep *)
  always_ff @(posedge clk)
    body_crc <= body_next;

  (* keep *)
  always_ff @(posedge clk)
    body_crc_end <= body_next;

  (* keep *)
  always_ff @(posedge clk)
    body_crc_release <= body_next;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      if (last_take[h])
        header_crc_last[16*h +: 16] <= header_last_next[16*h +: 16];
    if (state == HEADER && index[1:0] == 2'd3)
      header_crc_nonzero <= nibbles_nonzero(header_crc_last ^ term_header);


    write_pad      <= write_pad_next;
    release_pad    <= release_pad_next;
    write_target   <= combine(write_pad);
    release_target <= combine(release_pad);

    // Both frame types are finished, and the type picks one at the compare.
    if (last_body_word) begin
      end_crc_write   <= write_end;
      end_crc_release <= release_end;
    end
  end

  // sequencer
  // Body words are marked by flags registered a cycle ahead, and the header
  // check acts in two steps. The check itself and what hangs straight off it
  // (staging request, header_ok, events) take body word 0. The change of
  // state to discard follows on body word 1 from a registered verdict, to
  // keep the compare out of the state and index logic.
  logic header_error, header_crc_bad, word_error, overrun;

  assign header_crc_bad = body_first && header_crc_nonzero != '0;
  assign header_error   = header_crc_bad || (body_first && !type_ok);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= HUNT;
      index            <= '0;
      body_before_last <= '0;
      release_frame    <= 1'b0;
      body_first       <= 1'b0;
      last_body_word   <= 1'b0;
      header_ok        <= 1'b0;
      header_bad       <= 1'b0;
      granted          <= 1'b0;
    end else begin
      body_first     <= state == HEADER && index[1:0] == 2'd3;
      last_body_word <= state == BODY && index == body_before_last;
      header_bad     <= header_error;
      if (body_first)
        header_ok <= !header_error;

      case (state)
        HUNT:
          if (in_aligned && in_start) begin
            state <= HEADER;
            index <= '0;
          end

        HEADER: begin
          index <= index + 1'b1;
          if (index[1:0] == 2'd3) begin
            state <= BODY;
            index <= '0;
          end
          if (index[1:0] == 2'd2) begin
            release_frame    <= in_word[33:32] == TYPE_RELEASE;
            body_before_last <= (in_word[33:32] == TYPE_RELEASE) ? 10'(RELEASE_WORDS - 2) : 10'(WRITE_WORDS - 2);
          end
        end

        BODY: begin
          index <= index + 1'b1;
          if (body_first)
            granted <= 1'b0;
          if (alloc_request)
            granted <= alloc_grant;
          if (header_bad) begin
            state <= DISCARD;
            index <= 10'(WRITE_WORDS - 2);
            if (in_start) begin
              state <= HEADER;
              index <= '0;
            end
          end
          if (last_body_word)
            state <= HUNT;
        end

        DISCARD: begin
          // A bad header gives no trusted length. We skip one write body, or
          // up to the next start word, and count none of it as errors.
          index <= index - 1'b1;
          if (in_start) begin
            state <= HEADER;
            index <= '0;
          end else if (index == 1 || index == 0) begin
            state <= HUNT;
          end
        end

        default: state <= HUNT;
      endcase
    end
  end

  // The request is registered from the header check, so it reaches the
  // staging allocation straight from a flop on body word 1.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      alloc_request <= 1'b0;
    else
      alloc_request <= body_first && !header_error;
  assign word_error    = state == HUNT && in_aligned && !in_start && !in_idle && !in_training;
  assign overrun       = alloc_request && !alloc_grant;

  // gearbox, four link words to three staging words
  // The staging write comes from registers one cycle after the gearbox input,
  // so the grant taken on body word 1 is in place for the first staging word.
  // The word selects are one-hot flops set a cycle ahead, in three copies
  // for their 112 loads. They also run on outside a body, where the words
  // they move are never written, because gear_valid is exact.
  logic [47:0]     hold;
  logic [8:0]      gear_index;
  logic            gear_valid;
  logic [9:0]      ram_words;
  logic [1:0]      phase_next;
  logic [2:0][3:0] gear_phase;
  logic [63:0]     word_one, word_two, word_three;

  assign ram_words  = release_frame ? 10'(RELEASE_RAM) : 10'(WRITE_RAM);
  assign phase_next = state == HEADER ? 2'd0 : index[1:0] + 1'b1;
  assign word_one   = {hold, in_word[47:32]};
  assign word_two   = {hold[31:0], in_word[47:16]};
  assign word_three = {hold[15:0], in_word};

  for (genvar c = 0; c < 3; c++) begin : gear_select
    (* keep *)
    always_ff @(posedge clk)
      gear_phase[c] <= 4'b0001 << phase_next;
  end

  always_ff @(posedge clk) begin
    if (gear_phase[0][0])
      hold <= in_word;
    if (gear_phase[0][1])
      hold[31:0] <= in_word[31:0];
    if (gear_phase[0][2])
      hold[15:0] <= in_word[15:0];

    if (gear_phase[1][1])
      stage_data[63:32] <= word_one[63:32];
    else if (gear_phase[1][2])
      stage_data[63:32] <= word_two[63:32];
    else if (gear_phase[1][3])
      stage_data[63:32] <= word_three[63:32];

    if (gear_phase[2][1])
      stage_data[31:0] <= word_one[31:0];
    else if (gear_phase[2][2])
      stage_data[31:0] <= word_two[31:0];
    else if (gear_phase[2][3])
      stage_data[31:0] <= word_three[31:0];

    if (state != BODY)
      gear_index <= '0;
    else if (index[1:0] != 2'd0)
      gear_index <= gear_index + 1'b1;

    stage_index <= gear_index;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      gear_valid <= 1'b0;
    else
      gear_valid <= state == BODY && index[1:0] != 2'd0 && {1'b0, gear_index} < ram_words;

  assign stage_write = gear_valid && granted;

  // descriptors: a frame's end wins over an idle word's mark
  // The descriptor is registered on its way to the FIFO, so the FIFO's RAM
  // and pointers see flops and not the end flag with its hundred loads. The
  // frame's buffer is kept or given back in the same cycle as the write.
  logic        mark_pending;
  logic [31:0] mark_seq;
  logic [31:0] last_next;
  logic        last_known;
  descriptor_t frame_descriptor, mark_descriptor;

  logic [31:0] written_next;
  logic        written, desc_open, desc_good;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      desc_valid <= 1'b0;
      desc_open  <= 1'b0;
    end else begin
      desc_valid <= end_pending || mark_pending;
      desc_open  <= end_pending && granted;
    end

  always_ff @(posedge clk) begin
    desc_data    <= end_pending ? frame_descriptor : mark_descriptor;
    desc_good    <= end_good;
    written_next <= end_pending ? seq_next : mark_seq;
  end

  assign written = desc_valid && desc_ready;

  // The number last written is what the collector expects next, so it is
  // kept through an rx reset and cleared only with the core.
  always_ff @(posedge clk or posedge core_rst)
    if (core_rst) begin
      last_known <= 1'b0;
      last_next  <= '0;
    end else if (written) begin
      last_known <= 1'b1;
      last_next  <= written_next;
    end

  // idle words, judged a cycle after they arrive
  // The offset is the top 22 bits of the distance from the number last
  // written, less one, so a gap of 1 to 1,024 leaves it zero. A descriptor
  // offered in either cycle, or pending for the next, moves that number
  // before this idle word's mark could be written, so the idle word is
  // passed over and a later one decides. Idle words repeat until the next
  // frame, and a frame header reports any gap itself.
  logic        idle_seen, idle_known, idle_offered, idle_same;
  logic [31:0] idle_seq;
  logic [23:0] idle_offset;
  logic        idle_near, idle_judged, idle_far;

  // Both tests are reduced through kept partial flags. Left to itself, the
  // mapper takes the equality from the offset's adder and chains it.
  (* keep *) logic [15:0] idle_pair_same;
  (* keep *) logic [3:0]  idle_quad_same;
  (* keep *) logic [5:0]  idle_offset_set;

  for (genvar n = 0; n < 16; n++) begin : idle_pair
    assign idle_pair_same[n] = idle_word[2*n +: 2] == last_next[2*n +: 2];
  end

  for (genvar n = 0; n < 4; n++) begin : idle_quad
    assign idle_quad_same[n] = &idle_pair_same[4*n +: 4];
  end

  for (genvar n = 0; n < 6; n++) begin : idle_offset_group
    assign idle_offset_set[n] = |idle_offset[4*n +: 4];
  end

  always_ff @(posedge clk) begin
    idle_seq    <= idle_word;
    idle_offset <= 24'((idle_word + ~last_next) >> 10);
    idle_same   <= &idle_quad_same;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      idle_seen    <= 1'b0;
      idle_known   <= 1'b0;
      idle_offered <= 1'b0;
    end else begin
      idle_seen    <= state == HUNT && in_aligned && !in_start && in_idle;
      idle_known   <= last_known;
      idle_offered <= desc_valid;
    end

  assign idle_near   = idle_offset_set == '0;
  assign idle_judged = idle_seen && !idle_offered && !desc_valid && !end_pending && !mark_pending;
  assign idle_far    = idle_judged && idle_known && !idle_near && !idle_same;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      mark_pending <= 1'b0;
    else
      mark_pending <= idle_judged && (!idle_known || idle_near);

  always_ff @(posedge clk)
    mark_seq <= idle_seq;

  always_comb begin
    frame_descriptor        = '0;
    frame_descriptor.seq    = seq;
    frame_descriptor.block  = block;
    frame_descriptor.tenant = tenant;
    frame_descriptor.epoch  = epoch;
    if (!granted) begin
      frame_descriptor.kind   = DESC_DROP;
      frame_descriptor.reason = REASON_OVERRUN;
    end else if (!end_good) begin
      frame_descriptor.kind   = DESC_DROP;
      frame_descriptor.reason = REASON_CRC;
    end else begin
      frame_descriptor.kind   = release_frame ? DESC_RELEASE : DESC_WRITE;
      frame_descriptor.lane   = open_lane;
      frame_descriptor.buffer = open_buffer;
    end

    mark_descriptor       = '0;
    mark_descriptor.kind  = DESC_MARK;
    mark_descriptor.seq   = mark_seq;
    mark_descriptor.epoch = epoch;
  end

  // A descriptor that finds the FIFO full is dropped, and the frame's buffer
  // with it. The frame then shows up as a sequence gap, so it still gets
  // exactly one result.
  assign alloc_commit = desc_open && desc_good && desc_ready;
  assign alloc_abort  = desc_open && !(desc_good && desc_ready);

  // link loss: a run of bad words, or of frames that fail a CRC
  // Word classes are delayed to line up with the idle verdicts, a cycle
  // after those are taken.
  logic [1:0] hunt_error, hunt_start;
  logic       idle_good, idle_bad;
  logic       run_bad, run_good;
  logic       header_crc_failed, frame_bad;
  logic [5:0] bad_run;
  logic [2:0] bad_frames;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hunt_error        <= '0;
      hunt_start        <= '0;
      idle_good         <= 1'b0;
      idle_bad          <= 1'b0;
      header_crc_failed <= 1'b0;
    end else begin
      hunt_error        <= {hunt_error[0], word_error};
      hunt_start        <= {hunt_start[0], state == HUNT && in_aligned && in_start};
      idle_good         <= idle_seen && !idle_far;
      idle_bad          <= idle_far;
      header_crc_failed <= header_crc_bad;
    end

  // An idle word that names a number behind the expected one or too far
  // ahead is counted as a word error but leaves the run alone, because a
  // controller that resyncs on purpose announces the new number for a while.
  assign run_bad   = hunt_error[1];
  assign run_good  = hunt_start[1] || idle_good;
  assign frame_bad = header_crc_failed || (end_pending && !end_good);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bad_run     <= '0;
      bad_frames  <= '0;
      link_failed <= 1'b0;
    end else begin
      if (run_good)
        bad_run <= '0;
      else if (run_bad) begin
        if (bad_run != 6'(LOSS_RUN))
          bad_run <= bad_run + 1'b1;
        else
          link_failed <= 1'b1;
      end

      if (end_pending && end_good)
        bad_frames <= '0;
      else if (frame_bad) begin
        if (bad_frames != 3'(LOSS_FRAMES - 1))
          bad_frames <= bad_frames + 1'b1;
        else
          link_failed <= 1'b1;
      end
    end

  // events
  always_ff @(posedge clk or posedge rst)
    if (rst)
      events <= '0;
    else begin
      events <= '0;
      events[EVENT_HEADER_ERROR] <= header_error;
      events[EVENT_CRC_ERROR]    <= end_pending && granted && !end_good;
      events[EVENT_OVERRUN]      <= overrun;
      events[EVENT_WORD_ERROR]   <= hunt_error[1] || idle_bad;
    end

endmodule
