// SDRAM model: a legal sequence must pass clean and each planted violation must be flagged
`timescale 1ns / 1fs
module sdram_model_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic        cke = 1'b1, cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [1:0]  dqm = '0;
  logic [15:0] dq_out = '0;
  logic        dq_drive = 1'b0;
  wire  [15:0] dq;
  assign dq = dq_drive ? dq_out : 16'hzzzz;

  sdram_model #(.NAME("unit"), .T_INIT(2000.0), .MAX_REFRESH_GAP(7812.5)) memory (
    .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
    .dqm(dqm), .dq(dq));

  // commands change half a cycle away from the clock edge
  task automatic command(input logic [2:0] code, input logic [1:0] bank, input logic [12:0] address);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, code};
    ba = bank;
    a = address;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
  endtask

  task automatic nops(input int count);
    repeat (count) @(negedge clk);
  endtask

  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                         REFRESH = 3'b001, MODE = 3'b000;

  task automatic expect_errors(input int errors_before, input int count, input string what);
    check(tb_log::errors - errors_before == count,
          $sformatf("%s: %0d model errors, want %0d", what, tb_log::errors - errors_before, count));
  endtask

  initial begin
    int errors_before;
    logic [15:0] got [8];

    // start-up
    #2100;
    errors_before = tb_log::errors;
    command(PRECHARGE, 0, 13'h400);
    nops(2);
    command(REFRESH, 0, 0);
    nops(8);
    command(REFRESH, 0, 0);
    nops(8);
    command(MODE, 0, 13'b000_0_00_011_0_011);
    nops(2);
    expect_errors(errors_before, 0, "start-up sequence");

    // write a burst of eight and read it back
    errors_before = tb_log::errors;
    command(ACTIVE, 2'd1, 13'd5);
    nops(2);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, WRITE};
    ba = 2'd1;
    a = 13'd16;
    dq_drive = 1'b1;
    for (int n = 0; n < 8; n++) begin
      dq_out = 16'hA000 + 16'(n);
      if (n == 0) begin
        @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = 4'b0111;
      end else begin
        @(negedge clk);
      end
    end
    dq_drive = 1'b0;
    nops(3);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, READ};
    ba = 2'd1;
    a = 13'd16;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    // CAS latency 3: the first word is valid at the third rising edge after the command
    @(posedge clk);
    @(posedge clk);
    for (int n = 0; n < 8; n++) begin
      @(posedge clk);
      got[n] = dq;
    end
    for (int n = 0; n < 8; n++)
      check(got[n] === 16'hA000 + 16'(n), $sformatf("read word %0d is %04x", n, got[n]));
    check(memory.peek(1, 5, 19) === 16'hA003, "backdoor sees the written word");
    nops(4);
    command(PRECHARGE, 2'd1, 0);
    nops(4);
    expect_errors(errors_before, 0, "write and read burst");

    // tRCD: read one cycle after activate
    errors_before = tb_log::errors;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, ACTIVE};
    ba = 2'd2;
    a = 13'd9;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, READ};
    a = 13'd0;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    nops(12);
    command(PRECHARGE, 2'd2, 0);
    nops(4);
    expect_errors(errors_before, 1, "read inside tRCD");

    // tRAS: precharge right after activate
    errors_before = tb_log::errors;
    command(ACTIVE, 2'd3, 13'd1);
    command(PRECHARGE, 2'd3, 0);
    nops(4);
    expect_errors(errors_before, 1, "precharge inside tRAS");

    // activate of an open bank
    errors_before = tb_log::errors;
    command(ACTIVE, 2'd0, 13'd1);
    nops(8);
    command(ACTIVE, 2'd0, 13'd2);
    nops(8);
    command(PRECHARGE, 2'd0, 0);
    nops(4);
    expect_errors(errors_before, 1, "activate of an open bank");

    // refresh with a bank open
    errors_before = tb_log::errors;
    command(ACTIVE, 2'd0, 13'd1);
    nops(8);
    command(REFRESH, 0, 0);
    nops(10);
    command(PRECHARGE, 2'd0, 0);
    nops(4);
    expect_errors(errors_before, 1, "refresh with a bank open");

    // setup and hold: the command arrives 1 ns errors_before the edge and leaves 0.5 ns after it
    errors_before = tb_log::errors;
    @(posedge clk);
    #7;
    {cs_n, ras_n, cas_n, we_n} = {1'b0, REFRESH};
    #1.5;
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    nops(10);
    expect_errors(errors_before, 2, "command inside the setup and hold window");

    // refresh gap and debt: no refresh for twelve intervals gives a gap error every interval
    // and one debt error past eight owed
    errors_before = tb_log::errors;
    #(12 * 7812.5);
    check(tb_log::errors - errors_before >= 12,
          $sformatf("refresh behind: %0d model errors, want a gap error an interval and a debt error",
                    tb_log::errors - errors_before));

    $display("sdram_model: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
