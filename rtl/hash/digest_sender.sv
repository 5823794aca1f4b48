// Digest link sender of one lane, shared by both hash regions.
// A grant from the collector names the buffer whose digest it wants next.
// Once the lane offers a finished digest, the sender sends nine beats on
// consecutive cycles: a header with the lane and the digest's buffer, then
// the digest from bits 255:224 down, which the lane shifts up 64 bits at a
// time. A digest of the other buffer is answered with its header and zero
// words and stays in the lane, so the collector sees the mismatch and the
// link never waits on it.
module digest_sender #(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic        clk,
  input  logic        rst,

  // collector
  input  logic        grant,
  input  logic        grant_buffer,
  output logic        beat_valid,
  output logic [31:0] beat,

  // lane
  input  logic        digest_valid,
  input  logic        digest_buffer,
  input  logic [63:0] digest_top,
  output logic        digest_shift,
  output logic        digest_ready
);

  logic       granted, granted_buffer;
  logic       sending, mismatch;
  logic [3:0] count;

  // The grant enters its flops through one LUT at most, so the start
  // decision is kept as a net of its own.
  (* keep *) logic start;

  assign start = granted && digest_valid && !sending;

  always_ff @(posedge clk)
    if (rst)
      granted <= 1'b0;
    else
      granted <= grant || (granted && !start);

  always_ff @(posedge clk)
    if (grant)
      granted_buffer <= grant_buffer;

  // beats
  always_ff @(posedge clk)
    if (rst) begin
      sending      <= 1'b0;
      mismatch     <= 1'b0;
      count        <= '0;
      beat_valid   <= 1'b0;
      digest_shift <= 1'b0;
      digest_ready <= 1'b0;
    end else begin
      beat_valid   <= start || sending;
      digest_shift <= sending && !mismatch && (count == 4'd1 || count == 4'd3 || count == 4'd5);
      digest_ready <= sending && !mismatch && count == 4'd7;
      if (start) begin
        sending  <= 1'b1;
        mismatch <= digest_buffer != granted_buffer;
        count    <= 4'd1;
      end else if (sending) begin
        count <= count + 4'd1;
        if (count == 4'd8)
          sending <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (start)
      beat <= {28'd0, digest_buffer, LANE};
    else if (mismatch)
      beat <= '0;
    else
      beat <= count[0] ? digest_top[63:32] : digest_top[31:0];

endmodule
