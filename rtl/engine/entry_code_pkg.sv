// Entry check bits, count parity, recency order and the bank chain's packets
package entry_code_pkg;

  import mildew_pkg::*;

  typedef logic [7:0][2:0] order_t;

  // Data bit i sits at Hamming position POSITION[9i +: 9], the i-th number
  // from 3 upwards that is not a power of two. Position k holds data bit
  // k - 1 - clog2(k + 1). The tables are flat vectors because Icarus takes
  // no packed array parameters.
  function automatic logic [9*ENTRY_DATA-1:0] position_table();
    logic [9*ENTRY_DATA-1:0] table_out;
    table_out = '0;
    for (int k = 3; k < ENTRY_BITS; k++)
      if ((k & (k - 1)) != 0)
        table_out[9 * (k - 1 - $clog2(k + 1)) +: 9] = 9'(k);
    return table_out;
  endfunction

  localparam logic [9*ENTRY_DATA-1:0] POSITION = position_table();

  function automatic logic [9*ENTRY_DATA-1:0] mask_table();
    logic [9*ENTRY_DATA-1:0] masks;
    for (int j = 0; j < 9; j++)
      for (int i = 0; i < ENTRY_DATA; i++)
        masks[ENTRY_DATA * j + i] = POSITION[9 * i + j];
    return masks;
  endfunction

  localparam logic [9*ENTRY_DATA-1:0] HAMMING_MASK = mask_table();

  function automatic logic [8:0] hamming(input logic [ENTRY_DATA-1:0] data);
    logic [8:0] check;
    for (int j = 0; j < 9; j++)
      check[j] = ^(data & HAMMING_MASK[ENTRY_DATA * j +: ENTRY_DATA]);
    return check;
  endfunction

  function automatic logic [ENTRY_BITS-1:ENTRY_DATA] check_bits(input logic [ENTRY_DATA-1:0] data);
    logic [8:0] check;
    check = hamming(data);
    return {^{data, check}, check};
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_encode(input logic [ENTRY_DATA-1:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic logic count_good(input logic [17:0] count);
    return count[16] == ^count[7:0] && count[17] == ^count[15:8];
  endfunction

  function automatic logic [17:0] count_encode(input logic [15:0] count);
    return {^count[15:8], ^count[7:0], count};
  endfunction

  // anything but a permutation reads as way 0 most recent
  function automatic order_t order_decode(input logic [23:0] field);
    order_t order;
    logic [7:0] seen;
    order = field;
    seen = '0;
    for (int position = 0; position < WAYS; position++)
      for (int way = 0; way < WAYS; way++)
        if (order[position] == 3'(way))
          seen[way] = 1'b1;
    if (seen != 8'hFF)
      for (int position = 0; position < WAYS; position++)
        order[position] = 3'(position);
    return order;
  endfunction

  function automatic order_t move_front(input order_t order, input logic [2:0] way);
    order_t result;
    logic passed;
    passed = 1'b0;
    result[0] = way;
    for (int position = 1; position < WAYS; position++) begin
      passed = passed | (order[position - 1] == way);
      result[position] = passed ? order[position] : order[position - 1];
    end
    return result;
  endfunction

  function automatic order_t move_back(input order_t order, input logic [2:0] way);
    order_t result;
    logic passed;
    passed = 1'b0;
    result[WAYS - 1] = way;
    for (int position = 0; position < WAYS - 1; position++) begin
      passed = passed | (order[position] == way);
      result[position] = passed ? order[position + 1] : order[position];
    end
    return result;
  endfunction

  // as move_front and move_back, with the positions that hold the way
  // already compared, so that only the prefix OR and the select remain
  function automatic order_t move_front_at(input order_t order, input logic [2:0] way,
                                           input logic [7:0] at);
    order_t result;
    logic passed;
    passed = 1'b0;
    result[0] = way;
    for (int position = 1; position < WAYS; position++) begin
      passed = passed | at[position - 1];
      result[position] = passed ? order[position] : order[position - 1];
    end
    return result;
  endfunction

  function automatic order_t move_back_at(input order_t order, input logic [2:0] way,
                                          input logic [7:0] at);
    order_t result;
    logic passed;
    passed = 1'b0;
    result[WAYS - 1] = way;
    for (int position = 0; position < WAYS - 1; position++) begin
      passed = passed | at[position];
      result[position] = passed ? order[position + 1] : order[position];
    end
    return result;
  endfunction

  // Bank chain. A packet moves one bank a cycle, bank 0 first, and a token
  // trails the last packet of every operation by the banks' read depth,
  // gathering each way's outcome on its way back to the control centre.
  localparam logic [2:0] CHAIN_READ         = 3'd0;
  localparam logic [2:0] CHAIN_COMMIT       = 3'd1;
  localparam logic [2:0] CHAIN_INSTALL      = 3'd2;
  localparam logic [2:0] CHAIN_VICTIM_READ  = 3'd3;
  localparam logic [2:0] CHAIN_FILL_SHIFT   = 3'd4;
  localparam logic [2:0] CHAIN_VICTIM_SHIFT = 3'd5;

  // A shift packet carries its bucket word in fp[31:0], and each bank puts
  // the top word of its own way there as the packet leaves.
  typedef struct packed {
    logic                valid;
    logic                last;
    logic [2:0]          op;
    logic                release_lookup;
    logic [SET_BITS-1:0] set;
    logic [6:0]          index;
    logic [WAYS-1:0]     write_ways;
    logic [WAYS-1:0]     clear_ways;
    logic [ENTRY_BITS-ENTRY_CHECK_LO-1:0] check;
    logic [47:0]         block;
    logic [255:0]        fp;
  } chain_packet_t;

  typedef struct packed {
    logic            valid;
    logic [2:0]      op;
    logic [WAYS-1:0] match;
    logic [WAYS-1:0] block_match;
    logic [WAYS-1:0] entry_valid;
    logic [WAYS-1:0] corrected;
    logic [WAYS-1:0] uncorrectable;
    logic            hit;
    logic [2:0]      hit_way;
    logic [47:0]     hit_block;
  } chain_token_t;

  localparam int PACKET_BITS = $bits(chain_packet_t);
  localparam int TOKEN_BITS  = $bits(chain_token_t);

endpackage
