// One way of all 512 cache sets, with its SECDED decoder and fingerprint compare.
//
// The bank holds way w of every set as a 360-bit entry. Its read and write
// controls are registered here, and a read gives the raw entry three cycles
// after the request. Four register stages after that come the decoded
// status, valid bit, block address, a full 256-bit match against the
// looked-up fingerprint and a match of the block against a release frame's.
// For the victim copy it gives one 32-bit word of the bucket at a time, and
// for an install it gathers its own way from the bucket words as they pass.
// Only those few bits leave the bank, so the eight decoders can sit next to
// their RAMs. The fingerprint input must hold from the read until the result
// is taken, and during a commit it carries the new entry's fingerprint.
module cache_bank
  import mildew_pkg::*;
  import entry_code_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic                  clk,

  input  logic                  wr_enable,
  input  logic                  wr_install,
  input  logic                  wr_clear,
  input  logic [SET_BITS-1:0]   wr_set,
  input  logic [ENTRY_BITS-1:ENTRY_CHECK_LO] wr_check,

  input  logic                  install_capture,
  input  logic [6:0]            install_index,
  input  logic [31:0]           install_word,

  input  logic                  rd_enable,
  input  logic [SET_BITS-1:0]   rd_set,

  // this way's bits of bucket word window_index, zero elsewhere
  input  logic [6:0]            window_index,
  output logic [31:0]           window,

  input  logic [255:0]          fingerprint,
  input  logic [47:0]           release_block,
  output logic                  corrected,
  output logic                  uncorrectable,
  output logic                  valid,
  output logic                  match,
  output logic                  block_match,
  output logic [47:0]           block
);

  // The sequencer never reads and writes a set in the same cycle. Without the
  // attribute, Yosys keeps the old data on such a collision by adding a
  // 360-bit register of the write data and a multiplexer after the RAM.
  (* no_rw_check *)
  logic [ENTRY_BITS-1:0] ram [1 << SET_BITS];
  logic [ENTRY_BITS-1:0] ram_data;
  logic [ENTRY_BITS-1:0] rd_entry;

  // this way's bits of each bucket word of a fill
  logic [ENTRY_BITS-1:0] install_entry;

  always_ff @(posedge clk)
    if (install_capture)
      for (int word = 0; word < BUCKET_WORDS; word++)
        for (int b = 0; b < 32; b++)
          if (32 * word + b >= ENTRY_BITS * WAY && 32 * word + b < ENTRY_BITS * (WAY + 1))
            if (install_index == 7'(word))
              install_entry[32 * word + b - ENTRY_BITS * WAY] <= install_word[b];

  // The sequencer's controls cross the device once, into these registers,
  // and the fabric register after the RAM keeps its slow clock-to-output out
  // of the syndrome trees and the victim copy. The keep attribute stops
  // synthesis from merging the eight banks' copies into one register, which
  // would again drive all 80 RAMs from one place. The install and clear
  // selects get a copy per RAM (36 bits each).
  localparam int SLICES = ENTRY_BITS / 36;

  logic                  wr_enable_q;
  logic [SLICES-1:0]     wr_install_q;
  logic [SLICES-1:0]     wr_clear_q;
  logic [SET_BITS-1:0]   wr_set_q;
  logic [ENTRY_BITS-1:ENTRY_CHECK_LO] wr_check_q;
  logic                  rd_enable_q;
  logic [SET_BITS-1:0]   rd_set_q;
  logic [255:0]          fingerprint_q;
  logic [47:0]           release_block_q;

  (* keep *)
  always_ff @(posedge clk) begin
    wr_enable_q     <= wr_enable;
    wr_install_q    <= {SLICES{wr_install}};
    wr_clear_q      <= {SLICES{wr_clear}};
    wr_set_q        <= wr_set;
    wr_check_q      <= wr_check;
    rd_enable_q     <= rd_enable;
    rd_set_q        <= rd_set;
    fingerprint_q   <= fingerprint;
    release_block_q <= release_block;
  end

  // a commit writes the bank's own copy of the fingerprint and block
  logic [ENTRY_BITS-1:0] commit_entry;
  logic [ENTRY_BITS-1:0] write_entry;

  assign commit_entry = {wr_check_q, 45'd0, 1'b1, release_block_q, fingerprint_q};

  always_comb
    for (int i = 0; i < ENTRY_BITS; i++)
      write_entry[i] = wr_install_q[i / 36] ? install_entry[i] : commit_entry[i] && !wr_clear_q[i / 36];

  always_ff @(posedge clk) begin
    if (wr_enable_q)
      ram[wr_set_q] <= write_entry;
    if (rd_enable_q)
      ram_data <= ram[rd_set_q];
    rd_entry <= ram_data;
  end

  // The victim copy picks each 32-bit bucket word next to the RAM, so only
  // one word per bank crosses the device.
  logic [31:0] window_next;

  always_comb begin
    window_next = '0;
    for (int word = 0; word < BUCKET_WORDS; word++)
      for (int b = 0; b < 32; b++)
        if (32 * word + b >= ENTRY_BITS * WAY && 32 * word + b < ENTRY_BITS * (WAY + 1))
          if (window_index == 7'(word))
            window_next[b] = rd_entry[32 * word + b - ENTRY_BITS * WAY];
  end

  always_ff @(posedge clk)
    window <= window_next;

  // First decode stage, next to the RAM outputs. Each raw bit goes into the
  // XOR of its group of sixteen Hamming positions and into at most four
  // partial XORs of that group, instead of into every syndrome tree, so the
  // RAM outputs fan out less and the trees start from 115 local flops.
  localparam int GROUPS = (ENTRY_BITS - 1 + 15) / 16;

  function automatic int position_of(input int raw_bit);
    if (raw_bit < ENTRY_DATA)
      return int'(POSITION[9 * raw_bit +: 9]);
    return 1 << (raw_bit - ENTRY_DATA);
  endfunction

  logic [GROUPS-1:0]   group_all_next;
  logic [4*GROUPS-1:0] group_low_next;

  always_comb begin
    int position;
    group_all_next = '0;
    group_low_next = '0;
    for (int raw_bit = 0; raw_bit < ENTRY_BITS - 1; raw_bit++) begin
      position = position_of(raw_bit);
      group_all_next[position / 16] = group_all_next[position / 16] ^ rd_entry[raw_bit];
      for (int j = 0; j < 4; j++)
        if (position % 16 / (1 << j) % 2 == 1)
          group_low_next[4 * (position / 16) + j] = group_low_next[4 * (position / 16) + j] ^ rd_entry[raw_bit];
    end
  end

  logic [GROUPS-1:0]   group_all;
  logic [4*GROUPS-1:0] group_low;
  logic                overall_check;
  logic [255:0]        difference;
  logic [48:0]         upper;

  always_ff @(posedge clk) begin
    group_all     <= group_all_next;
    group_low     <= group_low_next;
    overall_check <= rd_entry[ENTRY_BITS-1];
    difference    <= rd_entry[255:0] ^ fingerprint_q;
    upper         <= rd_entry[ENTRY_VALID:ENTRY_BLOCK_LO];
  end

  // syndrome from the group XORs
  logic [8:0] syndrome;
  logic       parity_bad;

  always_comb begin
    syndrome = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int j = 0; j < 4; j++)
        syndrome[j] ^= group_low[4 * group + j];
      for (int j = 4; j < 9; j++)
        if (group / (1 << (j - 4)) % 2 == 1)
          syndrome[j] ^= group_all[group];
    end
    parity_bad = ^{group_all, overall_check};
  end

  // Correction is a one-hot flip of the data bit at position k = syndrome.
  // The syndrome is registered as two predecoded halves, the low one zero
  // unless there is a single error, so every flip is one AND.
  logic [15:0]  low_hot;
  logic [31:0]  high_hot;
  logic [1:0]   status;
  logic [255:0] difference_q;
  logic [48:0]  upper_q;

  always_ff @(posedge clk) begin
    low_hot      <= parity_bad && syndrome != 9'd0 ? 16'(1) << syndrome[3:0] : '0;
    high_hot     <= 32'(1) << syndrome[8:4];
    difference_q <= difference;
    upper_q      <= upper;

    // corrected and uncorrectable; a syndrome past the last position names no bit
    if (!parity_bad)
      status <= syndrome == 9'd0 ? 2'b00 : 2'b10;
    else if (syndrome < 9'(ENTRY_BITS))
      status <= 2'b01;
    else
      status <= 2'b10;
  end

  logic [255:0] mismatch;
  logic [48:0]  upper_next;

  always_comb begin
    for (int i = 0; i < 256; i++)
      mismatch[i] = difference_q[i]
                    ^ (low_hot[POSITION[9 * i +: 4]] && high_hot[POSITION[9 * i + 4 +: 5]]);
    for (int i = 0; i < 49; i++)
      upper_next[i] = upper_q[i]
                      ^ (low_hot[POSITION[9 * (ENTRY_BLOCK_LO + i) +: 4]]
                         && high_hot[POSITION[9 * (ENTRY_BLOCK_LO + i) + 4 +: 5]]);
  end

  logic [63:0] mismatch_group;
  logic [48:0] upper_fixed;
  logic [1:0]  status_q;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 64; group++)
      mismatch_group[group] <= |mismatch[4 * group +: 4];
    upper_fixed <= upper_next;
    status_q    <= status;
  end

  always_ff @(posedge clk) begin
    block_match   <= upper_fixed[47:0] == release_block_q;
    match         <= ~|mismatch_group;
    corrected     <= status_q[0];
    uncorrectable <= status_q[1];
    valid         <= upper_fixed[48];
    block         <= upper_fixed[47:0];
  end

endmodule
