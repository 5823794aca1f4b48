// One way of all 512 cache sets, with its SECDED decoder and fingerprint
// compare, as one link of the bank chain.
//
// Every operation reaches the bank as packets from the bank before it (or
// from the control centre, for bank 0) and leaves for the next one a cycle
// later, so the banks see each packet in way order. A read decodes the way
// and compares all 256 bits next to the RAM against the key that stays in
// the chain register, and the bank adds its outcome to the token that
// arrives from the bank before it just as its own outcome is ready. One
// entry register serves the RAM on both sides: a read or victim read loads
// it from the RAM, a commit loads the new entry, and fill and victim shift
// packets each move it up by 32 bits and carry its top word on.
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

  logic [SLICES-1:0] shift;
  logic [SLICES-1:0] load;
  logic [SLICES-1:0] fetch;
  logic [SLICES-1:0] change;
  logic [KEYS-1:0]   key_hold;
  logic              read_enable;
  logic              write_enable;
  logic              passing;
  logic [5:0]        read_before;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      shift[slice]  <= arriving.valid && (arriving.op == CHAIN_FILL_SHIFT || arriving.op == CHAIN_VICTIM_SHIFT);
      load[slice]   <= arriving.valid && arriving.op == CHAIN_COMMIT && arriving.write_ways[WAY]
                       && !arriving.clear_ways[WAY];
      fetch[slice]  <= read_enable;
      change[slice] <= arriving.valid && (arriving.op == CHAIN_FILL_SHIFT || arriving.op == CHAIN_VICTIM_SHIFT
                                          || (arriving.op == CHAIN_COMMIT && arriving.write_ways[WAY]))
                       || read_enable;
    end
  end

  // The key of a read stays in the chain register for the seven cycles
  // after it, while its compare reads it, instead of in a copy of its own.
  // Nothing arrives then, because the sequencer waits for the read's token,
  // and the bank rules of the testbenches check it. The hold is timed by a
  // shift register rather than a counter, so that it has no reset and still
  // starts known once the chain carries known packets.
  always_ff @(posedge clk)
    read_before <= {read_before[4:0], arriving.valid && arriving.op == CHAIN_READ};

  for (genvar group = 0; group < KEYS; group++) begin : g_key_hold
    (* keep *)
    always_ff @(posedge clk)
      key_hold[group] <= (arriving.valid && arriving.op == CHAIN_READ) || |read_before;
  end

  // The rest of the packet is taken every cycle. Synthesis drops the key
  // bits of this copy, which nothing reads.
  chain_packet_t header;
  logic          release_lookup;
  logic [303:0]  key;
  logic [303:0]  key_next;
  logic [255:0]  fingerprint;
  logic [47:0]   release_block;

  always_ff @(posedge clk)
    header <= arriving;

  always_ff @(posedge clk)
    if (!key_hold[0])
      release_lookup <= arriving.release_lookup;

  assign key_next = {arriving.block, arriving.fp};
  assign {release_block, fingerprint} = key;

  for (genvar group = 0; group < KEYS; group++) begin : g_key
    always_ff @(posedge clk)
      if (!key_hold[group])
        key[38 * group +: 38] <= key_next[38 * group +: 38];
  end

  always_comb begin
    packet                = header;
    packet.release_lookup = release_lookup;
    packet.block          = release_block;
    packet.fp             = fingerprint;
  end

  // which register, if any, gives the word that leaves with a shift packet
  (* keep *)
  always_ff @(posedge clk) begin
    read_enable  <= arriving.valid && (arriving.op == CHAIN_READ || arriving.op == CHAIN_VICTIM_READ);
    write_enable <= arriving.valid && (arriving.op == CHAIN_INSTALL
                                       || (arriving.op == CHAIN_COMMIT && arriving.write_ways[WAY]));
    passing      <= arriving.valid && (arriving.op == CHAIN_FILL_SHIFT || arriving.op == CHAIN_VICTIM_SHIFT);
  end

  // Entry register, on both sides of the RAM. A read or victim read loads
  // it from the RAM output a cycle after the packet, a commit loads the new
  // entry from the packet (zero for a clear), a shift moves it up by one
  // word, and an install writes whatever 90 fill shifts have left in it.
  // The sequencer keeps these apart: a fill or victim copy is never broken
  // by another packet, and a read is followed by nothing until its token.
  logic [ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] commit_entry;
  logic [ENTRY_BITS-1:0] shift_next;
  logic                  write_q;
  logic [SET_BITS-1:0]   write_set;

  assign commit_entry = {packet.check, 45'd0, 1'b1, packet.block, packet.fp};
  assign shift_next   = {entry[ENTRY_BITS-33:0], packet.fp[31:0]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRY_BITS; i++)
      if (change[i / 36])
        entry[i] <= shift[i / 36] && shift_next[i] || load[i / 36] && commit_entry[i]
                    || fetch[i / 36] && ram_data[i];
    write_q   <= write_enable;
    write_set <= packet.set;
    if (write_q)
      ram[write_set] <= entry;
    if (read_enable)
      ram_data <= ram[packet.set];
  end

  // the packet goes on with this way's top word in place of the one it brought
  always_comb begin
    leaving = packet;
    if (passing)
      leaving.fp[31:0] = entry[ENTRY_BITS-1:ENTRY_BITS-32];
  end

  assign packet_out = PACKET_BITS'(leaving);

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
      group_all_next[position / 16] = group_all_next[position / 16] ^ entry[raw_bit];
      for (int j = 0; j < 4; j++)
        if (position % 16 / (1 << j) % 2 == 1)
          group_low_next[4 * (position / 16) + j] = group_low_next[4 * (position / 16) + j] ^ entry[raw_bit];
    end
  end

  logic [GROUPS-1:0]   group_all;
  logic [4*GROUPS-1:0] group_low;
  logic                overall_check;

  always_ff @(posedge clk) begin
    group_all     <= group_all_next;
    group_low     <= group_low_next;
    overall_check <= entry[ENTRY_BITS-1];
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

  // The compare and the correction read the entry register and the key
  // again instead of a delayed copy of their difference. Both hold from the
  // read until the result is taken, because the sequencer waits for the
  // whole pipeline before it reads, commits or shifts again, so each
  // mismatch bit is one LUT of raw bit, fingerprint bit and the two halves.
  logic [255:0] mismatch;
  logic [48:0]  upper_next;

  always_comb begin
    for (int i = 0; i < 256; i++)
      mismatch[i] = entry[i] ^ fingerprint[i]
                    ^ (low_hot[POSITION[9 * i +: 4]] && high_hot[POSITION[9 * i + 4 +: 5]]);
    for (int i = 0; i < 49; i++)
      upper_next[i] = entry[ENTRY_BLOCK_LO + i]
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
    block_match   <= upper_fixed[47:0] == release_block;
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
  assign hit = valid && !uncorrectable && match && (!release_lookup || block_match);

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
