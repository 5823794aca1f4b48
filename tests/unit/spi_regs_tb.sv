// SPI register file: mode 0 transfers of 40 bits, the register map and counters of the interface
`timescale 1ns / 1ps
module spi_regs_tb;

  localparam logic [31:0] ID_VALUE = 32'h4D44_0A01;
  localparam real SPI_HALF_NS = 50.0;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  logic clk = 1'b0, rx_clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;
  always #3.333 rx_clk = ~rx_clk;

  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic        spi_miso, spi_miso_oe;
  logic        force_hold_off, lookup_enable;
  logic [3:0]  soft_reset;
  logic        rx_aligned = 1'b0, rx_hold_off = 1'b0, ready = 1'b0, sdram_ready = 1'b0;
  logic        rx_clock_active = 1'b0;
  logic [2:0]  pll_lock = '0;
  logic [7:0]  link_epoch = '0;
  logic [31:0] next_seq = '0;
  logic [20:0] rx_event = '0, core_event = '0;

  spi_regs #(.ID(ID_VALUE)) dut (
    .clk(clk), .rst(rst), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe), .force_hold_off(force_hold_off),
    .lookup_enable(lookup_enable), .soft_reset(soft_reset), .rx_clk(rx_clk), .rx_aligned(rx_aligned),
    .rx_hold_off(rx_hold_off), .rx_event(rx_event), .ready(ready), .sdram_ready(sdram_ready),
    .rx_clock_active(rx_clock_active), .pll_lock(pll_lock), .link_epoch(link_epoch),
    .next_seq(next_seq), .core_event(core_event));

  // soft reset bits seen since the last look
  logic [3:0] soft_reset_seen = '0;
  always @(posedge clk) soft_reset_seen <= soft_reset_seen | soft_reset;

  // MISO must be driven while selected, except for the rest of a transfer that a core reset cut
  bit cut_by_reset = 0;
  always @(posedge rst) if (!spi_cs_n) cut_by_reset = 1;
  always @(posedge spi_cs_n) cut_by_reset = 0;
  always @(posedge spi_sck)
    if (!spi_cs_n && !cut_by_reset && (spi_miso_oe !== 1'b1 || (spi_miso !== 1'b0 && spi_miso !== 1'b1)))
      check(0, "spi_miso not driven during a transfer");

  task automatic transfer(input logic [7:0] command, input logic [31:0] data, output logic [31:0] read_data,
                          input int bits = 40, output logic [7:0] command_echo);
    logic [39:0] out_bits;
    out_bits = {command, data};
    read_data = '0;
    command_echo = '0;
    spi_cs_n = 1'b0;
    for (int n = 39; n >= 40 - bits; n--) begin
      spi_mosi = out_bits[n];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      if (n >= 32) command_echo[n - 32] = spi_miso;
      else read_data[n] = spi_miso;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(4 * SPI_HALF_NS);
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] unused;
    logic [7:0] echo;
    transfer({1'b0, 7'(address)}, data, unused, 40, echo);
    check(echo == 8'h00, $sformatf("MISO not low during the command byte of a write (%02x)", echo));
    check(unused == 32'h0, $sformatf("MISO not low during the data of a write (%08x)", unused));
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    logic [7:0] echo;
    transfer({1'b1, 7'(address)}, 32'h0, data, 40, echo);
    check(echo == 8'h00, $sformatf("MISO not low during the command byte of a read (%02x)", echo));
  endtask

  task automatic expect_register(input int address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value === want, $sformatf("%s: register %02x reads %08x, want %08x", what, address, value, want));
  endtask

  task automatic pulse_events(input bit rx_side, input int index, input int count);
    repeat (count) begin
      if (rx_side) begin
        @(negedge rx_clk) rx_event[index] = 1'b1;
        @(negedge rx_clk) rx_event[index] = 1'b0;
        repeat (3) @(negedge rx_clk);
      end else begin
        @(negedge clk) core_event[index] = 1'b1;
        @(negedge clk) core_event[index] = 1'b0;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0] echo;
    repeat (8) @(posedge clk);
    check(spi_miso_oe !== 1'b1, "spi_miso released while deselected");
    @(negedge clk) rst = 1'b0;
    repeat (8) @(posedge clk);

    // identification and reset values
    expect_register(8'h00, ID_VALUE, "ID");
    expect_register(8'h01, 32'h0000_0002, "CONTROL after reset");
    check(lookup_enable === 1'b1 && force_hold_off === 1'b0, "CONTROL outputs after reset");
    expect_register(8'h02, 32'h0, "SOFT_RESET reads zero");
    expect_register(8'h04, 32'h0, "NEXT_SEQ after reset");
    for (int address = 'h10; address <= 'h24; address++) expect_register(address, 32'h0, "counter after reset");
    expect_register(8'h05, 32'h0, "unused address");
    expect_register(8'h7F, 32'h0, "unused address");

    // CONTROL keeps its two bits only
    write_register(8'h01, 32'hFFFF_FFFF);
    expect_register(8'h01, 32'h0000_0003, "CONTROL written with ones");
    check(lookup_enable === 1'b1 && force_hold_off === 1'b1, "CONTROL outputs after writing ones");
    write_register(8'h01, 32'h0000_0001);
    check(lookup_enable === 1'b0, "lookup_enable cleared");
    write_register(8'h01, 32'h0000_0002);

    // writes to read-only and unused addresses are ignored
    write_register(8'h00, 32'h1234_5678);
    expect_register(8'h00, ID_VALUE, "ID after a write");
    write_register(8'h10, 32'h1234_5678);
    expect_register(8'h10, 32'h0, "counter after a write");

    // a transfer cut short writes nothing
    transfer(8'h01, 32'h0000_0001, value, 39, echo);
    expect_register(8'h01, 32'h0000_0002, "CONTROL after a cut transfer");
    check(lookup_enable === 1'b1, "lookup_enable after a cut transfer");

    // status bits
    rx_aligned = 1'b1;
    ready = 1'b1;
    sdram_ready = 1'b1;
    rx_clock_active = 1'b1;
    pll_lock = 3'b101;
    link_epoch = 8'h5A;
    next_seq = 32'hCAFE_0123;
    repeat (20) @(posedge clk);
    expect_register(8'h03, 32'h0000_5ABD, "STATUS");
    expect_register(8'h04, 32'hCAFE_0123, "NEXT_SEQ");
    rx_hold_off = 1'b1;
    pll_lock = 3'b010;
    repeat (20) @(posedge clk);
    expect_register(8'h03, 32'h0000_5A5F, "STATUS with hold-off");
    rx_hold_off = 1'b0;
    write_register(8'h01, 32'h0000_0003);
    repeat (20) @(posedge clk);
    read_register(8'h03, value);
    check(value[1] === 1'b1, "STATUS hold_off follows force_hold_off");
    write_register(8'h01, 32'h0000_0002);

    // soft resets
    soft_reset_seen = '0;
    write_register(8'h02, 32'h0000_0005);
    repeat (20) @(posedge clk);
    check(soft_reset_seen == 4'b0101, $sformatf("soft_reset pulses %b after writing 5", soft_reset_seen));
    expect_register(8'h02, 32'h0, "SOFT_RESET reads zero after a write");

    // counters from the core side and from the receive side
    for (int index = 0; index < 21; index++) pulse_events(0, index, 1 + index % 4);
    repeat (10) @(posedge clk);
    for (int index = 0; index < 21; index++)
      expect_register('h10 + index, 32'(1 + index % 4), $sformatf("counter %02x from core events", 'h10 + index));
    @(negedge clk) rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (8) @(posedge clk);
    expect_register(8'h10, 32'h0, "counter after a core reset");
    for (int index = 0; index < 21; index++) pulse_events(1, index, 1 + (index + 1) % 3);
    repeat (200) @(posedge clk);
    for (int index = 0; index < 21; index++)
      expect_register('h10 + index, 32'(1 + (index + 1) % 3), $sformatf("counter %02x from receive events", 'h10 + index));

    // a core reset in mid-transfer writes nothing and releases MISO for the rest of it
    fork
      transfer(8'h01, 32'h0000_0001, value, 40, echo);
      begin
        #(20 * 2 * SPI_HALF_NS);
        @(negedge clk) rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
      end
    join
    expect_register(8'h01, 32'h0000_0002, "CONTROL after a transfer cut by a core reset");

    // a transfer that starts right after a core reset is served
    @(negedge clk) rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    expect_register(8'h00, ID_VALUE, "ID read just after a core reset");

    $display("spi_regs: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL time limit");
    $display("spi_regs: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
