// Result framer: results in order on the return link, the store handshake across short core resets,
// results sent as link once the epoch has stepped, however often, and one report per give-back
`timescale 1ns / 1ps

module result_framer_tb;

  import mildew_pkg::*;

  parameter real CORE_NS = 11.111;
  parameter real TX_NS = 6.667;

  logic         core_clk = 1'b0, tx_clk = 1'b0;
  logic         core_rst = 1'b1, tx_rst = 1'b1;
  logic         res_valid = 1'b0;
  logic [383:0] res_data = '0;
  logic         res_stale = 1'b0;
  logic [7:0]   epoch = '0;
  wire          res_ready;
  wire          core_result_sent, core_result_resent, core_sent_decided, core_sent_link;
  wire  [7:0]   tx_byte;

  result_framer dut (
    .core_clk(core_clk), .core_rst(core_rst), .res_valid(res_valid), .res_ready(res_ready),
    .res_data(res_data), .res_stale(res_stale), .core_epoch(epoch), .core_ready(1'b1), .core_sdram_ready(1'b1), .core_force_hold_off(1'b0),
    .core_result_sent(core_result_sent), .core_result_resent(core_result_resent),
    .core_sent_decided(core_sent_decided), .core_sent_link(core_sent_link),
    .rx_aligned(1'b1), .rx_hold_off(1'b0), .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_byte(tx_byte));

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(TX_NS / 2.0) tx_clk = ~tx_clk;

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    crc ^= {data, 8'h00};
    for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  // CRC of bytes first to last of the frame being decoded
  logic [7:0] frame [$];

  function automatic logic [15:0] frame_crc(input int first, input int last);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = first; n <= last; n++) crc = crc16_step(crc, frame[n]);
    return crc;
  endfunction

  // Results handed over, numbered from 1
  int unsigned handed = 0;
  bit          feeding = 1'b0;
  real         core_rst_rose = -1.0e9;
  int unsigned first_after_reset = 1;

  function automatic logic [367:0] result_of(input int unsigned number);
    logic [367:0] value;
    value = '0;
    value[367:336] = number;
    for (int n = 0; n < 10; n++) value[335 - 32 * n -: 32] = number * 32'h9E37_79B9 + n;
    return value;
  endfunction

  // the same result as the engine would have sent it as link
  function automatic logic [367:0] link_of(input int unsigned number);
    logic [367:0] value;
    value = result_of(number);
    value[335:328] = {REASON_LINK, VERDICT_UNRESOLVED};
    value[327:320] &= 8'(1 << FLAG_FP_VALID | 1 << FLAG_RESYNC);
    value[47:0] = '0;
    return value;
  endfunction

  // Tag: the epoch at the hand-over, keep on every seventh result, report on two of three. While
  // stale_tags is set, every eleventh result comes with the engine's stale mark.
  bit stale_tags = 1'b0;

  function automatic logic [15:0] tag_of(input int unsigned number, input logic [7:0] at_epoch);
    return {at_epoch, 6'd0, number % 7 == 0, number % 3 != 0};
  endfunction

  // Epoch steps are counted, because after 256 of them the epoch reads as it did. A stale mark
  // from the engine means a step that also reached every older result, so those may go as link.
  logic [7:0] epoch_of [65536];
  bit         epoch_known [65536];
  int         steps_of [65536];
  bit         stale_of [65536];
  int         steps = 0;
  real        step_at [4096];
  int unsigned stale_handed = 0;

  // Each result goes over whole, and some are held back a cycle.
  always @(posedge core_clk) begin
    if (core_rst && res_ready) fail("res_ready high in a core reset");
    if (res_valid && res_ready) begin
      handed++;
      epoch_of[handed % 65536] = res_data[15:8];
      epoch_known[handed % 65536] = 1'b1;
      steps_of[handed % 65536] = steps;
      stale_of[handed % 65536] = res_stale;
      if (res_stale) stale_handed = handed;
    end
    #0.1;
    res_valid = feeding && !core_rst && ($urandom % 5 != 0);
    res_data = {result_of(handed + 1), tag_of(handed + 1, epoch)};
    res_stale = stale_tags && (handed + 1) % 11 == 0;
  end

  always @(posedge core_rst) begin
    core_rst_rose = $realtime;
    first_after_reset = handed + 1;
  end

  // Return-link decoder, one byte a tx cycle
  int unsigned last_result = 0;
  int          results_seen = 0;
  int          status_seen = 0;
  int          results_since_status = 0;
  bit          hunting = 1'b1;
  logic [7:0]  previous_byte = 8'h00;
  real         frame_start = 0.0;

  // Only a frame under way when a core reset rises, a tx reset ends or the epoch moves on may
  // be cut or spoiled. The tx side sees the epoch a core cycle and up to four tx cycles late.
  real tx_rst_fell = -1.0e9;
  real epoch_moved_at = -1.0e9;
  real epoch_margin;
  real epoch_left_at [256];

  initial begin
    epoch_margin = 3.0 * CORE_NS + 7.0 * TX_NS;
    for (int n = 0; n < 256; n++) epoch_left_at[n] = 1.0e12;
  end

  always @(negedge tx_rst) tx_rst_fell = $realtime;

  function automatic bit excused();
    return core_rst_rose > frame_start - 8.0 * TX_NS || tx_rst || tx_rst_fell > frame_start - 60.0 * TX_NS
           || epoch_moved_at > frame_start - 60.0 * TX_NS;
  endfunction

  // results sent as decided and as link, and the reports the core got
  int sent_decided = 0, sent_as_link = 0, decided_reports = 0, link_reports = 0;
  logic [367:0] last_value = '0;

  always @(posedge core_clk) begin
    if (core_sent_decided) decided_reports++;
    if (core_sent_link) link_reports++;
  end

  task automatic judge_result();
    logic [15:0] crc;
    int unsigned number;
    logic [367:0] value;
    crc = {frame[48], frame[49]};
    if (crc != frame_crc(2, 47)) begin
      if (!excused()) fail("result frame CRC");
      hunting = 1'b1;
      return;
    end
    for (int n = 0; n < 46; n++) value[367 - 8 * n -: 8] = frame[2 + n];
    number = value[367:336];
    results_seen++;
    results_since_status++;
    if (results_since_status > 4) fail("more than four result frames without a status frame");
    if (number == last_result && value == last_value && tx_rst_fell > frame_start - 120.0 * TX_NS) begin
      // sent whole just before a tx reset, and again after it with the same content
      return;
    end
    last_value = value;
    if (value == link_of(number) && value != result_of(number)) begin
      checks++;
      if (number % 7 == 0) fail($sformatf("result %0d has keep set and went as link", number));
      else if (epoch_known[number % 65536] && epoch_of[number % 65536] == epoch
               && steps_of[number % 65536] == steps && !stale_of[number % 65536] && number > stale_handed)
        fail($sformatf("result %0d went as link in its own epoch %0d", number, epoch));
      if (number % 3 != 0) sent_as_link++;
      value = result_of(number);
    end else if (value == result_of(number)) begin
      checks++;
      if (number % 7 != 0 && epoch_known[number % 65536] && epoch_of[number % 65536] != epoch
          && epoch_left_at[epoch_of[number % 65536]] < $realtime - epoch_margin)
        fail($sformatf("result %0d of epoch %0d went as decided in epoch %0d", number,
                       epoch_of[number % 65536], epoch));
      if (number % 7 != 0 && epoch_known[number % 65536] && steps > steps_of[number % 65536]
          && step_at[steps_of[number % 65536] + 1] < $realtime - epoch_margin)
        fail($sformatf("result %0d went as decided %0d epoch steps after its hand-over", number,
                       steps - steps_of[number % 65536]));
      if (number % 7 != 0 && stale_of[number % 65536])
        fail($sformatf("result %0d came stale from the engine and went as decided", number));
      if (number % 3 != 0) sent_decided++;
    end
    if (value != result_of(number)) fail($sformatf("result %0d corrupt", number));
    else if (number <= last_result) fail($sformatf("result %0d after %0d", number, last_result));
    else if (number != last_result + 1 && !(number == first_after_reset && number > last_result))
      fail($sformatf("result %0d after %0d, results skipped without a reset", number, last_result));
    else if (number < first_after_reset && !excused())
      fail($sformatf("result %0d from before the core reset sent after it", number));
    last_result = number;
  endtask

  // A frame that fails is scanned again from its second byte, because a cut or spoiled frame
  // can be followed at once by the next one.
  logic [7:0] incoming [$];
  bit         rescan = 1'b0;

  task automatic take(input logic [7:0] value);
    if (hunting) begin
      if (previous_byte == SYNC_BYTE && (value == TYPE_STATUS || value == TYPE_RESULT)) begin
        hunting = 1'b0;
        frame_start = $realtime;
        frame.delete();
        frame.push_back(SYNC_BYTE);
        frame.push_back(value);
      end
    end else if (frame.size() == 0 && value != SYNC_BYTE) begin
      if (!excused()) fail($sformatf("byte %02x where a sync byte was due", value));
      hunting = 1'b1;
    end else begin
      if (frame.size() == 0) frame_start = $realtime;
      frame.push_back(value);
      if (frame.size() == 2 && value != TYPE_STATUS && value != TYPE_RESULT) begin
        if (!excused()) fail($sformatf("frame type %02x", value));
        hunting = 1'b1;
        rescan = 1'b1;
      end else if (frame[1] == TYPE_STATUS && frame.size() == 6) begin
        if ({frame[4], frame[5]} != frame_crc(2, 3)) begin
          if (!excused()) fail("status frame CRC");
          hunting = 1'b1;
          rescan = 1'b1;
        end else begin
          logic [7:0] status;
          status = frame[2];
          status_seen++;
          results_since_status = 0;
          if (!status[2] && !status[1]) fail("status with ready clear and hold_off clear");
          frame.delete();
        end
      end else if (frame[1] == TYPE_RESULT && frame.size() == 50) begin
        judge_result();
        if (!hunting) frame.delete();
        else rescan = 1'b1;
      end
    end
    previous_byte = value;
    if (rescan) begin
      rescan = 1'b0;
      previous_byte = 8'h00;
      for (int n = frame.size() - 1; n >= 1; n--) incoming.push_front(frame[n]);
      frame.delete();
    end
  endtask

  always @(posedge tx_clk) begin
    incoming.push_back(tx_byte);
    while (incoming.size() != 0) take(incoming.pop_front());
  end

  // Resets come 100 ps after an edge of their own clock, as a reset synchronizer drives them
  task automatic pulse_core_reset(input int cycles);
    #0.1 core_rst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
  endtask

  // The tx side must hold from three tx cycles after a core reset rises until it echoes the request
  // that follows the reset. A gap there lets it take buffers that the next handshake empties. The
  // levels are sampled on the falling edge, clear of the flops' own edge.
  bit watching = 1'b0;
  bit echoed = 1'b0;
  int cycles_out_of_hold = 0;
  int tx_edges_since_reset = 0;

  always @(posedge tx_clk) tx_edges_since_reset++;
  always @(posedge core_rst) tx_edges_since_reset = 0;

  always @(negedge tx_clk) begin
    if (watching && !echoed) begin
      if (dut.tx_store_handshake.echo === 1'b1 && dut.core_store_handshake.request === 1'b1) echoed = 1'b1;
      else if (tx_edges_since_reset >= 3) begin
        checks++;
        if (dut.tx_store_handshake.hold !== 1'b1) cycles_out_of_hold++;
      end
    end
  end

  task automatic step_epoch();
    epoch_left_at[epoch] = $realtime;
    epoch = epoch + 8'd1;
    epoch_moved_at = $realtime;
    steps++;
    step_at[steps] = $realtime;
  endtask

  // results as fast as the store takes them, then a drain at one result per 56 tx cycles or better
  task automatic traffic(input real ns);
    int unsigned earlier;
    real limit;
    earlier = last_result;
    feeding = 1'b1;
    #(ns);
    feeding = 1'b0;
    limit = $realtime + 100.0 * TX_NS + (handed - last_result) * 56.0 * TX_NS;
    while (last_result != handed && $realtime < limit) #(TX_NS);
    if (last_result <= earlier) fail($sformatf("no result came out in %0.0f ns of traffic", ns));
    if (last_result != handed)
      fail($sformatf("%0d results handed over, the last one sent is %0d", handed, last_result));
  endtask

  // one directed case: a first reset, then a second one delay core cycles after the request falls
  task automatic return_phase_case(input int first_cycles, input int delay, input int second_cycles);
    int out_of_hold;
    @(posedge core_clk);
    pulse_core_reset(first_cycles);
    wait (dut.core_store_handshake.request === 1'b1);
    wait (dut.core_store_handshake.request === 1'b0);
    repeat (delay) @(posedge core_clk);
    @(posedge core_clk);
    cycles_out_of_hold = 0;
    echoed = 1'b0;
    tx_edges_since_reset = 0;
    watching = 1'b1;
    pulse_core_reset(second_cycles);
    wait (echoed);
    watching = 1'b0;
    out_of_hold = cycles_out_of_hold;
    if (out_of_hold != 0)
      fail($sformatf("reset of %0d cycles, %0d cycles after the request fell: tx side out of hold for %0d cycles before the second handshake",
                     second_cycles, delay, out_of_hold));
    $display("core reset of %0d, then %0d cycles %0d after the request fell: tx out of hold %0d cycles in between",
             first_cycles, second_cycles, delay, out_of_hold);
    wait (!dut.core_store_handshake.hold && !dut.tx_store_handshake.hold);
    traffic(2000.0);
  endtask

  initial begin
    repeat (4) @(posedge tx_clk);
    #0.1 tx_rst = 1'b0;
    repeat (6) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    wait (!dut.core_store_handshake.hold && !dut.tx_store_handshake.hold);

    // ordinary operation with the store full for a while, and a soft-reset length core reset in mid-traffic
    traffic(10000.0);
    feeding = 1'b1;
    #(1000.0);
    @(posedge core_clk);
    pulse_core_reset(512);
    traffic(1000.0);

    // a short second reset in the return phase of the first handshake
    for (int delay = 0; delay < 6; delay++)
      for (int second = 1; second <= 2; second++)
        return_phase_case(8, delay, second);

    // The epoch moves on every 0.3 to 2 us in mid-traffic, with tx resets now and then, and
    // every result with a report bit is reported once, as it was sent.
    sent_decided = 0;
    sent_as_link = 0;
    decided_reports = 0;
    link_reports = 0;
    fork
      traffic(40000.0);
      begin
        while (feeding !== 1'b1) #(TX_NS);
        while (feeding) begin
          #((300.0 + ($urandom % 1700)) * TX_NS / 6.667);
          @(posedge core_clk);
          #0.1 step_epoch();
          if ($urandom % 4 == 0) begin
            #(($urandom % 400) * 1.0);
            @(posedge tx_clk);
            #0.1 tx_rst = 1'b1;
            repeat (2 + $urandom % 30) @(posedge tx_clk);
            #0.1 tx_rst = 1'b0;
          end
        end
      end
    join
    repeat (20) @(posedge core_clk);
    if (sent_as_link < 10 || sent_decided < 10)
      fail($sformatf("epoch phase: %0d results with a report bit went as decided and %0d as link, want ten of each",
                     sent_decided, sent_as_link));
    if (decided_reports != sent_decided || link_reports != sent_as_link)
      fail($sformatf("reports: %0d decided and %0d link, for %0d and %0d results sent so", decided_reports,
                     link_reports, sent_decided, sent_as_link));
    $display("epoch phase: %0d results reported decided, %0d link", sent_decided, sent_as_link);

    // The epoch goes round 256 times while results wait in the store and the frame buffers with tx
    // in reset, and every eleventh result comes with the engine's stale mark. Each result without
    // keep must go as link.
    sent_decided = 0;
    sent_as_link = 0;
    decided_reports = 0;
    link_reports = 0;
    stale_tags = 1'b1;
    @(posedge tx_clk);
    #0.1 tx_rst = 1'b1;
    feeding = 1'b1;
    #(4000.0);
    feeding = 1'b0;
    for (int n = 0; n < 256; n++) begin
      repeat (4) @(posedge core_clk);
      #0.1 step_epoch();
    end
    repeat (8) @(posedge core_clk);
    @(posedge tx_clk);
    #0.1 tx_rst = 1'b0;
    traffic(3000.0);
    stale_tags = 1'b0;
    repeat (20) @(posedge core_clk);
    if (sent_as_link < 30)
      fail($sformatf("wrap phase: only %0d results with a report bit went as link", sent_as_link));
    if (decided_reports != sent_decided || link_reports != sent_as_link)
      fail($sformatf("wrap phase reports: %0d decided and %0d link, for %0d and %0d results sent so",
                     decided_reports, link_reports, sent_decided, sent_as_link));
    $display("wrap phase: %0d results reported decided, %0d link", sent_decided, sent_as_link);

    // A tx reset that starts with the give-back, on the edge that ends it, just after that edge or
    // just before it, gives the buffer back with its report or cancels both.
    sent_decided = 0;
    sent_as_link = 0;
    decided_reports = 0;
    link_reports = 0;
    fork
      traffic(30000.0);
      begin
        int offset;
        offset = 0;
        while (feeding !== 1'b1) #(TX_NS);
        while (feeding) begin
          do @(posedge tx_clk); while (dut.sent_delay[2] !== 1'b1 && feeding);
          case (offset % 4)
            1: @(posedge tx_clk);
            2: begin @(posedge tx_clk); #0.1; end
            3: #(TX_NS - 0.1);
            default: ;
          endcase
          tx_rst = 1'b1;
          repeat (3 + $urandom % 20) @(posedge tx_clk);
          #0.1 tx_rst = 1'b0;
          offset++;
          repeat (150 + $urandom % 150) @(posedge tx_clk);
        end
      end
    join
    repeat (20) @(posedge core_clk);
    if (decided_reports != sent_decided || link_reports != sent_as_link)
      fail($sformatf("give-back phase reports: %0d decided and %0d link, for %0d and %0d results sent so",
                     decided_reports, link_reports, sent_decided, sent_as_link));
    if (sent_decided < 10)
      fail($sformatf("give-back phase: only %0d results with a report bit went as decided", sent_decided));
    $display("give-back phase: %0d results reported decided, %0d link", sent_decided, sent_as_link);

    if (results_seen < 100) fail($sformatf("only %0d results were decoded", results_seen));
    $display("result framer, core %0.3f ns, tx %0.3f ns: %0d results, %0d status frames, %0d hold checks",
             CORE_NS, TX_NS, results_seen, status_seen, checks);
    $display("result_framer: %0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

  initial begin
    #(5_000_000.0);
    fail("the bench did not finish in 5 ms");
    $display("result_framer: 0 passed, 1 failed");
    $finish;
  end

endmodule
