// One way of all 512 cache sets, with its SECDED decoder and fingerprint
// compare, as one link of the bank chain.
//
// Every operation reaches the bank as packets from the bank before it (or
// from the control centre, for bank 0) and leaves for the next one a cycle
// later, so the banks see each packet in way order. A read decodes the way
// and compares all 256 bits next to the RAM, and the bank adds its outcome to
// the token that arrives from the bank before it just as its own outcome is
// ready. Fills and victim copies are shift packets, one per bucket word, that
// each move the bank's write or raw register up by 32 bits and carry its top
// word on to the next bank.
module cache_bank
  import mildew_pkg::*;
  import entry_code_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic                   clk,
  input  logic [PACKET_BITS-1:0] packet_in,
  output logic [PACKET_BITS-1:0] packet_out,
  input  logic [TOKEN_BITS-1:0]  token_in,
  output logic [TOKEN_BITS-1:0]  token_out
);

  localparam int SLICES = ENTRY_BITS / 36;
  localparam int KEYS   = 8;
  localparam int DEPTH  = 7;

  // Only the control centre issues reads and writes, one operation at a
  // time, so the bank never reads and writes a set in the same cycle. Without
  // the attribute, Yosys keeps the old data on such a collision by adding a
  // 360-bit register of the write data and a multiplexer after the RAM.
  (* no_rw_check *)
  logic [ENTRY_BITS-1:0] ram [1 << SET_BITS];
  logic [ENTRY_BITS-1:0] ram_data;

  // Chain register, and the packet's operation decoded on arrival. The
  // selects that reach every bit have one copy per RAM (36 bits), each in a
  // process of its own with the keep attribute, because Yosys merges equal
  // flops and equal bits of one register otherwise.
  chain_packet_t arriving;
  chain_packet_t packet;
  chain_packet_t leaving;

  assign arriving = chain_packet_t'(packet_in);

  always_ff @(posedge clk)
    packet <= arriving;

  logic [SLICES-1:0] fill_shift;
  logic [SLICES-1:0] victim_shift;
  logic [SLICES-1:0] load;
  logic [SLICES-1:0] clear;
  logic [KEYS-1:0]   key_load;
  logic              read_enable;
  logic              write_enable;
  logic [1:0]        passing;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      fill_shift[slice]   <= arriving.valid && arriving.op == CHAIN_FILL_SHIFT;
      victim_shift[slice] <= arriving.valid && arriving.op == CHAIN_VICTIM_SHIFT;
      load[slice]         <= arriving.valid && arriving.op == CHAIN_COMMIT && arriving.write_ways[WAY];
      clear[slice]        <= arriving.clear_ways[WAY];
    end
  end

  for (genvar group = 0; group < KEYS; group++) begin : g_key_load
    (* keep *)
    always_ff @(posedge clk)
      key_load[group] <= arriving.valid && arriving.op == CHAIN_READ;
  end

  // which register, if any, gives the word that leaves with a shift packet
  (* keep *)
  always_ff @(posedge clk) begin
    read_enable  <= arriving.valid && (arriving.op == CHAIN_READ || arriving.op == CHAIN_VICTIM_READ);
    write_enable <= arriving.valid && (arriving.op == CHAIN_INSTALL
                                       || (arriving.op == CHAIN_COMMIT && arriving.write_ways[WAY]));
    passing      <= {arriving.valid && arriving.op == CHAIN_VICTIM_SHIFT,
                     arriving.valid && arriving.op == CHAIN_FILL_SHIFT};
  end

  // Write register. A commit loads the new entry straight from the packet
  // (or zero for a clear), a fill shift moves it up by one word, and an
  // install writes whatever 90 fill shifts have left in it.
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] commit_entry;
  logic [ENTRY_BITS-1:0] fill_next;
  logic                  write_q;
  logic [SET_BITS-1:0]   write_set;

  assign commit_entry = {packet.check, 45'd0, 1'b1, packet.block, packet.fp};
  assign fill_next    = {write_entry[ENTRY_BITS-33:0], packet.fp[31:0]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRY_BITS; i++)
      if (fill_shift[i / 36])
        write_entry[i] <= fill_next[i];
      else if (load[i / 36])
        write_entry[i] <= commit_entry[i] && !clear[i / 36];
    write_q   <= write_enable;
    write_set <= packet.set;
  end

  // RAM, with a fabric register after it that doubles as the victim's shift
  // register. Between shifts it follows the RAM output, so the shift packets
  // of a victim copy must come back to back, from two cycles after its read.
  logic [ENTRY_BITS-1:0] rd_entry;
  logic [ENTRY_BITS-1:0] victim_next;

  assign victim_next = {rd_entry[ENTRY_BITS-33:0], packet.fp[31:0]};

  always_ff @(posedge clk) begin
    if (write_q)
      ram[write_set] <= write_entry;
    if (read_enable)
      ram_data <= ram[packet.set];
    for (int i = 0; i < ENTRY_BITS; i++)
      rd_entry[i] <= victim_shift[i / 36] ? victim_next[i] : ram_data[i];
  end

  // the packet goes on with this way's top word in place of the one it brought
  always_comb begin
    leaving = packet;
    if (passing[0])
      leaving.fp[31:0] = write_entry[ENTRY_BITS-1:ENTRY_BITS-32];
    else if (passing[1])
      leaving.fp[31:0] = rd_entry[ENTRY_BITS-1:ENTRY_BITS-32];
  end

  assign packet_out = PACKET_BITS'(leaving);

  // Key of a read, held from the read until its outcome is in the token
  logic [303:0] key_q;
  logic [303:0] key_next;
  logic [255:0] fingerprint_q;
  logic [47:0]  release_block_q;
  logic         release_q;

  assign key_next = {packet.block, packet.fp};
  assign {release_block_q, fingerprint_q} = key_q;

  for (genvar group = 0; group < KEYS; group++) begin : g_key
    always_ff @(posedge clk)
      if (key_load[group])
        key_q[38 * group +: 38] <= key_next[38 * group +: 38];
  end

  always_ff @(posedge clk)
    if (key_load[0])
      release_q <= packet.release_lookup;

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

  always_ff @(posedge clk) begin
    group_all     <= group_all_next;
    group_low     <= group_low_next;
    overall_check <= rd_entry[ENTRY_BITS-1];
  end

  // syndrome from the group XORs, registered before it is decoded
  logic [8:0] syndrome_next;
  logic       parity_bad_next;
  logic [8:0] syndrome;
  logic       parity_bad;

  always_comb begin
    syndrome_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int j = 0; j < 4; j++)
        syndrome_next[j] ^= group_low[4 * group + j];
      for (int j = 4; j < 9; j++)
        if (group / (1 << (j - 4)) % 2 == 1)
          syndrome_next[j] ^= group_all[group];
    end
    parity_bad_next = ^{group_all, overall_check};
  end

  always_ff @(posedge clk) begin
    syndrome   <= syndrome_next;
    parity_bad <= parity_bad_next;
  end

  // Correction is a one-hot flip of the data bit at position k = syndrome.
  // The syndrome is registered as two predecoded halves, the low one zero
  // unless there is a single error, so every flip is one AND.
  logic [15:0] low_hot;
  logic [31:0] high_hot;
  logic [1:0]  status;

  always_ff @(posedge clk) begin
    low_hot  <= parity_bad && syndrome != 9'd0 ? 16'(1) << syndrome[3:0] : '0;
    high_hot <= 32'(1) << syndrome[8:4];

    // corrected and uncorrectable; a syndrome past the last position names no bit
    if (!parity_bad)
      status <= syndrome == 9'd0 ? 2'b00 : 2'b10;
    else if (syndrome < 9'(ENTRY_BITS))
      status <= 2'b01;
    else
      status <= 2'b10;
  end

  // The compare and the correction read the raw entry and the fingerprint
  // again instead of a delayed copy of their difference. Both hold from the
  // read until the result is taken, because the sequencer waits for the
  // whole pipeline before it reads, commits or shifts again, so each
  // mismatch bit is one LUT of raw bit, fingerprint bit and the two halves.
  logic [255:0] mismatch;
  logic [48:0]  upper_next;

  always_comb begin
    for (int i = 0; i < 256; i++)
      mismatch[i] = rd_entry[i] ^ fingerprint_q[i]
                    ^ (low_hot[POSITION[9 * i +: 4]] && high_hot[POSITION[9 * i + 4 +: 5]]);
    for (int i = 0; i < 49; i++)
      upper_next[i] = rd_entry[ENTRY_BLOCK_LO + i]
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

  logic        block_match;
  logic        match;
  logic        corrected;
  logic        uncorrectable;
  logic        valid;
  logic [47:0] block;

  always_ff @(posedge clk) begin
    block_match   <= upper_fixed[47:0] == release_block_q;
    match         <= ~|mismatch_group;
    corrected     <= status_q[0];
    uncorrectable <= status_q[1];
    valid         <= upper_fixed[48];
    block         <= upper_fixed[47:0];
  end

  // Token. A read's outcome is in the registers above DEPTH cycles after its
  // packet was here, which is when the token from the bank before arrives,
  // because that bank saw the packet a cycle earlier. The lowest hitting way
  // names the hit, so a hit already in the token stays.
  logic [DEPTH-1:0] due;
  logic [2:0]       due_op [DEPTH];
  logic             hit;
  chain_token_t     passing_token;
  chain_token_t     next_token;

  assign passing_token = chain_token_t'(token_in);
  assign hit = valid && !uncorrectable && match && (!release_q || block_match);

  always_ff @(posedge clk) begin
    due       <= {due[DEPTH-2:0], packet.valid && packet.last};
    due_op[0] <= packet.op;
    for (int stage = 1; stage < DEPTH; stage++)
      due_op[stage] <= due_op[stage - 1];
  end

  always_comb begin
    next_token                     = passing_token;
    next_token.valid               = due[DEPTH-1];
    next_token.op                  = due_op[DEPTH-1];
    next_token.match[WAY]          = match;
    next_token.block_match[WAY]    = block_match;
    next_token.entry_valid[WAY]    = valid;
    next_token.corrected[WAY]      = corrected;
    next_token.uncorrectable[WAY]  = uncorrectable;
    if (!passing_token.hit && hit) begin
      next_token.hit       = 1'b1;
      next_token.hit_way   = 3'(WAY);
      next_token.hit_block = block;
    end
  end

  always_ff @(posedge clk)
    token_out <= TOKEN_BITS'(next_token);

endmodule
