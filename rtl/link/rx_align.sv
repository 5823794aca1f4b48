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
  logic [PAIRS-1:0][3:0] phase_copy;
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
  // of the window, so both jitter and a slipped bit end a run. The signature
  // compare is kept as a net of its own, or the mapper chains it with the
  // counter test into six LUTs.
  // Each pair also takes its own copy of the registered phase, because one
  // register reaching all twelve routed at 4 ns.
  (* keep *) logic [PAIRS-1:0] differs;

  for (genvar p = 0; p < PAIRS; p++) begin : pair_compare
    (* keep *)
    always_ff @(posedge clk)
      phase_copy[p] <= phase;

    assign differs[p] = signature[p] != {phase_copy[p], position_seen[p]};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (clear_seen)
        hit_count[p] <= '0;
      else if (run_seen && hit_seen[p] && hit_count[p] != 3'd7)
        hit_count[p] <= hit_count[p] + 1'b1;

      if (run_seen && hit_seen[p] && hit_count[p] == '0)
        signature[p] <= {phase_copy[p], position_seen[p]};

      mismatch[p] <= !clear_seen && (mismatch[p] || (run_seen && hit_seen[p] && hit_count[p] != '0 && differs[p]));
    end
  end

  // longest run of agreeing taps
  // The centres are registered a cycle after the runs, and the eye test in
  // two steps, a flag per pair and then all pairs. Both are read only once
  // the load timer of the centring step has run down.
  logic [PAIRS-1:0] eye_narrow;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      center[p]     <= best_start[p] + TAP_BITS'(best_length[p] >> 1);
      eye_narrow[p] <= best_length[p] < (TAP_BITS+1)'(MIN_EYE_TAPS);
    end
    eyes_open <= eye_narrow == '0;
  end

  // Each pair takes the steps from flops of its own, a cycle after the
  // state, since a state bit drove some 300 loads and one copy for all pairs
  // still routed at 5 ns. Each step then acts one cycle later than its
  // state, which the judging and centring waits cover. The best run is taken
  // one cycle later still, from a registered compare of the new run with the
  // best.
  logic             best_due, offsets_take;
  logic [PAIRS-1:0] runs_clear, runs_record, runs_best, run_longer;

  always_ff @(posedge clk) begin
    best_due     <= state == BEST;
    offsets_take <= state == BIT_CHECK;
    for (int p = 0; p < PAIRS; p++)
      run_longer[p] <= run_length[p] > best_length[p];
  end

  for (genvar p = 0; p < PAIRS; p++) begin : pair_steps
    (* keep *)
    always_ff @(posedge clk) begin
      runs_clear[p]  <= state == LOAD;
      runs_record[p] <= state == RECORD;
      runs_best[p]   <= best_due;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (runs_clear[p]) begin
        run_length[p]  <= '0;
        best_length[p] <= '0;
        best_start[p]  <= '0;
      end else if (runs_record[p]) begin
        if (!good_judged[p]) begin
          run_length[p] <= '0;
        end else if (same_run[p]) begin
          run_length[p] <= run_length[p] + 1'b1;
        end else begin
          run_start[p]     <= tap;
          run_length[p]    <= 1;
          run_signature[p] <= signature[p];
        end
      end else if (runs_best[p] && run_longer[p]) begin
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
  logic                         in_skew, skew_first, skew_armed, skew_done, skew_judged, skew_wide;
  logic [PAIRS-1:0][4:0]        offset_ahead;

  function automatic logic signed [4:0] offset_to_first(input logic [3:0] phase_p, input logic [3:0] phase_0);
    logic [3:0] difference;
    difference = phase_p - phase_0;
    return {difference[3], difference};
  endfunction

  // The sequencer keeps in_skew equal to state == SKEW, so that the skew
  // steps below decode no state bits.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++)
      if (offsets_take)
        bit_offset[p] <= 2'(signature[p]) - 2'd1;
      else if (runs_clear[p])
        bit_offset[p] <= '0;

    if (state == MARK_CHECK)
      for (int p = 0; p < PAIRS; p++)
        marker_phase[p] <= 4'(signature[p] >> 2);

    // Offsets relative to pair 0 are taken modulo 16 into -8 to 7, so a skew of
    // up to seven words either way is resolved without ambiguity. They are
    // registered first, which the skew step waits a cycle for, and pass the
    // comparators one a cycle through a shift register.
    for (int p = 0; p < PAIRS; p++)
      offset_ahead[p] <= offset_to_first(marker_phase[p], marker_phase[0]);

    if (in_skew && skew_armed && skew_first && !skew_done)
      marker_offset <= offset_ahead;

    if (!in_skew) begin
      skew_index <= '0;
      skew_first <= 1'b1;
      skew_armed <= 1'b0;
      skew_max   <= '0;
      skew_min   <= '0;
      skew_done  <= 1'b0;
    end else if (!skew_armed) begin
      skew_armed <= 1'b1;
    end else if (!skew_done) begin
      skew_index <= skew_index + 1'b1;
      skew_first <= 1'b0;
      if (skew_first) begin
        skew_queue <= offset_ahead;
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

    // The spread is registered, and the sequencer reads it a cycle after
    // the last offset has been taken.
    skew_judged <= in_skew && skew_done;
    skew_wide   <= skew_max - skew_min > 5'(MAX_SKEW);
  end

  // deskew and word assembly
  // The bit shifter and the word delay select are split by a register, so
  // every pair's word is one cycle later than its training hits.
  logic [PAIRS-1:0][3:0]      shifted;
  logic [PAIRS-1:0][6:0][3:0] delay_line;

  always_ff @(posedge clk) begin
    shifted <= aligned_nibble;
    for (int p = 0; p < PAIRS; p++) begin
      logic [6:0][3:0] line;
      logic [7:0][3:0] delay_taps;
      line       = delay_line[p];
      delay_taps = {line, shifted[p]};
      delay_line[p] <= {line[5:0], shifted[p]};
      word[4*p +: 4] <= delay_taps[word_delay[p]];
    end
  end

  // assembled word check
  // The word compares are registered and counted a cycle later, against the
  // phase of the cycle before, and the check waits one more cycle for them.
  logic [4:0] marker_count;
  logic       verify_error, verify_clear, marker_found, marker_moved;
  logic [3:0] marker_seen_phase;
  logic       verify_seen, word_marker, word_fill;

  (* keep *) logic phase_moved;

  assign phase_moved = marker_seen_phase != phase_seen;
  assign marker_moved = marker_found && phase_moved;

  always_ff @(posedge clk) begin
    verify_seen  <= state == VERIFY;
    verify_clear <= state == VERIFY_SETTLE;
    word_marker  <= word == mildew_pkg::TRAIN_MARKER;
    word_fill    <= word == mildew_pkg::TRAIN_FILL;

    if (verify_clear) begin
      marker_count <= '0;
      marker_found <= 1'b0;
    end else if (verify_seen && word_marker) begin
      marker_count      <= marker_count + 1'b1;
      marker_found      <= 1'b1;
      marker_seen_phase <= phase_seen;
    end

    verify_error <= !verify_clear && (verify_error || (verify_seen && (word_marker ? marker_moved : !word_fill)));
  end

  // sequencer
  // The wait of a state is loaded into the timer in the state's first cycle
  // (entered), from the state alone, and counts down from there. The state
  // leaves when the timer is spent, which is a flop (timer_zero) gated with
  // entered, so every exit is a flop test and the timer's load does not hang
  // off the exit decisions. A state held for n cycles loads n - 2.
  logic move_pulse, entered, timer_zero, expired, marker_pair;

  assign expired = timer_zero && !entered;

  always_ff @(posedge clk) begin
    marker_pair <= marker_count == 5'd2;
    if (entered)
      timer <= state == LOAD ? 7'd2 : state == CENTER_LOAD ? 7'd3 :
               (state == SETTLE || state == BIT_SETTLE || state == MARK_SETTLE || state == VERIFY_SETTLE) ?
                 7'(SETTLE_CYCLES - 2) :
               (state == OBSERVE_TAP || state == BIT_OBSERVE || state == MARK_OBSERVE) ? 7'(OBSERVE - 2) :
               (state == VERIFY) ? 7'(2 * PERIOD - 2) :
               (state == VERIFY_CHECK) ? 7'd1 : 7'd0;
    else if (timer != 0)
      timer <= timer - 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      timer_zero <= 1'b0;
    else if (entered)
      timer_zero <= state == JUDGE || state == BIT_JUDGE || state == MARK_JUDGE;
    else
      timer_zero <= timer[6:1] == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= LOAD;
      entered       <= 1'b1;
      tap           <= '0;
      move_step     <= '0;
      aligned       <= 1'b0;
      in_skew       <= 1'b0;
    end else begin
      entered       <= 1'b0;

      case (state)
        LOAD: begin
          tap <= '0;
          if (expired) begin
            state   <= SETTLE;
            entered <= 1'b1;
          end
        end

        SETTLE:
          if (expired) begin
            state   <= OBSERVE_TAP;
            entered <= 1'b1;
          end

        OBSERVE_TAP:
          if (expired) begin
            state   <= JUDGE;
            entered <= 1'b1;
          end

        JUDGE:
          if (expired) begin
            state   <= RECORD;
            entered <= 1'b1;
          end

        RECORD: begin
          state   <= BEST;
          entered <= 1'b1;
        end

        BEST: begin
          entered <= 1'b1;
          if (tap_last) begin
            state <= CENTER_LOAD;
          end else begin
            state     <= STEP;
            move_step <= '0;
          end
        end

        STEP: begin
          move_step <= move_step + 1'b1;
          if (move_step == 2'd3) begin
            tap     <= tap + 1'b1;
            state   <= SETTLE;
            entered <= 1'b1;
          end
        end

        CENTER_LOAD:
          if (expired) begin
            entered <= 1'b1;
            if (!eyes_open) begin
              state <= LOAD;
            end else begin
              state     <= CENTER_STEP;
              tap       <= '0;
              move_step <= '0;
            end
          end

        CENTER_STEP: begin
          move_step <= move_step + 1'b1;
          if (move_step == 2'd3) begin
            tap <= tap + 1'b1;
            if (tap_last) begin
              state   <= BIT_SETTLE;
              entered <= 1'b1;
            end
          end
        end

        BIT_SETTLE:
          if (expired) begin
            state   <= BIT_OBSERVE;
            entered <= 1'b1;
          end

        BIT_OBSERVE:
          if (expired) begin
            state   <= BIT_JUDGE;
            entered <= 1'b1;
          end

        BIT_JUDGE:
          if (expired) begin
            state   <= BIT_CHECK;
            entered <= 1'b1;
          end

        BIT_CHECK: begin
          entered <= 1'b1;
          state   <= state_t'(all_good ? MARK_SETTLE : LOAD);
        end

        MARK_SETTLE:
          if (expired) begin
            state   <= MARK_OBSERVE;
            entered <= 1'b1;
          end

        MARK_OBSERVE:
          if (expired) begin
            state   <= MARK_JUDGE;
            entered <= 1'b1;
          end

        MARK_JUDGE:
          if (expired) begin
            state   <= MARK_CHECK;
            entered <= 1'b1;
          end

        MARK_CHECK: begin
          entered <= 1'b1;
          if (all_good) begin
            state   <= SKEW;
            in_skew <= 1'b1;
          end else begin
            state <= LOAD;
          end
        end

        SKEW:
          if (skew_judged) begin
            in_skew <= 1'b0;
            entered <= 1'b1;
            state   <= state_t'(skew_wide ? LOAD : VERIFY_SETTLE);
          end

        VERIFY_SETTLE:
          if (expired) begin
            state   <= VERIFY;
            entered <= 1'b1;
          end

        VERIFY:
          if (expired) begin
            state   <= VERIFY_CHECK;
            entered <= 1'b1;
          end

        VERIFY_CHECK:
          if (expired) begin
            entered <= 1'b1;
            if (!verify_error && marker_pair) begin
              state   <= LOCKED;
              aligned <= 1'b1;
            end else begin
              state <= LOAD;
            end
          end

        LOCKED: ;

        default: begin
          state   <= LOAD;
          entered <= 1'b1;
        end
      endcase
    end
  end

  // delay controls
  // The delay cells take their controls from flops, a cycle after the
  // state, so that a move is one clean pulse. The settle time covers it.
  // The centring compare is registered too. The tap moves at the end of a
  // step, and the pulse of the next step comes two cycles later.
  logic [PAIRS-1:0] below_center;

  assign move_pulse      = (state == STEP || state == CENTER_STEP) && move_step[1] == 1'b0 && move_step[0];
  assign delay_direction = 1'b0;

  always_ff @(posedge clk)
    for (int p = 0; p < PAIRS; p++)
      below_center[p] <= tap < center[p];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay_load_n <= 1'b0;
      delay_move   <= '0;
    end else begin
      delay_load_n <= !(state == LOAD || state == CENTER_LOAD);
      for (int p = 0; p < PAIRS; p++)
        delay_move[p] <= move_pulse && (state == STEP || below_center[p]);
    end

  assign observe_clear = state == SETTLE || state == BIT_SETTLE || state == MARK_SETTLE;
  assign observe_run   = state == OBSERVE_TAP || state == BIT_OBSERVE || state == MARK_OBSERVE;
  assign marker_mode   = state == MARK_SETTLE || state == MARK_OBSERVE || state == MARK_JUDGE;

endmodule
