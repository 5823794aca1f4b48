// One output bit of a CRC-32C register step: the parity of the register bits
// that MASK selects and the data term, or the start value while restart is
// high. It stays a module of its own until after mapping, so that the mapper
// shares nothing between bits and the restart select lands in the last LUT.
(* keep_hierarchy *)
module crc32c_step_bit #(
  parameter logic [31:0] MASK  = '0,
  parameter logic        START = 1'b1
) (
  input  logic [31:0] state,
  input  logic        term,
  input  logic        restart,
  output logic        next
);

  assign next = restart ? START : ^(state & MASK) ^ term;

endmodule
