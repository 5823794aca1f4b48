// SDRAM pins, I/O registers and clock forwarding
module sdram_phy #(
  parameter bit OUT_OF_CONTEXT = 1'b0
) (
  input  logic        clk,
  input  logic        clk_shifted,
  input  logic        cold_rst,

  input  logic        phy_cke,
  input  logic [3:0]  phy_command,
  input  logic [1:0]  phy_ba,
  input  logic [12:0] phy_a,
  input  logic        phy_dqm,
  input  logic [31:0] phy_dq_out,
  input  logic        phy_dq_drive,
  output logic [31:0] phy_dq_in,

  output logic [1:0]  sdram_clk_pin,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // fabric stage, so no logic sits in front of the I/O registers
  // Its control registers start idle too, because the first clock edges
  // copy them into the I/O registers before the reset has reached them.
  /* verilator lint_off PROCASSINIT */
  logic        stage_cke = 1'b0;
  logic [3:0]  stage_command = 4'b1111;
  /* verilator lint_on PROCASSINIT */
  logic [1:0]  stage_ba;
  logic [12:0] stage_a;
  logic        stage_dqm;
  logic [31:0] stage_dq_out;
  logic        stage_dq_drive;

  always_ff @(posedge clk) begin
    stage_ba     <= phy_ba;
    stage_a      <= phy_a;
    stage_dq_out <= phy_dq_out;
    if (cold_rst) begin
      stage_cke      <= 1'b0;
      stage_command  <= 4'b1111;
      stage_dqm      <= 1'b1;
      stage_dq_drive <= 1'b0;
    end else begin
      stage_cke      <= phy_cke;
      stage_command  <= phy_command;
      stage_dqm      <= phy_dqm;
      stage_dq_drive <= phy_dq_drive;
    end
  end

  // I/O registers
  // These have no reset, because the registers of one I/O cell must share
  // their clock, clock enable and set/reset. The initial values, loaded at
  // configuration, keep the bus idle until the first clock edge. Out of
  // context there are no I/O cells to pack them into, so they stay ordinary
  // flip-flops.
  // read only by the attributes below
  /* verilator lint_off UNUSEDPARAM */
  localparam bit IO_REGISTERS = !OUT_OF_CONTEXT;
  /* verilator lint_on UNUSEDPARAM */

  /* verilator lint_off PROCASSINIT */
  (* syn_useioff = IO_REGISTERS *) logic        out_cke = 1'b0;
  (* syn_useioff = IO_REGISTERS *) logic [3:0]  out_command = 4'b1111;
  /* verilator lint_on PROCASSINIT */
  (* syn_useioff = IO_REGISTERS *) logic [1:0]  out_ba;
  (* syn_useioff = IO_REGISTERS *) logic [12:0] out_a;
  (* syn_useioff = IO_REGISTERS *) logic [31:0] out_dq;
  (* syn_useioff = IO_REGISTERS *) logic [31:0] in_dq;
  logic [31:0] dq_pad_in;

  // Byte masks and the bus drive stay in the fabric. Synthesis merges equal
  // registers, so these could not have one I/O register per pin, and the
  // sequencer turns the drive on two cycles before the first write and keeps
  // the masks constant after initialization, so neither needs one.
  logic out_dqm;
  logic out_dq_drive;

  always_ff @(posedge clk) begin
    out_cke      <= stage_cke;
    out_command  <= stage_command;
    out_ba       <= stage_ba;
    out_a        <= stage_a;
    out_dq       <= stage_dq_out;
    in_dq        <= dq_pad_in;
    phy_dq_in    <= in_dq;
    out_dqm      <= stage_dqm;
    out_dq_drive <= stage_dq_drive;
    if (cold_rst) begin
      out_dqm      <= 1'b1;
      out_dq_drive <= 1'b0;
    end
  end

  assign sdram_cke = out_cke;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = out_command;
  assign sdram_ba  = out_ba;
  assign sdram_a   = out_a;
  assign sdram_dqm = {4{out_dqm}};

  if (OUT_OF_CONTEXT) begin : g_fabric_pads
    // Out-of-context timing only. nextpnr has no I/O cells there and takes
    // no tristate, so the bus is driven and read back to keep every register.
    assign sdram_dq      = out_dq & {32{out_dq_drive}};
    assign sdram_clk_pin = 2'b00;
  end else begin : g_io_cells
    assign sdram_dq = out_dq_drive ? out_dq : 32'bz;

    for (genvar i = 0; i < 2; i++) begin : g_clock
      ODDRX1F clock_forward (.SCLK(clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk_pin[i]));
    end
  end

  assign dq_pad_in = sdram_dq;

endmodule
