// CRC-32C and CRC-16/CCITT-FALSE, bytewise and over up to eight bytes
package crc_pkg;

  // CRC-32C (Castagnoli, reflected)
  localparam logic [31:0] CRC32C_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32C_POLY = 32'h82F6_3B78;

  // CRC-16/CCITT-FALSE (not reflected)
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [15:0] CRC16_POLY = 16'h1021;

  // The running CRC-32C register is kept before the final inversion, so a
  // finished value is ~crc. It is compared and sent most significant byte first.
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[0] ? ((next >> 1) ^ CRC32C_POLY) : (next >> 1);
    return next;
  endfunction

  // Bytes are taken from the top of data: byte 0 in bits 63:56, then down.
  // Count is 1 to 8 and should be a constant where it is synthesized.
  function automatic logic [31:0] crc32c_bytes(input logic [31:0] crc, input logic [63:0] data,
                                               input int count);
    logic [31:0] next;
    next = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      if (byte_index < count)
        next = crc32c_byte(next, data[63 - 8*byte_index -: 8]);
    return next;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc ^ {data, 8'd0};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[15] ? ((next << 1) ^ CRC16_POLY) : (next << 1);
    return next;
  endfunction

  function automatic logic [15:0] crc16_bytes(input logic [15:0] crc, input logic [63:0] data,
                                              input int count);
    logic [15:0] next;
    next = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      if (byte_index < count)
        next = crc16_byte(next, data[63 - 8*byte_index -: 8]);
    return next;
  endfunction

  // Matrix forms for wide updates. Both CRCs are linear in register and
  // data, so each output bit of an update is the parity of a fixed set of
  // input bits. Built as constants and applied as flat parities, they map to
  // shallow XOR trees, where the bytewise loop leaves a long chain. Row i,
  // the inputs of output bit i, is bits 64i+63 to 64i of a flat vector.
  function automatic logic [32*64-1:0] crc32c_data_matrix(input int count);
    logic [32*64-1:0] matrix;
    for (int k = 0; k < 64; k++) begin
      logic [31:0] column;
      column = crc32c_bytes('0, 64'd1 << k, count);
      for (int i = 0; i < 32; i++)
        matrix[64*i + k] = column[i];
    end
    return matrix;
  endfunction

  // register bit k enters as column k
  function automatic logic [32*64-1:0] crc32c_state_matrix(input int count);
    logic [32*64-1:0] matrix;
    matrix = '0;
    for (int k = 0; k < 32; k++) begin
      logic [31:0] column;
      column = crc32c_bytes(32'd1 << k, 64'd0, count);
      for (int i = 0; i < 32; i++)
        matrix[64*i + k] = column[i];
    end
    return matrix;
  endfunction

  function automatic logic [31:0] crc32c_apply(input logic [32*64-1:0] matrix, input logic [63:0] bits);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^(bits & matrix[64*i +: 64]);
    return result;
  endfunction

  function automatic logic [16*64-1:0] crc16_data_matrix(input int count);
    logic [16*64-1:0] matrix;
    for (int k = 0; k < 64; k++) begin
      logic [15:0] column;
      column = crc16_bytes('0, 64'd1 << k, count);
      for (int i = 0; i < 16; i++)
        matrix[64*i + k] = column[i];
    end
    return matrix;
  endfunction

  function automatic logic [15:0] crc16_apply(input logic [16*64-1:0] matrix, input logic [63:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = ^(bits & matrix[64*i +: 64]);
    return result;
  endfunction

  // Idle word check code. The XOR value is mildew_pkg::IDLE_XOR, written out
  // so that this package compiles on its own in any file order.
  function automatic logic [15:0] idle_check(input logic [31:0] next_seq);
    return crc16_bytes(CRC16_INIT, {next_seq, 32'd0}, 4) ^ 16'hA55A;
  endfunction

endpackage
