// Entry check bits, count parity and recency order
package entry_code_pkg;

  import mildew_pkg::*;

  typedef logic [7:0][2:0] order_t;

  // Data bit k - 1 - clog2(k + 1) sits at Hamming position k, for every k
  // from 3 to 359 that is not a power of two.
  function automatic logic [8:0] hamming(input logic [ENTRY_DATA-1:0] data);
    logic [8:0] check;
    check = '0;
    for (int k = 3; k < ENTRY_BITS; k++)
      if ((k & (k - 1)) != 0)
        check = check ^ ({9{data[k - 1 - $clog2(k + 1)]}} & 9'(k));
    return check;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_encode(input logic [ENTRY_DATA-1:0] data);
    logic [8:0] check;
    check = hamming(data);
    return {^{data, check}, check, data};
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

endpackage
