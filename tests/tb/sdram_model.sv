// Behavioural x16 SDR SDRAM (4 banks, 8,192 rows, 1,024 columns) with timing and protocol checks.
// Locations never written read as zero, which stands in for the part of the index clear that a
// shortened CLEAR_BUCKETS leaves out.
`timescale 1ns / 1fs
module sdram_model #(
  parameter string NAME        = "sdram",
  // part figures, assumed (a 512 Mbit x16 part of the 133 MHz, CAS latency 3 grade)
  parameter real   T_CK        = 8.0,
  parameter real   T_RCD       = 20.0,
  parameter real   T_RP        = 20.0,
  parameter real   T_RC        = 66.0,
  parameter real   T_RAS       = 44.0,
  parameter real   T_RAS_MAX   = 120_000.0,
  parameter real   T_RRD       = 15.0,
  parameter real   T_WR        = 15.0,
  parameter real   T_RFC       = 66.0,
  parameter real   T_XSR       = 70.0,
  parameter int    T_MRD_CK    = 2,
  parameter real   T_REFI      = 7812.5,
  parameter int    REFRESH_DEBT = 8,
  // longest gap between two refreshes, when the controller promises one (0 leaves it unchecked)
  parameter real   MAX_REFRESH_GAP = 0.0,
  parameter real   T_INIT      = 100_000.0,
  parameter real   T_IS        = 1.5,
  parameter real   T_IH        = 0.8,
  parameter real   T_AC        = 5.4,
  parameter real   T_OH        = 2.5
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  inout  wire  [15:0] dq
);

  localparam int BANKS = 4;

  // storage and backdoor
  logic [15:0] memory [int unsigned];

  function automatic int unsigned address(input int bank, input int row, input int column);
    return (32'(bank) << 23) | (32'(row) << 10) | 32'(column);
  endfunction

  function automatic logic [15:0] peek(input int bank, input int row, input int column);
    int unsigned key;
    key = address(bank, row, column);
    return memory.exists(key) ? memory[key] : 16'h0000;
  endfunction

  function automatic void poke(input int bank, input int row, input int column, input logic [15:0] value);
    memory[address(bank, row, column)] = value;
  endfunction

  // state
  typedef enum {IDLE, ACTIVE} bank_state_t;
  bank_state_t bank_state [BANKS];
  int          open_row [BANKS];
  realtime     activated_at [BANKS];
  realtime     precharged_at [BANKS];
  realtime     last_write_data [BANKS];
  realtime     auto_precharge_at [BANKS];
  realtime     last_activate = -1.0e9;
  realtime     last_refresh = -1.0e9;
  realtime     last_mode_set = -1.0e9;
  realtime     self_refresh_exit = -1.0e9;
  longint      refresh_origin = 0;
  int          refreshes = 0;
  int          init_refreshes = 0;
  bit          init_precharged = 0;
  bit          mode_set = 0;
  bit          in_self_refresh = 0;
  int          cas_latency = 3;
  int          burst_length = 1;
  bit          single_write = 0;
  int          cycle = 0;
  int          mode_cycle = -100;
  longint      commands = 0;
  longint      command_digest = 0;

  // burst in progress
  bit          reading = 0;
  bit          writing = 0;
  int          burst_bank, burst_row, burst_column, burst_left, burst_start_column;
  bit          burst_auto_precharge;

  // read data pipeline, indexed by cycles from now
  logic [15:0] read_pipe [0:7];
  bit          read_valid [0:7];
  bit          mask_pipe [0:2];

  logic [15:0] drive_value = '0;
  logic        drive_enable = 1'b0;
  assign dq = drive_enable ? drive_value : 16'hzzzz;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      bank_state[b] = IDLE;
      precharged_at[b] = -1.0e9;
      activated_at[b] = -1.0e9;
      last_write_data[b] = -1.0e9;
      auto_precharge_at[b] = -1.0;
    end
    for (int n = 0; n < 8; n++) read_valid[n] = 0;
    for (int n = 0; n < 3; n++) mask_pipe[n] = 0;
  end

  function automatic void fail(input string text);
    tb_log::error($sformatf("%s: %s", NAME, text));
  endfunction

  // input setup and hold at the clock pin
  realtime last_input_change = 0;
  realtime last_clock_edge = -1.0e9;
  logic [21:0] inputs;
  assign inputs = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};

  always @(inputs) begin
    if ($realtime - last_clock_edge < T_IH && $realtime > T_IH)
      fail($sformatf("input changed %.3f ns after the clock edge (hold %.1f ns)",
                     $realtime - last_clock_edge, T_IH));
    last_input_change = $realtime;
  end

  // write data setup and hold, checked while a write burst takes data
  realtime last_dq_change = 0;
  always @(dq) begin
    if (writing && $realtime - last_clock_edge < T_IH)
      fail("write data changed inside the hold time");
    last_dq_change = $realtime;
  end

  function automatic bit command_allowed_during_init(input logic [2:0] command);
    return command == 3'b111;
  endfunction

  function automatic void settle_auto_precharge();
    for (int b = 0; b < BANKS; b++)
      if (auto_precharge_at[b] >= 0 && $realtime >= auto_precharge_at[b]) begin
        bank_state[b] = IDLE;
        precharged_at[b] = auto_precharge_at[b];
        auto_precharge_at[b] = -1.0;
      end
  endfunction

  function automatic int column_next(input int column);
    int span;
    span = (burst_length == 0) ? 1024 : burst_length;
    return (column & ~(span - 1)) | ((column + 1) & (span - 1));
  endfunction

  function automatic void end_burst();
    if (burst_auto_precharge) begin
      if (writing) auto_precharge_at[burst_bank] = $realtime + T_WR + T_RP;
      else auto_precharge_at[burst_bank] = $realtime + T_RP;
    end
    reading = 0;
    writing = 0;
  endfunction

  function automatic void precharge_bank(input int bank);
    if (bank_state[bank] == ACTIVE) begin
      if ($realtime - activated_at[bank] < T_RAS - 0.001)
        fail($sformatf("precharge of bank %0d %.1f ns after activate (tRAS)", bank,
                       $realtime - activated_at[bank]));
      if ($realtime - last_write_data[bank] < T_WR - 0.001)
        fail($sformatf("precharge of bank %0d %.1f ns after write data (tWR)", bank,
                       $realtime - last_write_data[bank]));
    end
    if ((reading || writing) && burst_bank == bank) begin
      writing = 0;
      reading = 0;
    end
    if (auto_precharge_at[bank] >= 0) fail($sformatf("precharge of bank %0d during auto-precharge", bank));
    bank_state[bank] = IDLE;
    precharged_at[bank] = $realtime;
  endfunction

  function automatic void start_burst(input bit is_write, input int bank, input int column,
                                      input bit auto_precharge);
    if (bank_state[bank] != ACTIVE) begin
      fail($sformatf("%s to idle bank %0d", is_write ? "write" : "read", bank));
      return;
    end
    if (auto_precharge_at[bank] >= 0) fail($sformatf("access to bank %0d during auto-precharge", bank));
    if ($realtime - activated_at[bank] < T_RCD - 0.001)
      fail($sformatf("access %.1f ns after activate of bank %0d (tRCD)", $realtime - activated_at[bank], bank));
    if (reading || writing) begin
      // a new burst cuts the old one short; its auto-precharge still applies
      if (burst_auto_precharge) fail("burst with auto-precharge interrupted");
    end
    if (is_write) begin
      if (drive_enable) fail("write data collides with read data on DQ");
      for (int n = 0; n < 8; n++) read_valid[n] = 0;
    end
    reading = !is_write;
    writing = is_write;
    burst_bank = bank;
    burst_row = open_row[bank];
    burst_column = column;
    burst_start_column = column;
    burst_left = (is_write && single_write) ? 1 : ((burst_length == 0) ? 1024 : burst_length);
    burst_auto_precharge = auto_precharge;
  endfunction

  // the gap is counted in clock cycles, so a testbench that stops the clock does not open it
  int cycles_since_refresh = 0;

  // refresh debt: the average interval may be stretched, but never by more than eight commands,
  // counted in clock cycles like the gap
  function automatic void check_refresh_debt();
    real owed;
    if (!mode_set || in_self_refresh) return;
    if (MAX_REFRESH_GAP > 0 && cycles_since_refresh * T_CK > MAX_REFRESH_GAP) begin
      fail($sformatf("no refresh for %0d cycles of %.0f ns", cycles_since_refresh, T_CK));
      cycles_since_refresh = 0;
    end
    owed = (cycle - refresh_origin) * T_CK / T_REFI - refreshes;
    if (owed > REFRESH_DEBT + 1) begin
      fail($sformatf("refresh behind by %.1f commands", owed));
      refresh_origin = cycle;
      refreshes = 0;
    end
  endfunction

  always @(posedge clk) begin
    logic [2:0] command;
    realtime edge_time;
    edge_time = $realtime;
    cycle++;
    if (mode_set && !in_self_refresh) cycles_since_refresh++;
    if (edge_time - last_input_change < T_IS && edge_time > T_INIT)
      fail($sformatf("input changed %.3f ns before the clock edge (setup %.1f ns)",
                     edge_time - last_input_change, T_IS));
    if (writing && edge_time - last_dq_change < T_IS)
      fail("write data changed inside the setup time");
    last_clock_edge = edge_time;
    settle_auto_precharge();
    for (int b = 0; b < BANKS; b++)
      if (bank_state[b] == ACTIVE && edge_time - activated_at[b] > T_RAS_MAX)
        fail($sformatf("bank %0d open for more than %.0f ns (tRAS max)", b, T_RAS_MAX));
    check_refresh_debt();

    // read data and masks advance one cycle
    for (int n = 0; n < 7; n++) begin
      read_pipe[n] = read_pipe[n + 1];
      read_valid[n] = read_valid[n + 1];
    end
    read_valid[7] = 0;
    mask_pipe[0] = mask_pipe[1];
    mask_pipe[1] = mask_pipe[2];
    mask_pipe[2] = dqm[0];

    command = {ras_n, cas_n, we_n};
    if (cke === 1'b0 && in_self_refresh) begin
      command = 3'b111;
    end else if (cke !== 1'b0 && in_self_refresh) begin
      in_self_refresh = 0;
      self_refresh_exit = edge_time;
      cycles_since_refresh = 0;
      refresh_origin = cycle;
      refreshes = 0;
    end

    if (cs_n === 1'b0 && command != 3'b111 && !in_self_refresh) begin
      commands++;
      command_digest = command_digest * 31 + {command, ba, a};
      if (^{ras_n, cas_n, we_n, ba, a} === 1'bx) fail("command or address unknown");
      if (edge_time < T_INIT) fail($sformatf("command %b before the %.0f ns start-up wait", command, T_INIT));
      if (edge_time - self_refresh_exit < T_XSR) fail("command inside tXSR after self-refresh");
      if (edge_time - last_refresh < T_RFC - 0.001) fail("command inside tRFC after refresh");
      if (cycle - mode_cycle < T_MRD_CK) fail("command inside tMRD after mode register set");
    end

    if (cs_n === 1'b0 && !in_self_refresh) begin
      case (command)
        3'b011: begin
          int bank;
          bank = ba;
          if (!mode_set) fail("activate before the mode register is set");
          if (bank_state[bank] == ACTIVE) fail($sformatf("activate of open bank %0d", bank));
          if (auto_precharge_at[bank] >= 0) fail($sformatf("activate of bank %0d during auto-precharge", bank));
          if (edge_time - precharged_at[bank] < T_RP - 0.001)
            fail($sformatf("activate %.1f ns after precharge of bank %0d (tRP)", edge_time - precharged_at[bank], bank));
          if (edge_time - activated_at[bank] < T_RC - 0.001)
            fail($sformatf("activate %.1f ns after the last activate of bank %0d (tRC)", edge_time - activated_at[bank], bank));
          if (edge_time - last_activate < T_RRD - 0.001) fail("activate inside tRRD");
          bank_state[bank] = ACTIVE;
          open_row[bank] = a;
          activated_at[bank] = edge_time;
          last_activate = edge_time;
        end
        3'b101: start_burst(0, ba, a[9:0], a[10]);
        3'b100: start_burst(1, ba, a[9:0], a[10]);
        3'b110: begin
          writing = 0;
          reading = 0;
        end
        3'b010: begin
          if (a[10]) begin
            for (int b = 0; b < BANKS; b++) precharge_bank(b);
            if (!mode_set) init_precharged = 1;
          end else begin
            precharge_bank(ba);
          end
        end
        3'b001: begin
          for (int b = 0; b < BANKS; b++)
            if (bank_state[b] != IDLE || auto_precharge_at[b] >= 0)
              fail($sformatf("refresh with bank %0d open", b));
          for (int b = 0; b < BANKS; b++)
            if (edge_time - precharged_at[b] < T_RP - 0.001) fail("refresh inside tRP");
          if (cke === 1'b0) begin
            in_self_refresh = 1;
          end else begin
            last_refresh = edge_time;
            cycles_since_refresh = 0;
            refreshes++;
            if (!mode_set) init_refreshes++;
          end
        end
        3'b000: begin
          for (int b = 0; b < BANKS; b++)
            if (bank_state[b] != IDLE) fail("mode register set with a bank open");
          if (!mode_set && (!init_precharged || init_refreshes < 2))
            fail("mode register set before precharge-all and two refreshes");
          if (a[6:4] != 3'd2 && a[6:4] != 3'd3) fail($sformatf("CAS latency %0d not supported", a[6:4]));
          cas_latency = a[6:4];
          case (a[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            3'd7: burst_length = 0;
            default: fail("reserved burst length");
          endcase
          if (a[3]) fail("interleaved bursts are not modelled");
          single_write = a[9];
          if (!mode_set) begin
            refresh_origin = cycle;
            refreshes = 0;
            cycles_since_refresh = 0;
          end
          mode_set = 1;
          mode_cycle = cycle;
        end
        default: ;
      endcase
    end

    // write data is taken on the command edge and the edges that follow
    if (writing) begin
      logic [15:0] word;
      word = peek(burst_bank, burst_row, burst_column);
      if (!dqm[0]) word[7:0] = dq[7:0];
      if (!dqm[1]) word[15:8] = dq[15:8];
      if (dqm != 2'b11) begin
        poke(burst_bank, burst_row, burst_column, word);
        if (^dq === 1'bx) fail("unknown write data");
      end
      last_write_data[burst_bank] = edge_time;
      burst_left--;
      burst_column = column_next(burst_column);
      if (burst_left == 0) end_burst();
    end

    // read data leaves cas_latency edges after the command or the previous word
    if (reading) begin
      read_pipe[cas_latency - 1] = peek(burst_bank, burst_row, burst_column);
      read_valid[cas_latency - 1] = 1;
      burst_left--;
      burst_column = column_next(burst_column);
      if (burst_left == 0) end_burst();
    end

    // output: old data held for tOH, undefined until tAC, then the new word
    fork
      begin
        logic [15:0] value;
        logic enable;
        value = read_pipe[0];
        enable = read_valid[0] && !mask_pipe[1];
        #(T_OH);
        if (enable) begin
          drive_value = 16'($urandom);
          drive_enable = 1'b1;
        end else begin
          drive_enable = 1'b0;
        end
        #(T_AC - T_OH);
        drive_value = value;
      end
    join_none
  end

endmodule
