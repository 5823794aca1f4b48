// Port rules between the top-level blocks: no port accepts a transfer while the logic behind it is
// in reset, and no sender offers one from a block in reset. Each rule reports its first breach as
// a testbench error, and the count of cycles it was checked with its reset active.
`timescale 1ns / 1fs

module port_rules #(
  parameter int LANES = 8
) (
  input logic                   core_clk,
  input logic                   rx_clk,
  input logic                   sdram_clk,

  // block resets, each from its reset stage
  input logic                   engine_rst,
  input logic                   hash_rst,
  input logic                   collector_rst,
  input logic                   receiver_core_rst,
  input logic                   framer_core_rst,
  input logic                   sdram_core_rst,
  input logic                   sdram_rst,
  input logic                   sdram_stop,
  input logic                   receiver_rx_rst,

  // engine request
  input logic                   req_valid,
  input logic                   req_ready,

  // result
  input logic                   res_valid,
  input logic                   res_ready,

  // hash region
  input logic [LANES-1:0]       start_valid,
  input logic [LANES-1:0]       start_ready,
  input logic [LANES-1:0]       free_valid,
  input logic [LANES-1:0][9:0]  rd_addr,
  input logic [LANES-1:0]       digest_grant,
  input logic [LANES-1:0]       digest_beat_valid,

  // SDRAM controller, core side
  input logic                   cmd_valid,
  input logic                   cmd_ready,
  input logic                   wb_valid,
  input logic                   wb_ready,
  input logic                   fill_valid,
  input logic                   rsp_valid,

  // status levels
  input logic                   sdram_ready,
  input logic                   index_ready,
  input logic                   rx_aligned
);

  typedef enum int {
    REQ_READY, REQ_VALID, RES_READY, RES_VALID, START_READY, START_VALID, FREE_VALID, STAGING_READ,
    DIGEST_GRANT, DIGEST_BEAT, CMD_READY, CMD_VALID, WB_READY, WB_VALID, FILL_VALID, RSP_VALID,
    SDRAM_READY, INDEX_READY, RX_ALIGNED, RULES
  } rule_t;

  localparam string NAMES [RULES] = '{
    "req_ready in an engine reset", "req_valid in a collector reset",
    "res_ready in a result framer reset", "res_valid in an engine reset",
    "start_ready in a hash region reset", "start_valid in a collector reset",
    "free_valid in a hash region or receiver reset", "staging read address moved late in a hash region reset",
    "digest grant from a collector in reset", "digest beat from a lane or into a collector in reset",
    "cmd_ready in an SDRAM controller reset or its notice", "cmd_valid in an engine reset",
    "wb_ready in an SDRAM controller reset or its notice", "wb_valid in an engine reset",
    "fill word in an SDRAM controller or engine reset", "response in an SDRAM controller or engine reset",
    "sdram_ready in an SDRAM controller reset or its notice", "index_ready in an engine reset",
    "rx_aligned in a receiver reset"
  };

  function automatic string name_of(input rule_t rule);
    return rule.name();
  endfunction

  int unsigned breaches [RULES];
  int unsigned checked [RULES];

  // Flops hold their random start values until the first edge of their clock, although the
  // power-on reset is asserted from time zero, so the first edges of each clock are not judged.
  int unsigned core_edges = 0, rx_edges = 0;

  function automatic void judge(input rule_t rule, input logic in_reset, input logic bad);
    if (in_reset !== 1'b1) return;
    if ((rule == RX_ALIGNED ? rx_edges : core_edges) < 4) return;
    checked[rule]++;
    if (bad === 1'b0) return;
    if (breaches[rule] == 0)
      tb_log::error($sformatf("port rule %s: %s", name_of(rule), NAMES[rule]));
    breaches[rule]++;
  endfunction

  // The staging read port has no handshake and a read has no effect, so its rule is that the
  // lanes stop reading: the address holds from the sixteenth edge of a hash region reset on. The
  // lanes' address pipelines are not reset, and one was seen to move on the eighth.
  localparam int READ_SETTLE = 16;

  logic [LANES-1:0][9:0] rd_addr_before;
  int unsigned           hash_reset_edges = 0;

  // The SDRAM controller's readies are low from the second core cycle after sdram_stop rises,
  // through the sdram side's reset, and for 31 sdram cycles after it, when the sequencer's ready
  // rises again. The count starts past that window, so nothing is judged before the first reset.
  int unsigned sdram_edges_after = 1000;
  int unsigned stop_edges = 0;
  logic        sdram_quiet;

  always @(posedge sdram_clk)
    if (sdram_rst === 1'b1)
      sdram_edges_after <= 0;
    else if (sdram_edges_after < 1000)
      sdram_edges_after <= sdram_edges_after + 1;

  assign sdram_quiet = sdram_core_rst || sdram_rst || sdram_edges_after < 31 || stop_edges >= 2;

  // every value is the one that the capturing flops see at this edge
  always @(posedge core_clk) begin
    judge(REQ_READY, engine_rst, req_ready);
    judge(REQ_VALID, collector_rst, req_valid);
    judge(RES_READY, framer_core_rst, res_ready);
    judge(RES_VALID, engine_rst, res_valid);
    judge(START_READY, hash_rst, |start_ready);
    judge(START_VALID, collector_rst, |start_valid);
    judge(FREE_VALID, hash_rst || receiver_core_rst, |free_valid);
    judge(STAGING_READ, hash_rst && hash_reset_edges >= READ_SETTLE, rd_addr != rd_addr_before);
    judge(DIGEST_GRANT, collector_rst, |digest_grant);
    judge(DIGEST_BEAT, hash_rst || collector_rst, |digest_beat_valid);
    judge(CMD_READY, sdram_quiet, cmd_ready);
    judge(CMD_VALID, engine_rst, cmd_valid);
    judge(WB_READY, sdram_quiet, wb_ready);
    judge(WB_VALID, engine_rst, wb_valid);
    judge(FILL_VALID, sdram_core_rst || engine_rst, fill_valid);
    judge(RSP_VALID, sdram_core_rst || engine_rst, rsp_valid);
    judge(SDRAM_READY, sdram_quiet, sdram_ready);
    judge(INDEX_READY, engine_rst, index_ready);
    rd_addr_before <= rd_addr;
    hash_reset_edges <= (hash_rst === 1'b1) ? hash_reset_edges + 1 : 0;
    core_edges <= core_edges + 1;
    stop_edges <= (sdram_stop === 1'b1) ? stop_edges + 1 : 0;
  end

  always @(posedge rx_clk) begin
    judge(RX_ALIGNED, receiver_rx_rst, rx_aligned);
    rx_edges <= rx_edges + 1;
  end

  // A rule that never saw its reset has checked nothing, which the summary shows
  function automatic void summary();
    string text;
    text = "";
    for (int rule = 0; rule < RULES; rule++)
      text = {text, $sformatf(" %s=%0d/%0d", name_of(rule_t'(rule)), checked[rule], breaches[rule])};
    tb_log::line($sformatf("note %0d port rules, reset cycles checked/breaches:%s", tb_log::now_ps(), text));
  endfunction

endmodule
