// Lookup engine against the sequential model: requests as the collector would give them for a
// scenario, a behavioural SDRAM controller on the core-side port with delays, stalls, failed
// fills and dropped write-backs, a behavioural result store and return link that send each
// result as link once the epoch has stepped after its check, and the results logged for the
// checker of the top level.
`timescale 1ns / 1ps
module engine_tb;

  import mildew_pkg::*;

  parameter int CLEAR_BUCKETS = 64;

  localparam real CORE_HALF_NS = 5.5555;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // Engine ports
  logic [7:0]   epoch = '0;
  logic         sdram_ready = 1'b0;
  logic         lookup_enable = 1'b1;
  logic         index_ready;
  logic         req_valid = 1'b0, req_ready;
  logic [1:0]   req_kind = '0;
  logic [3:0]   req_reason = '0;
  logic [31:0]  req_seq = '0;
  logic [10:0]  req_count = '0;
  logic [47:0]  req_block = '0;
  logic [15:0]  req_tenant = '0;
  logic [7:0]   req_epoch = '0;
  logic [255:0] req_fp = '0;
  logic         req_fp_valid = 1'b0, req_resync = 1'b0;
  logic         res_valid, res_ready = 1'b0, res_stale;
  logic [383:0] res_data;
  logic         res_sent_decided = 1'b0, res_sent_link = 1'b0;
  logic         cmd_valid, cmd_ready = 1'b0;
  logic [1:0]   cmd_op, cmd_slot;
  logic [17:0]  cmd_bucket;
  logic         wb_valid, wb_ready = 1'b0;
  logic [31:0]  wb_data;
  logic         fill_valid = 1'b0, fill_last = 1'b0;
  logic [31:0]  fill_data = '0;
  logic [1:0]   fill_slot = '0;
  logic         rsp_valid = 1'b0;
  logic [1:0]   rsp_kind = '0, rsp_slot = '0;
  logic         event_ecc_corrected, event_ecc_uncorrectable, event_count_parity_error, event_replacement;
  logic         event_fill_failed, event_wb_reissued, event_new, event_duplicate, event_unresolved;
  logic         event_release;

  lookup_engine #(.CLEAR_BUCKETS(CLEAR_BUCKETS)) dut (
    .core_clk(core_clk), .core_rst(core_rst), .epoch(epoch), .sdram_ready(sdram_ready),
    .lookup_enable(lookup_enable), .index_ready(index_ready), .req_valid(req_valid),
    .req_ready(req_ready), .req_kind(req_kind), .req_reason(req_reason), .req_seq(req_seq),
    .req_count(req_count), .req_block(req_block), .req_tenant(req_tenant), .req_epoch(req_epoch),
    .req_fp(req_fp), .req_fp_valid(req_fp_valid), .req_resync(req_resync), .req_stale(1'b0),
    .res_valid(res_valid),
    .res_ready(res_ready), .res_data(res_data), .res_stale(res_stale), .res_sent_decided(res_sent_decided),
    .res_sent_link(res_sent_link), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .cmd_op(cmd_op), .cmd_slot(cmd_slot), .cmd_bucket(cmd_bucket), .wb_valid(wb_valid),
    .wb_ready(wb_ready), .wb_data(wb_data), .fill_valid(fill_valid), .fill_data(fill_data),
    .fill_slot(fill_slot), .fill_last(fill_last), .rsp_valid(rsp_valid), .rsp_kind(rsp_kind),
    .rsp_slot(rsp_slot), .event_ecc_corrected(event_ecc_corrected),
    .event_ecc_uncorrectable(event_ecc_uncorrectable), .event_count_parity_error(event_count_parity_error),
    .event_replacement(event_replacement), .event_fill_failed(event_fill_failed),
    .event_wb_reissued(event_wb_reissued), .event_new(event_new), .event_duplicate(event_duplicate),
    .event_unresolved(event_unresolved), .event_release(event_release));

  function automatic logic [15:0] crc16(input logic [367:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < 46; n++) begin
      crc ^= {data[367 - 8 * n -: 8], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // ------------------------------------------------------------------
  // SDRAM controller, core side. Commands run one at a time in order.

  logic [31:0] memory [int unsigned];
  bit          sdram_resetting = 0;
  bit          sdram_stalled = 0;
  bit          tx_held = 0;
  int          commands_seen = 0;

  typedef struct {
    logic [1:0]  op;
    logic [1:0]  slot;
    logic [17:0] bucket;
  } command_t;

  command_t commands [$];

  function automatic logic [31:0] word_of(input int bucket, input int word);
    int unsigned key;
    key = 32'(bucket) * 128 + 32'(word);
    return memory.exists(key) ? memory[key] : 32'h0;
  endfunction

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      command_t command;
      command.op = cmd_op;
      command.slot = cmd_slot;
      command.bucket = cmd_bucket;
      commands.push_back(command);
      commands_seen++;
    end
    cmd_ready <= sdram_ready && !sdram_resetting && commands.size() < 4 && ($urandom % 4 != 0);
  end

  task automatic respond(input logic [1:0] kind, input logic [1:0] slot);
    @(negedge core_clk);
    rsp_valid = 1'b1;
    rsp_kind = kind;
    rsp_slot = slot;
    @(negedge core_clk);
    rsp_valid = 1'b0;
  endtask

  task automatic pause_while_stalled();
    while (sdram_stalled) @(negedge core_clk);
  endtask

  initial begin
    forever begin
      command_t command;
      @(negedge core_clk);
      if (commands.size() == 0) continue;
      command = commands.pop_front();
      repeat ($urandom % 24) @(negedge core_clk);
      pause_while_stalled();
      case (command.op)
        SDRAM_FILL: begin
          bit failed;
          failed = 0;
          for (int word = 0; word < BUCKET_WORDS; word++) begin
            @(negedge core_clk);
            fill_valid = 1'b0;
            fill_last = 1'b0;
            pause_while_stalled();
            if (sdram_resetting) begin
              failed = 1;
              break;
            end
            // an occasional idle cycle inside a fill, as a refresh would make
            if ($urandom % 32 == 0) @(negedge core_clk);
            fill_valid = 1'b1;
            fill_slot = command.slot;
            fill_data = word_of(command.bucket, word);
            fill_last = word == BUCKET_WORDS - 1;
          end
          @(negedge core_clk);
          fill_valid = 1'b0;
          fill_last = 1'b0;
          respond(failed ? RSP_FILL_FAILED : RSP_FILL_DONE, command.slot);
        end
        SDRAM_WRITEBACK: begin
          int taken;
          bit dropped;
          logic [31:0] words [BUCKET_WORDS];
          taken = 0;
          dropped = 0;
          while (taken < BUCKET_WORDS) begin
            @(posedge core_clk);
            if (wb_valid && wb_ready) begin
              words[taken] = wb_data;
              taken++;
            end
            if (sdram_resetting) dropped = 1;
            #1 wb_ready = ($urandom % 4 != 0) && taken < BUCKET_WORDS;
          end
          wb_ready = 1'b0;
          pause_while_stalled();
          if (!dropped && !sdram_resetting) begin
            for (int word = 0; word < BUCKET_WORDS; word++)
              memory[32'(command.bucket) * 128 + 32'(word)] = words[word];
            respond(RSP_WB_DONE, command.slot);
          end else begin
            tb_log::line($sformatf("note %0d write-back of bucket %0d dropped by the sdram reset",
                                   tb_log::now_ps(), command.bucket));
          end
        end
        SDRAM_CLEAR: begin
          // the whole index is cleared, standing in for the buckets past CLEAR_BUCKETS
          memory.delete();
          repeat (int'(command.bucket) + 1) @(negedge core_clk);
          respond(RSP_CLEAR_DONE, command.slot);
        end
        default: tb_log::error($sformatf("reserved SDRAM command %0d", command.op));
      endcase
    end
  end

  // an sdram reset drops commands not yet started and fails the fill under way
  task automatic sdram_reset();
    tb_log::event_line("reset_start sdram");
    sdram_resetting = 1;
    sdram_ready = 1'b0;
    #2000;
    commands.delete();
    #3000;
    sdram_resetting = 0;
    sdram_ready = 1'b1;
    tb_log::event_line("reset_end sdram");
  endtask

  // ------------------------------------------------------------------
  // Results, status and counters

  realtime last_result_time = 0;
  int      result_count = 0;
  int      count_new = 0, count_duplicate = 0, count_unresolved = 0, count_release = 0;
  int      count_fill_failed = 0;
  logic    aligned = 1'b1;
  logic [7:0] last_status = 8'hFF;

  // One whole result per transfer into a store of 64 results. The return link sends them in
  // order, each 4 to 34 core cycles after the one before (back to back for the checker), and
  // stops while it is held.
  logic [383:0] store [$];
  int           store_resets = 0;

  always @(posedge core_clk) begin
    if (res_valid && res_ready && !core_rst)
      store.push_back({res_data[383:3], res_stale, res_data[1:0]});
    res_ready <= store.size() < 63 && !core_rst && ($urandom % 8 != 0);
    // counters are cleared by a core reset, like the registers they feed
    if (core_rst) begin
      count_new <= 0;
      count_duplicate <= 0;
      count_unresolved <= 0;
      count_release <= 0;
      count_fill_failed <= 0;
    end else begin
      count_new <= count_new + event_new;
      count_duplicate <= count_duplicate + event_duplicate;
      count_unresolved <= count_unresolved + event_unresolved;
      count_release <= count_release + event_release;
      count_fill_failed <= count_fill_failed + event_fill_failed;
    end
  end

  always @(posedge core_rst) begin
    store.delete();
    store_resets++;
  end

  // A result marked stale, or whose tag names another epoch than the current one, goes as
  // unresolved (link), unless it is a gap result, and the engine hears how each result with a
  // report bit went.
  task automatic send_result();
    logic [383:0] slot;
    logic [367:0] value;
    bit           link;
    int           resets;
    resets = store_resets;
    repeat (4 + $urandom % 31) @(negedge core_clk);
    while (tx_held) @(negedge core_clk);
    if (store.size() == 0 || resets != store_resets) return;
    slot = store.pop_front();
    value = slot[383:16];
    link = !slot[1] && (slot[2] || slot[15:8] != epoch);
    if (link) begin
      value[335:328] = {REASON_LINK, VERDICT_UNRESOLVED};
      value[327:320] &= 8'(1 << FLAG_FP_VALID | 1 << FLAG_RESYNC);
      value[47:0] = '0;
    end
    tb_log::line($sformatf("result %0d %092x%04x", tb_log::now_ps(), value, crc16(value)));
    last_result_time = $realtime;
    result_count++;
    if (slot[0]) begin
      res_sent_decided = !link;
      res_sent_link = link;
      @(negedge core_clk);
      res_sent_decided = 1'b0;
      res_sent_link = 1'b0;
    end
  endtask

  initial forever begin
    @(negedge core_clk);
    if (store.size() != 0 && !core_rst) send_result();
  end

  logic [7:0] status;
  assign status = {4'h0, sdram_ready, index_ready, 1'b0, aligned};

  always @(posedge core_clk)
    if (status !== last_status) begin
      tb_log::line($sformatf("status %0d %02x", tb_log::now_ps(), status));
      last_status <= status;
    end

  // ------------------------------------------------------------------
  // Stimulus

  task automatic send_request(input string line);
    int index, kind, reason, count, fp_valid, resync;
    longint seq;
    logic [47:0] block;
    logic [15:0] tenant;
    logic [255:0] fp;
    realtime offered;
    void'($sscanf(line, "req %d %d %d %d %d %h %h %h %d %d", index, kind, reason, seq, count, block,
                  tenant, fp, fp_valid, resync));
    @(negedge core_clk);
    req_valid = 1'b1;
    req_kind = 2'(kind);
    req_reason = 4'(reason);
    req_seq = 32'(seq);
    req_count = 11'(count);
    req_block = block;
    req_tenant = tenant;
    req_epoch = epoch;
    req_fp = fp;
    req_fp_valid = fp_valid[0];
    req_resync = resync[0];
    offered = $realtime;
    do @(posedge core_clk); while (!req_ready);
    if (index >= 0)
      tb_log::line($sformatf("sent %0d %0d %0d end %0d", tb_log::now_ps(), index, seq,
                             longint'(offered * 1000.0)));
    #1 req_valid = 1'b0;
  endtask

  task automatic drain(input real quiet_ns);
    realtime start;
    start = $realtime;
    wait (!tx_held && !sdram_stalled && !sdram_resetting);
    #(quiet_ns);
    while ($realtime - last_result_time < quiet_ns || store.size() != 0) begin
      #(quiet_ns / 4);
      if ($realtime - start > 3_000_000.0) begin
        tb_log::error("results kept coming for 3 ms");
        return;
      end
    end
  endtask

  task automatic wait_ready();
    realtime start;
    start = $realtime;
    while (!(index_ready === 1'b1 && sdram_ready)) begin
      @(negedge core_clk);
      if ($realtime - start > 2_000_000.0) begin
        tb_log::error("index_ready did not rise within 2 ms");
        return;
      end
    end
  endtask

  task automatic core_reset();
    tb_log::event_line("reset_start core");
    @(negedge core_clk) core_rst = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst = 1'b0;
    tb_log::event_line("reset_end core");
    wait_ready();
  endtask

  task automatic hold_results(input string name, input real duration_ns);
    tb_log::event_line($sformatf("%s_start tx", name));
    tx_held = 1;
    #(duration_ns);
    tx_held = 0;
    tb_log::event_line($sformatf("%s_end tx", name));
  endtask

  task automatic run(input int file);
    string line, command;
    while ($fgets(line, file) != 0) begin
      void'($sscanf(line, "%s", command));
      case (command)
        "req": send_request(line);
        "wait": begin
          int duration;
          void'($sscanf(line, "wait %d", duration));
          #(duration * 1.0);
        end
        "drain": begin
          int duration;
          void'($sscanf(line, "drain %d", duration));
          drain(duration);
        end
        "stall_sdram": begin
          int duration;
          void'($sscanf(line, "stall_sdram %d", duration));
          fork
            begin
              tb_log::event_line("stall_start sdram");
              sdram_stalled = 1;
              #(duration * 1.0);
              sdram_stalled = 0;
              tb_log::event_line("stall_end sdram");
            end
          join_none
        end
        "stall_tx": begin
          int duration;
          void'($sscanf(line, "stall_tx %d", duration));
          fork
            hold_results("stall", duration);
          join_none
        end
        "tx_reset": fork
          hold_results("reset", 2000.0);
        join_none
        "epoch": begin
          tb_log::event_line("link_loss_start");
          aligned = 1'b0;
          epoch = epoch + 8'd1;
          // the store marks every result it holds, as the framer does
          foreach (store[slot]) store[slot][2] = 1'b1;
          fork
            begin
              #1000;
              aligned = 1'b1;
            end
          join_none
        end
        "sdram_reset": fork
          sdram_reset();
        join_none
        "core_reset": core_reset();
        "lookup": begin
          int enable;
          void'($sscanf(line, "lookup %d", enable));
          lookup_enable = enable[0];
          tb_log::event_line($sformatf("spi_write 1 %08x", enable << 1));
        end
        "sdram_write", "sdram_xor": begin
          int bucket, word;
          logic [31:0] value;
          void'($sscanf(line, "%s %d %d %h", command, bucket, word, value));
          wait_ready();
          if (command == "sdram_xor") value ^= word_of(bucket, word);
          memory[32'(bucket) * 128 + 32'(word)] = value;
        end
        "sdram_dump": begin
          int bucket;
          string words;
          void'($sscanf(line, "sdram_dump %d", bucket));
          wait_ready();
          words = "";
          for (int word = 0; word < 96; word++) words = {words, $sformatf(" %08x", word_of(bucket, word))};
          tb_log::line($sformatf("bucket %0d %0d%s", tb_log::now_ps(), bucket, words));
        end
        "count": begin
          int address;
          string expected;
          void'($sscanf(line, "count %d %s", address, expected));
          @(negedge core_clk);
          if (address == 'h22)
            tb_log::line($sformatf("spi %0d %0d %08x %s", tb_log::now_ps(), address, count_fill_failed, expected));
          else
            tb_log::error($sformatf("the harness keeps no counter %0x", address));
        end
        "end": return;
        default: tb_log::error($sformatf("unknown engine stimulus line: %s", line));
      endcase
    end
    tb_log::error("engine stimulus ended without 'end'");
  endtask

  initial begin
    string path, log_path;
    int file;
    if (!$value$plusargs("stimulus=%s", path)) path = "engine_stimulus.txt";
    if (!$value$plusargs("log=%s", log_path)) log_path = "tb.log";
    tb_log::fd = $fopen(log_path, "w");
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    tb_log::line($sformatf("note 0 engine alone, CLEAR_BUCKETS %0d (a shortened index clear, a test setting)",
                           CLEAR_BUCKETS));

    // requests go in as fast as the engine takes them, so the pacing of the link is not measured here
    tb_log::event_line("unpaced");
    repeat (10) @(negedge core_clk);
    core_rst = 1'b0;
    #1000 sdram_ready = 1'b1;
    wait_ready();
    fork
      begin
        #10_000_000;
        tb_log::error("scenario did not finish within 10 ms");
        $fclose(tb_log::fd);
        tb_log::fd = 0;
        $finish;
      end
    join_none
    run(file);
    drain(20_000.0);
    tb_log::event_line($sformatf("counters 12=%0x 13=%0x 14=%0x 15=%0x 22=%0x", count_new, count_duplicate,
                                 count_unresolved, count_release, count_fill_failed));
    if (commands_seen == 0) tb_log::error("the engine sent no SDRAM command");
    tb_log::line($sformatf("note %0d %0d results, %0d SDRAM commands", tb_log::now_ps(), result_count,
                           commands_seen));
    tb_log::line($sformatf("done %0d", tb_log::now_ps()));
    $display("engine: %0d results, %0d testbench errors", result_count, tb_log::errors);
    $fclose(tb_log::fd);
    tb_log::fd = 0;
    $finish;
  end

endmodule
