// Collector against lane and engine models: digests fetched over the digest link in sequence
// order, the stalled result port of design review W2, a header that names the wrong lane, and
// requests that need no digest.
`timescale 1ns / 1ps
module collector_tb;

  import mildew_pkg::*;
  import link_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %s", text);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  logic                    desc_valid = 1'b0, desc_ready;
  descriptor_t             desc_data = '0;
  logic [LANES-1:0]        start_valid, start_ready = '0, start_buffer, start_pass;
  logic [LANES-1:0]        digest_grant, digest_grant_buffer;
  logic [LANES-1:0]        digest_beat_valid = '0;
  logic [LANES-1:0][31:0]  digest_beat = '0;
  logic                    drop_valid, drop_buffer;
  logic [2:0]              drop_lane;
  logic                    req_valid, req_ready = 1'b0, req_fp_valid, req_resync, req_stale;
  logic [1:0]              req_kind;
  logic [3:0]              req_reason;
  logic [31:0]             req_seq, next_seq;
  logic [10:0]             req_count;
  logic [47:0]             req_block;
  logic [15:0]             req_tenant;
  logic [7:0]              req_epoch;
  logic [255:0]            req_fp;
  logic                    frame_accepted, lost_event, resync_event;

  collector dut (
    .clk(clk), .rst(rst), .epoch(8'd0), .desc_valid(desc_valid), .desc_ready(desc_ready),
    .desc_data(desc_data), .desc_count(7'd0), .start_valid(start_valid), .start_ready(start_ready),
    .start_buffer(start_buffer), .start_pass(start_pass), .digest_grant(digest_grant),
    .digest_grant_buffer(digest_grant_buffer), .digest_beat_valid(digest_beat_valid),
    .digest_beat(digest_beat), .drop_valid(drop_valid), .drop_lane(drop_lane),
    .drop_buffer(drop_buffer), .req_valid(req_valid), .req_ready(req_ready), .req_kind(req_kind),
    .req_reason(req_reason), .req_seq(req_seq), .req_count(req_count), .req_block(req_block),
    .req_tenant(req_tenant), .req_epoch(req_epoch), .req_fp(req_fp), .req_fp_valid(req_fp_valid),
    .req_resync(req_resync), .req_stale(req_stale), .next_seq(next_seq), .frame_accepted(frame_accepted),
    .lost_event(lost_event), .resync_event(resync_event));

  function automatic logic [255:0] fingerprint(input int seq);
    return {8{32'(seq) ^ 32'h5A5A_0000}} ^ {32'(seq) * 32'h9E37_79B9, 224'd0};
  endfunction

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // lanes: each takes starts in order and finishes each chunk at a time set by the test
  int     lane_seq [LANES][$];
  int     lane_buffer [LANES][$];
  longint finish_at [int];
  bit     bad_header [int];
  bit     granted [LANES];
  int     granted_buffer [LANES];
  int     beat [LANES];
  int     outstanding = 0;
  int     grants = 0;
  longint default_hash_time = 300;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    always @(posedge clk) begin
      if (rst) begin
        start_ready[lane] <= 1'b0;
        digest_beat_valid[lane] <= 1'b0;
        granted[lane] = 0;
        beat[lane] = 0;
      end else begin
        start_ready[lane] <= lane_buffer[lane].size() < 2;
        if (start_valid[lane] && start_ready[lane]) begin
          check(!start_pass[lane], $sformatf("lane %0d start_pass set for a write", lane));
          lane_buffer[lane].push_back(int'(start_buffer[lane]));
        end

        if (digest_grant[lane]) begin
          check(!granted[lane] && outstanding == 0,
                $sformatf("lane %0d granted with a grant outstanding", lane));
          check(lane_seq[lane].size() != 0, $sformatf("lane %0d granted with no chunk started", lane));
          granted[lane] = 1;
          granted_buffer[lane] = int'(digest_grant_buffer[lane]);
          outstanding++;
          grants++;
          beat[lane] = 0;
        end

        digest_beat_valid[lane] <= 1'b0;
        if (granted[lane] && lane_seq[lane].size() != 0 && lane_buffer[lane].size() != 0 &&
            cycle >= finish_at[lane_seq[lane][0]]) begin
          int seq;
          seq = lane_seq[lane][0];
          if (beat[lane] == 0) begin
            check(granted_buffer[lane] == lane_buffer[lane][0],
                  $sformatf("lane %0d granted buffer %0d for chunk %0d in buffer %0d", lane,
                            granted_buffer[lane], seq, lane_buffer[lane][0]));
            digest_beat[lane] <= {28'd0, 1'(lane_buffer[lane][0]), 3'(lane) ^ {2'd0, bad_header[seq]}};
          end else begin
            logic [255:0] value;
            value = fingerprint(seq);
            digest_beat[lane] <= value[255 - 32 * (beat[lane] - 1) -: 32];
          end
          digest_beat_valid[lane] <= 1'b1;
          beat[lane]++;
          if (beat[lane] == 9) begin
            granted[lane] = 0;
            outstanding--;
            void'(lane_seq[lane].pop_front());
            void'(lane_buffer[lane].pop_front());
          end
        end
      end
    end
  end

  // engine: requests checked in sequence order
  typedef struct {
    int          seq;
    logic [1:0]  kind;
    logic [3:0]  reason;
    bit          hashed;
    logic [47:0] block;
  } request_t;

  request_t expected [$];
  int       answered = 0;
  bit       stall = 0;
  longint   last_request = 0;

  always @(posedge clk) begin
    if (rst) req_ready <= 1'b0;
    else begin
      if (req_valid && req_ready) begin
        if (expected.size() == 0) check(0, $sformatf("unexpected request %0d", req_seq));
        else begin
          request_t want;
          want = expected.pop_front();
          check(req_seq == 32'(want.seq) && req_kind == want.kind && req_reason == want.reason &&
                req_block == want.block && req_fp_valid == (want.hashed && want.kind != REQ_IMMEDIATE),
                $sformatf("request seq %0d kind %0d reason %0d fp_valid %0d, want %0d %0d %0d", req_seq,
                          req_kind, req_reason, req_fp_valid, want.seq, want.kind, want.reason, want.hashed));
          if (want.hashed && want.kind != REQ_IMMEDIATE)
            check(req_fp === fingerprint(want.seq), $sformatf("request %0d fingerprint %064x", want.seq, req_fp));
          else
            check(req_fp === '0, $sformatf("request %0d carries fingerprint %064x", want.seq, req_fp));
        end
        answered++;
        last_request = cycle;
      end
      req_ready <= !stall && ($urandom % 8 != 0);
    end
  end

  // descriptors
  task automatic send(input logic [1:0] kind, input int seq, input int lane, input int buffer,
                      input logic [3:0] reason = REASON_NONE);
    request_t want;
    @(negedge clk);
    desc_data        = '0;
    desc_data.kind   = kind;
    desc_data.seq    = 32'(seq);
    desc_data.block  = 48'(seq) * 48'd8;
    desc_data.lane   = 3'(lane);
    desc_data.buffer = 1'(buffer);
    desc_data.reason = reason;
    desc_valid       = 1'b1;
    while (!desc_ready) @(negedge clk);
    @(negedge clk) desc_valid = 1'b0;

    want.seq    = seq;
    want.block  = 48'(seq) * 48'd8;
    want.hashed = kind == DESC_WRITE;
    want.kind   = kind == DESC_WRITE ? REQ_WRITE : REQ_IMMEDIATE;
    want.reason = kind == DESC_WRITE ? REASON_NONE : reason;
    if (kind == DESC_WRITE) begin
      lane_seq[lane].push_back(seq);
      if (!finish_at.exists(seq)) finish_at[seq] = cycle + default_hash_time;
      if (bad_header.exists(seq) && bad_header[seq]) begin
        want.kind   = REQ_IMMEDIATE;
        want.reason = REASON_DIGEST;
      end
    end
    expected.push_back(want);
  endtask

  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while (expected.size() != 0 && cycle - start < limit) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d requests still owed after %0d cycles", expected.size(), limit));
  endtask

  initial begin
    int seq;
    longint released;
    repeat (5) @(posedge clk);
    check(digest_grant === '0 && !desc_ready, "grants and desc_ready low during reset");
    @(negedge clk) rst = 1'b0;

    // ordinary traffic, lanes in turn, with a drop in between
    seq = 100;
    for (int n = 0; n < 24; n++) begin
      if (n == 9) send(DESC_DROP, seq++, 0, 0, REASON_CRC);
      send(DESC_WRITE, seq, seq % LANES, (seq / LANES) % 2);
      seq++;
    end
    drain(20000);
    $display("collector: phase 1 done at %0d, %0d requests", cycle, answered);

    // W2: the result port stalled until every lane holds a digest, with request n - 1 in the
    // request register, chunks n to n + 7 with n in lane 3, and n the last to finish. No grant
    // may go out until the engine takes n - 1.
    stall = 1;
    repeat (20) @(posedge clk);
    send(DESC_DROP, seq++, 0, 0, REASON_OVERRUN);
    for (int n = 0; n < 8; n++) begin
      finish_at[seq + n] = cycle + (n == 0 ? 900 : 200 + 20 * n);
      send(DESC_WRITE, seq + n, (3 + n) % LANES, 0);
    end
    seq += 8;
    $display("collector: phase 2 sent at %0d", cycle);
    repeat (1200) @(posedge clk);
    check(grants == 24, $sformatf("%0d grants before the stall ends, want 24", grants));
    @(negedge clk) stall = 0;
    released = cycle;
    drain(2000);
    $display("collector: eight digests drained %0d cycles after the result port resumed", last_request - released);
    check(last_request - released <= 8 * 15 + 40, "eight waiting digests took more than 160 cycles");

    // a header naming the wrong lane, with normal requests on either side
    bad_header[seq + 1] = 1;
    for (int n = 0; n < 4; n++) send(DESC_WRITE, seq + n, (seq + n) % LANES, 1);
    drain(5000);

    $display("collector: %0d requests, %0d grants", answered, grants);
    $display("collector: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL time limit");
    $display("collector: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
