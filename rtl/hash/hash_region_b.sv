// Hash region, variant B: eight BLAKE2s-256 lanes, each with its digest sender

// Each variant has its own file defining hash_region, and the build reads one.
/* verilator lint_off DECLFILENAME */
module hash_region #(
  parameter int PAYLOAD_BYTES = 4096
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [mildew_pkg::LANES-1:0]  start_valid,
  output logic [mildew_pkg::LANES-1:0]  start_ready,
  input  logic [mildew_pkg::LANES-1:0]  start_buffer,
  input  logic [mildew_pkg::LANES-1:0]  start_pass,

  output logic [mildew_pkg::LANES-1:0][9:0]   rd_addr,
  input  logic [mildew_pkg::LANES-1:0][63:0]  rd_data,

  output logic [mildew_pkg::LANES-1:0]  free_valid,
  output logic [mildew_pkg::LANES-1:0]  free_buffer,

  input  logic [mildew_pkg::LANES-1:0]  digest_grant,
  input  logic [mildew_pkg::LANES-1:0]  digest_grant_buffer,
  output logic [mildew_pkg::LANES-1:0]  digest_beat_valid,
  output logic [mildew_pkg::LANES-1:0][31:0] digest_beat
);

  for (genvar lane = 0; lane < mildew_pkg::LANES; lane++) begin : g_lane
    logic         digest_valid, digest_buffer, digest_shift, digest_ready;
    logic [63:0]  digest_top;

    blake2s_lane #(.PAYLOAD_BYTES(PAYLOAD_BYTES)) u_lane (
      .clk,
      .rst,
      .start_valid   (start_valid[lane]),
      .start_ready   (start_ready[lane]),
      .start_buffer  (start_buffer[lane]),
      .start_pass    (start_pass[lane]),
      .rd_addr       (rd_addr[lane]),
      .rd_data       (rd_data[lane]),
      .free_valid    (free_valid[lane]),
      .free_buffer   (free_buffer[lane]),
      .digest_valid  (digest_valid),
      .digest_buffer (digest_buffer),
      .digest_shift  (digest_shift),
      .digest_ready  (digest_ready),
      .digest_top    (digest_top)
    );

    digest_sender #(.LANE(3'(lane))) u_sender (
      .clk,
      .rst,
      .grant         (digest_grant[lane]),
      .grant_buffer  (digest_grant_buffer[lane]),
      .beat_valid    (digest_beat_valid[lane]),
      .beat          (digest_beat[lane]),
      .digest_valid  (digest_valid),
      .digest_buffer (digest_buffer),
      .digest_top    (digest_top),
      .digest_shift  (digest_shift),
      .digest_ready  (digest_ready)
    );
  end

endmodule
/* verilator lint_on DECLFILENAME */
