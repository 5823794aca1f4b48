// Entry code against the model: check bits, SECDED decoding in a cache bank, count parity,
// recency order and the bank's packet rules
`timescale 1ns / 1ps
module entry_code_tb;

  import mildew_pkg::*;
  import entry_code_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 30) $display("FAIL %s", text);
    end
  endtask

  logic clk = 1'b0;
  always #5.555 clk = ~clk;

  // One bank on its own, driven with chain packets as the control centre
  // would send them. Its token and its outgoing packets are read back.
  chain_packet_t packet = '0;
  chain_packet_t leaving;
  chain_token_t  token;
  logic [PACKET_BITS-1:0] packet_out;
  logic [TOKEN_BITS-1:0]  token_out;

  assign leaving = chain_packet_t'(packet_out);
  assign token   = chain_token_t'(token_out);

  cache_bank #(.WAY(0)) bank (
    .clk(clk), .packet_in(PACKET_BITS'(packet)), .packet_out(packet_out), .token_in('0),
    .token_out(token_out));

  task automatic send(input logic [2:0] op, input int set, input logic last, input logic [255:0] fp);
    packet = '0;
    packet.valid = 1'b1;
    packet.op = op;
    packet.last = last;
    packet.set = SET_BITS'(set);
    packet.fp = fp;
    @(negedge clk);
    packet = '0;
  endtask

  // Reads a set as a release, with the packet cleared behind the read, so
  // the outcome needs the key held in the chain register for all seven
  // cycles: the fingerprint for the compare and the block and release flag
  // for the block match and the hit.
  task automatic release_read(input int set, input logic [255:0] fp, input logic [47:0] block,
                              output logic block_match, output logic hit);
    int waited;
    packet = '0;
    packet.valid = 1'b1;
    packet.op = CHAIN_READ;
    packet.last = 1'b1;
    packet.release_lookup = 1'b1;
    packet.set = SET_BITS'(set);
    packet.block = block;
    packet.fp = fp;
    @(negedge clk);
    packet = '0;
    waited = 0;
    while (!token.valid && waited < 20) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    block_match = token.block_match[0];
    hit = token.hit;
    repeat (2) @(negedge clk);
  endtask

  // Shifts a stored word into the bank as twelve fill packets, installs it,
  // reads it back and takes the outcome from the token, then copies the raw
  // word out with a victim read and twelve shift packets. Twelve words carry
  // 384 bits, so the word goes in behind 24 bits of padding, and comes out
  // with 24 bits of the first shift's word below it.
  task automatic decode(input logic [ENTRY_BITS-1:0] word, input logic [255:0] probe, input int set,
                        output logic [3:0] flags, output logic [47:0] decoded_block,
                        output logic [ENTRY_BITS-1:0] victim);
    logic [383:0] words;
    int waited;
    words = {24'd0, word};

    @(negedge clk);
    for (int index = 11; index >= 0; index--)
      send(CHAIN_FILL_SHIFT, 0, 1'b0, 256'(words[32 * index +: 32]));
    send(CHAIN_INSTALL, set, 1'b0, '0);
    repeat (3) @(negedge clk);

    send(CHAIN_READ, set, 1'b1, probe);
    waited = 0;
    while (!token.valid && waited < 20) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    check(waited == 8, $sformatf("token %0d cycles after the read, want 8", waited));
    flags = {token.corrected[0], token.uncorrectable[0], token.entry_valid[0], token.match[0]};
    decoded_block = bank.block;
    @(negedge clk);

    send(CHAIN_VICTIM_READ, set, 1'b0, '0);
    @(negedge clk);
    for (int index = 11; index >= 0; index--) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.op = CHAIN_VICTIM_SHIFT;
      packet.last = index == 0;
      @(posedge clk);
      #0.1;
      words[32 * index +: 32] = leaving.fp[31:0];
      @(negedge clk);
    end
    packet = '0;
    victim = words[383:24];
    repeat (10) @(negedge clk);
  endtask

  // Sends a packet of one operation and, after the given gap, one of
  // another, and expects exactly one error from the bank's packet rules. The
  // rules are left in their idle state afterwards.
  task automatic rule_trips(input logic [2:0] first, input logic [2:0] second, input int gap,
                            input string text);
    int errors_before;
    errors_before = tb_log::errors;
    send(first, 0, 1'b0, '0);
    repeat (gap - 1) @(negedge clk);
    send(second, 0, 1'b0, '0);
    check(tb_log::errors == errors_before + 1, $sformatf("packet rules gave %0d errors for %s, want 1",
                                                   tb_log::errors - errors_before, text));
    repeat (10) @(negedge clk);
    bank.chain_rules.filling = 1'b0;
    bank.chain_rules.copying = 1'b0;
  endtask

  initial begin
    string path, kind;
    int file, status, set;
    logic [ENTRY_DATA-1:0] data, decoded;
    logic [ENTRY_BITS-1:0] word, victim;
    logic [3:0] flags;
    logic [47:0] decoded_block;
    logic block_match, hit;

    // the bank's packet rules start once the chain would have been flushed
    repeat (40) @(negedge clk);

    // check bits and decoding
    if (!$value$plusargs("secded=%s", path)) path = "secded.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
    end else begin
      set = 0;
      while ($fscanf(file, "%h %h %d %h", data, word, status, decoded) == 4) begin
        if (status == 0)
          check(entry_encode(data) === word, $sformatf("entry_encode of %088x", data));
        decode(word, data[255:0], set, flags, decoded_block, victim);
        check(victim === word, $sformatf("word %0d: victim chain gave %090x", set, victim));
        check(flags[3] === (status == 1) && flags[2] === (status == 2),
              $sformatf("word %0d: corrected %b uncorrectable %b, want status %0d", set, flags[3], flags[2], status));
        if (status != 2) begin
          check(flags[1] === decoded[ENTRY_VALID], $sformatf("word %0d: valid %b", set, flags[1]));
          check(decoded_block === decoded[ENTRY_BLOCK_LO +: 48], $sformatf("word %0d: block %012x", set, decoded_block));
          check(flags[0] === (decoded[255:0] == data[255:0]), $sformatf("word %0d: match %b", set, flags[0]));
          release_read(set, data[255:0], decoded[ENTRY_BLOCK_LO +: 48], block_match, hit);
          check(block_match === 1'b1 && hit === (decoded[ENTRY_VALID] && decoded[255:0] == data[255:0]),
                $sformatf("word %0d: release at its block, block match %b hit %b", set, block_match, hit));
          release_read(set, data[255:0], decoded[ENTRY_BLOCK_LO +: 48] ^ 48'd1, block_match, hit);
          check(block_match === 1'b0 && hit === 1'b0,
                $sformatf("word %0d: release at another block, block match %b hit %b", set, block_match, hit));
          if (status == 0) begin
            decode(word, data[255:0] ^ (256'd1 << (set % 256)), set, flags, decoded_block, victim);
            check(flags[0] === 1'b0, $sformatf("word %0d matches a fingerprint one bit away", set));
          end
        end
        set = (set + 1) % 512;
      end
      $fclose(file);
    end

    // counts and recency order
    if (!$value$plusargs("entry=%s", path)) path = "entry.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
    end else begin
      while ($fscanf(file, "%s", kind) == 1) begin
        if (kind == "count") begin
          logic [17:0] count;
          int good;
          void'($fscanf(file, "%h %d", count, good));
          check(count_good(count) === good[0], $sformatf("count_good(%05x)", count));
          if (good != 0) check(count_encode(count[15:0]) === count, $sformatf("count_encode(%04x)", count[15:0]));
        end else begin
          logic [23:0] field, want_decoded, want_front, want_back;
          logic [2:0] way;
          order_t order;
          void'($fscanf(file, "%h %h %h %h %h", field, want_decoded, way, want_front, want_back));
          order = order_decode(field);
          check(order === want_decoded, $sformatf("order_decode(%06x) = %06x, want %06x", field, order, want_decoded));
          check(move_front(order, way) === want_front, $sformatf("move_front(%06x, %0d)", order, way));
          check(move_back(order, way) === want_back, $sformatf("move_back(%06x, %0d)", order, way));
        end
      end
      $fclose(file);
    end

    // The packet rules must have held so far, and each must catch a packet
    // sent where it does not belong.
    check(tb_log::errors == 0, $sformatf("%0d packet rule errors in the decode runs", tb_log::errors));
    rule_trips(CHAIN_READ, CHAIN_COMMIT, 3, "a commit three cycles after a read");
    rule_trips(CHAIN_VICTIM_READ, CHAIN_VICTIM_SHIFT, 1, "a victim shift in the cycle after its victim read");
    rule_trips(CHAIN_FILL_SHIFT, CHAIN_VICTIM_READ, 2, "a victim read between fill shifts and their install");
    rule_trips(CHAIN_VICTIM_READ, CHAIN_FILL_SHIFT, 4, "a fill shift inside a victim copy");

    if (passed + failed == 0) failed++;
    $display("entry_code: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
