// Packet order that a cache bank relies on, bound into every cache_bank of a build
`timescale 1ns / 1ps
module bank_chain_rules
  import entry_code_pkg::*;
(
  input logic                   clk,
  input logic [PACKET_BITS-1:0] packet_in
);

  chain_packet_t arriving;

  assign arriving = chain_packet_t'(packet_in);

  // The bank keeps a read's key in its chain register and its raw entry in
  // the entry register until the outcome is in the token, seven cycles after
  // the read. The entry register takes the RAM output in the cycle after a
  // read or victim read, and it is the shift register of fills and victim
  // copies, so no other packet may arrive inside either of them.
  int since_read = 8;
  bit victim_read_before = 1'b0;
  bit filling = 1'b0;
  bit copying = 1'b0;
  int cycles = 0;
  int reads = 0;
  int installs = 0;
  int copies = 0;

  // The chain registers have no reset and start with whatever they powered
  // up with, so the rules start once the centre's cleared issue register has
  // flushed the chain.
  always @(posedge clk) begin
    if (cycles < 32) begin
      cycles++;
    end else begin
      if (arriving.valid) begin
        if (since_read < 8)
          tb_log::error($sformatf("%m: packet of operation %0d arrived %0d cycles after a read, while the bank still compares the read's key",
                                  arriving.op, since_read));
        if (victim_read_before)
          tb_log::error($sformatf("%m: packet of operation %0d arrived in the cycle after a victim read", arriving.op));
        if (filling && arriving.op != CHAIN_FILL_SHIFT && arriving.op != CHAIN_INSTALL)
          tb_log::error($sformatf("%m: packet of operation %0d arrived between fill shifts and their install", arriving.op));
        if (copying && arriving.op != CHAIN_VICTIM_SHIFT)
          tb_log::error($sformatf("%m: packet of operation %0d arrived inside a victim copy", arriving.op));
        if (!copying && arriving.op == CHAIN_VICTIM_SHIFT)
          tb_log::error($sformatf("%m: victim shift arrived without a victim read before it"));
      end

      if (arriving.valid && arriving.op == CHAIN_READ) begin
        since_read = 1;
        reads++;
      end else if (since_read < 8) begin
        since_read++;
      end
      victim_read_before = arriving.valid && arriving.op == CHAIN_VICTIM_READ;

      if (arriving.valid && arriving.op == CHAIN_FILL_SHIFT)
        filling = 1'b1;
      else if (arriving.valid && arriving.op == CHAIN_INSTALL) begin
        filling = 1'b0;
        installs++;
      end

      if (arriving.valid && arriving.op == CHAIN_VICTIM_READ)
        copying = 1'b1;
      else if (arriving.valid && arriving.op == CHAIN_VICTIM_SHIFT && arriving.last) begin
        copying = 1'b0;
        copies++;
      end
    end
  end

  final $display("%m: %0d reads, %0d installs and %0d victim copies seen", reads, installs, copies);

endmodule

bind cache_bank bank_chain_rules chain_rules (
  .clk       (clk),
  .packet_in (packet_in)
);
