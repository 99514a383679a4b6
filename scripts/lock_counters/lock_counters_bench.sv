// Saturation of the lock error counters of one partition, loaded from the bench

`timescale 1ns / 1ps

module lock_counters_bench;

  // Reaching 65,535 errors from the lane buses takes about 22 million cycles at the shortest
  // marker spacing, so the bench forces every lock error counter to 65,534 once the lanes have
  // locked, then lets the lanes make the errors that take them to 65,535 and past it.
  localparam int LANES = 20;
  localparam int SPACING = 256;
  localparam int PERIOD = 10;
  localparam logic [15:0] LOADED = 16'hFFFE;
  localparam logic [15:0] FULL = 16'hFFFF;

  // marker plan
  localparam int GOOD = 0;
  localparam int BOTH_BAD = 1;
  localparam int MISSING = 2;
  localparam int MARKERS = 15;

  // register word addresses
  localparam int W_SPACING = 0;
  localparam int W_LOCKED = 7;
  localparam int W_BAD_TAGS = 10;
  localparam int L_BIP3 = 1;
  localparam int L_BIP7 = 2;
  localparam int L_MARKERS = 3;
  localparam int L_LOSSES = 4;

  logic        clk;
  logic        req_in_rst;
  logic        req_in_valid;
  logic [2:0]  req_in_hop;
  logic        req_in_write;
  logic [13:0] req_in_addr;
  logic [31:0] req_in_wdata;
  logic [3:0]  req_in_tag;
  logic [65:0] lane_block [2];
  logic [4:0]  lane_tag [2];
  logic        lane_valid [2];
  logic        rsp_out_valid;
  logic [3:0]  rsp_out_tag;
  logic [31:0] rsp_out_rdata;
  logic [7:0]  rsp_out_done;

  amt_port dut (
    .clk             (clk),
    .req_in_rst      (req_in_rst),
    .req_in_valid    (req_in_valid),
    .req_in_hop      (req_in_hop),
    .req_in_write    (req_in_write),
    .req_in_addr     (req_in_addr),
    .req_in_wdata    (req_in_wdata),
    .req_in_tag      (req_in_tag),
    .req_in_cmd      (2'd0),
    .req_in_wait     (3'd0),
    .req_out_rst     (),
    .req_out_valid   (),
    .req_out_hop     (),
    .req_out_write   (),
    .req_out_addr    (),
    .req_out_wdata   (),
    .req_out_tag     (),
    .req_out_cmd     (),
    .req_out_wait    (),
    .rsp_in_valid    (1'b0),
    .rsp_in_tag      (4'd0),
    .rsp_in_rdata    (32'd0),
    .rsp_in_done     (8'd0),
    .rsp_in_alarm    (8'd0),
    .rsp_out_valid   (rsp_out_valid),
    .rsp_out_tag     (rsp_out_tag),
    .rsp_out_rdata   (rsp_out_rdata),
    .rsp_out_done    (rsp_out_done),
    .rsp_out_alarm   (),
    .lane_0_block    (lane_block[0]),
    .lane_0_tag      (lane_tag[0]),
    .lane_0_valid    (lane_valid[0]),
    .lane_1_block    (lane_block[1]),
    .lane_1_tag      (lane_tag[1]),
    .lane_1_valid    (lane_valid[1]),
    .status_0_valid  (),
    .status_0_tag    (),
    .status_0_marker (),
    .status_0_locked (),
    .status_0_pcs_lane (),
    .status_1_valid  (),
    .status_1_tag    (),
    .status_1_marker (),
    .status_1_locked (),
    .status_1_pcs_lane (),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  int errors;
  longint cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Alignment markers, IEEE 802.3 Clause 82, Table 82-2
  logic [23:0] marker_table [LANES];

  function automatic logic [65:0] marker_block(int pcs, logic [7:0] bip3, logic [7:0] bip7);
    logic [23:0] code;
    code = marker_table[pcs];
    return {bip7, ~code[7:0], ~code[15:8], ~code[23:16], bip3, code[7:0], code[15:8], code[23:16], 2'b01};
  endfunction

  // BIP3 contribution of one block, IEEE 802.3 Clause 82, Table 82-4
  function automatic logic [7:0] block_parity(logic [65:0] block);
    logic [7:0] parity;
    parity = 8'h00;
    for (int octet = 0; octet < 8; octet++) begin
      parity = parity ^ block[8 * octet + 2 +: 8];
    end
    parity[3] = parity[3] ^ block[0];
    parity[4] = parity[4] ^ block[1];
    return parity;
  endfunction

  // Lane traffic
  // Lane 10 b + s sends on bus b in the cycles that are s modulo 10, and its block n is at
  // marker position n / 256 when n is a multiple of 256. The running parity restarts at every
  // marker position, as the lock does once the lane is locked.
  int plan [MARKERS];
  longint sent [LANES];
  logic [7:0] parity [LANES];
  bit traffic_on;
  bit bad_tags_on;
  longint first_cycle;

  function automatic logic [65:0] lane_next_block(int lane);
    logic [65:0] block;
    longint marker;
    if (sent[lane] % SPACING == 0) begin
      marker = sent[lane] / SPACING;
      case ((marker < MARKERS) ? plan[marker] : GOOD)
        BOTH_BAD: block = marker_block(lane, parity[lane] ^ 8'h81, ~parity[lane] ^ 8'h18);
        MISSING: block = {$urandom, $urandom, 2'b10};
        default: block = marker_block(lane, parity[lane], ~parity[lane]);
      endcase
      parity[lane] = block_parity(block);
    end else begin
      block = {$urandom, $urandom, 2'b10};
      parity[lane] = parity[lane] ^ block_parity(block);
    end
    sent[lane]++;
    return block;
  endfunction

  always @(negedge clk) begin
    cycle++;
    for (int bus = 0; bus < 2; bus++) begin
      lane_valid[bus] = 1'b0;
      lane_tag[bus] = 5'd0;
      lane_block[bus] = '0;
      if (traffic_on && cycle >= first_cycle) begin
        lane_valid[bus] = 1'b1;
        lane_tag[bus] = 5'(10 * bus + (cycle - first_cycle) % PERIOD);
        lane_block[bus] = lane_next_block(10 * bus + int'((cycle - first_cycle) % PERIOD));
      end else if (bad_tags_on) begin
        lane_valid[bus] = 1'b1;
        lane_tag[bus] = 5'((bus == 0) ? 10 + cycle % 22 : cycle % 10);
        lane_block[bus] = {$urandom, $urandom, 2'b10};
      end
    end
  end

  // the cycle in which lane's block of marker position marker is sent
  function automatic longint marker_cycle(int lane, int marker);
    return first_cycle + lane % PERIOD + longint'(PERIOD) * SPACING * marker;
  endfunction

  // Register access on the request chain, answered on the response chain
  logic [3:0] next_tag;

  task automatic access(bit write, int word, logic [31:0] data, output logic [31:0] result);
    longint started;
    @(negedge clk);
    req_in_valid = 1'b1;
    req_in_hop = 3'd0;
    req_in_write = write;
    req_in_addr = 14'(word);
    req_in_wdata = data;
    req_in_tag = next_tag;
    @(negedge clk);
    req_in_valid = 1'b0;
    started = cycle;
    while (!(rsp_out_valid && rsp_out_tag == next_tag)) begin
      if (cycle > started + 50) begin
        fail($sformatf("no response to the access of word %h", word));
        break;
      end
      @(negedge clk);
    end
    result = rsp_out_rdata;
    next_tag++;
  endtask

  task automatic expect_word(int word, logic [31:0] wanted, string name);
    logic [31:0] value;
    access(0, word, 0, value);
    if (value !== wanted) begin
      fail($sformatf("%s reads %h, want %h", name, value, wanted));
    end
  endtask

  task automatic expect_lanes(int field, logic [15:0] wanted, string name);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_word('h400 + 16 * lane + field, {16'd0, wanted}, $sformatf("lane %0d %s", lane, name));
    end
  endtask

  task automatic after_marker(int marker);
    int latest;
    latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (marker_cycle(lane, marker) > latest) begin
        latest = int'(marker_cycle(lane, marker));
      end
    end
    while (cycle < latest + 20) begin
      @(negedge clk);
    end
  endtask

  // Every counter loaded with 65,534
  event load;

  for (genvar lane = 0; lane < 10; lane++) begin : g_load
    always @(load) begin
      force dut.u_lock0.g_count[lane].bip3_count = LOADED;
      force dut.u_lock0.g_count[lane].bip7_count = LOADED;
      force dut.u_lock0.g_count[lane].marker_count = LOADED;
      force dut.u_lock0.g_count[lane].loss_count = LOADED;
      force dut.u_lock1.g_count[lane].bip3_count = LOADED;
      force dut.u_lock1.g_count[lane].bip7_count = LOADED;
      force dut.u_lock1.g_count[lane].marker_count = LOADED;
      force dut.u_lock1.g_count[lane].loss_count = LOADED;
      @(negedge clk);
      release dut.u_lock0.g_count[lane].bip3_count;
      release dut.u_lock0.g_count[lane].bip7_count;
      release dut.u_lock0.g_count[lane].marker_count;
      release dut.u_lock0.g_count[lane].loss_count;
      release dut.u_lock1.g_count[lane].bip3_count;
      release dut.u_lock1.g_count[lane].bip7_count;
      release dut.u_lock1.g_count[lane].marker_count;
      release dut.u_lock1.g_count[lane].loss_count;
    end
  end

  always @(load) begin
    force dut.u_lock0.bad_tags = LOADED;
    force dut.u_lock1.bad_tags = LOADED;
    @(negedge clk);
    release dut.u_lock0.bad_tags;
    release dut.u_lock1.bad_tags;
  end

  initial begin
    logic [31:0] value;
    $readmemh("tests/cases/alignment_markers.hex", marker_table);
    for (int lane = 1; lane < LANES; lane++) begin
      if (marker_table[lane] == marker_table[lane - 1]) begin
        $fatal(1, "marker encodings not read from tests/cases/alignment_markers.hex");
      end
    end
    errors = 0;
    cycle = 0;
    next_tag = 0;
    traffic_on = 0;
    bad_tags_on = 0;
    req_in_valid = 1'b0;
    req_in_hop = 3'd0;
    req_in_write = 1'b0;
    req_in_addr = '0;
    req_in_wdata = '0;
    req_in_tag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sent[lane] = 0;
      parity[lane] = 8'h00;
    end

    // Lanes lock at marker 1. Markers 2 and 3 carry wrong BIP3 and BIP7, markers 4 to 7 are
    // missing and the lane loses lock at the fourth, it locks again at markers 8 and 9, and
    // loses lock again after markers 10 to 13 are missing.
    for (int marker = 0; marker < MARKERS; marker++) begin
      plan[marker] = GOOD;
    end
    plan[2] = BOTH_BAD;
    plan[3] = BOTH_BAD;
    for (int marker = 4; marker <= 7; marker++) begin
      plan[marker] = MISSING;
    end
    for (int marker = 10; marker <= 13; marker++) begin
      plan[marker] = MISSING;
    end

    // reset and the memory clear
    req_in_rst = 1'b1;
    repeat (20) @(negedge clk);
    req_in_rst = 1'b0;
    while (!rsp_out_done[0]) begin
      if (cycle > 1000) begin
        $fatal(1, "the partition's clear did not end");
      end
      @(negedge clk);
    end
    access(1, W_SPACING, SPACING, value);
    expect_word(W_SPACING, SPACING, "SPACING");

    // lock, then load
    first_cycle = cycle + 2;
    traffic_on = 1;
    after_marker(1);
    expect_word(W_LOCKED, 32'h000F_FFFF, "LOCKED");
    -> load;
    @(negedge clk);
    @(negedge clk);
    expect_lanes(L_BIP3, LOADED, "BIP3_ERRORS as loaded");
    expect_lanes(L_MARKERS, LOADED, "MARKER_ERRORS as loaded");

    // BIP3 and BIP7 reach 65,535 and stay there
    after_marker(2);
    expect_lanes(L_BIP3, FULL, "BIP3_ERRORS after one error");
    expect_lanes(L_BIP7, FULL, "BIP7_ERRORS after one error");
    expect_lanes(L_MARKERS, LOADED, "MARKER_ERRORS with no error");
    after_marker(3);
    expect_lanes(L_BIP3, FULL, "BIP3_ERRORS after two errors");
    expect_lanes(L_BIP7, FULL, "BIP7_ERRORS after two errors");

    // MARKER_ERRORS and LOCK_LOSSES likewise
    after_marker(4);
    expect_lanes(L_MARKERS, FULL, "MARKER_ERRORS after one error");
    expect_lanes(L_LOSSES, LOADED, "LOCK_LOSSES with no loss");
    after_marker(7);
    expect_word(W_LOCKED, 32'h0000_0000, "LOCKED after the first loss");
    expect_lanes(L_MARKERS, FULL, "MARKER_ERRORS after four errors");
    expect_lanes(L_LOSSES, FULL, "LOCK_LOSSES after one loss");
    after_marker(9);
    expect_word(W_LOCKED, 32'h000F_FFFF, "LOCKED after the second lock");
    after_marker(13);
    expect_word(W_LOCKED, 32'h0000_0000, "LOCKED after the second loss");
    expect_lanes(L_MARKERS, FULL, "MARKER_ERRORS after eight errors");
    expect_lanes(L_LOSSES, FULL, "LOCK_LOSSES after two losses");
    expect_lanes(L_BIP3, FULL, "BIP3_ERRORS at the end");
    expect_lanes(L_BIP7, FULL, "BIP7_ERRORS at the end");

    // BAD_TAGS on both buses, two blocks each
    traffic_on = 0;
    expect_word(W_BAD_TAGS, {LOADED, LOADED}, "BAD_TAGS as loaded");
    @(negedge clk);
    bad_tags_on = 1;
    repeat (2) @(negedge clk);
    bad_tags_on = 0;
    repeat (10) @(negedge clk);
    expect_word(W_BAD_TAGS, {FULL, FULL}, "BAD_TAGS after two bad tags on each bus");

    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0) begin
      $display("PASS lock counters: every lane's BIP3, BIP7, marker and loss counter and both bad tag counters stop at 65,535");
    end else begin
      $display("FAIL lock counters: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(60000);
    $display("FAIL lock counters: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
