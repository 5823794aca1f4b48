// Crossing FIFO: order, loss and readiness across clock ratios and resets of either side
`timescale 1ns / 1ps

module cdc_fifo_tb;

  parameter int DEPTH_LOG2 = 4;
  parameter int PHASE_NS = 40000;

  localparam int WIDTH = 32;
  localparam int ENTRIES = 1 << 16;

  logic             wr_clk = 1'b0, rd_clk = 1'b0;
  logic             wr_rst = 1'b1, rd_rst = 1'b1;
  logic             wr_valid = 1'b0, rd_ready = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  wire              wr_ready, rd_valid;
  wire  [WIDTH-1:0] rd_data;
  wire  [DEPTH_LOG2:0] wr_level;
  wire  [DEPTH_LOG2+1:0] rd_level;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
    .wr_level(wr_level), .rd_level(rd_level));

  // Clocks
  real wr_period = 10.0, rd_period = 10.0;
  always #(wr_period / 2.0) wr_clk = ~wr_clk;
  always #(rd_period / 2.0) rd_clk = ~rd_clk;

  int errors = 0;
  int checks = 0;
  int limit = 20;

  function automatic void fail(input string text);
    errors++;
    if (errors <= limit) $display("FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // Reset history
  real wr_rst_rose = -1.0e9, rd_rst_rose = -1.0e9;
  real last_reset = -1.0e9;
  real reset_starts [$];

  always @(posedge wr_rst) begin
    wr_rst_rose = $realtime;
    last_reset = $realtime;
    reset_starts.push_back($realtime);
  end

  always @(posedge rd_rst) begin
    rd_rst_rose = $realtime;
    last_reset = $realtime;
    reset_starts.push_back($realtime);
  end

  function automatic real slow_period();
    return (wr_period > rd_period) ? wr_period : rd_period;
  endfunction

  // a reset that started after time, give or take the crossing slack
  function automatic bit reset_after(input real time_ns, input real until_ns);
    foreach (reset_starts[n])
      if (reset_starts[n] >= time_ns - 4.0 * (wr_period + rd_period) && reset_starts[n] <= until_ns)
        return 1;
    return 0;
  endfunction

  // A lone entry into the empty FIFO is first seen on rd_valid at this read edge after its write edge
  localparam int LATENCY = (DEPTH_LOG2 >= 7) ? 6 : 5;

  bit  probing = 1'b0;
  real probe_written = -1.0;
  int  probe_edges = 0;
  int  probe_latency = -1;

  // Write side
  real         written_at [ENTRIES];
  int unsigned next_write = 0;
  int          write_share = 80;
  bit          writing = 1'b0;

  always @(posedge wr_clk) begin
    checks++;
    if (wr_rst && wr_ready) fail("wr_ready high in a write reset");
    if (rd_rst && $realtime - rd_rst_rose > 3.0 * rd_period + 2.0 * wr_period && wr_ready)
      fail("wr_ready high while the read side is in reset");
    if (wr_level > (1 << DEPTH_LOG2)) fail($sformatf("wr_level %0d above the depth", wr_level));

    if (wr_valid && wr_ready) begin
      written_at[next_write] = $realtime;
      if (probing) probe_written = $realtime;
      next_write++;
    end
    if (!(wr_valid && !wr_ready)) begin
      wr_valid <= (writing && ($urandom_range(99) < write_share) && next_write < ENTRIES - 1) ||
                  (probing && probe_written < 0.0 && !wr_valid);
      wr_data <= next_write;
    end
  end

  // Read side
  int unsigned last_read = 32'hFFFF_FFFF;
  int unsigned reads = 0;
  int          read_share = 80;
  bit          held = 1'b0;
  logic [WIDTH-1:0] held_data;

  task automatic judge_skip(input int unsigned first, input int unsigned last);
    for (int unsigned n = first; n < last; n++)
      if (!reset_after(written_at[n], $realtime))
        fail($sformatf("entry %0d, written at %0.1f ns, was lost without a reset", n, written_at[n]));
  endtask

  always @(posedge rd_clk) begin
    checks++;
    if (rd_rst && rd_valid) fail("rd_valid high in a read reset");
    if (wr_rst && $realtime - wr_rst_rose > 3.0 * rd_period + 1.0 * wr_period && rd_valid)
      fail("rd_valid high while the write side is in reset");

    // an offered entry stays, unchanged, until it is taken or a reset empties the FIFO
    if (held && !(wr_rst || rd_rst) && $realtime - last_reset > 4.0 * (wr_period + rd_period)) begin
      if (!rd_valid) fail("rd_valid fell before the entry was taken");
      else if (rd_data != held_data) fail($sformatf("rd_data changed from %0d to %0d while held", held_data, rd_data));
    end
    held = rd_valid && !rd_ready;
    held_data = rd_data;

    // Outside a reset and its handshake, rd_level never counts an entry that has not been written, or one
    // already read.
    if (rd_rst && rd_level != 0) fail($sformatf("rd_level %0d in a read reset", rd_level));
    if (!(wr_rst || rd_rst) && $realtime - last_reset > 4.0 * (wr_period + rd_period)) begin
      if (rd_valid && rd_level == 0) fail("rd_level 0 with an entry offered");
      if (rd_level > next_write - (last_read + 1))
        fail($sformatf("rd_level %0d with %0d entries written and not read", rd_level,
                       next_write - (last_read + 1)));
      if (rd_level > (1 << DEPTH_LOG2) + 2) fail($sformatf("rd_level %0d above the depth", rd_level));
    end

    if (probing && probe_written >= 0.0 && probe_latency < 0 && $realtime > probe_written) begin
      probe_edges++;
      if (rd_valid) probe_latency = probe_edges;
    end

    if (rd_valid && rd_ready) begin
      int unsigned got;
      got = rd_data;
      reads++;
      if (got >= next_write) begin
        fail($sformatf("read %0d, which was never written", got));
      end else if (last_read != 32'hFFFF_FFFF && got <= last_read) begin
        fail($sformatf("read %0d after %0d: out of order or twice", got, last_read));
      end else begin
        judge_skip(last_read + 1, got);
        if (written_at[got] < last_reset - 1.0 && $realtime > last_reset + 4.0 * rd_period + wr_period)
          fail($sformatf("entry %0d written at %0.1f ns came out after the reset at %0.1f ns", got,
                         written_at[got], last_reset));
        last_read = got;
      end
    end
    rd_ready <= ($urandom_range(99) < read_share);
  end

  // Resets at random times, released on the domain's own clock
  bit resetting = 1'b0;
  int longest_reset = 8;

  // a reset changes 100 ps after the edge, as a reset synchronizer's flop would drive it
  task automatic pulse_write_reset(input int cycles);
    @(posedge wr_clk);
    #0.1 wr_rst = 1'b1;
    repeat (cycles) @(posedge wr_clk);
    #0.1 wr_rst = 1'b0;
  endtask

  task automatic pulse_read_reset(input int cycles);
    @(posedge rd_clk);
    #0.1 rd_rst = 1'b1;
    repeat (cycles) @(posedge rd_clk);
    #0.1 rd_rst = 1'b0;
  endtask

  initial begin
    #1;
    forever begin
      #($urandom_range(3000, 300) * 1.0);
      if (resetting) begin
        case ($urandom_range(2))
          0: pulse_write_reset($urandom_range(longest_reset, 1));
          1: pulse_read_reset($urandom_range(longest_reset, 1));
          default: fork
            pulse_write_reset($urandom_range(longest_reset, 1));
            pulse_read_reset($urandom_range(longest_reset, 1));
          join
        endcase
      end
    end
  end

  // Phases
  task automatic phase(input real write_ns, input real read_ns, input int write_pct, input int read_pct);
    int unsigned reads_before;
    wr_period = write_ns;
    rd_period = read_ns;
    write_share = write_pct;
    read_share = read_pct;
    reads_before = reads;
    writing = 1'b1;
    resetting = 1'b1;
    #(PHASE_NS);

    // drain with no reset: every entry written since the last reset must come out
    resetting = 1'b0;
    #(40.0 * slow_period());
    wait (!wr_rst && !rd_rst);
    writing = 1'b0;
    read_share = 100;
    #((200.0 + 2.0 * (1 << DEPTH_LOG2)) * slow_period());
    judge_skip(last_read + 1, next_write);
    if (rd_level != 0) fail($sformatf("rd_level %0d with the FIFO drained", rd_level));

    probe_written = -1.0;
    probe_edges = 0;
    probe_latency = -1;
    probing = 1'b1;
    #(40.0 * slow_period());
    probing = 1'b0;
    if (probe_latency != LATENCY)
      fail($sformatf("a lone entry was seen on read edge %0d after its write, not on edge %0d", probe_latency,
                     LATENCY));
    $display("phase write %0.1f ns, read %0.1f ns: lone entry seen on read edge %0d", write_ns, read_ns,
             probe_latency);
    if (reads - reads_before < 200)
      fail($sformatf("only %0d entries moved in the phase %0.1f:%0.1f ns", reads - reads_before, write_ns, read_ns));
    $display("phase write %0.1f ns, read %0.1f ns: %0d written, %0d read, %0d resets, %0d failures so far",
             write_ns, read_ns, next_write, reads, reset_starts.size(), errors);
    reset_starts.delete();
    last_read = next_write - 1;
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("limit=%d", limit)) limit = 20;
    if (!$value$plusargs("longest_reset=%d", longest_reset)) longest_reset = 8;
    repeat (6) @(posedge wr_clk);
    wr_rst <= 1'b0;
    repeat (3) @(posedge rd_clk);
    rd_rst <= 1'b0;

    phase(6.0, 36.0, 90, 90);
    phase(6.0, 17.3, 60, 80);
    phase(10.0, 10.7, 80, 50);
    phase(10.0, 10.0, 95, 95);
    phase(17.3, 6.0, 80, 60);
    phase(36.0, 6.0, 90, 90);
    phase(36.0, 6.0, 100, 20);

    if (next_write == 0) fail("nothing was written");
    $display("cdc_fifo DEPTH_LOG2 %0d: %0d entries through, %0d checks", DEPTH_LOG2, reads, checks);
    $display("cdc_fifo: %0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
