// Self-check of the primitive models: PLL frequencies and lock, divider slip, gearing loop-back
`timescale 1ns / 1fs
module primitives_tb;

  import tb_clock_control::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // 25 MHz reference
  logic osc = 1'b0;
  always #20 osc = ~osc;

  // 90 MHz, 125 MHz with a shifted second output, 300 MHz
  logic core_clk, sdram_clk, sdram_shifted, eclk_tx, core_lock, sdram_lock, tx_lock;
  logic unused0, unused1, unused2, unused3, unused4, unused5, unused6, unused7, unused8;

  EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(7), .CLKOP_CPHASE(3)) core_pll (
    .CLKI(osc), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(unused0), .CLKOS2(unused1), .CLKOS3(unused2), .LOCK(core_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOS_ENABLE("ENABLED"),
            .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(4)) sdram_pll (
    .CLKI(osc), .CLKFB(sdram_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sdram_clk), .CLKOS(sdram_shifted), .CLKOS2(unused3), .CLKOS3(unused4), .LOCK(sdram_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1)) tx_pll (
    .CLKI(osc), .CLKFB(eclk_tx), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_tx), .CLKOS(unused5), .CLKOS2(unused6), .CLKOS3(unused7), .LOCK(tx_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  logic eclk, sclk, serial, delayed, align = 1'b0, divider_align = 1'b0;
  realtime rise_a, rise_b;
  real period;

  task automatic period_of(input int which, output real result);
    realtime first;
    case (which)
      0: begin @(posedge core_clk); first = $realtime; @(posedge core_clk); end
      1: begin @(posedge sdram_clk); first = $realtime; @(posedge sdram_clk); end
      2: begin @(posedge eclk_tx); first = $realtime; @(posedge eclk_tx); end
      default: begin @(posedge sclk); first = $realtime; @(posedge sclk); end
    endcase
    result = $realtime - first;
  endtask

  logic forwarded;
  ODDRX1F clock_forward (.SCLK(sdram_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(forwarded));

  // Gearing loop-back: tx edge clock, divided clock, ODDRX2F, DELAYF, IDDRX2F
  logic load_n = 1'b1, move = 1'b0, direction = 1'b0, limit;
  logic [3:0] out_word = '0;
  logic q3, q2, q1, q0;
  logic stop = 1'b0;

  ECLKSYNCB edge_gate (.ECLKI(eclk_tx), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(~tx_lock), .ALIGNWD(divider_align), .CDIVX(sclk));
  ODDRX2F serializer (.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D3(out_word[3]), .D2(out_word[2]),
                      .D1(out_word[1]), .D0(out_word[0]), .Q(serial));
  DELAYF #(.DEL_VALUE(20)) input_delay (.A(serial), .LOADN(load_n), .MOVE(move), .DIRECTION(direction),
                                        .Z(delayed), .CFLAG(limit));
  IDDRX2F deserializer (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(align),
                        .Q3(q3), .Q2(q2), .Q1(q1), .Q0(q0));

  // A counter pattern, one nibble per divided cycle. Both histories hold the newest bit at bit 0.
  logic [255:0] sent_history = '0;
  logic [47:0] received_history = '0;
  int cycle = 0;

  always @(posedge sclk) begin
    sent_history <= {sent_history[251:0], out_word[0], out_word[1], out_word[2], out_word[3]};
    received_history <= {received_history[43:0], q0, q1, q2, q3};
    out_word <= 4'(cycle);
    cycle <= cycle + 1;
  end

  task automatic matches_counter(output bit ok, output int lag_bits);
    ok = 0;
    lag_bits = -1;
    for (int lag = 0; lag < 200; lag++)
      if (!ok && sent_history[lag +: 48] == received_history) begin
        ok = 1;
        lag_bits = lag;
      end
  endtask

  initial begin
    bit ok;
    int lag, lag_after;
    wait (core_lock && sdram_lock && tx_lock);
    check(1, "locked");
    period_of(0, period);
    check(period > 11.10 && period < 11.12, $sformatf("core period %f ns, want 11.111", period));
    period_of(1, period);
    check(period > 7.99 && period < 8.01, $sformatf("sdram period %f ns, want 8.0", period));
    period_of(2, period);
    check(period > 3.33 && period < 3.34, $sformatf("tx edge period %f ns, want 3.333", period));
    period_of(3, period);
    check(period > 6.66 && period < 6.67, $sformatf("divided period %f ns, want 6.667", period));

    // a clock forwarded through ODDRX1F follows its clock
    repeat (3) @(posedge sdram_clk);
    #0.5;
    check(forwarded === 1'b1, "ODDRX1F high half a nanosecond after the rising edge");
    @(negedge sdram_clk);
    #0.5;
    check(forwarded === 1'b0, "ODDRX1F low half a nanosecond after the falling edge");

    // shifted output: (3 + 4/8) - 2 = 1.5 VCO periods of 1.6 ns after CLKOP
    @(posedge sdram_clk);
    rise_a = $realtime;
    @(posedge sdram_shifted);
    rise_b = $realtime;
    check(rise_b - rise_a > 2.39 && rise_b - rise_a < 2.41,
          $sformatf("sdram CLKOS lags CLKOP by %f ns, want 2.4", rise_b - rise_a));

    // loop-back at 20 taps, then slip the word by one bit
    repeat (40) @(posedge sclk);
    matches_counter(ok, lag);
    check(ok, "gearing loop-back carries the counter pattern");
    @(negedge sclk) align = 1'b1;
    @(negedge sclk) align = 1'b0;
    repeat (20) @(posedge sclk);
    matches_counter(ok, lag_after);
    check(ok && lag_after == lag + 1, $sformatf("ALIGNWD slips one bit (lag %0d then %0d)", lag, lag_after));

    // delay steps: 40 more taps move the data by one bit time of 1.667 ns at most
    direction = 1'b0;
    repeat (107) begin
      #2 move = 1'b1;
      #2 move = 1'b0;
    end
    check(limit === 1'b1, "CFLAG at the last tap");

    // 127 taps are more than a bit time, and every edge must still come through
    repeat (30) @(posedge sclk);
    matches_counter(ok, lag);
    check(ok, "loop-back through 127 taps (3.2 ns) keeps every bit");
    load_n = 1'b0;
    #5 load_n = 1'b1;
    check(limit === 1'b0, "LOADN reloads DEL_VALUE");

    // divider slip moves the divided clock by one edge-clock period
    @(posedge sclk) rise_a = $realtime;
    divider_align = 1'b1;
    #1 divider_align = 1'b0;
    @(posedge sclk);
    @(posedge sclk) rise_b = $realtime;
    check(rise_b - rise_a > 16.66 && rise_b - rise_a < 16.67,
          $sformatf("CLKDIVF ALIGNWD slips by one edge period (%f ns for two cycles)", rise_b - rise_a));

    // STOP holds the edge clock low
    @(posedge eclk_tx) stop = 1'b1;
    repeat (4) @(posedge eclk_tx);
    check(eclk === 1'b0, "ECLKSYNCB STOP holds the edge clock");
    stop = 1'b0;

    // a held PLL stops its outputs but stays locked
    hold_sdram = 1'b1;
    #100;
    rise_a = $realtime;
    fork
      begin @(posedge sdram_clk); rise_b = $realtime; end
      #200;
    join_any
    disable fork;
    check(rise_b < rise_a && sdram_lock, "held PLL stops its clock and keeps LOCK");
    hold_sdram = 1'b0;

    $display("primitives: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL primitive test timed out");
    $display("primitives: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
