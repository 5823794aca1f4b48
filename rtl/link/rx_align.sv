// Training of the receive pairs: eye search, bit alignment and word deskew.
// All pairs step their input delay together across the 128 taps while the
// controller sends the training pattern. At each tap a pair is judged by where
// the one "11" of the 64-bit pattern falls, and we keep the longest run of taps
// that agree, then move each pair to the middle of its run. The same "11"
// then picks the bit offset of each pair, and the marker nibble gives the
// whole-word delay that lines the pairs up. A final check of the assembled
// words declares the link aligned, and any failure starts over from tap zero.
module rx_align #(
  parameter int PAIRS         = 12,
  parameter int TAPS          = 128,
  parameter int SETTLE_CYCLES = 16,
  parameter int MIN_EYE_TAPS  = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [PAIRS-1:0][3:0] nibble,
  output logic                  delay_load_n,
  output logic [PAIRS-1:0]      delay_move,
  output logic                  delay_direction,
  output logic [4*PAIRS-1:0]    word,
  output logic                  aligned
);

  localparam int TAP_BITS     = $clog2(TAPS);
  localparam int PERIOD       = 16;
  localparam int OBSERVE      = 4 * PERIOD;
  localparam int MAX_SKEW     = 7;
  localparam logic [3:0] MARK = 4'b1100;

  typedef enum logic [4:0] {
    LOAD, SETTLE, OBSERVE_TAP, JUDGE, RECORD, BEST, STEP,
    CENTER_LOAD, CENTER_STEP, BIT_SETTLE, BIT_OBSERVE, BIT_JUDGE, BIT_CHECK,
    MARK_SETTLE, MARK_OBSERVE, MARK_JUDGE, MARK_CHECK, SKEW, VERIFY_SETTLE,
    VERIFY, VERIFY_CHECK, LOCKED
  } state_t;

  state_t state;

  logic [3:0]          phase;
  logic [6:0]          timer;
  logic [TAP_BITS-1:0] tap;
  logic                tap_last;
  logic [1:0]          move_step;
  logic                marker_mode;

  // pattern phase
  always_ff @(posedge clk or posedge rst)
    if (rst)
      phase <= '0;
    else
      phase <= phase + 1'b1;

  // The last-tap test is registered. The tap moves at most once in four
  // cycles, and the test is read at least three cycles after a move.
  always_ff @(posedge clk)
    tap_last <= tap == TAP_BITS'(TAPS - 1);

  // per-pair capture and observation
  logic [PAIRS-1:0][3:0]          previous;
  logic [PAIRS-1:0][1:0]          bit_offset;
  logic [PAIRS-1:0][3:0]          aligned_nibble;
  logic [PAIRS-1:0]               hit;
  logic [PAIRS-1:0][1:0]          hit_position;
  logic [PAIRS-1:0][2:0]          hit_count;
  logic [PAIRS-1:0][5:0]          signature;
  logic [PAIRS-1:0]               mismatch;
  logic [PAIRS-1:0]               good, good_judged;
  logic                           all_good;
  logic                           observe_clear, observe_run;
  logic [PAIRS-1:0][TAP_BITS-1:0] run_start, best_start, center;
  logic [PAIRS-1:0][TAP_BITS:0]   run_length, best_length;
  logic [PAIRS-1:0][5:0]          run_signature;
  logic [PAIRS-1:0]               same_run;
  logic                           eyes_open;

  always_ff @(posedge clk)
    previous <= nibble;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [3:0] last;
      logic [4:0] window;
      logic [7:0] history;
      last    = previous[p];
      window  = {last[0], nibble[p]};
      history = {last, nibble[p]};
      aligned_nibble[p] = history[7 - bit_offset[p] -: 4];
      hit[p] = 1'b0;
      hit_position[p] = '0;
      if (marker_mode)
        hit[p] = (aligned_nibble[p] == MARK);
      else
        for (int j = 3; j >= 0; j--)
          if (window[4-j] && window[3-j]) begin
            hit[p] = 1'b1;
            hit_position[p] = 2'(j);
          end
      good[p] = (hit_count[p] == 3'(OBSERVE / PERIOD)) && !mismatch[p];
    end
  end

  // Hits are registered before they are counted, so a window's counts are
  // complete one cycle after it closes and its verdict one cycle later. The
  // judging states wait two cycles for that.
  logic [PAIRS-1:0]      hit_seen;
  logic [PAIRS-1:0][1:0] position_seen;
  logic [3:0]            phase_seen;
  logic                  run_seen, clear_seen;

  always_ff @(posedge clk) begin
    hit_seen      <= hit;
    position_seen <= hit_position;
    phase_seen    <= phase;
    run_seen      <= observe_run;
    clear_seen    <= observe_clear;
    good_judged   <= good;
    all_good      <= &good;
    for (int p = 0; p < PAIRS; p++)
      same_run[p] <= run_length[p] != '0 && signature[p] == run_signature[p];
  end

  // A tap is good when the "11" lands at the same bit and phase in every period
  // of the window, so both jitter and a slipped bit end a run.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (clear_seen) begin
        hit_count[p] <= '0;
        mismatch[p]  <= 1'b0;
      end else if (run_seen && hit_seen[p]) begin
        if (hit_count[p] != 3'd7)
          hit_count[p] <= hit_count[p] + 1'b1;
        if (hit_count[p] == '0)
          signature[p] <= {phase_seen, position_seen[p]};
        else if (signature[p] != {phase_seen, position_seen[p]})
          mismatch[p] <= 1'b1;
      end
    end
  end

  // longest run of agreeing taps
  // The eye test and the centres are registered a cycle after the runs, and
  // read only once the load timer of the centring step has run down.
  always_ff @(posedge clk) begin
    eyes_open <= 1'b1;
    for (int p = 0; p < PAIRS; p++) begin
      center[p] <= best_start[p] + TAP_BITS'(best_length[p] >> 1);
      if (best_length[p] < (TAP_BITS+1)'(MIN_EYE_TAPS))
        eyes_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (state == LOAD) begin
        run_length[p]  <= '0;
        best_length[p] <= '0;
        best_start[p]  <= '0;
      end else if (state == RECORD) begin
        if (!good_judged[p]) begin
          run_length[p] <= '0;
        end else if (same_run[p]) begin
          run_length[p] <= run_length[p] + 1'b1;
        end else begin
          run_start[p]     <= tap;
          run_length[p]    <= 1;
          run_signature[p] <= signature[p];
        end
      end else if (state == BEST && run_length[p] > best_length[p]) begin
        best_length[p] <= run_length[p];
        best_start[p]  <= run_start[p];
      end
    end
  end

  // bit offset and word delay per pair
  logic [PAIRS-1:0][3:0]        marker_phase;
  logic [PAIRS-1:0][4:0]        marker_offset, skew_queue;
  logic [PAIRS-1:0][2:0]        word_delay;
  logic [$clog2(PAIRS+1)-1:0]   skew_index;
  logic signed [4:0]            skew_max, skew_min;
  logic                         in_skew, skew_first, skew_done;

  function automatic logic signed [4:0] offset_to_first(input logic [3:0] phase_p, input logic [3:0] phase_0);
    logic [3:0] difference;
    difference = phase_p - phase_0;
    return {difference[3], difference};
  endfunction

  // The sequencer keeps in_skew equal to state == SKEW, so that the skew
  // steps below decode no state bits.
  always_ff @(posedge clk) begin
    if (state == BIT_CHECK)
      for (int p = 0; p < PAIRS; p++)
        bit_offset[p] <= 2'(signature[p]) - 2'd1;
    else if (state == LOAD)
      bit_offset <= '0;

    if (state == MARK_CHECK)
      for (int p = 0; p < PAIRS; p++)
        marker_phase[p] <= 4'(signature[p] >> 2);

    // Offsets relative to pair 0 are taken modulo 16 into -8 to 7, so a skew of
    // up to seven words either way is resolved without ambiguity. They pass
    // the comparators one a cycle through a shift register.
    if (in_skew && skew_first && !skew_done)
      for (int p = 0; p < PAIRS; p++)
        marker_offset[p] <= offset_to_first(marker_phase[p], marker_phase[0]);

    if (!in_skew) begin
      skew_index <= '0;
      skew_first <= 1'b1;
      skew_max   <= '0;
      skew_min   <= '0;
      skew_done  <= 1'b0;
    end else if (!skew_done) begin
      skew_index <= skew_index + 1'b1;
      skew_first <= 1'b0;
      if (skew_first) begin
        skew_queue <= '0;
        for (int p = 0; p < PAIRS; p++)
          skew_queue[p] <= offset_to_first(marker_phase[p], marker_phase[0]);
      end else begin
        skew_queue <= skew_queue >> 5;
        if (signed'(skew_queue[0]) > skew_max)
          skew_max <= skew_queue[0];
        if (signed'(skew_queue[0]) < skew_min)
          skew_min <= skew_queue[0];
        if (skew_index == ($clog2(PAIRS+1))'(PAIRS))
          skew_done <= 1'b1;
      end
    end

    if (in_skew && skew_done)
      for (int p = 0; p < PAIRS; p++)
        word_delay[p] <= 3'(skew_max - signed'(marker_offset[p]));
  end

  // deskew and word assembly
  logic [PAIRS-1:0][6:0][3:0] delay_line;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [6:0][3:0] line;
      logic [7:0][3:0] delay_taps;
      line       = delay_line[p];
      delay_taps = {line, aligned_nibble[p]};
      delay_line[p] <= {line[5:0], aligned_nibble[p]};
      word[4*p +: 4] <= delay_taps[word_delay[p]];
    end
  end

  // assembled word check
  // The word compares are registered and counted a cycle later, against the
  // phase of the cycle before, and the check waits one more cycle for them.
  logic [4:0] marker_count;
  logic       verify_error;
  logic [3:0] marker_seen_phase;
  logic       verify_seen, word_marker, word_fill;

  always_ff @(posedge clk) begin
    verify_seen <= state == VERIFY;
    word_marker <= word == mildew_pkg::TRAIN_MARKER;
    word_fill   <= word == mildew_pkg::TRAIN_FILL;

    if (state == VERIFY_SETTLE) begin
      marker_count <= '0;
      verify_error <= 1'b0;
    end else if (verify_seen) begin
      if (word_marker) begin
        marker_count <= marker_count + 1'b1;
        if (marker_count != 0 && marker_seen_phase != phase_seen)
          verify_error <= 1'b1;
        marker_seen_phase <= phase_seen;
      end else if (!word_fill) begin
        verify_error <= 1'b1;
      end
    end
  end

  // sequencer
  logic move_pulse;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= LOAD;
      timer         <= 7'd3;
      tap           <= '0;
      move_step     <= '0;
      aligned       <= 1'b0;
      in_skew       <= 1'b0;
    end else begin
      if (timer != 0)
        timer <= timer - 1'b1;

      case (state)
        LOAD: begin
          tap <= '0;
          if (timer == 0) begin
            state <= SETTLE;
            timer <= 7'(SETTLE_CYCLES - 1);
          end
        end

        SETTLE:
          if (timer == 0) begin
            state <= OBSERVE_TAP;
            timer <= 7'(OBSERVE - 1);
          end

        OBSERVE_TAP:
          if (timer == 0) begin
            state <= JUDGE;
            timer <= 7'd1;
          end

        JUDGE:
          if (timer == 0)
            state <= RECORD;

        RECORD:
          state <= BEST;

        BEST:
          if (tap_last) begin
            state <= CENTER_LOAD;
            timer <= 7'd3;
          end else begin
            state <= STEP;
            move_step <= '0;
          end

        STEP: begin
          move_step <= move_step + 1'b1;
          if (move_step == 2'd3) begin
            tap   <= tap + 1'b1;
            state <= SETTLE;
            timer <= 7'(SETTLE_CYCLES - 1);
          end
        end

        CENTER_LOAD:
          if (timer == 0 && !eyes_open) begin
            state <= LOAD;
            timer <= 7'd3;
          end else if (timer == 0) begin
            state      <= CENTER_STEP;
            tap        <= '0;
            move_step  <= '0;
          end

        CENTER_STEP: begin
          move_step <= move_step + 1'b1;
          if (move_step == 2'd3) begin
            tap <= tap + 1'b1;
            if (tap_last) begin
              state <= BIT_SETTLE;
              timer <= 7'(SETTLE_CYCLES - 1);
            end
          end
        end

        BIT_SETTLE:
          if (timer == 0) begin
            state <= BIT_OBSERVE;
            timer <= 7'(OBSERVE - 1);
          end

        BIT_OBSERVE:
          if (timer == 0) begin
            state <= BIT_JUDGE;
            timer <= 7'd1;
          end

        BIT_JUDGE:
          if (timer == 0)
            state <= BIT_CHECK;

        BIT_CHECK:
          begin
            if (all_good) begin
              state <= MARK_SETTLE;
              timer <= 7'(SETTLE_CYCLES - 1);
            end else begin
              state <= LOAD;
              timer <= 7'd3;
            end
          end

        MARK_SETTLE:
          if (timer == 0) begin
            state <= MARK_OBSERVE;
            timer <= 7'(OBSERVE - 1);
          end

        MARK_OBSERVE:
          if (timer == 0) begin
            state <= MARK_JUDGE;
            timer <= 7'd1;
          end

        MARK_JUDGE:
          if (timer == 0)
            state <= MARK_CHECK;

        MARK_CHECK:
          begin
            if (all_good) begin
              state   <= SKEW;
              in_skew <= 1'b1;
            end else begin
              state <= LOAD;
              timer <= 7'd3;
            end
          end

        SKEW:
          if (skew_done) begin
            in_skew <= 1'b0;
            if (skew_max - skew_min > 5'(MAX_SKEW)) begin
              state <= LOAD;
              timer <= 7'd3;
            end else begin
              state <= VERIFY_SETTLE;
              timer <= 7'(SETTLE_CYCLES - 1);
            end
          end

        VERIFY_SETTLE:
          if (timer == 0) begin
            state <= VERIFY;
            timer <= 7'(2 * PERIOD - 1);
          end

        VERIFY:
          if (timer == 0) begin
            state <= VERIFY_CHECK;
            timer <= 7'd1;
          end

        VERIFY_CHECK:
          if (timer == 0) begin
            if (!verify_error && marker_count == 5'd2) begin
              state   <= LOCKED;
              aligned <= 1'b1;
            end else begin
              state <= LOAD;
              timer <= 7'd3;
            end
          end

        LOCKED: ;

        default: state <= LOAD;
      endcase
    end
  end

  // delay controls
  assign move_pulse      = (state == STEP || state == CENTER_STEP) && move_step[1] == 1'b0 && move_step[0];
  assign delay_load_n    = !(state == LOAD || state == CENTER_LOAD);
  assign delay_direction = 1'b0;

  always_comb
    for (int p = 0; p < PAIRS; p++)
      delay_move[p] = move_pulse && (state == STEP || tap < center[p]);

  assign observe_clear = state == SETTLE || state == BIT_SETTLE || state == MARK_SETTLE;
  assign observe_run   = state == OBSERVE_TAP || state == BIT_OBSERVE || state == MARK_OBSERVE;
  assign marker_mode   = state == MARK_SETTLE || state == MARK_OBSERVE || state == MARK_JUDGE;

endmodule
