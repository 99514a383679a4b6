`timescale 1ns/1ps

// Self-checking testbench of amt_top, written from the interface specification
module amt_tb;

  // Loops carry unroll_disable and the replay runs in one process of its
  // own, which keeps the generated model small enough to compile quickly.

  localparam int PORTS = 8;
  localparam int LANES = 20;
  localparam int REF_DEPTH = 16;
  localparam int DRIFT_DEPTH = 512;
  localparam int MAX_RUNS = 16;
  localparam int PLAN_LENGTH = 16;

  // lock states
  localparam byte UNLOCKED = 0;
  localparam byte TENTATIVE = 1;
  localparam byte LOCKED = 2;

  // marker plan actions
  localparam byte GOOD = 0;
  localparam byte BIP3_BAD = 1;
  localparam byte BIP7_BAD = 2;
  localparam byte BOTH_BAD = 3;
  localparam byte WRONG_LANE = 4;
  localparam byte NO_MARKER = 5;
  localparam byte NEW_LANE = 6;
  localparam byte FALSE_MARKER = 7;

  // traffic modes
  localparam byte IDLE_MODE = 0;
  localparam byte DUE_MODE = 1;
  localparam byte FRAME_MODE = 2;

  // AXI responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // top register offsets
  localparam int RUN_CONTROL = 'h0;
  localparam int TOP_STATUS = 'h4;
  localparam int ALARM_MASK = 'h8;

  // port register word addresses
  localparam int W_SPACING = 0;
  localparam int W_REF_LANE = 1;
  localparam int W_BIN_SHIFT = 2;
  localparam int W_ALARM_LOW = 3;
  localparam int W_ALARM_HIGH = 4;
  localparam int W_INTERVAL = 5;
  localparam int W_PORT_STATUS = 6;
  localparam int W_LOCKED = 7;
  localparam int W_DUPLICATES = 8;
  localparam int W_ALARMS = 9;
  localparam int W_BAD_TAGS = 10;
  localparam int W_DRIFT_POINTER = 11;
  localparam int W_RUN_CYCLES = 12;
  localparam int W_INTERVAL_NUMBER = 13;

  // lane block words
  localparam int L_STATUS = 0;
  localparam int L_BIP3 = 1;
  localparam int L_BIP7 = 2;
  localparam int L_MARKERS = 3;
  localparam int L_LOSSES = 4;
  localparam int L_RUN_MIN = 5;
  localparam int L_RUN_MAX = 6;
  localparam int L_LAST = 7;
  localparam int L_SAMPLES = 8;
  localparam int L_OVERFLOW = 9;
  localparam int L_OUT_OF_SPAN = 10;
  localparam int L_BASE = 11;
  localparam int L_INT_MIN = 12;
  localparam int L_INT_MAX = 13;
  localparam int L_INT_COUNT = 14;

  // clocks, resets and pins
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [65:0] lane_block [PORTS][2];
  logic [4:0] lane_tag [PORTS][2];
  logic lane_valid [PORTS][2];
  logic status_valid [PORTS][2];
  logic [4:0] status_tag [PORTS][2];
  logic status_marker [PORTS][2];
  logic status_locked [PORTS][2];
  logic [4:0] status_pcs_lane [PORTS][2];
  logic [19:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [19:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic run_start;
  logic alarm;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_top_in;
  logic scan_top_out;

  amt_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .lane_p0_0_block(lane_block[0][0]),
    .lane_p0_0_tag(lane_tag[0][0]),
    .lane_p0_0_valid(lane_valid[0][0]),
    .status_p0_0_valid(status_valid[0][0]),
    .status_p0_0_tag(status_tag[0][0]),
    .status_p0_0_marker(status_marker[0][0]),
    .status_p0_0_locked(status_locked[0][0]),
    .status_p0_0_pcs_lane(status_pcs_lane[0][0]),
    .lane_p0_1_block(lane_block[0][1]),
    .lane_p0_1_tag(lane_tag[0][1]),
    .lane_p0_1_valid(lane_valid[0][1]),
    .status_p0_1_valid(status_valid[0][1]),
    .status_p0_1_tag(status_tag[0][1]),
    .status_p0_1_marker(status_marker[0][1]),
    .status_p0_1_locked(status_locked[0][1]),
    .status_p0_1_pcs_lane(status_pcs_lane[0][1]),
    .lane_p1_0_block(lane_block[1][0]),
    .lane_p1_0_tag(lane_tag[1][0]),
    .lane_p1_0_valid(lane_valid[1][0]),
    .status_p1_0_valid(status_valid[1][0]),
    .status_p1_0_tag(status_tag[1][0]),
    .status_p1_0_marker(status_marker[1][0]),
    .status_p1_0_locked(status_locked[1][0]),
    .status_p1_0_pcs_lane(status_pcs_lane[1][0]),
    .lane_p1_1_block(lane_block[1][1]),
    .lane_p1_1_tag(lane_tag[1][1]),
    .lane_p1_1_valid(lane_valid[1][1]),
    .status_p1_1_valid(status_valid[1][1]),
    .status_p1_1_tag(status_tag[1][1]),
    .status_p1_1_marker(status_marker[1][1]),
    .status_p1_1_locked(status_locked[1][1]),
    .status_p1_1_pcs_lane(status_pcs_lane[1][1]),
    .lane_p2_0_block(lane_block[2][0]),
    .lane_p2_0_tag(lane_tag[2][0]),
    .lane_p2_0_valid(lane_valid[2][0]),
    .status_p2_0_valid(status_valid[2][0]),
    .status_p2_0_tag(status_tag[2][0]),
    .status_p2_0_marker(status_marker[2][0]),
    .status_p2_0_locked(status_locked[2][0]),
    .status_p2_0_pcs_lane(status_pcs_lane[2][0]),
    .lane_p2_1_block(lane_block[2][1]),
    .lane_p2_1_tag(lane_tag[2][1]),
    .lane_p2_1_valid(lane_valid[2][1]),
    .status_p2_1_valid(status_valid[2][1]),
    .status_p2_1_tag(status_tag[2][1]),
    .status_p2_1_marker(status_marker[2][1]),
    .status_p2_1_locked(status_locked[2][1]),
    .status_p2_1_pcs_lane(status_pcs_lane[2][1]),
    .lane_p3_0_block(lane_block[3][0]),
    .lane_p3_0_tag(lane_tag[3][0]),
    .lane_p3_0_valid(lane_valid[3][0]),
    .status_p3_0_valid(status_valid[3][0]),
    .status_p3_0_tag(status_tag[3][0]),
    .status_p3_0_marker(status_marker[3][0]),
    .status_p3_0_locked(status_locked[3][0]),
    .status_p3_0_pcs_lane(status_pcs_lane[3][0]),
    .lane_p3_1_block(lane_block[3][1]),
    .lane_p3_1_tag(lane_tag[3][1]),
    .lane_p3_1_valid(lane_valid[3][1]),
    .status_p3_1_valid(status_valid[3][1]),
    .status_p3_1_tag(status_tag[3][1]),
    .status_p3_1_marker(status_marker[3][1]),
    .status_p3_1_locked(status_locked[3][1]),
    .status_p3_1_pcs_lane(status_pcs_lane[3][1]),
    .lane_p4_0_block(lane_block[4][0]),
    .lane_p4_0_tag(lane_tag[4][0]),
    .lane_p4_0_valid(lane_valid[4][0]),
    .status_p4_0_valid(status_valid[4][0]),
    .status_p4_0_tag(status_tag[4][0]),
    .status_p4_0_marker(status_marker[4][0]),
    .status_p4_0_locked(status_locked[4][0]),
    .status_p4_0_pcs_lane(status_pcs_lane[4][0]),
    .lane_p4_1_block(lane_block[4][1]),
    .lane_p4_1_tag(lane_tag[4][1]),
    .lane_p4_1_valid(lane_valid[4][1]),
    .status_p4_1_valid(status_valid[4][1]),
    .status_p4_1_tag(status_tag[4][1]),
    .status_p4_1_marker(status_marker[4][1]),
    .status_p4_1_locked(status_locked[4][1]),
    .status_p4_1_pcs_lane(status_pcs_lane[4][1]),
    .lane_p5_0_block(lane_block[5][0]),
    .lane_p5_0_tag(lane_tag[5][0]),
    .lane_p5_0_valid(lane_valid[5][0]),
    .status_p5_0_valid(status_valid[5][0]),
    .status_p5_0_tag(status_tag[5][0]),
    .status_p5_0_marker(status_marker[5][0]),
    .status_p5_0_locked(status_locked[5][0]),
    .status_p5_0_pcs_lane(status_pcs_lane[5][0]),
    .lane_p5_1_block(lane_block[5][1]),
    .lane_p5_1_tag(lane_tag[5][1]),
    .lane_p5_1_valid(lane_valid[5][1]),
    .status_p5_1_valid(status_valid[5][1]),
    .status_p5_1_tag(status_tag[5][1]),
    .status_p5_1_marker(status_marker[5][1]),
    .status_p5_1_locked(status_locked[5][1]),
    .status_p5_1_pcs_lane(status_pcs_lane[5][1]),
    .lane_p6_0_block(lane_block[6][0]),
    .lane_p6_0_tag(lane_tag[6][0]),
    .lane_p6_0_valid(lane_valid[6][0]),
    .status_p6_0_valid(status_valid[6][0]),
    .status_p6_0_tag(status_tag[6][0]),
    .status_p6_0_marker(status_marker[6][0]),
    .status_p6_0_locked(status_locked[6][0]),
    .status_p6_0_pcs_lane(status_pcs_lane[6][0]),
    .lane_p6_1_block(lane_block[6][1]),
    .lane_p6_1_tag(lane_tag[6][1]),
    .lane_p6_1_valid(lane_valid[6][1]),
    .status_p6_1_valid(status_valid[6][1]),
    .status_p6_1_tag(status_tag[6][1]),
    .status_p6_1_marker(status_marker[6][1]),
    .status_p6_1_locked(status_locked[6][1]),
    .status_p6_1_pcs_lane(status_pcs_lane[6][1]),
    .lane_p7_0_block(lane_block[7][0]),
    .lane_p7_0_tag(lane_tag[7][0]),
    .lane_p7_0_valid(lane_valid[7][0]),
    .status_p7_0_valid(status_valid[7][0]),
    .status_p7_0_tag(status_tag[7][0]),
    .status_p7_0_marker(status_marker[7][0]),
    .status_p7_0_locked(status_locked[7][0]),
    .status_p7_0_pcs_lane(status_pcs_lane[7][0]),
    .lane_p7_1_block(lane_block[7][1]),
    .lane_p7_1_tag(lane_tag[7][1]),
    .lane_p7_1_valid(lane_valid[7][1]),
    .status_p7_1_valid(status_valid[7][1]),
    .status_p7_1_tag(status_tag[7][1]),
    .status_p7_1_marker(status_marker[7][1]),
    .status_p7_1_locked(status_locked[7][1]),
    .status_p7_1_pcs_lane(status_pcs_lane[7][1]),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .run_start(run_start),
    .alarm(alarm),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_top_in(scan_top_in),
    .scan_top_out(scan_top_out)
  );

  // Every rising edge of axi_clk falls on a rising edge of clk. The bench
  // drives and samples at falling edges of clk only.
  real half_period_ns;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    half_period_ns = period_ns / 2.0;
    clk = 0;
    axi_clk = 0;
    forever begin
      #(half_period_ns);
      clk = 1;
      axi_clk = !axi_clk;
      #(half_period_ns);
      clk = 0;
    end
  end

  // results
  int error_count;
  int test_errors;
  longint dropped_blocks;
  longint beats_checked;
  longint edge_now;
  longint watchdog_edge;
  string test_name;
  int test_seed;
  event tick_done;

  // tests of the run, in order
  string test_list [$];
  int seed_list [$];
  int test_number;
  string failed_tests;

  function automatic void fail(string message);
    error_count++;
    test_errors++;
    if (test_errors <= 40) begin
      $display("ERROR edge %0d: %s", edge_now, message);
    end
  endfunction

  function automatic void report_test();
    $display("edges %0d, status beats checked %0d, errors %0d", edge_now, beats_checked, test_errors);
    if (test_errors == 0) begin
      $display("TEST %s seed %0d PASS", test_name, test_seed);
    end else begin
      $display("TEST %s seed %0d FAIL, %0d errors", test_name, test_seed, test_errors);
      failed_tests = {failed_tests, " ", test_name};
    end
  endfunction

  // The simulator stops at the first $error, so it comes only after every
  // test has reported.
  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors, failed tests:%s", error_count, (failed_tests == "") ? " none" : failed_tests);
    end
    $finish;
  endfunction

  // A test that cannot go on ends the run, and the tests after it count as
  // failed.
  function automatic void finish_bench();
    report_test();
    /*verilator unroll_disable*/
    for (int later = test_number + 1; later < test_list.size(); later++) begin
      $display("TEST %s seed %0d NOT RUN", test_list[later], seed_list[later]);
      error_count++;
      failed_tests = {failed_tests, " ", test_list[later]};
    end
    end_run();
  endfunction

  function automatic int modulo(longint value, int divisor);
    longint rest;
    rest = value % divisor;
    if (rest < 0) begin
      rest = rest + divisor;
    end
    return int'(rest);
  endfunction

  function automatic int saturate13(int value);
    if (value > 4095) begin
      return 4095;
    end
    if (value < -4096) begin
      return -4096;
    end
    return value;
  endfunction

  function automatic int skew16(longint difference);
    logic [15:0] wrapped;
    wrapped = difference[15:0];
    return int'($signed(wrapped));
  endfunction

  // Alignment markers, IEEE 802.3 Clause 82, Table 82-2
  logic [23:0] marker_table [LANES];

  function automatic logic [65:0] marker_block(int pcs, logic [7:0] bip3, logic [7:0] bip7);
    logic [65:0] block;
    logic [7:0] m0;
    logic [7:0] m1;
    logic [7:0] m2;
    m0 = marker_table[pcs][23:16];
    m1 = marker_table[pcs][15:8];
    m2 = marker_table[pcs][7:0];
    block[1:0] = 2'b01;
    block[25:2] = {m2, m1, m0};
    block[33:26] = bip3;
    block[57:34] = {~m2, ~m1, ~m0};
    block[65:58] = bip7;
    return block;
  endfunction

  function automatic int marker_lane(logic [65:0] block);
    logic [23:0] octets;
    if (block[1:0] != 2'b01) begin
      return -1;
    end
    if (block[57:34] != ~block[25:2]) begin
      return -1;
    end
    octets = {block[9:2], block[17:10], block[25:18]};
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      if (marker_table[lane] == octets) begin
        return lane;
      end
    end
    return -1;
  endfunction

  // BIP3 contribution of one block, IEEE 802.3 Clause 82, Table 82-4
  function automatic logic [7:0] block_parity(logic [65:0] block);
    logic [7:0] parity;
    parity = 8'h00;
    /*verilator unroll_disable*/
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      /*verilator unroll_disable*/
      for (int octet = 0; octet < 8; octet++) begin
        parity[bit_index] = parity[bit_index] ^ block[8 * octet + 2 + bit_index];
      end
    end
    parity[3] = parity[3] ^ block[0];
    parity[4] = parity[4] ^ block[1];
    return parity;
  endfunction

  function automatic logic [65:0] random_data_block();
    logic [65:0] block;
    block[33:2] = $urandom;
    block[65:34] = $urandom;
    block[1:0] = ($urandom_range(0, 3) == 0) ? 2'b01 : 2'b10;
    if (marker_lane(block) >= 0) begin
      block[5] = !block[5];
    end
    return block;
  endfunction

  // ---------------------------------------------------------------
  // Lane traffic
  // ---------------------------------------------------------------

  byte tx_mode [PORTS];
  bit tx_active [PORTS][LANES];
  int tx_pcs [PORTS][LANES];
  longint tx_sequence [PORTS][LANES];
  longint tx_first_marker [PORTS][LANES];
  logic [7:0] tx_parity [PORTS][LANES];
  int gen_spacing [PORTS];
  longint tx_due [PORTS][LANES];
  int tx_period [PORTS][LANES];
  bit tx_priority [PORTS][LANES];
  byte plan_action [PORTS][LANES][PLAN_LENGTH];
  int plan_lane [PORTS][LANES][PLAN_LENGTH];
  int stray_mask [PORTS][LANES];
  int stray_other [PORTS][LANES];
  longint suppress_until [PORTS];
  int bad_tag_percent [PORTS];
  longint tx_stop [PORTS][LANES];
  longint bad_tag_edge [PORTS][2];
  longint frame_base [PORTS];
  int frame_lag [PORTS][LANES];
  int frame_slot [PORTS][2][10];
  int frame_reference [PORTS];
  bit frame_jitter [PORTS];
  longint frame_shuffled [PORTS];

  // lock model, one state per virtual lane
  typedef struct packed {
    logic valid;
    logic [4:0] tag;
    logic marker;
    logic locked;
    logic [4:0] pcs;
  } beat_t;

  typedef struct {
    longint clock_edge;
    byte lane;
    byte state;
    byte pcs;
    int index;
    byte increments;
  } capture_t;

  beat_t expected_beat [PORTS][2][8];
  byte lock_state [PORTS][LANES];
  int lock_pcs [PORTS][LANES];
  int lock_count [PORTS][LANES];
  int lock_invalid [PORTS][LANES];
  logic [7:0] lock_parity [PORTS][LANES];
  capture_t capture_log [PORTS][$];
  int spacing_register [PORTS];

  // reset windows of the status check
  bit core_low;
  longint core_fall_edge;
  longint core_rise_edge;
  longint status_judged_from;

  function automatic int plan_of(int port, int lane, longint marker_number);
    if (marker_number < PLAN_LENGTH) begin
      return plan_action[port][lane][marker_number];
    end
    return GOOD;
  endfunction

  // A marker position whose parity window could restart either way gets a
  // zero running parity, so both readings of the standard agree.
  function automatic bit parity_zeroed_before(int port, int lane, longint position);
    int spacing;
    int action;
    spacing = gen_spacing[port];
    if (position < 0) begin
      return 0;
    end
    if (position % spacing == 0) begin
      action = plan_of(port, lane, position / spacing);
      return action == WRONG_LANE || action == NO_MARKER || action == NEW_LANE || action == FALSE_MARKER;
    end
    return position / spacing < 31 && stray_mask[port][lane][int'(position / spacing)] && (position % spacing) == 100;
  endfunction

  function automatic logic [65:0] next_block(int port, int lane, longint capture);
    logic [65:0] block;
    logic [7:0] parity;
    longint position;
    longint marker_number;
    int spacing;
    int action;
    spacing = gen_spacing[port];
    position = tx_sequence[port][lane] - tx_first_marker[port][lane];
    parity = tx_parity[port][lane];
    if (position >= 0 && position % spacing == 0) begin
      marker_number = position / spacing;
      action = plan_of(port, lane, marker_number);
      if (capture < suppress_until[port]) begin
        action = NO_MARKER;
      end
      case (action)
        BIP3_BAD: block = marker_block(tx_pcs[port][lane], parity ^ (8'h01 << $urandom_range(0, 7)), ~parity);
        BIP7_BAD: block = marker_block(tx_pcs[port][lane], parity, ~parity ^ (8'h01 << $urandom_range(0, 7)));
        BOTH_BAD: block = marker_block(tx_pcs[port][lane], parity ^ 8'h81, ~parity ^ 8'h18);
        WRONG_LANE: block = marker_block(plan_lane[port][lane][marker_number], parity, ~parity);
        NO_MARKER: begin
          block = random_data_block();
          block[1:0] = 2'b10;
          block[33:26] = parity;
          block[65:58] = ~parity;
        end
        NEW_LANE: begin
          tx_pcs[port][lane] = plan_lane[port][lane][marker_number];
          block = marker_block(tx_pcs[port][lane], parity, ~parity);
        end
        FALSE_MARKER: begin
          // the lane's marker with one bit of M4 to M6 inverted, which is no marker
          block = marker_block(tx_pcs[port][lane], parity, ~parity);
          block[34 + $urandom_range(0, 23)] ^= 1'b1;
        end
        default: block = marker_block(tx_pcs[port][lane], parity, ~parity);
      endcase
      tx_parity[port][lane] = block_parity(block);
    end else if (parity_zeroed_before(port, lane, position) && capture >= suppress_until[port]) begin
      if (stray_other[port][lane][int'(position / spacing)]) begin
        block = marker_block((tx_pcs[port][lane] + 7) % LANES, parity, ~parity);
      end else begin
        block = marker_block(tx_pcs[port][lane], parity, ~parity);
      end
      tx_parity[port][lane] = block_parity(block);
    end else begin
      block = random_data_block();
      if (parity_zeroed_before(port, lane, position + 1)) begin
        block[9:2] = block[9:2] ^ block_parity(block) ^ parity;
        if (marker_lane(block) >= 0) begin
          block[1:0] = 2'b10;
          block[9:2] = block[9:2] ^ 8'h18;
        end
      end
      tx_parity[port][lane] = parity ^ block_parity(block);
    end
    tx_sequence[port][lane] = tx_sequence[port][lane] + 1;
    return block;
  endfunction

  function automatic void shuffle_frame(int port, longint frame);
    int lanes [10];
    int first;
    int pick;
    int keep;
    /*verilator unroll_disable*/
    for (int bus = 0; bus < 2; bus++) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 10; slot++) begin
        lanes[slot] = 10 * bus + slot;
      end
      first = 0;
      if (frame_reference[port] >= 10 * bus && frame_reference[port] < 10 * bus + 10) begin
        keep = lanes[0];
        lanes[0] = frame_reference[port];
        lanes[frame_reference[port] - 10 * bus] = keep;
        first = 1;
      end
      if (frame_jitter[port]) begin
        /*verilator unroll_disable*/
        for (int slot = 9; slot > first; slot--) begin
          pick = $urandom_range(first, slot);
          keep = lanes[slot];
          lanes[slot] = lanes[pick];
          lanes[pick] = keep;
        end
      end
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 10; slot++) begin
        frame_slot[port][bus][slot] = lanes[slot];
      end
    end
  endfunction

  function automatic int pick_lane(int port, int bus, longint capture);
    int best;
    longint relative;
    int lane;
    best = -1;
    if (tx_mode[port] == DUE_MODE) begin
      /*verilator unroll_disable*/
      for (int candidate = 10 * bus; candidate < 10 * bus + 10; candidate++) begin
        if (tx_active[port][candidate] && tx_due[port][candidate] <= capture && tx_sequence[port][candidate] < tx_stop[port][candidate]) begin
          if (best < 0) begin
            best = candidate;
          end else if (tx_priority[port][candidate] && !tx_priority[port][best]) begin
            best = candidate;
          end else if (tx_priority[port][candidate] == tx_priority[port][best] && tx_due[port][candidate] < tx_due[port][best]) begin
            best = candidate;
          end
        end
      end
      if (best >= 0) begin
        tx_due[port][best] = tx_due[port][best] + tx_period[port][best];
      end
    end else if (tx_mode[port] == FRAME_MODE) begin
      relative = capture - frame_base[port];
      if (relative >= 0) begin
        if (frame_shuffled[port] != relative / 10) begin
          shuffle_frame(port, relative / 10);
          frame_shuffled[port] = relative / 10;
        end
        lane = frame_slot[port][bus][relative % 10];
        if (tx_active[port][lane] && relative / 10 >= frame_lag[port][lane]) begin
          best = lane;
        end
      end
    end
    return best;
  endfunction

  // lock model of one block, after IEEE 802.3 Clause 82.2.18
  function automatic void model_block(int port, int bus, int tag, logic [65:0] block, longint capture);
    beat_t beat;
    capture_t entry;
    int found;
    int lane;
    logic [7:0] parity;
    found = marker_lane(block);
    beat.valid = 1;
    beat.tag = tag[4:0];
    beat.marker = found >= 0;
    beat.locked = 0;
    beat.pcs = 0;
    entry.clock_edge = capture;
    entry.increments = 0;
    entry.index = 0;
    entry.state = 0;
    entry.pcs = 0;
    if (tag < 10 * bus || tag > 10 * bus + 9) begin
      entry.lane = 8'(32 + bus);
    end else begin
      lane = tag;
      parity = block_parity(block);
      case (lock_state[port][lane])
        UNLOCKED: begin
          if (found >= 0) begin
            lock_state[port][lane] = TENTATIVE;
            lock_pcs[port][lane] = found;
            lock_count[port][lane] = 0;
            lock_parity[port][lane] = parity;
          end
        end
        TENTATIVE: begin
          lock_count[port][lane] = lock_count[port][lane] + 1;
          if (lock_count[port][lane] == spacing_register[port]) begin
            if (found == lock_pcs[port][lane]) begin
              lock_state[port][lane] = LOCKED;
              lock_invalid[port][lane] = 0;
            end else if (found < 0) begin
              lock_state[port][lane] = UNLOCKED;
            end
            if (found >= 0) begin
              lock_pcs[port][lane] = found;
            end
            lock_count[port][lane] = 0;
            lock_parity[port][lane] = parity;
          end else begin
            lock_parity[port][lane] = lock_parity[port][lane] ^ parity;
          end
        end
        default: begin
          lock_count[port][lane] = (lock_count[port][lane] + 1) % spacing_register[port];
          if (lock_count[port][lane] == 0) begin
            if (found == lock_pcs[port][lane]) begin
              if (block[33:26] != lock_parity[port][lane]) begin
                entry.increments = entry.increments | 1;
              end
              if (block[65:58] != ~lock_parity[port][lane]) begin
                entry.increments = entry.increments | 2;
              end
              lock_invalid[port][lane] = 0;
            end else begin
              entry.increments = entry.increments | 4;
              lock_invalid[port][lane] = lock_invalid[port][lane] + 1;
              if (lock_invalid[port][lane] == 4) begin
                lock_state[port][lane] = UNLOCKED;
                entry.increments = entry.increments | 8;
              end
            end
            lock_parity[port][lane] = parity;
          end else begin
            lock_parity[port][lane] = lock_parity[port][lane] ^ parity;
          end
        end
      endcase
      beat.locked = lock_state[port][lane] == LOCKED;
      beat.pcs = beat.locked ? lock_pcs[port][lane][4:0] : 5'd0;
      entry.lane = 8'(lane);
      entry.state = lock_state[port][lane];
      entry.pcs = 8'(lock_pcs[port][lane]);
      entry.index = lock_count[port][lane];
    end
    expected_beat[port][bus][capture & 7] = beat;
    capture_log[port].push_back(entry);
  endfunction

  // lanes are driven half a cycle ahead of the edge that takes them
  function automatic void drive_lanes();
    longint capture;
    int lane;
    int tag;
    logic [65:0] block;
    capture = edge_now + 1;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int bus = 0; bus < 2; bus++) begin
        lane = pick_lane(port, bus, capture);
        tag = -1;
        if (lane >= 0) begin
          tag = lane;
          block = next_block(port, lane, capture);
        end else if (capture == bad_tag_edge[port][bus]) begin
          tag = (bus == 0) ? 15 : 5;
          block = random_data_block();
        end else if (bad_tag_percent[port] > 0 && capture >= suppress_until[port] && $urandom_range(0, 99) < bad_tag_percent[port]) begin
          tag = (bus == 0) ? $urandom_range(10, 31) : $urandom_range(0, 21);
          if (bus == 1 && tag >= 10) begin
            tag = tag + 10;
          end
          block = ($urandom_range(0, 3) == 0) ? marker_block($urandom_range(0, 19), $urandom, $urandom) : random_data_block();
        end
        if (tag >= 0) begin
          lane_valid[port][bus] = 1;
          lane_tag[port][bus] = tag[4:0];
          lane_block[port][bus] = block;
          model_block(port, bus, tag, block, capture);
        end else begin
          lane_valid[port][bus] = 0;
          lane_tag[port][bus] = 5'($urandom);
          lane_block[port][bus] = {2'($urandom), $urandom, $urandom};
          expected_beat[port][bus][capture & 7] = '0;
        end
      end
    end
  endfunction

  // every status beat at its exact latency
  function automatic void check_status();
    longint capture;
    beat_t wanted;
    beat_t seen;
    bit lenient;
    bit in_reset;
    capture = edge_now - 3;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int bus = 0; bus < 2; bus++) begin
        wanted = expected_beat[port][bus][capture & 7];
        seen.valid = status_valid[port][bus];
        seen.tag = status_tag[port][bus];
        seen.marker = status_marker[port][bus];
        seen.locked = status_locked[port][bus];
        seen.pcs = status_pcs_lane[port][bus];
        if (edge_now < status_judged_from) begin
          continue;
        end
        // The lock model restarts when rst_n falls, so from R+1 (the fall
        // edge plus 2) a beat is judged on its tag and marker alone. No
        // port's reset acts before R+5, so the block taken at R+1 still
        // has its beat at R+4.
        in_reset = core_low && edge_now >= core_fall_edge + 24;
        lenient = capture >= core_fall_edge + 2 && (core_low || capture <= core_rise_edge + 24);
        if (!seen.valid && seen != '0) begin
          fail($sformatf("port %0d bus %0d status outputs not 0 without a beat: %h", port, bus, seen));
        end
        if (in_reset) begin
          if (seen != '0) begin
            fail($sformatf("port %0d bus %0d status driven in reset", port, bus));
          end
        end else if (lenient) begin
          if (seen.valid && (!wanted.valid || seen.tag != wanted.tag || seen.marker != wanted.marker)) begin
            fail($sformatf("port %0d bus %0d beat near a reset does not match a block: %h, block %h", port, bus, seen, wanted));
          end else if (wanted.valid && !seen.valid && core_low && capture == core_fall_edge + 2) begin
            fail($sformatf("port %0d bus %0d block of tag %0d taken at R+1 has no status beat", port, bus, wanted.tag));
          end
        end else begin
          if (wanted.valid) begin
            beats_checked++;
          end
          if (wanted.valid && !seen.valid) begin
            dropped_blocks++;
            fail($sformatf("port %0d bus %0d block of tag %0d taken at clock_edge %0d has no status beat", port, bus, wanted.tag, capture));
          end else if (wanted != seen) begin
            fail($sformatf("port %0d bus %0d beat for clock_edge %0d: saw valid %0d tag %0d marker %0d locked %0d pcs %0d, want valid %0d tag %0d marker %0d locked %0d pcs %0d",
                           port, bus, capture, seen.valid, seen.tag, seen.marker, seen.locked, seen.pcs,
                           wanted.valid, wanted.tag, wanted.marker, wanted.locked, wanted.pcs));
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // AXI4-Lite master and protocol checker
  // ---------------------------------------------------------------

  bit axi_go;
  int axi_kind;
  logic [19:0] axi_request_waddr;
  logic [19:0] axi_request_raddr;
  logic [31:0] axi_request_wdata;
  logic [3:0] axi_request_wstrb;
  int axi_request_delay;
  bit axi_done;
  bit axi_dropped;
  logic [1:0] axi_result_bresp;
  logic [1:0] axi_result_rresp;
  logic [31:0] axi_result_rdata;
  longint axi_result_waccept;
  longint axi_result_raccept;
  longint axi_result_bedge;
  longint axi_result_redge;
  longint axi_result_start;

  bit axi_checked;
  bit engine_checked;
  bit engine_busy;
  bit engine_want_write;
  bit engine_want_read;
  bit engine_got_aw;
  bit engine_got_ar;
  bit engine_got_b;
  bit engine_got_r;
  int engine_b_wait;
  int engine_r_wait;

  bit snap_reset;
  bit snap_awvalid;
  bit snap_awready;
  bit snap_wvalid;
  bit snap_wready;
  bit snap_bvalid;
  bit snap_bready;
  bit snap_arvalid;
  bit snap_arready;
  bit snap_rvalid;
  bit snap_rready;
  logic [1:0] snap_bresp;
  logic [1:0] snap_rresp;
  logic [31:0] snap_rdata;
  bit previous_bvalid;
  bit previous_bready;
  bit previous_rvalid;
  bit previous_rready;
  bit previous_awready;
  logic [1:0] previous_bresp;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  int outstanding_writes;
  int outstanding_reads;
  longint axi_fall_edge;
  bit axi_low;

  // AXI signals as they stand a quarter cycle before the next edge
  always @(negedge clk) begin
    #(half_period_ns / 2.0);
    snap_reset = axi_rst_n;
    snap_awvalid = axi_awvalid;
    snap_awready = axi_awready;
    snap_wvalid = axi_wvalid;
    snap_wready = axi_wready;
    snap_bvalid = axi_bvalid;
    snap_bready = axi_bready;
    snap_arvalid = axi_arvalid;
    snap_arready = axi_arready;
    snap_rvalid = axi_rvalid;
    snap_rready = axi_rready;
    snap_bresp = axi_bresp;
    snap_rresp = axi_rresp;
    snap_rdata = axi_rdata;
  end

  function automatic void step_axi();
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    if (!axi_rst_n) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      if (engine_busy) begin
        engine_busy = 0;
        axi_dropped = 1;
        axi_done = 1;
        complete_transfer();
      end
      outstanding_writes = 0;
      outstanding_reads = 0;
      previous_bvalid = 0;
      previous_rvalid = 0;
      previous_awready = 0;
      if (axi_clk && edge_now >= axi_fall_edge + 8 && (snap_bvalid || snap_rvalid || snap_awready || snap_arready)) begin
        fail("AXI slave active while its reset is asserted");
      end
      return;
    end
    if (axi_clk && snap_reset) begin
      aw_fire = snap_awvalid && snap_awready;
      w_fire = snap_wvalid && snap_wready;
      ar_fire = snap_arvalid && snap_arready;
      b_fire = snap_bvalid && snap_bready;
      r_fire = snap_rvalid && snap_rready;

      // protocol
      if (snap_awready != snap_wready) begin
        fail("awready and wready differ");
      end
      if (previous_awready && snap_awready) begin
        fail("awready high for more than one axi_clk cycle");
      end
      if (aw_fire && ar_fire) begin
        fail("a read and a write taken at one clock_edge");
      end
      if (snap_bvalid && outstanding_writes == 0) begin
        fail("write response without a write");
      end
      if (snap_rvalid && outstanding_reads == 0) begin
        fail($sformatf("read response without a read, rdata %h", snap_rdata));
      end
      if (previous_bvalid && !previous_bready && (!snap_bvalid || snap_bresp != previous_bresp)) begin
        fail("write response changed prior it was taken");
      end
      if (previous_rvalid && !previous_rready && (!snap_rvalid || snap_rresp != previous_rresp || snap_rdata != previous_rdata)) begin
        fail("read response changed prior it was taken");
      end
      if (b_fire && outstanding_writes > 0) begin
        outstanding_writes--;
      end
      if (r_fire && outstanding_reads > 0) begin
        outstanding_reads--;
      end
      if ((aw_fire || ar_fire) && outstanding_writes + outstanding_reads > 0) begin
        fail("transfer taken while another is outstanding");
      end
      if (aw_fire) begin
        outstanding_writes++;
      end
      if (ar_fire) begin
        outstanding_reads++;
      end
      previous_bvalid = snap_bvalid;
      previous_bready = snap_bready;
      previous_rvalid = snap_rvalid;
      previous_rready = snap_rready;
      previous_awready = snap_awready;
      previous_bresp = snap_bresp;
      previous_rresp = snap_rresp;
      previous_rdata = snap_rdata;

      // transfer in progress
      if (engine_busy) begin
        if (aw_fire && engine_want_write && !engine_got_aw) begin
          engine_got_aw = 1;
          axi_awvalid = 0;
          axi_wvalid = 0;
          axi_result_waccept = edge_now;
        end
        if (ar_fire && engine_want_read && !engine_got_ar) begin
          engine_got_ar = 1;
          axi_arvalid = 0;
          axi_result_raccept = edge_now;
        end
        if (b_fire && engine_got_aw && !engine_got_b) begin
          engine_got_b = 1;
          axi_result_bresp = snap_bresp;
          axi_result_bedge = edge_now;
        end
        if (r_fire && engine_got_ar && !engine_got_r) begin
          engine_got_r = 1;
          axi_result_rresp = snap_rresp;
          axi_result_rdata = snap_rdata;
          axi_result_redge = edge_now;
        end
        if (engine_got_aw && !engine_got_b) begin
          if (engine_b_wait > 0) begin
            engine_b_wait--;
          end else begin
            axi_bready = 1;
          end
        end
        if (engine_got_ar && !engine_got_r) begin
          if (engine_r_wait > 0) begin
            engine_r_wait--;
          end else begin
            axi_rready = 1;
          end
        end
        if ((!engine_want_write || engine_got_b) && (!engine_want_read || engine_got_r)) begin
          engine_busy = 0;
          axi_done = 1;
          axi_bready = 1;
          axi_rready = 1;
          complete_transfer();
        end
      end
    end

    // new transfer
    if (!engine_busy && axi_go) begin
      axi_go = 0;
      axi_done = 0;
      axi_dropped = 0;
      engine_busy = 1;
      engine_checked = axi_checked;
      engine_want_write = axi_kind != 0;
      engine_want_read = axi_kind != 1;
      engine_got_aw = 0;
      engine_got_ar = 0;
      engine_got_b = 0;
      engine_got_r = 0;
      engine_b_wait = axi_request_delay;
      engine_r_wait = axi_request_delay;
      axi_result_start = edge_now;
      if (axi_request_delay > 0) begin
        axi_bready = 0;
        axi_rready = 0;
      end
      if (engine_want_write) begin
        axi_awaddr = axi_request_waddr;
        axi_wdata = axi_request_wdata;
        axi_wstrb = axi_request_wstrb;
        axi_awvalid = 1;
        axi_wvalid = 1;
      end
      if (engine_want_read) begin
        axi_araddr = axi_request_raddr;
        axi_arvalid = 1;
      end
    end
  endfunction

  // central step at each falling edge of clk
  always @(negedge clk) begin
    edge_now = edge_now + 1;
    check_status();
    drive_lanes();
    step_axi();
    if (edge_now > watchdog_edge) begin
      fail($sformatf("watchdog: test %s still running at clock_edge %0d", test_name, edge_now));
      finish_bench();
    end
    -> tick_done;
  end

  task automatic step(int count);
    repeat (count) @(tick_done);
  endtask

  task automatic step_until(longint clock_edge);
    while (edge_now < clock_edge) begin
      @(tick_done);
    end
  endtask

  // ---------------------------------------------------------------
  // Register model and transfers
  // ---------------------------------------------------------------

  typedef struct {
    int word;
    logic [31:0] value;
    longint low;
    longint high;
  } record_t;

  record_t read_log [PORTS][$];
  record_t write_log [PORTS][$];
  int register_ref_lane [PORTS];
  int register_bin_shift [PORTS];
  int register_alarm_low [PORTS];
  int register_alarm_high [PORTS];
  int register_interval [PORTS];
  int register_alarm_mask;

  int run_count;
  longint run_clear [MAX_RUNS];
  longint run_last [MAX_RUNS];
  int run_reference [MAX_RUNS][PORTS];
  int run_shift [MAX_RUNS][PORTS];
  int run_interval [MAX_RUNS][PORTS];
  int run_alarm_low [MAX_RUNS][PORTS];
  int run_alarm_high [MAX_RUNS][PORTS];
  longint log_origin;
  longint command_delay;
  localparam longint NEVER = 64'h0000_3fff_ffff_ffff;

  function automatic logic [19:0] port_address(int port, int offset);
    return {port[3:0], offset[15:0]};
  endfunction

  function automatic logic [19:0] lane_address(int port, int lane, int word);
    return port_address(port, 'h1000 + 'h40 * lane + 4 * word);
  endfunction

  function automatic logic [19:0] hist_address(int port, int lane, int bin);
    return port_address(port, 'h4000 + 4 * (128 * lane + bin));
  endfunction

  function automatic logic [19:0] drift_address(int port, int record, int half);
    return port_address(port, 'h8000 + 8 * record + 4 * half);
  endfunction

  // 0 configuration, 1 judged by the replay, 2 not listed
  function automatic int word_kind(int word);
    if (word <= W_INTERVAL) begin
      return 0;
    end
    if (word <= W_INTERVAL_NUMBER) begin
      return 1;
    end
    if (word >= 'h400 && word < 'h400 + 16 * LANES) begin
      return ((word - 'h400) % 16 == 15) ? 2 : 1;
    end
    if (word >= 'h1000 && word < 'h1000 + 128 * LANES) begin
      return 1;
    end
    if (word >= 'h2000 && word < 'h2000 + 2 * DRIFT_DEPTH) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic logic [31:0] configuration_value(int port, int word);
    case (word)
      W_SPACING: return spacing_register[port];
      W_REF_LANE: return register_ref_lane[port];
      W_BIN_SHIFT: return register_bin_shift[port];
      W_ALARM_LOW: return register_alarm_low[port];
      W_ALARM_HIGH: return register_alarm_high[port];
      default: return register_interval[port];
    endcase
  endfunction

  function automatic void reset_registers();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      spacing_register[port] = 16384;
      register_ref_lane[port] = 0;
      register_bin_shift[port] = 0;
      register_alarm_low[port] = 'h8000;
      register_alarm_high[port] = 'h7fff;
      register_interval[port] = 65536;
    end
    register_alarm_mask = 'hff;
  endfunction

  function automatic void model_write(logic [19:0] address, logic [31:0] data, longint clock_edge);
    int port;
    int word;
    record_t entry;
    longint value;
    port = address[19:16];
    word = address[15:2];
    if (port == 8) begin
      if (address[15:0] == ALARM_MASK) begin
        register_alarm_mask = data[7:0];
      end
      return;
    end
    value = longint'(data);
    case (word)
      W_SPACING: begin
        if (value < 256) begin
          spacing_register[port] = 256;
        end else if (value > 16384) begin
          spacing_register[port] = 16384;
        end else begin
          spacing_register[port] = int'(value) & ~63;
        end
      end
      W_REF_LANE: register_ref_lane[port] = data[4:0];
      W_BIN_SHIFT: register_bin_shift[port] = data[3:0];
      W_ALARM_LOW: register_alarm_low[port] = data[15:0];
      W_ALARM_HIGH: register_alarm_high[port] = data[15:0];
      W_INTERVAL: register_interval[port] = (data[23:0] < 32) ? 32 : data[23:0];
      default: begin
        if ((word >= 'h1000 && word < 'h1000 + 128 * LANES) || (word >= 'h400 && word < 'h400 + 16 * LANES && (word - 'h400) % 16 == L_OVERFLOW)) begin
          entry.word = word;
          entry.value = data;
          entry.low = clock_edge;
          entry.high = clock_edge;
          write_log[port].push_back(entry);
        end
      end
    endcase
  endfunction

  task automatic axi_transfer(int kind, logic [19:0] waddr, logic [31:0] wdata, logic [3:0] wstrb, logic [19:0] raddr, int delay);
    longint started;
    started = edge_now;
    axi_kind = kind;
    axi_request_waddr = waddr;
    axi_request_wdata = wdata;
    axi_request_wstrb = wstrb;
    axi_request_raddr = raddr;
    axi_request_delay = delay;
    axi_done = 0;
    axi_go = 1;
    @(tick_done);
    while (!axi_done) begin
      if (edge_now > started + 4000) begin
        fail($sformatf("AXI transfer to %h timed out", (kind == 0) ? raddr : waddr));
        finish_bench();
      end
      @(tick_done);
    end
  endtask

  function automatic logic [1:0] expected_write_response(logic [19:0] address, logic [3:0] strobe);
    if (address[19:16] > 8 || strobe != 4'hf) begin
      return SLVERR;
    end
    return OKAY;
  endfunction

  task automatic axi_write(logic [19:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, int delay = 0);
    axi_checked = 1;
    axi_transfer(1, address, data, strobe, 20'h0, delay);
    axi_checked = 0;
  endtask

  // checks a port read now where the register model knows it, else logs it
  function automatic void judge_read(logic [19:0] address, logic [31:0] data, longint low, longint high);
    int port;
    int word;
    record_t entry;
    port = address[19:16];
    word = address[15:2];
    if (port == 8) begin
      if (address[15:0] == ALARM_MASK && data != register_alarm_mask) begin
        fail($sformatf("ALARM_MASK reads %h, want %h", data, register_alarm_mask));
      end
      if (address[15:0] > ALARM_MASK && data != 0) begin
        fail($sformatf("unlisted top address %h reads %h", address, data));
      end
      return;
    end
    case (word_kind(word))
      0: begin
        if (data != configuration_value(port, word)) begin
          fail($sformatf("port %0d register %h reads %h, want %h", port, 4 * word, data, configuration_value(port, word)));
        end
      end
      1: begin
        entry.word = word;
        entry.value = data;
        entry.low = low;
        entry.high = high;
        read_log[port].push_back(entry);
      end
      default: begin
        if (data != 0) begin
          fail($sformatf("unlisted port %0d address %h reads %h", port, 4 * word, data));
        end
      end
    endcase
  endfunction

  task automatic axi_read(logic [19:0] address, output logic [31:0] data, input int delay = 0);
    axi_checked = 1;
    axi_transfer(0, 20'h0, 32'h0, 4'h0, address, delay);
    axi_checked = 0;
    data = axi_result_rdata;
  endtask

  // Checks of every transfer that a test did not take over, run by the
  // AXI master when the transfer ends
  function automatic void complete_transfer();
    logic [1:0] expected;
    if (!engine_checked) begin
      return;
    end
    if (engine_want_write) begin
      expected = expected_write_response(axi_request_waddr, axi_request_wstrb);
      if (axi_dropped) begin
        fail($sformatf("write to %h dropped", axi_request_waddr));
      end else if (axi_result_bresp != expected) begin
        fail($sformatf("write to %h answered %0d, want %0d", axi_request_waddr, axi_result_bresp, expected));
      end
      if (expected == OKAY && !axi_dropped) begin
        model_write(axi_request_waddr, axi_request_wdata, axi_result_bedge);
      end
    end
    if (engine_want_read) begin
      expected = (axi_request_raddr[19:16] > 8) ? SLVERR : OKAY;
      if (axi_dropped) begin
        fail($sformatf("read of %h dropped", axi_request_raddr));
      end else if (axi_result_rresp != expected) begin
        fail($sformatf("read of %h answered %0d, want %0d", axi_request_raddr, axi_result_rresp, expected));
      end else if (expected == OKAY) begin
        judge_read(axi_request_raddr, axi_result_rdata, axi_result_raccept, axi_result_redge);
      end
    end
  endfunction

  task automatic read_port(int port, int offset);
    logic [31:0] data;
    axi_read(port_address(port, offset), data, $urandom_range(0, 9) == 0 ? $urandom_range(1, 3) : 0);
  endtask

  task automatic read_top(int offset, output logic [31:0] data);
    axi_read(port_address(8, offset), data);
  endtask

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  function automatic void add_run(longint clear_edge);
    if (run_count >= MAX_RUNS) begin
      fail("too many runs for the replay");
      return;
    end
    if (run_count > 0 && run_last[run_count - 1] >= clear_edge) begin
      run_last[run_count - 1] = clear_edge - 1;
    end
    run_clear[run_count] = clear_edge;
    run_last[run_count] = NEVER;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      run_reference[run_count][port] = register_ref_lane[port];
      run_shift[run_count][port] = register_bin_shift[port];
      run_interval[run_count][port] = register_interval[port];
      run_alarm_low[run_count][port] = int'($signed(16'(register_alarm_low[port])));
      run_alarm_high[run_count][port] = int'($signed(16'(register_alarm_high[port])));
    end
    run_count++;
  endfunction

  // run_start is driven now and taken at the next edge
  task automatic pin_start(output longint start_edge, input bit known = 1);
    run_start = 1;
    start_edge = edge_now + 1;
    if (known) begin
      add_run(start_edge + 11);
    end
    step(4);
    run_start = 0;
  endtask

  task automatic axi_run_command(logic [31:0] value, output longint take_edge);
    axi_write(port_address(8, RUN_CONTROL), value);
    take_edge = axi_result_waccept;
  endtask

  // The stop's last visit follows from RUN_CYCLES; the same delay then
  // places the edge at which the top takes a written command.
  task automatic conclude_run(longint stop_accept);
    logic [31:0] cycles;
    longint last;
    int run;
    step(60);
    run = run_count - 1;
    axi_read(port_address(0, W_RUN_CYCLES * 4), cycles);
    last = run_clear[run] + 257 + longint'(cycles) - 1;
    if (longint'(cycles) == 0) begin
      fail("run made no visit prior its stop");
    end
    if (last - 11 - stop_accept < 1 || last - 11 - stop_accept > 20) begin
      fail($sformatf("stop accepted at clock_edge %0d gives a last visit at clock_edge %0d", stop_accept, last));
    end
    if (command_delay < 0) begin
      command_delay = last - 11 - stop_accept;
      $display("command taken %0d cycles after its AXI write is accepted", command_delay);
    end else if (command_delay != last - 11 - stop_accept) begin
      fail($sformatf("stop taken %0d cycles after its write, earlier %0d", last - 11 - stop_accept, command_delay));
    end
    run_last[run] = last;
  endtask

  // ---------------------------------------------------------------
  // Skew replay: stamper, sampler, histograms and drift ring of one
  // port, rebuilt edge by edge from the logged blocks and run edges
  // ---------------------------------------------------------------

  // lock view, as the lock stage leaves it at each capture edge
  byte replay_state [LANES];
  int replay_pcs [LANES];
  int replay_bip3 [LANES];
  int replay_bip7 [LANES];
  int replay_markers [LANES];
  int replay_losses [LANES];
  int replay_bad [2];
  logic [LANES-1:0] replay_duplicates;

  // stamper view, three edges behind the capture
  bit stamp_locked [LANES];
  int stamp_pcs [LANES];
  int stamp_index [LANES];
  bit reference_valid;
  int reference_lane;
  bit reference_lost;
  // A selection made from the lock state after the blocks of edge K acts
  // from the blocks of K+2 on. reference_now is the index of the
  // reference's block stored at the edge in hand, or -1.
  longint reference_from;
  int reference_now;
  bit ring_valid [REF_DEPTH];
  int ring_index [REF_DEPTH];
  longint ring_edge [REF_DEPTH];
  int ring_writes;
  bit finished_valid [LANES];
  int finished_skew [LANES];
  bit lead_valid [LANES];
  int lead_index [LANES];
  longint lead_edge [LANES];
  int resolved_lane;

  // sampler view
  int stat_min [LANES];
  int stat_max [LANES];
  int stat_last [LANES];
  longint stat_samples [LANES];
  longint stat_overflow [LANES];
  int stat_out_of_span [LANES];
  int stat_base [LANES];
  bit stat_base_valid [LANES];
  int stat_interval_min [LANES];
  int stat_interval_max [LANES];
  int stat_interval_count [LANES];
  longint stat_interval_number [LANES];
  bit stat_alarm [LANES];
  longint stat_hist [LANES][128];
  logic [63:0] stat_drift [DRIFT_DEPTH];
  int drift_pointer;
  int drift_wraps;
  longint stat_run_cycles;

  // Revision B of the overflow rule also counts a sample outside the
  // histogram in bin 0 or bin 127 (+revision=b)
  bit edge_bins;

  function automatic void empty_slots();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      finished_valid[lane] = 0;
      lead_valid[lane] = 0;
    end
  endfunction

  function automatic void empty_ring();
    /*verilator unroll_disable*/
    for (int entry = 0; entry < REF_DEPTH; entry++) begin
      ring_valid[entry] = 0;
    end
    ring_writes = 0;
  endfunction

  function automatic void reset_interval(int lane);
    stat_interval_min[lane] = 32767;
    stat_interval_max[lane] = -32768;
    stat_interval_count[lane] = 0;
  endfunction

  function automatic void clear_statistics();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      stat_min[lane] = 32767;
      stat_max[lane] = -32768;
      stat_last[lane] = 0;
      stat_samples[lane] = 0;
      stat_overflow[lane] = 0;
      stat_out_of_span[lane] = 0;
      stat_base[lane] = 0;
      stat_base_valid[lane] = 0;
      stat_interval_number[lane] = 0;
      stat_alarm[lane] = 0;
      replay_bip3[lane] = 0;
      replay_bip7[lane] = 0;
      replay_markers[lane] = 0;
      replay_losses[lane] = 0;
      reset_interval(lane);
      /*verilator unroll_disable*/
      for (int bin = 0; bin < 128; bin++) begin
        stat_hist[lane][bin] = 0;
      end
    end
    replay_bad[0] = 0;
    replay_bad[1] = 0;
    stat_run_cycles = 0;
  endfunction

  function automatic logic [LANES-1:0] duplicate_condition();
    logic [LANES-1:0] shared;
    shared = '0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      /*verilator unroll_disable*/
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && replay_state[lane] == LOCKED && replay_state[other] == LOCKED && replay_pcs[lane] == replay_pcs[other]) begin
          shared[lane] = 1;
        end
      end
    end
    return shared;
  endfunction


  function automatic void replay_reset();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      replay_state[lane] = UNLOCKED;
      replay_pcs[lane] = 0;
      stamp_locked[lane] = 0;
      stamp_pcs[lane] = 0;
      stamp_index[lane] = 0;
    end
    /*verilator unroll_disable*/
    for (int record = 0; record < DRIFT_DEPTH; record++) begin
      stat_drift[record] = '0;
    end
    clear_statistics();
    replay_duplicates = '0;
    reference_valid = 0;
    reference_lane = 0;
    reference_lost = 0;
    reference_from = 0;
    reference_now = -1;
    resolved_lane = -1;
    drift_pointer = 0;
    drift_wraps = 0;
    empty_ring();
    empty_slots();
  endfunction

  // the clear at its first edge, as the registers see it
  function automatic void replay_clear();
    clear_statistics();
    replay_duplicates = duplicate_condition();
    drift_pointer = 0;
    drift_wraps = 0;
  endfunction

  // the clear as the stamper sees it, ahead of the blocks taken at its first edge
  function automatic void stamper_clear();
    reference_valid = 0;
    reference_lost = 0;
    empty_ring();
    empty_slots();
  endfunction

  function automatic void replay_select(int port, int run, longint first_edge);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      if (stamp_locked[lane] && stamp_pcs[lane] == run_reference[run][port]) begin
        reference_valid = 1;
        reference_lane = lane;
        reference_from = first_edge;
        return;
      end
    end
  endfunction

  function automatic int saturate16(int value);
    return (value < 65535) ? value + 1 : value;
  endfunction

  // lock counters, lock state and duplicates at the capture edge
  function automatic void replay_lock(capture_t entry);
    int lane;
    byte prior;
    int previous_pcs;
    if (entry.lane >= 32) begin
      replay_bad[entry.lane - 32] = saturate16(replay_bad[entry.lane - 32]);
      return;
    end
    lane = entry.lane;
    prior = replay_state[lane];
    previous_pcs = replay_pcs[lane];
    replay_state[lane] = entry.state;
    replay_pcs[lane] = entry.pcs;
    if (entry.increments[0]) replay_bip3[lane] = saturate16(replay_bip3[lane]);
    if (entry.increments[1]) replay_bip7[lane] = saturate16(replay_bip7[lane]);
    if (entry.increments[2]) replay_markers[lane] = saturate16(replay_markers[lane]);
    if (entry.increments[3]) replay_losses[lane] = saturate16(replay_losses[lane]);
    if (prior != entry.state || previous_pcs != entry.pcs) begin
      replay_duplicates = replay_duplicates | duplicate_condition();
    end
  endfunction

  // One block in the stamper, which handles it when its skew reaches the
  // slot, three edges after its capture and after that edge's visit.
  // Blocks taken before the clear's first edge belong to the old run.
  function automatic void replay_stamp(int port, capture_t entry, bit lost, bit in_run, bit counted);
    int lane;
    int position;
    int next;
    int spacing;
    spacing = spacing_register[port];
    lane = entry.lane;

    // the reference
    if (reference_valid && lane == reference_lane) begin
      if (entry.state != LOCKED) begin
        reference_lost = 1;
        reference_valid = 0;
        empty_ring();
        empty_slots();
        return;
      end
      if (entry.clock_edge < reference_from) begin
        return;
      end
      reference_now = entry.index;
      position = entry.index % REF_DEPTH;
      ring_valid[position] = 1;
      ring_index[position] = entry.index;
      ring_edge[position] = entry.clock_edge;
      if (ring_writes < REF_DEPTH) begin
        ring_writes++;
      end
      if (in_run) begin
        finished_valid[lane] = 1;
        finished_skew[lane] = 0;
      end
      return;
    end

    // loss of lock empties the lane's slot
    if (lost) begin
      finished_valid[lane] = 0;
      lead_valid[lane] = 0;
      return;
    end
    if (!in_run || !reference_valid || entry.state != LOCKED || entry.clock_edge < reference_from) begin
      return;
    end

    // a held leading block, also one resolved by this edge's visit, keeps the slot
    if (lead_valid[lane] || lane == resolved_lane) begin
      return;
    end
    position = entry.index % REF_DEPTH;
    if (ring_valid[position] && ring_index[position] == entry.index) begin
      finished_valid[lane] = 1;
      finished_skew[lane] = skew16(entry.clock_edge - ring_edge[position]);
      return;
    end
    // a reference block of the same edge counts as the next one
    next = (reference_now >= 0) ? reference_now : (stamp_index[reference_lane] + 1) % spacing;
    if (modulo(entry.index - next, spacing) < spacing / 2) begin
      lead_valid[lane] = 1;
      lead_index[lane] = entry.index;
      lead_edge[lane] = entry.clock_edge;
      finished_valid[lane] = 0;
    end else if (ring_writes >= REF_DEPTH && counted) begin
      stat_out_of_span[lane] = saturate16(stat_out_of_span[lane]);
    end
  endfunction

  // Intervals begun after the first, counted in visits: visit k x INTERVAL
  // begins interval k
  function automatic longint ticks_at(int run, int port, longint clock_edge);
    longint limit;
    longint first;
    limit = (clock_edge < run_last[run]) ? clock_edge : run_last[run];
    first = run_clear[run] + 257;
    if (limit < first) begin
      return 0;
    end
    return (limit - first) / run_interval[run][port];
  endfunction

  function automatic void replay_sample(int port, int lane, int skew, int run);
    int difference;
    int bin;
    if (stat_samples[lane] < 64'hffff_ffff) stat_samples[lane]++;
    if (skew < stat_min[lane]) stat_min[lane] = skew;
    if (skew > stat_max[lane]) stat_max[lane] = skew;
    stat_last[lane] = skew;
    stat_interval_count[lane] = saturate16(stat_interval_count[lane]);
    if (skew < stat_interval_min[lane]) stat_interval_min[lane] = skew;
    if (skew > stat_interval_max[lane]) stat_interval_max[lane] = skew;
    if (skew < run_alarm_low[run][port] || skew > run_alarm_high[run][port]) begin
      stat_alarm[lane] = 1;
    end
    if (!stat_base_valid[lane]) begin
      stat_base[lane] = skew;
      stat_base_valid[lane] = 1;
    end
    difference = skew - stat_base[lane];
    bin = 64 + (difference >>> run_shift[run][port]);
    if (bin >= 0 && bin <= 127) begin
      if (stat_hist[lane][bin] < 64'hffff_ffff) stat_hist[lane][bin]++;
    end else begin
      if (stat_overflow[lane] < 64'hffff_ffff) stat_overflow[lane]++;
      if (edge_bins) begin
        bin = (bin < 0) ? 0 : 127;
        if (stat_hist[lane][bin] < 64'hffff_ffff) stat_hist[lane][bin]++;
      end
    end
  endfunction


  function automatic void replay_visit(int port, int run, longint clock_edge, bit newest_valid, int newest_index, longint newest_edge);
    int lane;
    longint ticks;
    logic [63:0] record;
    int count;
    int position;
    int skew;
    int next;
    int spacing;
    bit found;
    bit entry_valid;
    int entry_index;
    longint entry_edge;
    spacing = spacing_register[port];
    lane = modulo(clock_edge - (run_clear[run] + 257), LANES);
    ticks = ticks_at(run, port, clock_edge);
    if (stat_run_cycles < 64'hffff_ffff) stat_run_cycles++;

    // close the interval
    if (ticks > stat_interval_number[lane]) begin
      count = stat_interval_count[lane];
      record[63:54] = 10'(stat_interval_number[lane] % 1024);
      record[53:49] = 5'(lane);
      record[48:39] = 10'((count > 1023) ? 1023 : count);
      record[38:26] = (count > 0) ? 13'(saturate13(stat_interval_min[lane])) : 13'd0;
      record[25:13] = (count > 0) ? 13'(saturate13(stat_interval_max[lane])) : 13'd0;
      record[12:0] = 13'(saturate13(stat_last[lane]));
      stat_drift[drift_pointer] = record;
      drift_pointer++;
      if (drift_pointer == DRIFT_DEPTH) begin
        drift_pointer = 0;
        drift_wraps++;
      end
      stat_interval_number[lane] = ticks;
      reset_interval(lane);
    end

    // Sample, the slots standing at the blocks taken at T-4 or earlier. The
    // ring already holds the reference's block taken at T-3.
    found = 0;
    if (lead_valid[lane] && reference_valid) begin
      position = lead_index[lane] % REF_DEPTH;
      next = (stamp_index[reference_lane] + 1) % spacing;
      if (newest_valid) begin
        next = (newest_index + 1) % spacing;
      end
      entry_valid = ring_valid[position];
      entry_index = ring_index[position];
      entry_edge = ring_edge[position];
      if (newest_valid && newest_index % REF_DEPTH == position) begin
        entry_valid = 1;
        entry_index = newest_index;
        entry_edge = newest_edge;
      end
      if (entry_valid && entry_index == lead_index[lane]) begin
        skew = skew16(lead_edge[lane] - entry_edge);
        found = 1;
        lead_valid[lane] = 0;
        resolved_lane = lane;
      end else if (modulo(lead_index[lane] - next, spacing) >= spacing / 2) begin
        stat_out_of_span[lane] = saturate16(stat_out_of_span[lane]);
        lead_valid[lane] = 0;
        resolved_lane = lane;
      end
    end else if (finished_valid[lane]) begin
      skew = finished_skew[lane];
      found = 1;
      finished_valid[lane] = 0;
    end
    if (found) begin
      replay_sample(port, lane, skew, run);
    end
  endfunction

  function automatic logic [63:0] model_word(int port, int word, longint clock_edge, int run);
    logic [31:0] value;
    logic [31:0] mask;
    int lane;
    int item;
    bit running;
    bit clearing;
    value = 0;
    mask = '1;
    running = run >= 0 && clock_edge >= run_clear[run] + 256 && clock_edge <= run_last[run];
    clearing = run >= 0 && clock_edge >= run_clear[run] && clock_edge < run_clear[run] + 256;
    if (word < 'h400) begin
      case (word)
        W_PORT_STATUS: begin
          value = {23'd0, reference_valid ? 5'(reference_lane) : 5'd0, reference_lost, reference_valid, clearing, running};
          if (run >= 0 && clock_edge > run_last[run]) begin
            mask = ~32'h1f4;
          end else if (!reference_valid) begin
            mask = ~32'h1f0;
          end
        end
        W_LOCKED: begin
          /*verilator unroll_disable*/
          for (lane = 0; lane < LANES; lane++) begin
            value[lane] = replay_state[lane] == LOCKED;
          end
        end
        W_DUPLICATES: value = 32'(replay_duplicates);
        W_ALARMS: begin
          /*verilator unroll_disable*/
          for (lane = 0; lane < LANES; lane++) begin
            value[lane] = stat_alarm[lane];
          end
        end
        W_BAD_TAGS: value = {replay_bad[1][15:0], replay_bad[0][15:0]};
        W_DRIFT_POINTER: value = {drift_wraps[15:0], 7'd0, drift_pointer[8:0]};
        W_RUN_CYCLES: value = stat_run_cycles[31:0];
        default: value = (run >= 0) ? ticks_at(run, port, clock_edge) : 0;
      endcase
    end else if (word < 'h1000) begin
      lane = (word - 'h400) / 16;
      case ((word - 'h400) % 16)
        L_STATUS: begin
          value = {15'd0, stat_base_valid[lane], 3'd0, 5'(replay_pcs[lane]), 6'd0, replay_state[lane] == TENTATIVE, replay_state[lane] == LOCKED};
          if (replay_state[lane] != LOCKED) begin
            mask = ~32'h1f00;
          end
        end
        L_BIP3: value = replay_bip3[lane];
        L_BIP7: value = replay_bip7[lane];
        L_MARKERS: value = replay_markers[lane];
        L_LOSSES: value = replay_losses[lane];
        L_RUN_MIN: value = stat_min[lane];
        L_RUN_MAX: value = stat_max[lane];
        L_LAST: value = stat_last[lane];
        L_SAMPLES: value = stat_samples[lane][31:0];
        L_OVERFLOW: value = stat_overflow[lane][31:0];
        L_OUT_OF_SPAN: value = stat_out_of_span[lane];
        L_BASE: value = stat_base[lane];
        L_INT_MIN: value = stat_interval_min[lane];
        L_INT_MAX: value = stat_interval_max[lane];
        default: value = stat_interval_count[lane];
      endcase
    end else if (word < 'h2000) begin
      item = word - 'h1000;
      value = stat_hist[item / 128][item % 128][31:0];
    end else begin
      item = word - 'h2000;
      value = (item % 2 == 0) ? stat_drift[item / 2][31:0] : stat_drift[item / 2][63:32];
    end
    return {mask, value};
  endfunction

  function automatic void apply_write(record_t entry);
    int item;
    if (entry.word >= 'h1000) begin
      item = entry.word - 'h1000;
      stat_hist[item / 128][item % 128] = entry.value;
    end else begin
      stat_overflow[(entry.word - 'h400) / 16] = entry.value;
    end
  endfunction

  function automatic string word_name(int word);
    if (word < 'h400) begin
      return $sformatf("register %h", 4 * word);
    end
    if (word < 'h1000) begin
      return $sformatf("lane %0d word %h", (word - 'h400) / 16, 4 * ((word - 'h400) % 16));
    end
    if (word < 'h2000) begin
      return $sformatf("HIST[%0d][%0d]", (word - 'h1000) / 128, (word - 'h1000) % 128);
    end
    return $sformatf("DRIFT[%0d] +%0d", (word - 'h2000) / 2, 4 * (word % 2));
  endfunction

  function automatic int replay_port(int port, bit verbose);
    int mismatches;
    int next_capture;
    int next_stamp;
    int next_write;
    int next_run;
    int next_stamp_run;
    int run;
    int stamp_run;
    int first_read;
    int reference_entry;
    longint end_edge;
    longint stamp_edge;
    bit settled [];
    bit in_run;
    bit counted;
    bit newest_valid;
    int newest_index;
    longint newest_edge;
    capture_t pending [$];
    bit pending_lost [$];
    logic [63:0] expected;
    record_t entry;
    mismatches = 0;
    next_capture = 0;
    next_stamp = 0;
    next_write = 0;
    next_run = 0;
    next_stamp_run = 0;
    run = -1;
    stamp_run = -1;
    first_read = 0;
    replay_reset();
    if (read_log[port].size() == 0) begin
      return 0;
    end
    settled = new [read_log[port].size()];
    end_edge = read_log[port][read_log[port].size() - 1].high;
    /*verilator unroll_disable*/
    for (longint clock_edge = log_origin; clock_edge <= end_edge; clock_edge++) begin
      if (next_run < run_count && run_clear[next_run] == clock_edge) begin
        replay_clear();
        run = next_run;
        next_run++;
      end

      // lock stage
      while (next_capture < capture_log[port].size() && capture_log[port][next_capture].clock_edge <= clock_edge) begin
        replay_lock(capture_log[port][next_capture]);
        next_capture++;
      end

      // host writes of bins and overflow counters
      while (next_write < write_log[port].size() && write_log[port][next_write].high <= clock_edge) begin
        apply_write(write_log[port][next_write]);
        next_write++;
      end

      // sampler
      resolved_lane = -1;
      if (run >= 0 && clock_edge >= run_clear[run] + 257 && clock_edge <= run_last[run]) begin
        newest_valid = 0;
        /*verilator unroll_disable*/
        for (int item = next_stamp; item < capture_log[port].size() && capture_log[port][item].clock_edge <= clock_edge - 3; item++) begin
          if (reference_valid && capture_log[port][item].lane == reference_lane && capture_log[port][item].state == LOCKED
              && capture_log[port][item].clock_edge >= reference_from) begin
            newest_valid = 1;
            newest_index = capture_log[port][item].index;
            newest_edge = capture_log[port][item].clock_edge;
          end
        end
        replay_visit(port, run, clock_edge, newest_valid, newest_index, newest_edge);
      end

      // stamper, on the blocks taken three edges earlier
      stamp_edge = clock_edge - 3;
      if (next_stamp_run < run_count && run_clear[next_stamp_run] == stamp_edge) begin
        stamper_clear();
        stamp_run = next_stamp_run;
        next_stamp_run++;
        // the clear's first edge closes the old run, so the first selection
        // takes the lock state before its blocks and acts from the next edge
        replay_select(port, stamp_run, stamp_edge + 1);
      end
      in_run = stamp_run >= 0 && stamp_edge <= run_last[stamp_run];
      // OUT_OF_SPAN counts the lookups up to the run's last visit, which
      // are those of blocks taken three edges before it or earlier
      counted = in_run && stamp_run == run && stamp_edge + 3 <= run_last[stamp_run];
      pending.delete();
      pending_lost.delete();
      while (next_stamp < capture_log[port].size() && capture_log[port][next_stamp].clock_edge <= stamp_edge) begin
        pending.push_back(capture_log[port][next_stamp]);
        if (capture_log[port][next_stamp].lane < 32) begin
          pending_lost.push_back(stamp_locked[capture_log[port][next_stamp].lane] && capture_log[port][next_stamp].state != LOCKED);
          stamp_locked[capture_log[port][next_stamp].lane] = capture_log[port][next_stamp].state == LOCKED;
          stamp_pcs[capture_log[port][next_stamp].lane] = capture_log[port][next_stamp].pcs;
          stamp_index[capture_log[port][next_stamp].lane] = capture_log[port][next_stamp].index;
        end else begin
          pending_lost.push_back(0);
        end
        next_stamp++;
      end
      if (in_run && !reference_valid) begin
        replay_select(port, stamp_run, stamp_edge + 2);
      end
      reference_now = -1;
      reference_entry = -1;
      /*verilator unroll_disable*/
      for (int item = 0; item < pending.size(); item++) begin
        if (reference_valid && pending[item].lane == reference_lane) begin
          reference_entry = item;
        end
      end
      if (reference_entry >= 0) begin
        replay_stamp(port, pending[reference_entry], pending_lost[reference_entry], in_run, counted);
      end
      /*verilator unroll_disable*/
      for (int item = 0; item < pending.size(); item++) begin
        if (item != reference_entry && pending[item].lane < 32) begin
          replay_stamp(port, pending[item], pending_lost[item], in_run, counted);
        end
      end

      // reads whose window covers this edge
      /*verilator unroll_disable*/
      for (int item = first_read; item < read_log[port].size() && read_log[port][item].low - 4 <= clock_edge; item++) begin
        entry = read_log[port][item];
        if (!settled[item] && clock_edge <= entry.high) begin
          expected = model_word(port, entry.word, clock_edge, run);
          if (((expected[31:0] ^ entry.value) & expected[63:32]) == 0) begin
            settled[item] = 1;
          end else if (clock_edge == entry.high) begin
            mismatches++;
            if (verbose && mismatches <= 400) begin
              $display("  port %0d %s read %h at edges %0d..%0d, model %h (mask %h)",
                       port, word_name(entry.word), entry.value, entry.low, entry.high, expected[31:0], expected[63:32]);
            end
          end
        end
      end
      while (first_read < read_log[port].size() && read_log[port][first_read].high <= clock_edge) begin
        first_read++;
      end
      if (mismatches > 50 && !verbose) begin
        return mismatches;
      end
    end
    return mismatches;
  endfunction

  // Every port must match the model exactly
  int judged_reads;
  logic [PORTS-1:0] model_port_alarm;

  function automatic void judge_port(int port);
    int mismatches;
    if (read_log[port].size() == 0) begin
      return;
    end
    mismatches = replay_port(port, 0);
    if (mismatches == 0) begin
      judged_reads += read_log[port].size();
      model_port_alarm[port] = 0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        model_port_alarm[port] = model_port_alarm[port] | stat_alarm[lane];
      end
      return;
    end
    $display("port %0d: %0d of %0d reads differ from the model:", port, mismatches, read_log[port].size());
    void'(replay_port(port, 1));
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  model port %0d lane %0d: skew %0d to %0d, %0d samples, %0d out of span",
               port, lane, stat_min[lane], stat_max[lane], stat_samples[lane], stat_out_of_span[lane]);
    end
    fail($sformatf("port %0d statistics differ from the model", port));
  endfunction

  function automatic void judge_all();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      judge_port(port);
    end
  endfunction

  // The replay runs in its own process, so the tests that ask for it
  // do not each carry a copy
  event judge_request;
  bit judge_busy;

  always @(judge_request) begin
    judge_all();
    judge_busy = 0;
  end

  task automatic judge_everything();
    judge_busy = 1;
    -> judge_request;
    while (judge_busy) begin
      @(tick_done);
    end
  endtask

  // ---------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------

  function automatic void reset_lock_model();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        lock_state[port][lane] = UNLOCKED;
        lock_pcs[port][lane] = 0;
        lock_count[port][lane] = 0;
        lock_invalid[port][lane] = 0;
        lock_parity[port][lane] = 0;
      end
      capture_log[port].delete();
      read_log[port].delete();
      write_log[port].delete();
    end
    run_count = 0;
    reset_registers();
  endfunction

  function automatic void clear_traffic();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      tx_mode[port] = IDLE_MODE;
      gen_spacing[port] = 256;
      suppress_until[port] = 0;
      bad_tag_percent[port] = 0;
      frame_reference[port] = -1;
      frame_jitter[port] = 0;
      frame_base[port] = 0;
      bad_tag_edge[port][0] = -1;
      bad_tag_edge[port][1] = -1;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = 0;
        tx_stop[port][lane] = NEVER;
        tx_pcs[port][lane] = lane;
        tx_sequence[port][lane] = 0;
        tx_first_marker[port][lane] = 3;
        tx_parity[port][lane] = 0;
        tx_due[port][lane] = 0;
        tx_period[port][lane] = 10;
        tx_priority[port][lane] = 0;
        stray_mask[port][lane] = 0;
        stray_other[port][lane] = 0;
        frame_lag[port][lane] = 0;
        /*verilator unroll_disable*/
        for (int marker = 0; marker < PLAN_LENGTH; marker++) begin
          plan_action[port][lane][marker] = GOOD;
          plan_lane[port][lane][marker] = 0;
        end
      end
    end
  endfunction

  function automatic void random_pcs(int port);
    int order [LANES];
    int pick;
    int keep;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    /*verilator unroll_disable*/
    for (int lane = LANES - 1; lane > 0; lane--) begin
      pick = $urandom_range(0, lane);
      keep = order[lane];
      order[lane] = order[pick];
      order[pick] = keep;
    end
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pcs[port][lane] = order[lane];
    end
  endfunction

  // Every lane a block every 10 cycles, the reference first in its frame.
  // The other lanes' lags in frames are spread evenly from 0 to max_lag.
  function automatic void frame_port(int port, int reference, int max_lag, longint base);
    int lags [LANES];
    int pick;
    int keep;
    random_pcs(port);
    /*verilator unroll_disable*/
    for (int item = 0; item < LANES - 1; item++) begin
      lags[item] = (item * max_lag + (LANES - 2) / 2) / (LANES - 2);
    end
    /*verilator unroll_disable*/
    for (int item = LANES - 2; item > 0; item--) begin
      pick = $urandom_range(0, item);
      keep = lags[item];
      lags[item] = lags[pick];
      lags[pick] = keep;
    end
    pick = 0;
    tx_mode[port] = FRAME_MODE;
    frame_reference[port] = reference;
    frame_jitter[port] = 1;
    frame_base[port] = base;
    frame_shuffled[port] = -1;
    gen_spacing[port] = 256;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      tx_active[port][lane] = 1;
      tx_sequence[port][lane] = 0;
      tx_first_marker[port][lane] = 3;
      if (lane == reference) begin
        frame_lag[port][lane] = 0;
      end else begin
        frame_lag[port][lane] = lags[pick];
        pick++;
      end
    end
  endfunction

  function automatic void due_lane(int port, int lane, int period, longint first_due);
    tx_mode[port] = DUE_MODE;
    tx_active[port][lane] = 1;
    tx_period[port][lane] = period;
    tx_due[port][lane] = first_due;
    tx_sequence[port][lane] = 0;
  endfunction

  // lanes set up around AXI writes start together, their phases kept
  function automatic void hold_lanes(int port);
    tx_mode[port] = IDLE_MODE;
  endfunction

  function automatic longint release_lanes(logic [PORTS-1:0] ports, longint planned_base);
    longint shift;
    shift = edge_now + 4 - planned_base;
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        tx_mode[port] = DUE_MODE;
        for (int lane = 0; lane < LANES; lane++) begin
          tx_due[port][lane] = tx_due[port][lane] + shift;
        end
      end
    end
    return planned_base + shift;
  endfunction

  function automatic bit all_locked(int port, logic [LANES-1:0] lanes);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && lock_state[port][lane] != LOCKED) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_locked(logic [PORTS-1:0] ports, logic [LANES-1:0] lanes, int limit);
    longint started;
    bit done;
    started = edge_now;
    done = 0;
    while (!done) begin
      done = 1;
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        if (ports[port] && !all_locked(port, lanes)) begin
          done = 0;
        end
      end
      if (edge_now > started + limit) begin
        for (int port = 0; port < PORTS; port++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (ports[port] && lanes[lane] && lock_state[port][lane] != LOCKED) begin
              $display("  port %0d lane %0d in lock state %0d", port, lane, lock_state[port][lane]);
            end
          end
        end
        fail("lanes did not lock in the model's time");
        finish_bench();
      end
      step(1);
    end
  endtask

  // random offset inside a cycle for an asynchronous pin
  function automatic real pin_offset();
    return half_period_ns * ($urandom_range(1, 9) / 10.0);
  endfunction

  // rst_n rises after edge rise_edge, so 280 cycles later falls between
  // edges rise_edge + 280 and + 281, and one axi_clk cycle is two edges
  function automatic void judge_first_access(longint rise_edge, longint accept_edge);
    if (accept_edge < rise_edge + 279 || accept_edge > rise_edge + 282) begin
      fail($sformatf("first transfer after the core reset taken %0d cycles after rst_n rose, want 280 within one axi_clk cycle",
                     accept_edge - rise_edge));
    end
  endfunction

  task automatic check_first_access(longint rise_edge, logic [19:0] address);
    logic [31:0] data;
    axi_read(address, data);
    judge_first_access(rise_edge, axi_result_raccept);
  endtask

  // Reset pins and the edges the status and AXI checks judge them by. A
  // core reset also restarts the lock model and the replay's logs.
  function automatic void drive_core_reset(bit asserted);
    rst_n = !asserted;
    core_low = asserted;
    if (asserted) begin
      core_fall_edge = edge_now;
      reset_lock_model();
      log_origin = edge_now + 1;
    end else begin
      core_rise_edge = edge_now;
    end
  endfunction

  function automatic void drive_axi_reset(bit asserted);
    axi_rst_n = !asserted;
    axi_low = asserted;
    if (asserted) begin
      axi_fall_edge = edge_now;
    end
  endfunction

  // both resets from time zero, then the first access
  task automatic begin_test();
    real offset;
    logic [31:0] status;
    drive_core_reset(1);
    drive_axi_reset(1);
    step(30);
    offset = pin_offset();
    #(offset);
    drive_core_reset(0);
    drive_axi_reset(0);
    step(1);

    // the reset tests judge this latency, the others only report it
    axi_read(port_address(8, TOP_STATUS), status);
    $display("first transfer taken %0d cycles after the resets rose", axi_result_raccept - core_rise_edge);
    if (axi_result_rdata != 32'h0000_00ff) begin
      fail($sformatf("TOP_STATUS after reset reads %h, want 000000ff", axi_result_rdata));
    end
  endtask

  task automatic write_all_ports(int offset, logic [31:0] data);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, offset), data);
    end
  endtask

  task automatic read_lane_words(int port, int lane, logic [15:0] words);
    /*verilator unroll_disable*/
    for (int word = 0; word < 16; word++) begin
      if (words[word]) begin
        read_port(port, 'h1000 + 'h40 * lane + 4 * word);
      end
    end
  endtask

  task automatic read_port_registers(int port);
    /*verilator unroll_disable*/
    for (int word = W_PORT_STATUS; word <= W_INTERVAL_NUMBER; word++) begin
      read_port(port, 4 * word);
    end
  endtask

  // Sweeps over every lane read all of ports 0 and 7, at both ends of the
  // chain, and every third lane of the ports between them, so that each
  // lane is still read in four ports.
  function automatic bit lane_sampled(int port, int lane);
    return port == 0 || port == PORTS - 1 || (lane + port) % 3 == 0;
  endfunction

  task automatic read_hist_range(int port, int lane, int low, int high);
    /*verilator unroll_disable*/
    for (int bin = low; bin <= high; bin++) begin
      if (bin >= 0 && bin < 128) begin
        read_port(port, 'h4000 + 4 * (128 * lane + bin));
      end
    end
  endtask

  task automatic read_drift_records(int port, int count);
    logic [31:0] pointer;
    int record;
    int filled;
    axi_read(port_address(port, 4 * W_DRIFT_POINTER), pointer);
    filled = (pointer[31:16] > 0) ? DRIFT_DEPTH : pointer[8:0];
    /*verilator unroll_disable*/
    for (int item = 0; item < count; item++) begin
      if (item == 0) begin
        record = pointer[8:0];
      end else if (item <= 2 && filled > item - 1) begin
        record = modulo(longint'(pointer[8:0]) - item, DRIFT_DEPTH);
      end else begin
        record = $urandom_range(0, (filled > 0) ? filled - 1 : 0);
      end
      read_port(port, 'h8000 + 8 * record);
      read_port(port, 'h8000 + 8 * record + 4);
    end
  endtask

  // the alarm flags of the last replay
  task automatic check_alarm_pin();
    logic [31:0] status;
    logic [7:0] port_alarms;
    judge_everything();
    port_alarms = model_port_alarm;
    step(40);
    if (alarm !== (|(port_alarms & register_alarm_mask[7:0]))) begin
      fail($sformatf("alarm is %0d with port alarms %h and mask %h", alarm, port_alarms, register_alarm_mask));
    end
    read_top(TOP_STATUS, status);
    if (status != {16'd0, port_alarms, 8'hff}) begin
      fail($sformatf("TOP_STATUS reads %h, want %h", status, {16'd0, port_alarms, 8'hff}));
    end
  endtask

  // core reset pin, driven at an offset after the falling clock edge
  task automatic core_reset_fall(real offset);
    #(offset);
    drive_core_reset(1);
  endtask

  task automatic core_reset_rise(real offset);
    #(offset);
    drive_core_reset(0);
  endtask

  // a core reset of the minimum length at a random point in a cycle
  task automatic core_reset(int low_cycles);
    real offset;
    judge_everything();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      suppress_until[port] = NEVER;
    end
    step(8);
    offset = pin_offset();
    core_reset_fall(offset);
    step(low_cycles);
    core_reset_rise(offset);
  endtask

  task automatic axi_reset(int low_cycles);
    real offset;
    offset = pin_offset();
    #(offset);
    drive_axi_reset(1);
    step(low_cycles);
    #(offset);
    drive_axi_reset(0);
  endtask

  // the next edge S with (S + 11 - phase) mod 10 equal to the wanted rest
  function automatic longint start_edge_for(longint earliest, longint phase, int rest);
    longint clock_edge;
    clock_edge = earliest;
    while (modulo(clock_edge + 11 - phase, 10) != rest) begin
      clock_edge++;
    end
    return clock_edge;
  endfunction

  task automatic start_at(longint start_edge, output longint taken);
    step_until(start_edge - 1);
    pin_start(taken);
    if (taken != start_edge) begin
      fail("run start missed its clock_edge");
    end
  endtask

  task automatic print_figures(int port);
    logic [31:0] cycles;
    logic [31:0] samples;
    logic [31:0] overflow;
    longint total;
    longint fewest;
    axi_read(port_address(port, 4 * W_RUN_CYCLES), cycles);
    total = 0;
    fewest = -1;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(lane_address(port, lane, L_SAMPLES), samples);
      axi_read(lane_address(port, lane, L_OVERFLOW), overflow);
      total = total + longint'(samples) - (edge_bins ? 0 : longint'(overflow));
      if (fewest < 0 || longint'(samples) < fewest) begin
        fewest = samples;
      end
    end
    if (cycles == 0) begin
      fail("no run cycles for the figures");
      cycles = 1;
    end
    $display("FIGURE sample_rate_pct %0d", (100 * total) / longint'(cycles));
    $display("FIGURE revisit_cycles %0d", (fewest > 0) ? longint'(cycles) / fewest : longint'(cycles));
    $display("FIGURE dropped_blocks %0d", dropped_blocks);
    $display("run cycles %0d, histogram updates %0d, fewest samples of one lane %0d", cycles, total, fewest);
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  // All ports at full rate with lags over the ring's span: 16 reference
  // blocks cover 150 cycles, and the lags run from 0 to 139
  task automatic test_workload();
    int reference [PORTS];
    longint base;
    longint start;
    longint stop;
    longint clear;
    int lanes [$];
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      reference[port] = $urandom_range(0, LANES - 1);
      frame_port(port, reference[port], 13, base);
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
      axi_write(port_address(port, 4 * W_BIN_SHIFT), (port == 0) ? 0 : $urandom_range(0, 2));
      axi_write(port_address(port, 4 * W_INTERVAL), 300);
      if (port % 3 == 2) begin
        axi_write(port_address(port, 4 * W_ALARM_HIGH), 150);
      end
    end
    wait_locked('1, '1, 4000);
    step(12);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port(port, 4 * W_LOCKED);
      read_port(port, 4 * W_PORT_STATUS);
    end

    // run
    start_at(start_edge_for(edge_now + 2, base, 5), start);
    clear = start + 11;
    step_until(clear + 257);
    $display("FIGURE full_rate_start_ns %0.3f", $realtime);
    step_until(clear + 257 + 200);
    read_port(0, 4 * W_PORT_STATUS);
    read_port(0, 4 * W_RUN_CYCLES);
    read_lane_words(0, 5, 16'h0180);
    read_hist_range(0, 5, 62, 66);
    step_until(clear + 257 + 1200);
    $display("FIGURE full_rate_end_ns %0.3f", $realtime);
    axi_run_command(2, stop);
    conclude_run(stop);

    // readback
    read_port_registers(0);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_words(0, lane, 16'h7fff);
    end
    read_hist_range(0, reference[0], 62, 66);
    /*verilator unroll_disable*/
    for (int pick = 0; pick < 2; pick++) begin
      read_hist_range(0, $urandom_range(0, LANES - 1), 44, 84);
    end
    read_port(0, 'h4000 + 4 * (128 * 3 + 127));
    read_drift_records(0, 16);
    /*verilator unroll_disable*/
    for (int port = 1; port < PORTS; port++) begin
      read_port_registers(port);
      /*verilator unroll_disable*/
      for (int pick = 0; pick < 2; pick++) begin
        read_lane_words(port, $urandom_range(0, LANES - 1), 16'h4fe1);
      end
      read_hist_range(port, $urandom_range(0, LANES - 1), 56, 72);
      read_drift_records(port, 3);
    end
    check_alarm_pin();
    judge_everything();
    print_figures(0);
  endtask

  task automatic test_register_rules();
    logic [31:0] data;
    logic [31:0] spacing_values [14];
    logic [31:0] interval_values [8];
    int port;
    spacing_values = '{0, 100, 255, 256, 300, 1000, 16320, 16383, 16384, 16385, 20000, 65792, 32'h8000_0100, 32'hffff_ffff};
    interval_values = '{0, 1, 31, 32, 33, 1000, 32'h00ff_ffff, 32'h0100_0005};

    // reset values
    /*verilator unroll_disable*/
    for (port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word <= W_INTERVAL; word++) begin
        read_port(port, 4 * word);
      end
      read_port_registers(port);
      read_lane_words(port, $urandom_range(0, LANES - 1), 16'hffff);
      read_port(port, 'h4000 + 4 * $urandom_range(0, 128 * LANES - 1));
      read_port(port, 'h8000 + 4 * $urandom_range(0, 2 * DRIFT_DEPTH - 1));
    end
    read_top(RUN_CONTROL, data);
    if (data != 0) fail($sformatf("RUN_CONTROL after reset reads %h", data));
    read_top(TOP_STATUS, data);
    if (data != 32'hff) fail($sformatf("TOP_STATUS reads %h", data));
    read_top(ALARM_MASK, data);
    read_top('hc, data);
    read_top('hfffc, data);

    // write rules
    /*verilator unroll_disable*/
    for (int item = 0; item < 14; item++) begin
      port = 1 + item % 6;
      axi_write(port_address(port, 4 * W_SPACING), spacing_values[item]);
      read_port(port, 4 * W_SPACING);
    end
    /*verilator unroll_disable*/
    for (int item = 0; item < 8; item++) begin
      port = 1 + item % 6;
      axi_write(port_address(port, 4 * W_INTERVAL), interval_values[item]);
      read_port(port, 4 * W_INTERVAL);
    end
    /*verilator unroll_disable*/
    for (port = 1; port < 7; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), $urandom);
      axi_write(port_address(port, 4 * W_BIN_SHIFT), $urandom);
      axi_write(port_address(port, 4 * W_ALARM_LOW), $urandom);
      axi_write(port_address(port, 4 * W_ALARM_HIGH), $urandom);
      /*verilator unroll_disable*/
      for (int word = 0; word <= W_INTERVAL; word++) begin
        read_port(port, 4 * word);
      end
    end

    // low address bits ignored
    axi_write(port_address(3, 4 * W_REF_LANE + 3), 7);
    read_port(3, 4 * W_REF_LANE + 1);

    // partial strobes
    axi_write(port_address(4, 4 * W_REF_LANE), 9, 4'b0111);
    axi_write(port_address(4, 4 * W_ALARM_HIGH), 32'h1234, 4'b0001);
    axi_write(port_address(4, 4 * W_INTERVAL), 32'h5555, 4'b0000);
    axi_write(port_address(8, ALARM_MASK), 0, 4'b1110);
    /*verilator unroll_disable*/
    for (int word = 0; word <= W_INTERVAL; word++) begin
      read_port(4, 4 * word);
    end
    read_top(ALARM_MASK, data);

    // regions without a target
    /*verilator unroll_disable*/
    for (int region = 9; region < 16; region++) begin
      axi_read({region[3:0], 16'($urandom)}, data);
      axi_write({region[3:0], 16'($urandom)}, $urandom);
    end

    // unlisted and read-only words
    /*verilator unroll_disable*/
    for (int item = 0; item < 8; item++) begin
      int offsets [8];
      offsets = '{'h38, 'hffc, 'h103c, 'h1500, 'h6800, 'h9000, 'hf000, 'h3ffc};
      axi_write(port_address(2, offsets[item]), 32'hdead_beef);
      read_port(2, offsets[item]);
    end
    axi_write(port_address(5, 4 * W_LOCKED), '1);
    axi_write(port_address(5, 4 * W_RUN_CYCLES), '1);
    axi_write(port_address(5, 4 * W_PORT_STATUS), '1);
    axi_write(lane_address(5, 3, L_STATUS), '1);
    axi_write(lane_address(5, 3, L_SAMPLES), '1);
    axi_write(lane_address(5, 3, L_RUN_MIN), '1);
    axi_write(drift_address(5, 3, 0), '1);
    axi_write(port_address(8, TOP_STATUS), 0);
    axi_write(port_address(8, 'h40), 5);
    read_port_registers(5);
    read_lane_words(5, 3, 16'h01e1);
    read_port(5, 'h8000 + 24);
    read_top(TOP_STATUS, data);
    if (data != 32'hff) fail($sformatf("TOP_STATUS reads %h after a write", data));

    // memories and the writable counter
    axi_write(hist_address(2, 7, 33), 32'h1234_5678);
    axi_write(hist_address(6, 19, 127), 32'hffff_fffe);
    axi_write(lane_address(2, 5, L_OVERFLOW), 32'habcd_ef01);
    read_port(2, 'h4000 + 4 * (128 * 7 + 33));
    read_port(6, 'h4000 + 4 * (128 * 19 + 127));
    read_port(2, 'h4000 + 4 * (128 * 7 + 34));
    read_lane_words(2, 5, 16'h0200);

    // a read and a write in one cycle: the write goes first
    axi_transfer(2, port_address(6, 4 * W_REF_LANE), 32'h0000_000b, 4'hf, port_address(6, 4 * W_REF_LANE), 2);
    if (axi_result_bresp != OKAY || axi_result_rresp != OKAY) begin
      fail("read and write in one cycle not answered OKAY");
    end
    model_write(port_address(6, 4 * W_REF_LANE), 32'h0000_000b, axi_result_bedge);
    if (axi_result_rdata != 32'h0000_000b) begin
      fail($sformatf("read beside a write returned %h, want the written 0000000b", axi_result_rdata));
    end
    if (axi_result_raccept < axi_result_bedge) begin
      fail("read taken prior the write beside it was answered");
    end
    axi_transfer(2, port_address(8, ALARM_MASK), 32'h0000_005a, 4'hf, port_address(8, ALARM_MASK), 0);
    model_write(port_address(8, ALARM_MASK), 32'h5a, axi_result_bedge);
    if (axi_result_rdata != 32'h5a || axi_result_bresp != OKAY) begin
      fail($sformatf("top read beside a write returned %h", axi_result_rdata));
    end

    // mask and run control
    axi_write(port_address(8, ALARM_MASK), 32'hffff_ff00);
    read_top(ALARM_MASK, data);
    axi_write(port_address(8, ALARM_MASK), 32'hff);
    axi_write(port_address(8, RUN_CONTROL), 0);
    read_top(RUN_CONTROL, data);
    if (data != 0) fail($sformatf("RUN_CONTROL reads %h after a write of 0", data));
    /*verilator unroll_disable*/
    for (int item = 0; item < 6; item++) begin
      axi_read(port_address($urandom_range(0, 7), 4 * $urandom_range(0, W_INTERVAL)), data, $urandom_range(1, 4));
      axi_write(port_address(1 + item, 4 * W_ALARM_LOW), $urandom, 4'hf, $urandom_range(1, 4));
    end
  endtask

  // one lane locks at the standard spacing, blocks back to back
  task automatic test_lock_standard();
    logic [31:0] data;
    begin_test();
    due_lane(0, 0, 1, edge_now + 4);
    due_lane(7, 19, 1, edge_now + 6);
    random_pcs(0);
    random_pcs(7);
    gen_spacing[0] = 16384;
    gen_spacing[7] = 16384;
    tx_first_marker[0][0] = 5;
    tx_first_marker[7][19] = 9;
    test_register_rules();
    read_lane_words(0, 0, 16'h0001);
    read_lane_words(7, 19, 16'h0001);
    step_until(9000);
    read_lane_words(0, 0, 16'h0001);
    read_lane_words(7, 19, 16'h0001);
    read_port(0, 4 * W_LOCKED);
    wait_locked(8'h01, 20'h00001, 20000);
    wait_locked(8'h80, 20'h80000, 200);
    step(12);
    read_port(0, 4 * W_LOCKED);
    read_port(7, 4 * W_LOCKED);
    read_lane_words(0, 0, 16'h001f);
    read_lane_words(7, 19, 16'h001f);
    if (alarm !== 0) begin
      fail("alarm set without a run");
    end
    judge_everything();
  endtask

  function automatic void set_plan(int port, int lane, int marker, byte action, int lane_number);
    plan_action[port][lane][marker] = action;
    plan_lane[port][lane][marker] = lane_number;
  endfunction

  function automatic int unused_pcs(int port, int skip = -1);
    bit used [LANES];
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      used[lane] = 0;
    end
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      if (tx_active[port][lane]) begin
        used[tx_pcs[port][lane]] = 1;
      end
    end
    /*verilator unroll_disable*/
    for (int pcs = LANES - 1; pcs >= 0; pcs--) begin
      if (!used[pcs] && pcs != skip) begin
        return pcs;
      end
    end
    return 0;
  endfunction

  // lock loss and relock, wrong markers, parity errors, bad tags
  task automatic test_lock_errors();
    int scenario [4];
    int lane;
    int keep;
    int pick;
    longint base;
    longint start;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      random_pcs(port);
      /*verilator unroll_disable*/
      for (int item = 0; item < 4; item++) begin
        due_lane(port, item, 4, base + item);
        due_lane(port, 10 + item, 5, base + item);
        tx_first_marker[port][item] = 2 + item;
        tx_first_marker[port][10 + item] = 2 + item;
        scenario[item] = item;
      end
      tx_pcs[port][12] = tx_pcs[port][11];
      /*verilator unroll_disable*/
      for (int item = 3; item > 0; item--) begin
        pick = $urandom_range(0, item);
        keep = scenario[item];
        scenario[item] = scenario[pick];
        scenario[pick] = keep;
      end
      /*verilator unroll_disable*/
      for (int item = 0; item < 4; item++) begin
        lane = scenario[item];
        case (item)
          0: begin
            /*verilator unroll_disable*/
            for (int marker = 2; marker <= 5; marker++) begin
              set_plan(port, lane, marker, NO_MARKER, 0);
            end
          end
          1: begin
            set_plan(port, lane, 2, WRONG_LANE, unused_pcs(port));
            /*verilator unroll_disable*/
            for (int marker = 4; marker <= 6; marker++) begin
              set_plan(port, lane, marker, NO_MARKER, 0);
            end
            stray_mask[port][lane] = 32'h8;
          end
          2: begin
            set_plan(port, lane, 3, BIP3_BAD, 0);
            set_plan(port, lane, 4, BIP7_BAD, 0);
            set_plan(port, lane, 5, BOTH_BAD, 0);
            set_plan(port, lane, 6, FALSE_MARKER, 0);
            set_plan(port, lane, 7, BIP3_BAD, 0);
          end
          default: begin
            // tentative, the next marker is of another lane
            set_plan(port, lane, 1, NEW_LANE, unused_pcs(port, unused_pcs(port)));
            set_plan(port, lane, 3, NEW_LANE, unused_pcs(port));
            /*verilator unroll_disable*/
            for (int marker = 4; marker <= 6; marker++) begin
              set_plan(port, lane, marker, WRONG_LANE, plan_lane[port][lane][3]);
            end
          end
        endcase
      end
      set_plan(port, 10, 1, NO_MARKER, 0);
      set_plan(port, 11, 5, FALSE_MARKER, 0);
      set_plan(port, 13, 1, NEW_LANE, unused_pcs(port));
      stray_mask[port][13] = 32'h8;
      bad_tag_percent[port] = 40;

      // stray markers, the lane's own while tentative and another lane's after
      /*verilator unroll_disable*/
      for (int item = 0; item < LANES; item++) begin
        stray_mask[port][item] = stray_mask[port][item] | 32'h3;
        stray_other[port][item] = 32'h2;
      end
    end

    // lock states as the scenarios pass
    /*verilator unroll_disable*/
    for (int checkpoint = 1; checkpoint <= 7; checkpoint++) begin
      step_until(base + 1024 * checkpoint + 700);
      read_port(0, 4 * W_LOCKED);
      /*verilator unroll_disable*/
      for (int item = 0; item < LANES; item++) begin
        if (tx_active[0][item]) begin
          read_lane_words(0, item, 16'h0001);
        end
      end
    end
    step_until(base + 1024 * 8 + 400);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port(port, 4 * W_LOCKED);
      read_port(port, 4 * W_DUPLICATES);
      read_port(port, 4 * W_BAD_TAGS);
      /*verilator unroll_disable*/
      for (int item = 0; item < LANES; item++) begin
        if (tx_active[port][item]) begin
          read_lane_words(port, item, 16'h001f);
        end
      end
    end

    // a run start clears the counters and keeps the lock
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      bad_tag_percent[port] = 0;
    end
    step(20);
    pin_start(start);
    step_until(start + 300);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port(port, 4 * W_LOCKED);
      read_port(port, 4 * W_DUPLICATES);
      read_port(port, 4 * W_BAD_TAGS);
      read_lane_words(port, scenario[0], 16'h001e);
      read_lane_words(port, scenario[2], 16'h001e);
    end
    judge_everything();
  endtask

  // Leading lanes, a lane beyond the ring, and the reference's loss.
  // Ports 0 to 3 run every lane at 10 cycles with fixed phases, and one
  // leading lane in each takes its blocks three edges ahead of its visits.
  task automatic test_skew_lead();
    int residue [LANES];
    int lag [PORTS][LANES];
    int reference [PORTS];
    int far_lane [PORTS];
    int lanes [10];
    int leading;
    int keep;
    int pick;
    int marker_first;
    int lane_a;
    int lane_b;
    int lane_c;
    int lane_d;
    longint base;
    longint fast_base;
    longint start;
    longint clear;
    longint stop;
    longint loss_edge;
    logic [31:0] span_at_stop [PORTS][LANES];
    logic [31:0] data;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    fast_base = edge_now + 5;
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++) begin
      random_pcs(port);
      /*verilator unroll_disable*/
      for (int bus = 0; bus < 2; bus++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 10; slot++) begin
          lanes[slot] = slot;
        end
        /*verilator unroll_disable*/
        for (int slot = 9; slot > 0; slot--) begin
          pick = $urandom_range(0, slot);
          keep = lanes[slot];
          lanes[slot] = lanes[pick];
          lanes[pick] = keep;
        end
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 10; slot++) begin
          residue[10 * bus + slot] = lanes[slot];
        end
      end
      reference[port] = $urandom_range(0, LANES - 1);
      /*verilator unroll_disable*/
      for (int lane = 10 * (reference[port] / 10); lane < 10 * (reference[port] / 10) + 10; lane++) begin
        if (residue[lane] == 0) begin
          residue[lane] = residue[reference[port]];
        end
      end
      residue[reference[port]] = 0;
      far_lane[port] = -1;
      leading = 0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        lag[port][lane] = 9 + $urandom_range(0, 6);
      end
      lag[port][reference[port]] = 8;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (leading == 0 && lane != reference[port] && lane % 10 <= 4 && modulo(residue[reference[port]] + 5 + lane - residue[lane], 10) == 3) begin
          lag[port][lane] = $urandom_range(1, 7);
          leading++;
        end
      end
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == reference[port] || lag[port][lane] < 8) begin
          continue;
        end
        if (leading < 4 && lane % 10 <= 4) begin
          lag[port][lane] = $urandom_range(1, 7);
          leading++;
        end else if (far_lane[port] < 0 && modulo(residue[lane] - residue[reference[port]], 10) inside {3, 4, 5, 6, 7}) begin
          lag[port][lane] = 48;
          far_lane[port] = lane;
        end
      end
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        due_lane(port, lane, 10, base + 10 * lag[port][lane] + residue[lane]);
      end
      tx_priority[port][reference[port]] = 1;
      hold_lanes(port);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
      axi_write(port_address(port, 4 * W_INTERVAL), 400);
    end
    axi_write(port_address(1, 4 * W_ALARM_LOW), 16'hffe2);

    // ports 4 to 7: four fast lanes; a and b share the PCS lane in ports 4 and 5
    /*verilator unroll_disable*/
    lane_a = $urandom_range(0, 4);
    for (int port = 4; port < 8; port++) begin
      random_pcs(port);
      lane_c = $urandom_range(5, 9);
      lane_b = $urandom_range(10, 14);
      lane_d = $urandom_range(15, 19);
      reference[port] = lane_a;
      far_lane[port] = lane_b;
      due_lane(port, lane_a, 2, fast_base);
      due_lane(port, lane_c, 2, fast_base + 21);
      due_lane(port, lane_b, 2, fast_base + 4);
      due_lane(port, lane_d, 2, fast_base + 31);
      if (port < 6) begin
        tx_pcs[port][lane_b] = tx_pcs[port][lane_a];
      end
      hold_lanes(port);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][lane_a]);
      axi_write(port_address(port, 4 * W_INTERVAL), 500);
    end
    /*verilator unroll_disable*/
    base = release_lanes(8'hff, base);
    fast_base = base + 1;
    for (int port = 0; port < 4; port++) begin
      wait_locked(8'(1 << port), '1, 7000);
    end
    /*verilator unroll_disable*/
    for (int port = 4; port < 8; port++) begin
      wait_locked(8'(1 << port), 20'(1 << reference[port]) | 20'(1 << far_lane[port]), 2000);
    end
    step(12);

    // run, with the reference phase of ports 0 to 3 five cycles from the clear
    start_at(start_edge_for(edge_now + 2, base, 8), start);
    clear = start + 11;

    // the reference of ports 4 to 7 fails four markers in a row
    // the loss falls midway between two visits of the reference lane
    marker_first = 0;
    while (fast_base + 2 * (3 + 256 * marker_first) < clear + 100
           || !(modulo(fast_base + 2 * (3 + 256 * (marker_first + 3)) - (clear + 257 + lane_a), 20) inside {[7:13]})) begin
      marker_first++;
    end
    /*verilator unroll_disable*/
    for (int port = 4; port < 8; port++) begin
      /*verilator unroll_disable*/
      for (int marker = marker_first; marker < marker_first + 4; marker++) begin
        set_plan(port, reference[port], marker, NO_MARKER, 0);
      end
    end
    loss_edge = fast_base + 2 * (3 + 256 * (marker_first + 3));
    step_until(clear + 257 + 300);
    /*verilator unroll_disable*/
    for (int port = 0; port < 8; port++) begin
      read_port(port, 4 * W_PORT_STATUS);
    end
    step_until(loss_edge - 30);
    /*verilator unroll_disable*/
    for (int port = 4; port < 8; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_active[port][lane] && lane != reference[port]) begin
          tx_due[port][lane] = tx_due[port][lane] + 42;
        end
      end
    end
    step_until(loss_edge + 80);
    /*verilator unroll_disable*/
    for (int port = 4; port < 8; port++) begin
      read_port(port, 4 * W_PORT_STATUS);
      read_port(port, 4 * W_DUPLICATES);
    end
    step_until(loss_edge + 540);
    axi_run_command(2, stop);
    conclude_run(stop);

    // lanes beyond the span keep sending, and OUT_OF_SPAN keeps its value from the stop
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if ((port < 4 && lane == far_lane[port]) || (port >= 4 && tx_active[port][lane] && lane != reference[port])) begin
          axi_read(lane_address(port, lane, L_OUT_OF_SPAN), span_at_stop[port][lane]);
        end
      end
    end

    // readback
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port_registers(port);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (port < 4 && (lag[port][lane] < 8 || lane == far_lane[port] || lane == reference[port] || $urandom_range(0, 5) == 0)) begin
          read_lane_words(port, lane, 16'h0de1);
        end else if (port >= 4 && tx_active[port][lane]) begin
          read_lane_words(port, lane, 16'h0de1);
        end
      end
    end
    read_hist_range(1, reference[1], 60, 68);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if ((port < 4 && lane == far_lane[port]) || (port >= 4 && tx_active[port][lane] && lane != reference[port])) begin
          axi_read(lane_address(port, lane, L_OUT_OF_SPAN), data);
          if (data != span_at_stop[port][lane]) begin
            fail($sformatf("port %0d lane %0d OUT_OF_SPAN moved from %0d to %0d after the stop", port, lane, span_at_stop[port][lane], data));
          end
          if (port < 4 && data == 0) begin
            fail($sformatf("port %0d lane %0d beyond the span counted nothing", port, lane));
          end
        end
      end
    end
    judge_everything();
  endtask

  // start a written command without waiting, and return the edge it is taken
  task automatic axi_command_begin(logic [31:0] value, output longint accept);
    axi_kind = 1;
    axi_request_waddr = port_address(8, RUN_CONTROL);
    axi_request_wdata = value;
    axi_request_wstrb = 4'hf;
    axi_request_delay = 0;
    axi_done = 0;
    axi_go = 1;
    @(tick_done);
    while (!engine_got_aw) begin
      @(tick_done);
    end
    accept = axi_result_waccept;
  endtask

  task automatic axi_command_end();
    while (!axi_done) begin
      @(tick_done);
    end
    if (axi_result_bresp != OKAY) begin
      fail("run command not answered OKAY");
    end
  endtask

  // a run whose clear edge is not known: its last visit follows from the
  // stop and the clear from RUN_CYCLES
  task automatic conclude_unknown_start(longint stop_accept, longint earliest, longint latest);
    logic [31:0] cycles;
    longint last;
    longint clear;
    step(60);
    axi_read(port_address(0, 4 * W_RUN_CYCLES), cycles);
    last = stop_accept + command_delay + 11;
    clear = last - 256 - longint'(cycles);
    if (clear < earliest || clear > latest) begin
      fail($sformatf("run cleared at clock_edge %0d, want edges %0d to %0d", clear, earliest, latest));
    end
    add_run(clear);
    run_last[run_count - 1] = last;
  endtask

  // saturation, overflow, drift ring wrap and the run command rules
  task automatic test_runs();
    longint base;
    longint start;
    longint clear;
    longint stop;
    longint accept;
    int lags [8];
    int lane_x;
    int lane_y;
    logic [31:0] data;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    lags = '{0, 13, 25, 67, 11, 44, 96, 38};
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      random_pcs(port);
      /*verilator unroll_disable*/
      for (int item = 0; item < 8; item++) begin
        due_lane(port, (item < 4) ? item : 6 + item, 10, base + lags[item] + 10 * $urandom_range(0, 3) * (item > 0));
      end
      due_lane(port, 4, 10, base + 173);
      tx_priority[port][0] = 1;
      hold_lanes(port);
    end
    /*verilator unroll_disable*/
    for (int port = 2; port < PORTS; port++) begin
      frame_port(port, $urandom_range(0, LANES - 1), 13, base);
    end
    for (int port = 0; port < 2; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][0]);
    end
    for (int port = 2; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][frame_reference[port]]);
      axi_write(port_address(port, 4 * W_BIN_SHIFT), port - 2);
    end
    write_all_ports(4 * W_INTERVAL, 32);
    axi_write(port_address(0, 4 * W_ALARM_HIGH), 60);
    axi_write(port_address(3, 4 * W_ALARM_LOW), 5);
    void'(release_lanes(8'h03, base));
    wait_locked(8'h03, 20'h03c1f, 4000);
    wait_locked(8'hfc, '1, 4000);
    step(12);

    // first run: a preset bin saturates, one lane overflows each way
    lane_x = 2;
    lane_y = 3;
    pin_start(start);
    clear = start + 11;
    step_until(clear + 257 + 100);
    axi_write(hist_address(0, lane_x, 70), 32'hffff_fffe);
    axi_write(lane_address(0, lane_y, L_OVERFLOW), 32'hffff_fffd);
    read_port(0, 'h4000 + 4 * (128 * lane_x + 70));

    // the reference's bin 64 counts on while the other bin of its word is written
    axi_write(hist_address(0, 0, 65), 32'h0055_aa00);
    read_port(0, 'h4000 + 4 * (128 * 0 + 64));
    read_port(0, 'h4000 + 4 * (128 * 0 + 65));
    step_until(clear + 257 + 200);
    tx_due[0][lane_x] = tx_due[0][lane_x] + 6;
    tx_due[0][lane_y] = tx_due[0][lane_y] + 70;
    tx_due[1][12] = tx_due[1][12] - 70;
    tx_due[1][13] = tx_due[1][13] - 20;
    step_until(clear + 257 + 1100);
    tx_active[0][4] = 0;
    tx_active[1][4] = 0;
    step(40);
    axi_run_command(2, stop);
    conclude_run(stop);
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      read_port_registers(port);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_active[port][lane]) begin
          read_lane_words(port, lane, 16'h7fe1);
        end
      end
      read_drift_records(port, 10);
    end
    read_hist_range(0, lane_x, 62, 72);
    read_hist_range(0, lane_y, 62, 66);
    read_hist_range(0, 0, 63, 65);
    read_hist_range(1, 12, 0, 2);
    read_hist_range(1, 13, 42, 46);
    /*verilator unroll_disable*/
    for (int port = 2; port < PORTS; port++) begin
      read_port_registers(port);
      read_lane_words(port, frame_reference[port], 16'h0fe1);
      read_lane_words(port, $urandom_range(0, LANES - 1), 16'h0fe1);
      read_hist_range(port, $urandom_range(0, LANES - 1), 58, 70);
      read_drift_records(port, 3);
    end

    // alarm of ports 0 and 3 through the mask
    check_alarm_pin();
    axi_write(port_address(8, ALARM_MASK), 8'hf6);
    check_alarm_pin();
    axi_write(port_address(8, ALARM_MASK), 8'h08);
    check_alarm_pin();
    axi_write(port_address(8, ALARM_MASK), 8'hff);

    // a start during the clear waits for the clear to end
    pin_start(start);
    clear = start + 11;
    step(100);
    pin_start(accept, 0);
    step_until(clear + 256 + 300);
    axi_run_command(2, stop);
    conclude_unknown_start(stop, clear + 256, clear + 256 + 40);
    read_port(0, 4 * W_ALARMS);
    read_port(3, 4 * W_ALARMS);

    // a start 5 cycles after a stop waits until 16 cycles after it
    pin_start(start);
    step_until(start + 11 + 257 + 200);
    axi_command_begin(2, stop);
    step_until(stop + command_delay + 4);
    pin_start(accept, 0);
    add_run(stop + command_delay + 16 + 11);
    run_last[run_count - 2] = stop + command_delay + 11;
    axi_command_end();
    step_until(run_clear[run_count - 1] + 257 + 300);
    axi_run_command(2, stop);
    conclude_run(stop);

    // a written start, bit 0 winning over bit 1
    axi_write(port_address(0, 4 * W_INTERVAL), 100);
    axi_command_begin(3, accept);
    add_run(accept + command_delay + 11);
    axi_command_end();
    step_until(run_clear[run_count - 1] + 257 + 300);
    read_top(RUN_CONTROL, data);
    if (data[0] != 1) begin
      fail($sformatf("RUN_CONTROL reads %h during a run", data));
    end
    axi_run_command(2, stop);
    conclude_run(stop);
    read_top(RUN_CONTROL, data);
    if (data != 0) begin
      fail($sformatf("RUN_CONTROL reads %h after a stop", data));
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port_registers(port);
      read_lane_words(port, (port < 2) ? lane_x : frame_reference[port], 16'h7fe1);
      read_drift_records(port, (port < 2) ? 12 : 3);
    end
    read_hist_range(0, lane_x, 62, 72);
    check_alarm_pin();
    judge_everything();
  endtask

  // full-rate traffic on every port with all lanes locked and a run going
  task automatic start_traffic_and_run(int max_lag);
    longint base;
    longint start;
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      frame_port(port, $urandom_range(0, LANES - 1), max_lag, base);
    end
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][frame_reference[port]]);
    end
    wait_locked('1, '1, 4000);
    step(12);
    start_at(start_edge_for(edge_now + 2, base, 5), start);
    step_until(start + 11 + 257 + 200);
  endtask

  task automatic transfer_begin(int kind, logic [19:0] address, logic [31:0] data);
    axi_kind = kind;
    axi_request_waddr = address;
    axi_request_raddr = address;
    axi_request_wdata = data;
    axi_request_wstrb = 4'hf;
    axi_request_delay = 0;
    axi_done = 0;
    axi_go = 1;
    @(tick_done);
  endtask

  task automatic transfer_wait(int limit);
    longint started;
    started = edge_now;
    while (!axi_done) begin
      if (edge_now > started + limit) begin
        fail("transfer not completed");
        finish_bench();
      end
      @(tick_done);
    end
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word <= W_INTERVAL; word++) begin
        read_port(port, 4 * word);
      end
      read_port_registers(port);
      read_lane_words(port, $urandom_range(0, LANES - 1), 16'h7fff);
      read_port(port, 'h4000 + 4 * (128 * $urandom_range(0, LANES - 1) + $urandom_range(56, 72)));
      read_port(port, 'h8000 + 4 * $urandom_range(0, 40));
    end
    read_top(RUN_CONTROL, data);
    if (data != 0) fail($sformatf("RUN_CONTROL reads %h after a core reset", data));
    read_top(TOP_STATUS, data);
    if (data != 32'hff) fail($sformatf("TOP_STATUS reads %h after a core reset", data));
    read_top(ALARM_MASK, data);
    if (alarm !== 0) fail("alarm set after a core reset");
  endtask

  // core reset in mid-traffic with transfers outstanding
  task automatic test_core_reset();
    real offset;
    longint stop;
    logic [31:0] data;
    begin_test();
    start_traffic_and_run(14);
    judge_everything();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      suppress_until[port] = NEVER;
    end
    step(8);

    // a read of port 7 in flight meets the reset
    transfer_begin(0, port_address(7, 4 * W_RUN_CYCLES), 0);
    while (!engine_got_ar) begin
      @(tick_done);
    end
    step($urandom_range(1, 6));
    offset = pin_offset();
    core_reset_fall(offset);
    transfer_wait(40);
    if (axi_dropped || axi_result_rresp != SLVERR || axi_result_redge > core_fall_edge + 12) begin
      fail($sformatf("read in flight at a core reset answered %0d at clock_edge %0d, reset at %0d", axi_result_rresp, axi_result_redge, core_fall_edge));
    end

    // the next read waits through the reset and the clear
    transfer_begin(0, port_address(7, 4 * W_SPACING), 0);
    step_until(core_fall_edge + 16);
    core_reset_rise(offset);
    transfer_wait(400);
    if (axi_result_rresp != OKAY || axi_result_rdata != 16384) begin
      fail($sformatf("first read after a core reset returned %h, answer %0d", axi_result_rdata, axi_result_rresp));
    end
    judge_first_access(core_rise_edge, axi_result_raccept);
    check_reset_values();

    // function after the reset
    write_all_ports(4 * W_SPACING, 256);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      suppress_until[port] = edge_now + 2;
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][frame_reference[port]]);
    end
    wait_locked('1, '1, 6000);
    step(12);
    pin_start(stop);
    step_until(stop + 11 + 257 + 300);
    axi_run_command(2, stop);
    conclude_run(stop);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port_registers(port);
      read_lane_words(port, frame_reference[port], 16'h0fe1);
      read_lane_words(port, $urandom_range(0, LANES - 1), 16'h0fe1);
    end
    judge_everything();

    // a write in flight meets a reset
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      suppress_until[port] = NEVER;
    end
    step(8);
    transfer_begin(1, port_address(7, 4 * W_ALARM_HIGH), 32'h123);
    while (!engine_got_aw) begin
      @(tick_done);
    end
    step($urandom_range(0, 4));
    offset = pin_offset();
    core_reset_fall(offset);
    transfer_wait(40);
    if (axi_dropped || axi_result_bresp != SLVERR || axi_result_bedge > core_fall_edge + 12) begin
      fail($sformatf("write in flight at a core reset answered %0d at clock_edge %0d, reset at %0d", axi_result_bresp, axi_result_bedge, core_fall_edge));
    end
    step_until(core_fall_edge + 16);
    core_reset_rise(offset);
    step(1);
    check_first_access(core_rise_edge, port_address(7, 4 * W_ALARM_HIGH));
    step(40);
  endtask

  // AXI reset in mid-traffic with a read of port 7 in flight
  task automatic test_axi_reset();
    longint stop;
    logic [31:0] data;
    logic [31:0] old_value;
    begin_test();
    start_traffic_and_run(14);
    axi_write(port_address(7, 4 * W_ALARM_LOW), 32'h8001);
    axi_write(port_address(0, 4 * W_ALARM_HIGH), 32'h7ff0);
    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) begin
      transfer_begin(0, port_address(7, 4 * W_ALARM_LOW), 0);
      while (!engine_got_ar) begin
        @(tick_done);
      end
      step(2 * round);
      axi_reset(16);
      transfer_wait(60);
      if (!axi_dropped && (axi_result_rresp != OKAY || axi_result_rdata != 32'h8001)) begin
        fail($sformatf("read of port 7 prior an AXI reset returned %h", axi_result_rdata));
      end
      axi_read(port_address(0, 4 * W_ALARM_HIGH), data);
      if (data != 32'h7ff0) begin
        fail($sformatf("read after an AXI reset returned %h, want its own 00007ff0", data));
      end
    end

    // a write in flight takes effect or not, never half
    old_value = register_alarm_high[5];
    transfer_begin(1, port_address(5, 4 * W_ALARM_HIGH), 32'h0000_4321);
    step($urandom_range(0, 8));
    axi_reset(16);
    transfer_wait(60);
    axi_transfer(0, 20'h0, 32'h0, 4'h0, port_address(5, 4 * W_ALARM_HIGH), 0);
    if (axi_result_rdata != old_value && axi_result_rdata != 32'h4321) begin
      fail($sformatf("register written across an AXI reset reads %h", axi_result_rdata));
    end
    register_alarm_high[5] = axi_result_rdata;

    // idle reset and the first access after it
    step(10);
    axi_reset(16);
    read_port(3, 4 * W_SPACING);
    read_port(3, 4 * W_RUN_CYCLES);

    // the run went on undisturbed
    step(200);
    axi_run_command(2, stop);
    conclude_run(stop);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port_registers(port);
      read_lane_words(port, frame_reference[port], 16'h0fe1);
      read_lane_words(port, $urandom_range(0, LANES - 1), 16'h0fe1);
    end
    judge_everything();
  endtask

  // both resets at their minimum length, alone and together, from a random
  // state and in each cycle of a transfer of port 7
  task automatic test_reset_sweep();
    int latency;
    int kind;
    int offset_cycles;
    int port;
    int word;
    logic [31:0] prior;
    logic [31:0] data;
    real offset;
    bit core;
    bit axi;
    begin_test();
    /*verilator unroll_disable*/
    for (int lane_port = 0; lane_port < PORTS; lane_port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(0, 3) == 0) begin
          due_lane(lane_port, lane, $urandom_range(3, 30), edge_now + $urandom_range(2, 40));
          /*verilator unroll_disable*/
          for (int marker = 0; marker < PLAN_LENGTH; marker++) begin
            plan_action[lane_port][lane][marker] = NO_MARKER;
          end
        end
      end
    end
    transfer_begin(0, port_address(7, 4 * W_SPACING), 0);
    transfer_wait(200);
    latency = axi_result_redge - axi_result_start;
    $display("read of port 7 takes %0d cycles", latency);
    /*verilator unroll_disable*/
    for (int round = 0; round < 3 * (latency + 3); round++) begin
      kind = round % 3;
      offset_cycles = round / 3;
      core = kind != 1;
      axi = kind != 0;

      // random state
      port = $urandom_range(0, PORTS - 1);
      axi_write(port_address(port, 4 * W_ALARM_LOW), $urandom);
      axi_write(port_address(port, 4 * W_REF_LANE), $urandom);
      if ($urandom_range(0, 3) == 0) begin
        axi_write(port_address(8, ALARM_MASK), $urandom);
      end
      step($urandom_range(0, 3));
      word = $urandom_range(1, 4);
      prior = configuration_value(7, word);

      // a read in flight, then the resets
      transfer_begin(0, port_address(7, 4 * word), 0);
      step_until(axi_result_start + offset_cycles);
      offset = pin_offset();
      #(offset);
      if (core) begin
        drive_core_reset(1);
      end
      if (axi) begin
        drive_axi_reset(1);
      end
      step(16);
      #(offset);
      if (core) begin
        drive_core_reset(0);
      end
      if (axi) begin
        drive_axi_reset(0);
      end
      transfer_wait(400);
      if (!axi_dropped) begin
        if (axi_result_rresp == OKAY && axi_result_rdata != prior && !(core && axi_result_rdata == configuration_value(7, word))) begin
          fail($sformatf("read across a reset returned %h, want %h", axi_result_rdata, prior));
        end
        if (axi_result_rresp != OKAY && !(core && axi_result_rresp == SLVERR)) begin
          fail($sformatf("read across a reset answered %0d", axi_result_rresp));
        end
        if (axi && axi_result_redge > axi_fall_edge + 8) begin
          fail("a transfer was answered through an AXI reset");
        end
      end else if (!axi) begin
        fail("a core reset alone dropped a transfer");
      end

      // The first access after the reset. A read that waited through a core
      // reset was itself the first transfer taken after it.
      if (axi_done && !axi_dropped && axi_result_redge >= edge_now - 1) begin
        step(1);
      end
      word = $urandom_range(0, W_INTERVAL);
      port = $urandom_range(0, PORTS - 1);
      if (core && !axi_dropped && axi_result_raccept > core_rise_edge) begin
        judge_first_access(core_rise_edge, axi_result_raccept);
        read_port(port, 4 * word);
      end else if (core) begin
        check_first_access(core_rise_edge, port_address(port, 4 * word));
      end else begin
        read_port(port, 4 * word);
      end
    end
  endtask

  // Histogram and overflow access in every port and bank while the bins
  // count. Without jitter every lane's skew is constant, so each lane
  // counts in bin 64 only, the low half of its word 32.
  task automatic test_hist_access();
    int reference [PORTS];
    int order [10];
    int row;
    int pick;
    int keep;
    longint base;
    longint start;
    longint clear;
    longint stop;
    longint first_visit;
    int lane_x;
    logic [31:0] data;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      reference[port] = $urandom_range(0, LANES - 1);
      frame_port(port, reference[port], 5, base);
      frame_jitter[port] = 0;
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
      axi_write(port_address(port, 4 * W_INTERVAL), 32);
    end
    wait_locked('1, '1, 4000);
    step(12);
    start_at(start_edge_for(edge_now + 2, base, 5), start);
    clear = start + 11;
    first_visit = clear + 257;
    step_until(first_visit + 100);

    // the other bin of each read lane's counting word, one lane per phase of the visits
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_sampled(port, lane)) begin
          while (modulo(edge_now - first_visit - lane, LANES) != lane) begin
            step(1);
          end
          axi_write(hist_address(port, lane, 65), $urandom);
        end
      end
    end

    // both bins of one word in every bank of a row, in random order
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      row = $urandom_range(0, 3);
      /*verilator unroll_disable*/
      for (int item = 0; item < 10; item++) begin
        order[item] = item;
      end
      /*verilator unroll_disable*/
      for (int item = 9; item > 0; item--) begin
        pick = $urandom_range(0, item);
        keep = order[item];
        order[item] = order[pick];
        order[pick] = keep;
      end
      /*verilator unroll_disable*/
      for (int item = 0; item < 10; item++) begin
        axi_write(hist_address(port, 5 * row + order[item] / 2, 100 + order[item] % 2), $urandom);
      end
      /*verilator unroll_disable*/
      for (int lane = 5 * row; lane < 5 * row + 5; lane++) begin
        read_hist_range(port, lane, 100, 101);
      end
    end

    // overflow counters preset with random patterns while every sample is in range
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_sampled(port, lane)) begin
          axi_write(lane_address(port, lane, L_OVERFLOW), $urandom);
        end
      end
    end

    // every other lane falls 8 frames behind, beyond the histogram
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != reference[port]) begin
          tx_active[port][lane] = 0;
        end
      end
    end
    step(80);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = 1;
      end
    end
    step(300);
    axi_run_command(2, stop);
    conclude_run(stop);

    // readback
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_sampled(port, lane)) begin
          read_hist_range(port, lane, 64, 65);
          read_lane_words(port, lane, 16'h4300);
        end
      end
    end

    // A start while the lanes count below their range. In a second run the
    // reference falls 8 frames behind, which brings every other lane 80
    // cycles below its base, and a third run starts while they count in
    // OVERFLOW. No increment in flight at the clear's first edge may reach
    // the new run, whose lanes then count in range from a new base.
    pin_start(start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 100);
    set_reference_sending(reference, 0);
    step(80);
    set_reference_sending(reference, 1);
    step_until(first_visit + 400);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      lane_x = (reference[port] + 1) % LANES;
      axi_read(lane_address(port, lane_x, L_OVERFLOW), data);
      if (data == 0) begin
        fail($sformatf("port %0d lane %0d counts no OVERFLOW before the restart", port, lane_x));
      end
    end
    step(4);
    pin_start(start);
    clear = start + 11;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int back = 0; back <= 3; back++) begin
        lane_x = modulo(clear - back - first_visit, LANES);
        axi_read(lane_address(port, lane_x, L_OVERFLOW), data);
        if (data != 0) begin
          fail($sformatf("port %0d lane %0d reads OVERFLOW %0d after the restart", port, lane_x, data));
        end
      end
    end
    step_until(clear + 257 + 200);
    axi_run_command(2, stop);
    conclude_run(stop);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_words(0, lane, 16'h0b00);
    end
    judge_everything();
  endtask

  // A write of the counting bin at every phase of its increment. Only the
  // reference and the two lanes after it send, one block every 3 cycles
  // each, so their skews are constant, each of their banks serves one
  // sample in 20 cycles, and the two lanes count in bin 64 at every visit.
  // The lanes' visits are one cycle apart, so writes to the two lanes
  // reach their banks at both parities of the visit. Each write carries its
  // number in bits 31:24, and a read right after it shows whether it was
  // kept. Port 0 takes a write at all 20 phases and must lose exactly five
  // consecutive ones. Each later port must lose the same phases one cycle
  // earlier, which the writes on both sides of both ends of its window show.
  task automatic test_increment_writes();
    int reference [PORTS];
    int lanes [2];
    int side;
    int target;
    int phase;
    int lead;
    int number [2];
    int kept_number [2];
    int outcome [LANES];
    bit probe [LANES];
    int lost;
    int window;
    int shifted;
    logic [19:0] address;
    logic [31:0] data;
    longint base;
    longint start;
    longint first_visit;
    longint wanted;
    longint call;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      reference[port] = $urandom_range(0, LANES - 1);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
    end
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int item = 0; item < 3; item++) begin
        due_lane(port, (reference[port] + item) % LANES, 3, base + item);
      end
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      wait_locked(PORTS'(1) << port, (LANES'(7) << reference[port]) | (LANES'(7) >> (LANES - reference[port])), 2000);
    end
    step(12);
    pin_start(start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 40);

    lead = 3;
    window = 0;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int item = 0; item < 2; item++) begin
        lanes[item] = (reference[port] + 1 + item) % LANES;
        number[item] = 0;
        kept_number[item] = 0;
      end
      shifted = modulo(window - port, LANES);
      /*verilator unroll_disable*/
      for (int item = 0; item < LANES; item++) begin
        outcome[item] = -1;
        probe[item] = port == 0 || item == modulo(shifted - 1, LANES) || item == shifted
                      || item == (shifted + 4) % LANES || item == (shifted + 5) % LANES;
      end

      // one write and one read per phase
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt < 3 * LANES; attempt++) begin
        target = -1;
        /*verilator unroll_disable*/
        for (int item = LANES - 1; item >= 0; item--) begin
          if (probe[item] && outcome[item] < 0) begin
            target = item;
          end
        end
        if (target < 0) begin
          break;
        end

        // Writes are taken at edges of one parity, which picks the lane that
        // can meet this phase.
        side = (modulo(axi_result_waccept - first_visit - lanes[0] - target, 2) == 0) ? 0 : 1;
        wanted = edge_now + lead + 1;
        while (modulo(wanted - first_visit - lanes[side], LANES) != target) begin
          wanted++;
        end
        step_until(wanted - lead);
        call = edge_now;
        number[side]++;
        address = hist_address(port, lanes[side], 64);
        axi_write(address, {8'(number[side]), 24'd0});
        lead = int'(axi_result_waccept - call);
        phase = modulo(axi_result_waccept - first_visit - lanes[side], LANES);
        axi_read(address, data);
        if (data[31:24] == 8'(number[side])) begin
          kept_number[side] = number[side];
          if (outcome[phase] == 1) begin
            fail($sformatf("port %0d lane %0d: a write taken at phase %0d is kept, an earlier one was lost", port, lanes[side], phase));
          end
          outcome[phase] = 0;
          if (data[23:0] > 24'd4) begin
            fail($sformatf("port %0d lane %0d bin 64 reads %h, more increments than a write and a read allow", port, lanes[side], data));
          end
        end else if (data[31:24] == 8'(kept_number[side])) begin
          if (outcome[phase] == 0) begin
            fail($sformatf("port %0d lane %0d: a write taken at phase %0d is lost, an earlier one was kept", port, lanes[side], phase));
          end
          outcome[phase] = 1;
        end else begin
          fail($sformatf("port %0d lane %0d bin 64 reads %h after write %0d", port, lanes[side], data, number[side]));
          outcome[phase] = 2;
        end
      end

      // five consecutive phases lost, wrapping round the visit period
      if (port == 0) begin
        lost = 0;
        window = -1;
        /*verilator unroll_disable*/
        for (int item = 0; item < LANES; item++) begin
          if (outcome[item] < 0) begin
            fail($sformatf("port 0: no write taken at phase %0d", item));
          end
          if (outcome[item] == 1) begin
            lost++;
            if (outcome[modulo(item - 1, LANES)] != 1) begin
              window = item;
            end
          end
        end
        $display("port 0: writes of the counting bin lost at %0d phases from phase %0d", lost, window);
        if (lost != 5 || window < 0) begin
          fail($sformatf("port 0: writes of the counting bin lost at %0d of 20 phases, want 5 in a row", lost));
        end
        window = (window < 0) ? 0 : window;
        shifted = window;
      end
      /*verilator unroll_disable*/
      for (int item = 0; item < LANES; item++) begin
        if (probe[item] && outcome[item] < 0) begin
          fail($sformatf("port %0d: no write taken at phase %0d", port, item));
        end else if ((port > 0 || lost == 5) && outcome[item] >= 0 && outcome[item] != int'(modulo(item - shifted, LANES) < 5)) begin
          fail($sformatf("port %0d: a write at phase %0d is %s, the window starts at phase %0d",
                         port, item, (outcome[item] == 1) ? "lost" : "kept", shifted));
        end
      end
    end
  endtask

  // Leads at every phase in every lane of every port: the reference sits
  // mid-span and pauses twice, so that every lane leads by up to 32
  // blocks, and the other lanes then fall back. Stray markers of the
  // lane's own and of another lane reach every lane before and after it
  // locks.
  task automatic test_skew_sweep();
    int reference [PORTS];
    int first_pcs [LANES];
    longint base;
    longint start;
    longint first_visit;
    longint stop;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      reference[port] = $urandom_range(0, LANES - 1);
      frame_port(port, reference[port], 14, base);
      frame_lag[port][reference[port]] = 7;

      // each lane, tentative, next sees the marker of another lane and locks to it
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        first_pcs[lane] = tx_pcs[port][lane];
      end
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        set_plan(port, lane, 1, NEW_LANE, first_pcs[(lane + 1) % LANES]);
        stray_mask[port][lane] = 32'h7;
        stray_other[port][lane] = 32'h2;
      end
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), plan_lane[port][reference[port]][1]);
      axi_write(port_address(port, 4 * W_INTERVAL), 400);
    end
    wait_locked('1, '1, 8000);
    step(12);
    pin_start(start);
    first_visit = start + 11 + 257;

    // every lane leads
    step_until(first_visit + 200);
    set_reference_sending(reference, 0);
    step(70);
    set_reference_sending(reference, 1);

    // and further behind
    step_until(first_visit + 1000);
    set_reference_sending(reference, 0);
    step(180);
    set_reference_sending(reference, 1);

    // the other lanes fall back to their first lags
    step_until(first_visit + 1800);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = lane == reference[port];
      end
    end
    step(70);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = 1;
      end
    end
    step_until(first_visit + 2400);
    axi_run_command(2, stop);
    conclude_run(stop);

    // readback
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port(port, 4 * W_PORT_STATUS);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != reference[port] && lane_sampled(port, lane)) begin
          read_lane_words(port, lane, 16'h05a0);
        end
      end
    end
    judge_everything();
  endtask

  function automatic void set_reference_sending(int reference [PORTS], bit sending);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      tx_active[port][reference[port]] = sending;
    end
  endfunction

  // The reference pauses five times and then sends back to back past the
  // lanes that led it meanwhile, whose held blocks resolve or pass out of
  // the span. The other lanes lag it by 0 to 24 blocks, and the lane of the
  // other bus that shares its phase lags it by exactly REF_DEPTH blocks, so
  // every lookup of that lane meets the write that replaces its ring entry.
  // In ports 5 to 7 that lane instead leads by SPACING/2 - 1, SPACING/2 and
  // SPACING/2 + 1 blocks, so its blocks meet the reference's of the same
  // edge at the half-spacing boundary. The clear's first edge takes a
  // reference block in the even ports, and the odd ports take theirs at the
  // next edge, unless +clear_phase moves the clear (a number of cycles after
  // the even ports' reference block, or random).
  task automatic test_skew_burst();
    int residue [LANES];
    int lanes [10];
    int reference [PORTS];
    int offset [PORTS];
    int phase_lane [PORTS];
    int lag;
    int pick;
    int keep;
    int clear_phase;
    string phase_name;
    longint base;
    longint start;
    longint first_visit;
    longint stop;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      random_pcs(port);
      /*verilator unroll_disable*/
      for (int bus = 0; bus < 2; bus++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 10; slot++) begin
          lanes[slot] = slot;
        end
        /*verilator unroll_disable*/
        for (int slot = 9; slot > 0; slot--) begin
          pick = $urandom_range(0, slot);
          keep = lanes[slot];
          lanes[slot] = lanes[pick];
          lanes[pick] = keep;
        end
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 10; slot++) begin
          residue[10 * bus + slot] = lanes[slot];
        end
      end
      reference[port] = $urandom_range(0, LANES - 1);
      /*verilator unroll_disable*/
      for (int lane = 10 * (reference[port] / 10); lane < 10 * (reference[port] / 10) + 10; lane++) begin
        if (residue[lane] == 0) begin
          residue[lane] = residue[reference[port]];
        end
      end
      residue[reference[port]] = 0;
      // the port's lanes start 130 blocks late where one of them leads
      offset[port] = (port >= 5) ? 130 : 0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == reference[port]) begin
          lag = 0;
        end else if (residue[lane] == 0) begin
          lag = (port >= 5) ? -(256 / 2 + port - 6) : REF_DEPTH;
          phase_lane[port] = lane;
        end else begin
          lag = $urandom_range(0, 24);
        end
        due_lane(port, lane, 10, base + 10 * (lag + offset[port]) + residue[lane] + port % 2);
      end
      tx_priority[port][reference[port]] = 1;
      hold_lanes(port);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
      axi_write(port_address(port, 4 * W_INTERVAL), 400);
    end
    base = release_lanes(8'hff, base);
    wait_locked('1, '1, 8000);
    step(12);

    clear_phase = 0;
    if ($value$plusargs("clear_phase=%s", phase_name)) begin
      clear_phase = (phase_name == "random") ? $urandom_range(0, 9) : phase_name.atoi();
    end
    $display("clear starts %0d cycles after the even ports' reference block", clear_phase);
    start_at(start_edge_for(edge_now + 2, base, clear_phase), start);
    first_visit = start + 11 + 257;

    // pauses of 100 to 300 cycles, each made up at one block per cycle
    /*verilator unroll_disable*/
    for (int pause = 0; pause < 5; pause++) begin
      step_until(first_visit + 100 + 500 * pause);
      set_reference_sending(reference, 0);
      step(100 + 50 * pause);
      set_reference_sending(reference, 1);
    end
    step_until(first_visit + 2600);
    axi_run_command(2, stop);
    conclude_run(stop);

    // readback
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port(port, 4 * W_PORT_STATUS);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != reference[port] && (lane_sampled(port, lane) || lane == phase_lane[port])) begin
          read_lane_words(port, lane, 16'h05e0);
        end
      end
    end
    judge_everything();
  endtask

  // The reference's loss at a visit. In every port the reference (one block
  // every 2 cycles) misses its markers 3 to 6 and loses lock with the block
  // of marker 6, taken at edge E. Lane L of the other bus leads it by 19
  // cycles, so its block of the same index is held and its visit falls at
  // E+3. The block that ends the lock is not stored, so that visit takes no
  // sample. The reference relocks two markers later and is selected again.
  // Lane B lags on L's bus and lane D on the reference's.
  task automatic test_ref_loss();
    int reference [PORTS];
    int lane_l [PORTS];
    int lane_b [PORTS];
    int lane_d [PORTS];
    longint first_due [PORTS];
    longint base;
    longint start;
    longint first_visit;
    longint loss_edge;
    longint stop;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      random_pcs(port);
      reference[port] = $urandom_range(0, LANES - 1);
      lane_l[port] = (reference[port] < 10) ? $urandom_range(10, 19) : $urandom_range(0, 9);
      lane_b[port] = 10 * (lane_l[port] / 10) + modulo(lane_l[port] + $urandom_range(1, 9), 10);
      lane_d[port] = 10 * (reference[port] / 10) + modulo(reference[port] + $urandom_range(1, 9), 10);

      // the reference's phase follows lane L, so one start edge suits every port
      first_due[port] = base + 20 + lane_l[port];
      due_lane(port, reference[port], 2, first_due[port]);
      due_lane(port, lane_l[port], 2, first_due[port] - 19);
      due_lane(port, lane_b[port], 2, first_due[port] + 2 * $urandom_range(1, 14));
      due_lane(port, lane_d[port], 2, first_due[port] + 2 * $urandom_range(0, 14) + 1);
      tx_priority[port][reference[port]] = 1;
      /*verilator unroll_disable*/
      for (int marker = 3; marker <= 6; marker++) begin
        set_plan(port, reference[port], marker, NO_MARKER, 0);
      end
      hold_lanes(port);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
    end
    base = release_lanes(8'hff, base);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      first_due[port] = base + 20 + lane_l[port];
      wait_locked(8'(1 << port), 20'(1 << reference[port]) | 20'(1 << lane_l[port]) | 20'(1 << lane_b[port]) | 20'(1 << lane_d[port]), 2000);
    end
    step(12);

    // Marker 6 of the reference is its block 3 + 6 x 256, taken at
    // E = first_due + 2 x 1539, and lane L is visited at first_visit + L + 20k.
    start = edge_now + 2;
    while (modulo(base + 20 + 2 * 1539 + 3 - (start + 11 + 257), 20) != 0) begin
      start++;
    end
    start_at(start, start);
    first_visit = start + 11 + 257;
    loss_edge = base + 20 + 2 * 1539;
    if (loss_edge < first_visit + 200) begin
      fail("the reference's loss falls before the run has sampled");
    end
    step_until(loss_edge + 80);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port(port, 4 * W_PORT_STATUS);
    end
    step_until(loss_edge + 2 * 512 * 2 + 200);
    axi_run_command(2, stop);
    conclude_run(stop);

    // readback
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_port(port, 4 * W_PORT_STATUS);
      read_lane_words(port, reference[port], 16'h01f9);
      read_lane_words(port, lane_l[port], 16'h45e0);
      read_lane_words(port, lane_b[port], 16'h05e0);
      read_lane_words(port, lane_d[port], 16'h05e0);
      read_hist_range(port, lane_l[port], 64, 64);
    end
    judge_everything();
  endtask

  // ---------------------------------------------------------------
  // Edge bins
  // ---------------------------------------------------------------

  // Bins 0, 64 and 127, OVERFLOW and SAMPLES of one lane, read back after
  // a stop, with the sums that the overflow rule gives. Every skew of the
  // edge_bins test is the lane's base, 80 below it or 80 above it, and a
  // centred lane has only its base. A preset lane is judged by the replay.
  task automatic judge_edge_counts(int port, int lane, bit centred, bit preset);
    logic [31:0] low;
    logic [31:0] middle;
    logic [31:0] high;
    logic [31:0] overflow;
    logic [31:0] samples;
    axi_read(hist_address(port, lane, 0), low);
    axi_read(hist_address(port, lane, 64), middle);
    axi_read(hist_address(port, lane, 127), high);
    axi_read(lane_address(port, lane, L_OVERFLOW), overflow);
    axi_read(lane_address(port, lane, L_SAMPLES), samples);
    if (centred) begin
      if (low != 0 || high != 0 || overflow != 0 || middle != samples) begin
        fail($sformatf("port %0d centred lane %0d: bins 0, 64, 127 read %0d, %0d, %0d with OVERFLOW %0d and SAMPLES %0d",
                       port, lane, low, middle, high, overflow, samples));
      end
    end else if (edge_bins) begin
      if (low == 0 || high == 0 || (!preset && (samples != middle + low + high || overflow != low + high))) begin
        fail($sformatf("port %0d lane %0d: bins 0, 64, 127 read %0d, %0d, %0d with OVERFLOW %0d and SAMPLES %0d",
                       port, lane, low, middle, high, overflow, samples));
      end
    end else begin
      if (overflow == 0 || (!preset && (low != 0 || high != 0 || samples != middle + overflow))) begin
        fail($sformatf("port %0d lane %0d: bins 0, 64, 127 read %0d, %0d, %0d with OVERFLOW %0d and SAMPLES %0d",
                       port, lane, low, middle, high, overflow, samples));
      end
    end
  endtask

  // The overflow rule at both edges of the histogram in every lane of every
  // port. The run starts with every lane in bin 64. The reference then
  // pauses, so that every other lane leads and falls 80 cycles below its
  // base, and the other lanes next pause, so that they lag 80 cycles above
  // it. Bins 0 and 127 and one OVERFLOW counter of each port are preset near
  // saturation, and in ports 0 and 7 the other bin of each counting edge
  // word is written at every phase of the visits. Revision A counts both
  // edges in OVERFLOW alone. A second run ends with a start while its lanes
  // count below the range, and the third run must start from empty edge
  // bins.
  task automatic test_edge_bins();
    int reference [PORTS];
    int low_lane [PORTS];
    int high_lane [PORTS];
    int over_lane [PORTS];
    longint base;
    longint start;
    longint stop;
    longint first_visit;
    logic [31:0] data;
    bit preset;

    // The planned runs at the end take longer than the test selection allows.
    watchdog_edge = 140000;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      reference[port] = $urandom_range(0, LANES - 1);
      low_lane[port] = (reference[port] + 1 + port) % LANES;
      high_lane[port] = (reference[port] + 9 + port) % LANES;
      over_lane[port] = (reference[port] + 17) % LANES;
      frame_port(port, reference[port], 4, base);
      frame_jitter[port] = 0;
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
    end

    // alarms and drift records, which the overflow rule must leave alone
    write_all_ports(4 * W_ALARM_LOW, 32'h0000_ffce);
    write_all_ports(4 * W_ALARM_HIGH, 90);
    write_all_ports(4 * W_INTERVAL, 2000);
    wait_locked('1, '1, 4000);
    step(12);
    start_at(start_edge_for(edge_now + 2, base, 5), start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 60);

    // presets while every sample is in bin 64
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(hist_address(port, low_lane[port], 0), 32'hffff_fffd);
      axi_write(hist_address(port, high_lane[port], 127), 32'hffff_fffe);
      axi_write(lane_address(port, over_lane[port], L_OVERFLOW), 32'hffff_fffc);
    end

    // Port 7 counts above the range into full bins 127, so that a write of
    // bin 126 merges into a saturating increment.
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != reference[7] && lane != high_lane[7]) begin
        axi_write(hist_address(7, lane, 127), 32'hffff_ffff);
      end
    end

    // below the range, with bin 1 written at every phase in ports 0 and 7
    set_reference_sending(reference, 0);
    step(80);
    set_reference_sending(reference, 1);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != reference[port] && (port == 0 || port == 7)) begin
          while (modulo(edge_now - first_visit - lane, LANES) != lane) begin
            step(1);
          end
          axi_write(hist_address(port, lane, 1), $urandom);
        end
      end
      read_hist_range(port, low_lane[port], 0, 1);
    end

    // above the range, with bin 126 written at every phase in ports 0 and 7
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = lane == reference[port];
      end
    end
    step(160);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = 1;
      end
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != reference[port] && (port == 0 || port == 7)) begin
          while (modulo(edge_now - first_visit - lane, LANES) != lane) begin
            step(1);
          end
          axi_write(hist_address(port, lane, 126), $urandom);
        end
      end
      read_hist_range(port, high_lane[port], 126, 127);
    end

    // bin 127 read at every phase of the visits
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != reference[0]) begin
        while (modulo(edge_now - first_visit - lane, LANES) != lane) begin
          step(1);
        end
        axi_read(hist_address(0, lane, 127), data);
      end
    end
    axi_run_command(2, stop);
    conclude_run(stop);

    // Readback, and saturation of the preset counters. Ports 1 to 6 read
    // every third lane and their preset ones, which keeps the run within
    // the bench's time.
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        preset = port == 7 || lane == low_lane[port] || lane == high_lane[port] || lane == over_lane[port];
        if (port == 0 || port == 7) begin
          judge_edge_counts(port, lane, lane == reference[port], preset);
          read_hist_range(port, lane, 1, 1);
          read_hist_range(port, lane, 126, 126);
        end else if (lane_sampled(port, lane) || preset) begin
          judge_edge_counts(port, lane, lane == reference[port], preset);
        end
      end
      read_port(port, 4 * W_ALARMS);
      read_drift_records(port, 3);
    end

    // every bin of a lane that counted on both sides of the range
    read_hist_range(0, low_lane[0], 0, 127);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_read(hist_address(port, low_lane[port], 0), data);
      if (data != (edge_bins ? 32'hffff_ffff : 32'hffff_fffd)) begin
        fail($sformatf("port %0d lane %0d bin 0 reads %h after its preset", port, low_lane[port], data));
      end
      axi_read(hist_address(port, high_lane[port], 127), data);
      if (data != (edge_bins ? 32'hffff_ffff : 32'hffff_fffe)) begin
        fail($sformatf("port %0d lane %0d bin 127 reads %h after its preset", port, high_lane[port], data));
      end
      axi_read(lane_address(port, over_lane[port], L_OVERFLOW), data);
      if (data != 32'hffff_ffff) begin
        fail($sformatf("port %0d lane %0d OVERFLOW reads %h after its preset", port, over_lane[port], data));
      end
    end

    // a start while the second run counts below the range
    pin_start(start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 200);
    set_reference_sending(reference, 0);
    step(80);
    set_reference_sending(reference, 1);
    step(200);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_read(lane_address(port, low_lane[port], L_OVERFLOW), data);
      if (data == 0) begin
        fail($sformatf("port %0d lane %0d counts no overflow before the restart", port, low_lane[port]));
      end
      axi_read(hist_address(port, low_lane[port], 0), data);
      if ((data != 0) != edge_bins) begin
        fail($sformatf("port %0d lane %0d bin 0 reads %h before the restart", port, low_lane[port], data));
      end
    end
    pin_start(start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 200);
    axi_run_command(2, stop);
    conclude_run(stop);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_read(hist_address(port, low_lane[port], 0), data);
      if (data != 0) begin
        fail($sformatf("port %0d lane %0d bin 0 reads %h after the restart", port, low_lane[port], data));
      end
      judge_edge_counts(port, low_lane[port], 1, 0);
      judge_edge_counts(port, over_lane[port], 1, 0);
    end
    edge_extremes(reference);
    edge_dense(reference);
    judge_everything();
  endtask

  // Planned blocks. A lane sends only the blocks planned for it, each taken
  // at its edge, and the test arms each one two edges ahead.
  longint planned_edge [PORTS][LANES][3];
  int wanted_index [PORTS][LANES];

  function automatic int next_index(int port, int lane);
    return (lock_count[port][lane] + 1) % spacing_register[port];
  endfunction

  function automatic void clear_plan();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      tx_mode[port] = DUE_MODE;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = 0;
        tx_period[port][lane] = 1 << 30;
        tx_priority[port][lane] = 0;
        wanted_index[port][lane] = -1;
        /*verilator unroll_disable*/
        for (int item = 0; item < 3; item++) begin
          planned_edge[port][lane][item] = -1;
        end
      end
    end
  endfunction

  // Lanes with a wanted index send back to back until their next block
  // carries it, and the other lanes stay silent.
  task automatic align_lanes();
    bit busy;
    /*verilator unroll_disable*/
    for (int round = 0; round < 600; round++) begin
      busy = 0;
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++) begin
          tx_active[port][lane] = wanted_index[port][lane] >= 0 && next_index(port, lane) != wanted_index[port][lane];
          if (tx_active[port][lane]) begin
            busy = 1;
            tx_due[port][lane] = edge_now;
          end
        end
      end
      if (!busy) begin
        return;
      end
      step(1);
    end
    fail("lanes not aligned to their wanted block index");
  endtask

  task automatic play_plan();
    longint next;
    forever begin
      next = NEVER;
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++) begin
          /*verilator unroll_disable*/
          for (int item = 0; item < 3; item++) begin
            if (planned_edge[port][lane][item] >= edge_now + 2 && planned_edge[port][lane][item] < next) begin
              next = planned_edge[port][lane][item];
            end
          end
        end
      end
      if (next == NEVER) begin
        return;
      end
      step_until(next - 2);
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++) begin
          /*verilator unroll_disable*/
          for (int item = 0; item < 3; item++) begin
            if (planned_edge[port][lane][item] == next) begin
              tx_active[port][lane] = 1;
              tx_due[port][lane] = next;
            end
          end
        end
      end
      step(1);
    end
  endtask

  // The differences at both edges of the range and the widest that two
  // skews allow, at one BIN_SHIFT per port. At 9, the largest shift at which
  // a sample can leave the range, the widest differences are its edges, and
  // at 0 they differ in bit 16 from bit 15. Each of the eight lanes after the
  // reference gives exactly two samples, its base and one difference, and the
  // other lanes are silent. The reference sends its blocks R0, R1 and R2 at
  // t0, t1 = t0 + 32,800 and t1 + 40. The first two lanes lead R1 by 32,765
  // and 32,767 and then lag R2 by 2 and 1 (32,767 and 32,768), the next two lag
  // R0 by 2 and 1 and then lead R1 by 32,766 and 32,768 (-32,768 and
  // -32,769), and the last four lag R0 by 10 to 16 and then differ from that
  // on R1 by D - 1, D, -D and -D - 1, where D is 64 << BIN_SHIFT up to a
  // shift of 3 and 64 above it.
  task automatic edge_extremes(int reference [PORTS]);
    int shifts [PORTS];
    int differences [8];
    int lane;
    int ahead;
    int first;
    int wanted;
    int shifted;
    int bin;
    int width;
    longint clear;
    longint start;
    longint stop;
    longint t0;
    longint t1;
    logic [31:0] samples;
    logic [31:0] overflow;
    logic [31:0] count;
    bit in_range;
    shifts = '{0, 9, 4, 10, 15, 1, 2, 3};
    clear_plan();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_BIN_SHIFT), shifts[port]);

      // every test lane reaches the reference's next index, or one beyond it
      first = next_index(port, reference[port]);
      ahead = 0;
      /*verilator unroll_disable*/
      for (int item = 0; item < 8; item++) begin
        lane = (reference[port] + 1 + item) % LANES;
        wanted = modulo(next_index(port, lane) - first, spacing_register[port]);
        if (wanted < spacing_register[port] / 2 && wanted > ahead) begin
          ahead = wanted;
        end
      end
      first = (first + ahead + 1) % spacing_register[port];
      wanted_index[port][reference[port]] = first;
      /*verilator unroll_disable*/
      for (int item = 0; item < 8; item++) begin
        lane = (reference[port] + 1 + item) % LANES;
        wanted_index[port][lane] = (item < 2) ? (first + 1) % spacing_register[port] : first;
      end
    end
    align_lanes();

    // the clear, then the planned blocks
    step(20);
    start_at(edge_now + 20, start);
    clear = start + 11;
    t0 = clear + 300;
    t1 = t0 + 32800;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      width = 64 << ((shifts[port] <= 3) ? shifts[port] : 0);
      differences = '{32767, 32768, -32768, -32769, width - 1, width, -width, -width - 1};
      planned_edge[port][reference[port]] = '{t0, t1, t1 + 40};
      planned_edge[port][(reference[port] + 1) % LANES][0] = t0 + 35;
      planned_edge[port][(reference[port] + 1) % LANES][1] = t1 + 42;
      planned_edge[port][(reference[port] + 2) % LANES][0] = t0 + 33;
      planned_edge[port][(reference[port] + 2) % LANES][1] = t1 + 41;
      planned_edge[port][(reference[port] + 3) % LANES][0] = t0 + 2;
      planned_edge[port][(reference[port] + 3) % LANES][1] = t0 + 34;
      planned_edge[port][(reference[port] + 4) % LANES][0] = t0 + 1;
      planned_edge[port][(reference[port] + 4) % LANES][1] = t0 + 32;
      /*verilator unroll_disable*/
      for (int item = 4; item < 8; item++) begin
        lane = (reference[port] + 1 + item) % LANES;
        planned_edge[port][lane][0] = t0 + 10 + 2 * (item - 4);
        planned_edge[port][lane][1] = t1 + 10 + 2 * (item - 4) + differences[item];
      end
    end
    play_plan();
    step_until(t1 + 600);
    axi_run_command(2, stop);
    conclude_run(stop);

    // two samples per lane, and the difference counted by the overflow rule
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      width = 64 << ((shifts[port] <= 3) ? shifts[port] : 0);
      differences = '{32767, 32768, -32768, -32769, width - 1, width, -width, -width - 1};
      /*verilator unroll_disable*/
      for (int item = 0; item < 8; item++) begin
        lane = (reference[port] + 1 + item) % LANES;
        shifted = differences[item] >>> shifts[port];
        in_range = shifted >= -64 && shifted <= 63;
        bin = in_range ? 64 + shifted : (shifted < 0) ? 0 : 127;
        axi_read(lane_address(port, lane, L_SAMPLES), samples);
        axi_read(lane_address(port, lane, L_OVERFLOW), overflow);
        axi_read(hist_address(port, lane, bin), count);
        if (samples != 2 || overflow != (in_range ? 0 : 1)
            || count != (in_range || edge_bins ? 1 : 0) + (bin == 64 ? 1 : 0)) begin
          fail($sformatf("port %0d lane %0d, difference %0d at BIN_SHIFT %0d: SAMPLES %0d, OVERFLOW %0d, bin %0d reads %0d",
                         port, lane, differences[item], shifts[port], samples, overflow, bin, count));
        end
      end
    end
  endtask

  // Every lane a block every 20 cycles at a phase of its own, 101 to 119
  // cycles behind the reference, whose first block is due at edge due
  task automatic dense_lanes(int reference [PORTS], longint due);
    int residue;
    int offset;
    int spacing;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      tx_mode[port] = DUE_MODE;
      spacing = spacing_register[port];
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        residue = 2 * (lane % 10) + lane / 10 - 2 * (reference[port] % 10) - reference[port] / 10;
        offset = modulo(next_index(port, lane) - next_index(port, reference[port]), spacing);
        if (offset >= spacing / 2) begin
          offset = offset - spacing;
        end
        tx_active[port][lane] = 1;
        tx_period[port][lane] = 20;
        tx_priority[port][lane] = 0;
        tx_due[port][lane] = due + 20 * offset + ((lane == reference[port]) ? 0 : 100 + modulo(residue, 20));
      end
    end
  endtask

  // lanes 0 to 4 of port 0 must be counting below the range
  task automatic check_counting_below(int reference [PORTS], string moment);
    logic [31:0] overflow;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 5; lane++) begin
      if (lane != reference[0]) begin
        axi_read(lane_address(0, lane, L_OVERFLOW), overflow);
        if (overflow == 0) begin
          fail($sformatf("port 0 lane %0d counts no overflow before %s", lane, moment));
        end
      end
    end
  endtask

  task automatic delay_lanes(int reference [PORTS], bit reference_only, int cycles);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if ((lane == reference[port]) == reference_only) begin
          tx_due[port][lane] = tx_due[port][lane] + cycles;
        end
      end
    end
  endtask

  // Every lane below the range at every visit. In port 0 the bins 0 are
  // full, and bin 1 is written and bin 0 read at every phase. A start then
  // comes so that lanes 0 to 4 are visited in the five cycles before the
  // clear, because their word 0 is the first that the clear writes. BIN_SHIFT
  // writes next race run starts, and a core reset ends the test while the
  // lanes again count below the range.
  task automatic edge_dense(int reference [PORTS]);
    int offsets [8];
    int taken_count;
    int kept_count;
    int lane;
    int latency;
    int register_slowest;
    int register_fastest;
    int memory_slowest;
    longint due;
    longint start;
    longint clear;
    longint stop;
    longint first_visit;
    longint pin;
    logic [31:0] data;
    logic [31:0] overflow;
    logic [31:0] old_shift;
    logic [31:0] new_shift;
    longint answered;
    string verdict;
    bit taken;
    offsets = '{-10, -8, -6, -4, -2, 0, 2, 0};
    write_all_ports(4 * W_BIN_SHIFT, 0);
    due = edge_now + 60;
    dense_lanes(reference, due);
    step_until(due + 200);

    // a run below the range at every visit, the clear five cycles after a reference block
    start_at(due + 20 * ((edge_now + 40 - due) / 20) + 5 - 11, start);
    clear = start + 11;
    first_visit = clear + 257;
    step_until(first_visit + 40);
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) begin
      if (lane != reference[0]) begin
        axi_write(hist_address(0, lane, 0), 32'hffff_ffff);
      end
    end
    delay_lanes(reference, 1, 80);
    step(200);
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) begin
      if (lane != reference[0]) begin
        while (modulo(edge_now - first_visit - lane, LANES) != lane) begin
          step(1);
        end
        axi_write(hist_address(0, lane, 1), $urandom);
      end
    end
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) begin
      if (lane != reference[0]) begin
        while (modulo(edge_now - first_visit - lane, LANES) != lane) begin
          step(1);
        end
        axi_read(hist_address(0, lane, 0), data);
      end
    end

    // a HIST read waits at most five cycles more than a register read
    register_slowest = 0;
    register_fastest = 1000;
    memory_slowest = 0;
    /*verilator unroll_disable*/
    for (int item = 0; item < 10; item++) begin
      step($urandom_range(0, 9));
      axi_read(port_address(0, 4 * W_BIN_SHIFT), data);
      latency = axi_result_redge - axi_result_raccept;
      register_slowest = (latency > register_slowest) ? latency : register_slowest;
      register_fastest = (latency < register_fastest) ? latency : register_fastest;
      step($urandom_range(0, 9));
      axi_read(hist_address(0, $urandom_range(0, LANES - 1), $urandom_range(0, 1)), data);
      latency = axi_result_redge - axi_result_raccept;
      memory_slowest = (latency > memory_slowest) ? latency : memory_slowest;
    end
    $display("port 0 read latency below the range: registers %0d to %0d cycles, HIST up to %0d",
             register_fastest, register_slowest, memory_slowest);
    if (memory_slowest > register_fastest + 6) begin
      fail($sformatf("HIST read took %0d cycles, registers %0d", memory_slowest, register_fastest));
    end
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) begin
      read_hist_range(0, lane, 0, 1);
    end
    check_counting_below(reference, "the start");

    // the start, with lane 0 visited five cycles before the clear
    start_at(first_visit + 20 * ((edge_now + 40 - first_visit) / 20) + 5 - 11, start);
    clear = start + 11;
    step_until(clear + 257 + 60);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port = port + 7) begin
      /*verilator unroll_disable*/
      for (lane = 0; lane < 5; lane++) begin
        axi_read(hist_address(port, lane, 0), data);
        axi_read(lane_address(port, lane, L_OVERFLOW), overflow);
        if (data != 0 || overflow != 0) begin
          fail($sformatf("port %0d lane %0d: bin 0 reads %0d and OVERFLOW %0d after the start", port, lane, data, overflow));
        end
        read_hist_range(port, lane, 1, 1);
      end
    end
    axi_run_command(2, stop);
    conclude_run(stop);

    // BIN_SHIFT of port 7 written around a run start. The run takes the write
    // answered before its clear and shows which one by bin 24 or 59 of a lead
    // of 40. In the last round the start waits for the command spacing after
    // a stop, and the write sent while it waits must go to the next run.
    taken_count = 0;
    kept_count = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      delay_lanes(reference, 0, 40);
      step(120);
      old_shift = register_bin_shift[7];
      new_shift = (old_shift == 0) ? 3 : 0;
      pin = due + 20 * ((edge_now + 40 - due) / 20) + 5 - 12;
      if (round == 7) begin
        axi_command_begin(2, stop);
        pin = stop + command_delay + 4;
        step_until(pin);
        run_start = 1;
        axi_command_end();
        transfer_begin(1, port_address(7, 4 * W_BIN_SHIFT), new_shift);
      end else begin
        if (offsets[round] < 0) begin
          step_until(pin + offsets[round]);
          transfer_begin(1, port_address(7, 4 * W_BIN_SHIFT), new_shift);
        end
        step_until(pin);
        run_start = 1;
        if (offsets[round] >= 0) begin
          step(offsets[round]);
          transfer_begin(1, port_address(7, 4 * W_BIN_SHIFT), new_shift);
        end
      end
      step_until(pin + 4);
      run_start = 0;
      transfer_wait(800);
      answered = axi_result_bedge;
      if (axi_result_bresp != OKAY) begin
        fail("BIN_SHIFT write around a run start not answered OKAY");
      end
      register_bin_shift[7] = new_shift;
      step_until(pin + 12 + 257 + 80);
      delay_lanes(reference, 1, 40);
      step(140);
      axi_run_command(2, stop);
      conclude_unknown_start(stop, pin + 12, pin + 12 + 80);
      clear = run_clear[run_count - 1];
      if (answered >= clear && answered <= clear + 256) begin
        fail($sformatf("BIN_SHIFT write answered at clock_edge %0d, during the clear from %0d", answered, clear));
      end
      taken = answered < clear;
      run_shift[run_count - 1][7] = taken ? new_shift : old_shift;
      if (round == 7) begin
        if (taken) begin
          fail($sformatf("BIN_SHIFT write sent while a start waited was answered at clock_edge %0d, before its clear at %0d", answered, clear));
        end
      end else begin
        taken_count += taken;
        kept_count += !taken;
      end
      if (taken) begin
        verdict = "taken by";
      end else begin
        verdict = "after";
      end
      $display("BIN_SHIFT write %0d cycles from the run pin (round %0d): answered at %0d, %s the clear at %0d (pin at %0d)",
               offsets[round], round, answered, verdict, clear, pin);
      lane = (reference[7] + 1 + round) % LANES;
      read_hist_range(7, lane, 24, 24);
      read_hist_range(7, lane, 59, 59);
    end
    if (taken_count == 0 || kept_count == 0) begin
      fail($sformatf("BIN_SHIFT writes around the run pin: %0d taken, %0d not, want both", taken_count, kept_count));
    end

    // a core reset while every lane counts below the range
    write_all_ports(4 * W_BIN_SHIFT, 0);
    delay_lanes(reference, 0, 80);
    step(120);
    start_at(due + 20 * ((edge_now + 40 - due) / 20) + 5 - 11, start);
    step_until(start + 11 + 257 + 40);
    delay_lanes(reference, 1, 80);
    step(200);
    check_counting_below(reference, "the core reset");
    core_reset(16);
    /*verilator unroll_disable*/
    for (lane = 0; lane < 5; lane++) begin
      axi_read(hist_address(0, lane, 0), data);
      axi_read(lane_address(0, lane, L_OVERFLOW), overflow);
      if (data != 0 || overflow != 0) begin
        fail($sformatf("lane %0d: bin 0 reads %0d and OVERFLOW %0d after a core reset", lane, data, overflow));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Lane events in a run
  // ---------------------------------------------------------------

  // Every lane sends a block every 10 cycles at a fixed phase. The
  // reference is on bus 0, its duplicate (the same PCS lane) on bus 1, and
  // every other lane lags the reference by 61 to 159 cycles, inside the
  // ring's span.
  int event_reference [PORTS];
  int event_duplicate [PORTS];
  int event_residue [PORTS][LANES];
  int event_first [PORTS][LANES];

  // Each lane misses its second marker, so it falls from tentative back to
  // unlocked, and locks at its fourth. The reference then misses markers 4
  // to 7 and loses lock, and its duplicate takes over while stamps of the
  // old reference stand in the emptied ring. The other lanes miss markers 5
  // to 8 and lose lock with a skew in the slot that no visit has taken:
  // visits of lane v fall on edges phase + v (mod 20) in the second run,
  // and the block that loses lock comes 10 to 13 edges after one of them.
  //
  // The duplicate's blocks never come exactly one edge after the
  // reference's losing block, unless +duplicate_next_edge asks for it. A
  // selection takes effect from the blocks two edges after the lock state
  // it reads, so that block still finds no reference and is dropped.
  function automatic void plan_lane_events(int port, int phase);
    int offset [2];
    int rest;
    int lag_blocks;
    int late;
    event_reference[port] = $urandom_range(0, 9);
    offset[0] = $urandom_range(1, 2);
    offset[1] = $urandom_range(1, 2);
    late = 10 + modulo(event_reference[port] + offset[0] + 1 - offset[1], 10);
    if ($test$plusargs("duplicate_next_edge")) begin
      event_duplicate[port] = late;
    end else begin
      event_duplicate[port] = 10 + modulo(late + $urandom_range(1, 9), 10);
    end
    random_pcs(port);
    tx_pcs[port][event_duplicate[port]] = tx_pcs[port][event_reference[port]];
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      event_residue[port][lane] = modulo(phase + lane + offset[lane / 10], 10);
      set_plan(port, lane, 1, NO_MARKER, 0);
      if (lane == event_reference[port]) begin
        event_first[port][lane] = 2;
        /*verilator unroll_disable*/
        for (int marker = 4; marker <= 7; marker++) begin
          set_plan(port, lane, marker, NO_MARKER, 0);
        end
      end else if (lane == event_duplicate[port]) begin
        event_first[port][lane] = 3;
      end else begin
        rest = modulo(event_residue[port][lane] - phase - lane, 20);
        lag_blocks = 7 + 2 * $urandom_range(0, 4);
        if ((rest < 10) != (lag_blocks % 2 == 1)) begin
          lag_blocks = lag_blocks + ((lag_blocks == 15) ? -1 : 1);
        end
        event_first[port][lane] = 2 + lag_blocks;
        /*verilator unroll_disable*/
        for (int marker = 5; marker <= 8; marker++) begin
          set_plan(port, lane, marker, NO_MARKER, 0);
        end
      end
    end
  endfunction

  // capture edge of a lane's block at marker position number marker
  function automatic longint marker_edge(longint base, int port, int lane, int marker);
    return base + event_residue[port][lane] + 10 * (event_first[port][lane] + 256 * marker);
  endfunction

  // the next start edge whose run has its first visit at phase (mod 20)
  function automatic longint start_for_visits(longint earliest, longint phase);
    longint clock_edge;
    clock_edge = earliest;
    while (modulo(clock_edge + 268 - phase, 20) != 0) begin
      clock_edge++;
    end
    return clock_edge;
  endfunction

  // Update timing of the lane statistics. The specification gives every
  // lane the same rule for a visit's sample, so every lane of every port
  // must show it at the same edge after its visit. A read of a port's
  // RUN_CYCLES gives that port's read phase, the accept edge less the
  // count, so a later read accepted at edge A sees the port at count
  // A - phase. There SAMPLES of lane v must equal the number of visits of
  // v numbered below count - delay, with one delay for the whole design.
  // Each lane is read where that number is about to grow, so a lane that
  // shows its sample one edge early reads one more.
  longint read_phase [PORTS];
  int accept_delay [2];
  int update_delay;
  bit update_timed [PORTS][LANES];

  function automatic longint visits_before(longint count, int lane, int delay);
    longint last;
    last = count - 1 - delay - lane;
    return (last < 0) ? 0 : last / LANES + 1;
  endfunction

  // the accept edge of a read started at the next falling edge, as the
  // last read of that start parity showed it
  function automatic longint next_accept();
    return edge_now + 1 + accept_delay[(edge_now + 1) % 2];
  endfunction

  task automatic timed_read(logic [19:0] address, output logic [31:0] data, output longint accept);
    axi_read(address, data);
    accept = axi_result_raccept;
    accept_delay[axi_result_start % 2] = int'(axi_result_raccept - axi_result_start);
    step(3);
  endtask

  task automatic measure_read_phases();
    logic [31:0] count;
    longint accept;
    // the first two reads start on edges of both parities, which gives both accept delays
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      if (port < 2 && (edge_now + 1) % 2 != port) begin
        step(1);
      end
      timed_read(port_address(port, 4 * W_RUN_CYCLES), count, accept);
      read_phase[port] = accept - longint'(count);
    end
  endtask

  // SAMPLES of the first candidate (port * 20 + lane) whose offset
  // (count - 1 - lane) mod 20 at the next accept edge is the wanted one;
  // pick is -1 once the deadline has passed
  task automatic read_samples_at(logic [PORTS*LANES-1:0] candidates, int wanted, longint deadline,
                                 output int pick, output longint count, output logic [31:0] samples);
    longint accept;
    pick = -1;
    while (pick < 0) begin
      if (edge_now > deadline) begin
        return;
      end
      /*verilator unroll_disable*/
      for (int item = 0; item < PORTS * LANES && pick < 0; item++) begin
        if (candidates[item] && modulo(next_accept() - read_phase[item / LANES] - 1 - item % LANES, LANES) == wanted) begin
          pick = item;
        end
      end
      if (pick < 0) begin
        step(1);
      end
    end
    timed_read(lane_address(pick / LANES, pick % LANES, L_SAMPLES), samples, accept);
    count = accept - read_phase[pick / LANES];
  endtask

  // The delay is found from lanes 0 and 1 of ports 0 and 1, one read at
  // each offset, and both ports must give the same.
  task automatic find_update_delay(longint deadline);
    logic [PORTS*LANES-1:0] candidates;
    longint counts [2][LANES];
    int lanes [2][LANES];
    logic [31:0] values [2][LANES];
    int found [2];
    int pick;
    longint count;
    logic [31:0] samples;
    bit fits;
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset < LANES; offset++) begin
        candidates = '0;
        candidates[port * LANES] = 1;
        candidates[port * LANES + 1] = 1;
        read_samples_at(candidates, offset, deadline, pick, count, samples);
        if (pick < 0) begin
          fail("lane update timing: no time left to find the delay");
          return;
        end
        lanes[port][offset] = pick % LANES;
        counts[port][offset] = count;
        values[port][offset] = samples;
      end
      found[port] = -1;
      /*verilator unroll_disable*/
      for (int delay = 0; delay < 3 * LANES && found[port] < 0; delay++) begin
        fits = 1;
        /*verilator unroll_disable*/
        for (int offset = 0; offset < LANES; offset++) begin
          if (longint'(values[port][offset]) != visits_before(counts[port][offset], lanes[port][offset], delay)) begin
            fits = 0;
          end
        end
        if (fits) begin
          found[port] = delay;
        end
      end
    end
    $display("lane statistics show a visit's sample %0d and %0d visits later in ports 0 and 1", found[0], found[1]);
    if (found[0] < 0 || found[0] != found[1]) begin
      fail($sformatf("lane update timing: ports 0 and 1 give delays %0d and %0d", found[0], found[1]));
    end
    update_delay = found[0];
  endtask

  // every lane not yet timed whose sensitive offset this run's accept edges reach
  task automatic time_lane_updates(longint deadline);
    logic [PORTS*LANES-1:0] candidates;
    int wanted;
    int pick;
    int remaining;
    longint count;
    logic [31:0] samples;
    wanted = modulo(update_delay - 1, LANES);
    candidates = '0;
    /*verilator unroll_disable*/
    for (int item = 0; item < PORTS * LANES; item++) begin
      if (!update_timed[item / LANES][item % LANES]
          && modulo(axi_result_raccept - read_phase[item / LANES] - 1 - item % LANES - wanted, 2) == 0) begin
        candidates[item] = 1;
      end
    end
    remaining = $countones(candidates);
    while (remaining > 0) begin
      read_samples_at(candidates, wanted, deadline, pick, count, samples);
      if (pick < 0) begin
        fail($sformatf("lane update timing: %0d lanes left unread at the deadline", remaining));
        return;
      end
      if (longint'(samples) != visits_before(count, pick % LANES, update_delay)) begin
        fail($sformatf("port %0d lane %0d: SAMPLES %0d at count %0d, the other lanes' timing gives %0d",
                       pick / LANES, pick % LANES, samples, count, visits_before(count, pick % LANES, update_delay)));
      end
      if (modulo(count - 1 - pick % LANES, LANES) == wanted) begin
        update_timed[pick / LANES][pick % LANES] = 1;
        candidates[pick] = 0;
        remaining--;
      end
    end
  endtask

  // Lock recovery, lock loss in a run, a reference that moves to its
  // duplicate, the lane update timing, transfers back to back through the
  // chain and RUN_CONTROL after two close stops
  task automatic test_lane_events();
    int phase;
    int lane;
    int order [PORTS];
    longint base;
    longint start;
    longint stop;
    longint deadline;
    longint last_loss;
    longint first_stop;
    longint second_stop;
    logic [31:0] data;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    phase = $urandom_range(0, LANES - 1);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      plan_lane_events(port, phase);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        due_lane(port, lane, 10, base + event_residue[port][lane]);
        tx_first_marker[port][lane] = event_first[port][lane];
      end
      hold_lanes(port);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][event_reference[port]]);
    end
    base = release_lanes(8'hff, base);
    deadline = NEVER;
    last_loss = 0;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      if (marker_edge(base, port, event_reference[port], 7) < deadline) begin
        deadline = marker_edge(base, port, event_reference[port], 7);
      end
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != event_reference[port] && lane != event_duplicate[port] && marker_edge(base, port, lane, 8) > last_loss) begin
          last_loss = marker_edge(base, port, lane, 8);
        end
        update_timed[port][lane] = 0;
      end
    end
    wait_locked('1, '1, 9000);
    step(12);

    // update timing in two runs, whose visits fall on edges of both parities
    start_at(start_for_visits(edge_now + 2, base + phase + 1 + 2 * $urandom_range(0, 9)), start);
    step_until(start + 268 + 40);
    measure_read_phases();
    find_update_delay(deadline - 40);
    time_lane_updates(deadline - 40);
    start_at(start_for_visits(edge_now + 2, base + phase), start);
    step_until(start + 268 + 40);
    measure_read_phases();
    time_lane_updates(deadline - 40);
    /*verilator unroll_disable*/
    for (int item = 0; item < PORTS * LANES; item++) begin
      if (!update_timed[item / LANES][item % LANES]) begin
        fail($sformatf("lane update timing: port %0d lane %0d never read at its edge", item / LANES, item % LANES));
      end
    end
    $display("lane update timing read in every lane, %0d edges before the first reference loss", deadline - edge_now);

    // the reference's loss, then every other lane's
    step_until(last_loss + 60);
    axi_run_command(2, stop);
    conclude_run(stop);

    // readback, the ports in turn, so that each request passes ports that
    // have just answered their own
    order = '{7, 0, 6, 1, 5, 2, 4, 3};
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      /*verilator unroll_disable*/
      for (int item = 0; item < PORTS; item++) begin
        if (lane_sampled(order[item], lane)) begin
          read_port(order[item], 'h1000 + 'h40 * lane + 4 * L_SAMPLES);
        end
      end
    end
    /*verilator unroll_disable*/
    for (int item = 0; item < PORTS; item++) begin
      lane = $urandom_range(0, LANES - 1);
      axi_write(hist_address(order[item], lane, 120), $urandom);
      read_port(order[(item + 1) % PORTS], 4 * W_PORT_STATUS);
      read_port(order[item], 'h4000 + 4 * (128 * lane + 120));
      read_port(order[(item + 1) % PORTS], 4 * W_LOCKED);
      read_port(order[item], 4 * W_DUPLICATES);
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      read_lane_words(port, event_reference[port], 16'h001f);
      read_lane_words(port, event_duplicate[port], 16'h0181);
    end

    // Every lane's marker errors and losses in two neighbouring ports. The
    // run's clear reaches every port in one cycle and a read reaches port
    // p one cycle after port p-1, so the two ports are read at edges of
    // both parities after the clear.
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        read_lane_words(port, lane, 16'h0018);
      end
    end

    // Two stops as close as the slave allows. The second waits from the
    // edge the top takes it until 16 cycles after the first was issued,
    // which ends before a read can follow it, so RUN_CONTROL reads 0.
    axi_command_begin(2, first_stop);
    axi_command_end();
    axi_command_begin(2, second_stop);
    axi_command_end();
    read_top(RUN_CONTROL, data);
    if (axi_result_raccept <= first_stop + command_delay + 16) begin
      fail("RUN_CONTROL read taken while the second stop may still wait");
    end else if (data != 0) begin
      fail($sformatf("RUN_CONTROL reads %h after two stops, want 0", data));
    end
    $display("second stop taken at %0d, issued at %0d, RUN_CONTROL read taken at %0d",
             second_stop + command_delay, first_stop + command_delay + 16, axi_result_raccept);
    judge_everything();
  endtask

  // ---------------------------------------------------------------
  // Run starts, stops and resets at chosen edges
  // ---------------------------------------------------------------

  // the lane sends at its period until its next block would be marker number marker
  function automatic void send_until_marker(int port, int lane, int marker);
    tx_stop[port][lane] = tx_first_marker[port][lane] + longint'(marker) * gen_spacing[port];
  endfunction

  // the lane's next block alone, taken at the given edge
  function automatic void send_at(int port, int lane, longint clock_edge);
    tx_stop[port][lane] = tx_sequence[port][lane] + 1;
    tx_due[port][lane] = clock_edge;
    tx_active[port][lane] = 1;
  endfunction

  task automatic wait_stopped(logic [PORTS-1:0] ports, logic [LANES-1:0] lanes, int limit);
    longint started;
    bit done;
    started = edge_now;
    done = 0;
    while (!done) begin
      done = 1;
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++) begin
          if (ports[port] && lanes[lane] && tx_sequence[port][lane] < tx_stop[port][lane]) begin
            done = 0;
          end
        end
      end
      if (edge_now > started + limit) begin
        fail("lanes did not reach their markers in time");
        finish_bench();
      end
      step(1);
    end
  endtask

  task automatic expect_read(logic [19:0] address, logic [31:0] mask, logic [31:0] want, string name);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) != want) begin
      fail($sformatf("%s reads %h, want %h under mask %h", name, data, want, mask));
    end
  endtask

  // closing visits of a run whose last visit is last
  function automatic int closing_visits(longint last, int interval);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (longint first = interval; first <= last; first += interval) begin
      count += int'(((last < first + 19) ? last : first + 19) - first + 1);
    end
    return count;
  endfunction

  // interval number, lane and, unless negative, sample count of a drift
  // record, both halves read
  task automatic check_record(int port, int record, int number, int lane, int samples = -1);
    logic [31:0] lower;
    logic [31:0] upper;
    axi_read(drift_address(port, record, 0), lower);
    axi_read(drift_address(port, record, 1), upper);
    if (upper[31:22] != number || upper[21:17] != lane) begin
      fail($sformatf("port %0d DRIFT[%0d] reads %h%h, want the record of lane %0d closing interval %0d",
                     port, record, upper, lower, lane, number));
    end
    if (samples >= 0 && upper[16:7] != samples) begin
      fail($sformatf("port %0d DRIFT[%0d] reads %h%h, want %0d samples", port, record, upper, lower, samples));
    end
  endtask

  // Drift records at run starts that end an active run. Port 0 has every
  // lane locked, one block per lane every 10 cycles and INTERVAL 40. Run 2
  // clears from visit 100 of run 1, right after lane 19's closing visit 99,
  // and run 3 from visit 91 of run 2, a closing visit of lane 11. The record
  // of the visit before each clear goes to the old run's pointer, the visit
  // at the clear writes none, and run 3 writes its own records from index 0
  // until it stops between its visits 59 and 80. Lanes 15 and 13 lag beyond
  // the ring's span and send a block one edge before run 2's and run 3's
  // clear, and lane 10 counts outside the histogram at the visit before run
  // 3's clear.
  task automatic test_start_drift();
    int lag [LANES];
    longint base;
    longint start;
    longint clear;
    longint stop;
    longint last;
    logic [31:0] data;
    begin_test();
    random_pcs(0);
    axi_write(port_address(0, 4 * W_SPACING), 256);
    axi_write(port_address(0, 4 * W_REF_LANE), tx_pcs[0][0]);
    axi_write(port_address(0, 4 * W_INTERVAL), 40);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      lag[lane] = lane % 10 + 10 * $urandom_range(0, 4);
    end
    lag[0] = 0;
    lag[13] = 163;
    lag[15] = 165;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      due_lane(0, lane, 10, base + lag[lane]);
    end
    wait_locked(8'h01, '1, 4000);
    step(12);

    // run 1, its visit 99 at an edge where lane 15 sends
    start = edge_now + 2;
    while (modulo(start + 11 + 257 + 99 - (base + 5), 10) != 0) begin
      start++;
    end
    start_at(start, start);
    clear = start + 11;

    // run 2 clears at visit 100 of run 1
    start_at(clear + 257 + 100 - 11, start);
    clear = start + 11;

    // Lane 10 lags 70 cycles more once run 2 has its base, so that its
    // visit 90 counts outside the histogram.
    step_until(clear + 257 + 12);
    tx_due[0][10] = tx_due[0][10] + 70;

    // run 3 clears at visit 91 of run 2, after lane 13 sends at visit 90
    start_at(clear + 257 + 91 - 11, start);
    clear = start + 11;
    step_until(clear + 257 + 50);
    axi_run_command(2, stop);
    conclude_run(stop);
    last = run_last[run_count - 1] - (clear + 257);
    if (last < 59 || last > 79) begin
      fail($sformatf("run 3 stopped at visit %0d, not between its visits 59 and 79", last));
    end

    // pointer and records of the three runs
    expect_read(port_address(0, 4 * W_DRIFT_POINTER), '1, closing_visits(last, 40), "port 0 DRIFT_POINTER");
    check_record(0, 0, 0, 0);
    check_record(0, 19, 0, 19);
    check_record(0, 20, 1, 0);
    check_record(0, 30, 1, 10);
    check_record(0, 39, 1, 19);

    // statistics of the lanes that were busy one edge before run 3's clear
    expect_read(lane_address(0, 10, L_OVERFLOW), '1, 0, "port 0 lane 10 OVERFLOW");
    read_lane_words(0, 10, 16'h7de0);
    read_hist_range(0, 10, 63, 65);
    read_lane_words(0, 13, 16'h0580);
    read_lane_words(0, 15, 16'h0500);
    read_port_registers(0);
    judge_everything();
  endtask

  // INTERVAL_NUMBER after stops whose last visit is 389, 391 and 393, with
  // INTERVAL 49 in ports 0 and 7. Visit 392 begins interval 8, so a stop at
  // visit 391, the last of interval 7, leaves 7. A written stop is taken a
  // fixed number of cycles after its write is accepted. The first stop
  // measures that delay and is aimed with a guess of one cycle, and is
  // repeated if the guess was wrong. Each start is placed so that its stop's
  // write is accepted at an edge of axi_clk.
  task automatic test_stop_interval();
    int targets [$];
    int target;
    int delay;
    bit guessed;
    longint latency;
    longint accept_phase;
    longint start;
    longint wanted;
    longint accept;
    longint last;
    begin_test();
    axi_write(port_address(0, 4 * W_INTERVAL), 49);
    axi_write(port_address(7, 4 * W_INTERVAL), 49);
    latency = axi_result_waccept - axi_result_start;
    accept_phase = axi_result_waccept;
    targets = '{389, 391, 393};
    while (targets.size() > 0) begin
      target = targets.pop_front();
      guessed = command_delay < 0;
      delay = guessed ? 1 : int'(command_delay);
      start = edge_now + 4;
      while (modulo(start + 257 + target - delay - accept_phase, 2) != 0) begin
        start++;
      end
      start_at(start, start);
      wanted = start + 257 + target - delay;
      step_until(wanted - latency - 1);
      axi_command_begin(2, accept);
      axi_command_end();
      latency = axi_result_waccept - axi_result_start;
      accept_phase = accept;
      conclude_run(accept);
      last = run_last[run_count - 1] - (run_clear[run_count - 1] + 257);
      $display("stop aimed at visit %0d, last visit %0d", target, last);
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port += PORTS - 1) begin
        expect_read(port_address(port, 4 * W_INTERVAL_NUMBER), '1, 32'(last / 49),
                    $sformatf("port %0d INTERVAL_NUMBER after last visit %0d", port, last));
      end
      if (last != target) begin
        if (guessed) begin
          targets.push_front(target);
        end else begin
          fail($sformatf("stop aimed at visit %0d, last visit %0d", target, last));
        end
      end
    end
    judge_everything();
  endtask

  // Lock error counters at run starts. A lane's expected marker is a wrong
  // block taken two edges before the clear's first edge C, one edge before
  // it, or at it, and only the one at C counts in the new run. For the pin
  // start lanes 1 to 3 take data blocks in place of their markers at C-2,
  // C-1 and C, lane 11 takes a marker with both parities wrong at C-1, lane
  // 12 one with a wrong BIP7 at C, and bus 1 a bad tag at C-2. For the
  // written start the reference, lane 10, misses its fourth marker in a row
  // at C-1 and loses lock there, lane 5 locks to the same PCS lane at C-2,
  // lane 4 takes a wrong BIP3 at C, and bad tags come on bus 0 at C-1 and on
  // bus 1 at C. The new run then has lane 5 as reference, no duplicate, no
  // REF_LOST and no lock loss. Ports 0 and 7 take the same blocks.
  task automatic test_start_counters();
    localparam logic [PORTS-1:0] USED = 8'h81;
    longint base;
    longint start;
    longint clear;
    longint accept;
    longint stop;
    begin_test();
    base = edge_now + 60;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port += PORTS - 1) begin
      random_pcs(port);
      tx_pcs[port][5] = tx_pcs[port][10];
      axi_write(port_address(port, 4 * W_SPACING), 256);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][10]);
      /*verilator unroll_disable*/
      for (int item = 0; item < 3; item++) begin
        due_lane(port, 1 + item, 3, base + item);
        send_until_marker(port, 1 + item, 2);
        set_plan(port, 1 + item, 2, NO_MARKER, 0);
        due_lane(port, 10 + item, 3, base + item);
        send_until_marker(port, 10 + item, (item == 0) ? 5 : 2);
      end
      set_plan(port, 11, 2, BOTH_BAD, 0);
      set_plan(port, 12, 2, BIP7_BAD, 0);
      /*verilator unroll_disable*/
      for (int marker = 2; marker <= 5; marker++) begin
        set_plan(port, 10, marker, NO_MARKER, 0);
      end
      set_plan(port, 4, 2, BIP3_BAD, 0);
    end
    wait_stopped(USED, 20'h0180e, 2000);

    // pin start
    start = edge_now + 4;
    clear = start + 11;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port += PORTS - 1) begin
      send_at(port, 1, clear - 2);
      send_at(port, 2, clear - 1);
      send_at(port, 3, clear);
      send_at(port, 11, clear - 1);
      send_at(port, 12, clear);
      bad_tag_edge[port][1] = clear - 2;

      // the reference sends back to back after the clear's first edge, and
      // lanes 4 and 5 take turns on bus 0
      tx_period[port][10] = 1;
      tx_due[port][10] = clear + 1;
      due_lane(port, 4, 1, clear + 1);
      send_until_marker(port, 4, 2);
      due_lane(port, 5, 1, clear + 2);
      send_until_marker(port, 5, 1);
    end
    start_at(start, start);
    step_until(clear + 257);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port += PORTS - 1) begin
      expect_read(lane_address(port, 1, L_MARKERS), '1, 0, $sformatf("port %0d lane 1 MARKER_ERRORS, marker missed at C-2", port));
      expect_read(lane_address(port, 2, L_MARKERS), '1, 0, $sformatf("port %0d lane 2 MARKER_ERRORS, marker missed at C-1", port));
      expect_read(lane_address(port, 3, L_MARKERS), '1, 1, $sformatf("port %0d lane 3 MARKER_ERRORS, marker missed at C", port));
      expect_read(lane_address(port, 11, L_BIP3), '1, 0, $sformatf("port %0d lane 11 BIP3_ERRORS, wrong at C-1", port));
      expect_read(lane_address(port, 11, L_BIP7), '1, 0, $sformatf("port %0d lane 11 BIP7_ERRORS, wrong at C-1", port));
      expect_read(lane_address(port, 12, L_BIP7), '1, 1, $sformatf("port %0d lane 12 BIP7_ERRORS, wrong at C", port));
      expect_read(port_address(port, 4 * W_BAD_TAGS), '1, 0, $sformatf("port %0d BAD_TAGS, bad tag at C-2", port));
      read_lane_words(port, 11, 16'h0009);
      read_lane_words(port, 12, 16'h000b);
    end

    // stop, then a written start once lanes 4, 5 and 10 wait at their markers
    axi_run_command(2, stop);
    conclude_run(stop);
    wait_stopped(USED, 20'h00430, 2000);
    axi_command_begin(1, accept);
    clear = accept + command_delay + 11;
    add_run(clear);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port += PORTS - 1) begin
      send_at(port, 5, clear - 2);
      send_at(port, 10, clear - 1);
      send_at(port, 4, clear);
      bad_tag_edge[port][0] = clear - 1;
      bad_tag_edge[port][1] = clear;
    end
    axi_command_end();
    step_until(clear + 257);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port += PORTS - 1) begin
      expect_read(lane_address(port, 10, L_MARKERS), '1, 0, $sformatf("port %0d lane 10 MARKER_ERRORS, fourth missed marker at C-1", port));
      expect_read(lane_address(port, 10, L_LOSSES), '1, 0, $sformatf("port %0d lane 10 LOCK_LOSSES, lock lost at C-1", port));
      expect_read(lane_address(port, 10, L_STATUS), 32'h1, 0, $sformatf("port %0d lane 10 LANE_STATUS", port));
      expect_read(lane_address(port, 5, L_STATUS), 32'h1, 1, $sformatf("port %0d lane 5 LANE_STATUS", port));
      expect_read(lane_address(port, 4, L_BIP3), '1, 1, $sformatf("port %0d lane 4 BIP3_ERRORS, wrong at C", port));
      expect_read(port_address(port, 4 * W_PORT_STATUS), 32'h1ff, 32'h055, $sformatf("port %0d PORT_STATUS, reference lost at C-1", port));
      expect_read(port_address(port, 4 * W_DUPLICATES), '1, 0, $sformatf("port %0d DUPLICATES, shared from C-2 to C-1", port));
      expect_read(port_address(port, 4 * W_BAD_TAGS), '1, 32'h0001_0000, $sformatf("port %0d BAD_TAGS, bad tags at C-1 and C", port));
      read_port(port, 4 * W_LOCKED);
    end
    judge_everything();
  endtask

  // Each lane's BASE is set anew in every run, and each OVERFLOW counts its
  // own lane alone. Every lane of every port sends in a fixed slot of a
  // 10-cycle frame. In the first run every lane but the reference falls 7
  // frames behind after its first sample, so a base kept from that run
  // sends the lane out of the histogram in the second. In the second run
  // one lane of each port falls 7 frames further behind after its first
  // sample and is the only one that overflows. OVERFLOW is read in every
  // lane of every port.
  task automatic test_base_overflow();
    int reference [PORTS];
    int counting [PORTS];
    longint base;
    longint start;
    longint first_visit;
    longint stop;
    logic [31:0] data;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      reference[port] = $urandom_range(0, LANES - 1);
      counting[port] = (reference[port] + $urandom_range(1, LANES - 1)) % LANES;
      frame_port(port, reference[port], 0, base);
      frame_jitter[port] = 0;
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
    end
    wait_locked('1, '1, 4000);
    step(12);

    // first run
    pin_start(start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 20);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = lane == reference[port];
      end
    end
    step(70);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        tx_active[port][lane] = 1;
      end
    end

    // second run
    pin_start(start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 20);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      tx_active[port][counting[port]] = 0;
    end
    step(70);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      tx_active[port][counting[port]] = 1;
    end
    step(100);
    axi_run_command(2, stop);
    conclude_run(stop);

    // readback
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        axi_read(lane_address(port, lane, L_OVERFLOW), data);
        if ((lane == counting[port]) != (data != 0)) begin
          fail($sformatf("port %0d lane %0d OVERFLOW reads %0d, where lane %0d alone counts", port, lane, data, counting[port]));
        end
        if (lane_sampled(port, lane)) begin
          read_port(port, 'h1000 + 'h40 * lane + 4 * L_BASE);
        end
      end
    end
    judge_everything();
  endtask

  // a transfer that the AXI master presents at the next edge, without waiting
  function automatic void transfer_go(int kind, logic [19:0] address, logic [31:0] data);
    axi_kind = kind;
    axi_request_waddr = address;
    axi_request_raddr = address;
    axi_request_wdata = data;
    axi_request_wstrb = 4'hf;
    axi_request_delay = 0;
    axi_done = 0;
    axi_go = 1;
  endfunction

  // Transfers presented around a core reset, with the slave idle and the
  // core running. R is the first edge that samples rst_n low. A read or a
  // write of port 7 is first seen valid at edges R-1 to R+2, with R at both
  // phases of axi_clk, and reads and writes take turns over the phases. The
  // slave raises no ready from edge R+2 on and the reset acts at R+4, so a
  // transfer taken up to edge R+3 meets the reset and is answered with
  // SLVERR, and a write answered so leaves the register at its reset value.
  // Any other one waits for the clear after the reset, is the first transfer
  // taken after it, and is answered normally.
  task automatic test_reset_accept();
    int kind;
    int valid_after;
    int odd;
    int taken_after;
    longint reset_edge;
    longint accept;
    logic [1:0] response;
    logic [19:0] address;
    logic [31:0] data;
    real offset;
    begin_test();
    address = port_address(7, 4 * W_ALARM_HIGH);
    /*verilator unroll_disable*/
    for (int point = 0; point < 8; point++) begin
      valid_after = point / 2 - 1;
      odd = point % 2;
      kind = modulo(valid_after + odd, 2);
      data = 32'h0000_1200 + point;
      offset = pin_offset();

      // rst_n falls after edge F, so R is F+1, and a transfer set going
      // after edge G is first seen valid at edge G+2
      if (modulo(edge_now + ((valid_after <= 1) ? 2 - valid_after : 1) - odd, 2) != 0) begin
        step(1);
      end
      if (valid_after <= 1) begin
        transfer_go(kind, address, data);
        step(1 - valid_after);
        core_reset_fall(offset);
      end else begin
        core_reset_fall(offset);
        step(valid_after - 1);
        transfer_go(kind, address, data);
      end
      reset_edge = core_fall_edge + 1;
      step_until(core_fall_edge + 16);
      core_reset_rise(offset);
      transfer_wait(400);
      accept = (kind == 0) ? axi_result_raccept : axi_result_waccept;
      response = (kind == 0) ? axi_result_rresp : axi_result_bresp;
      taken_after = int'(accept - reset_edge);
      $display("%s seen valid %0d edges after R, R %s: taken %0d edges after R, answered %0d", (kind == 0) ? "read" : "write",
               int'(axi_result_start + 1 - reset_edge), (reset_edge % 2 == 1) ? "odd" : "even", taken_after, response);
      if (axi_result_start + 1 - reset_edge != valid_after || reset_edge % 2 != odd) begin
        fail("transfer not presented at the planned edge");
      end
      if (axi_dropped) begin
        fail("transfer around a core reset dropped");
      end else if (taken_after <= 3) begin
        if (response != SLVERR) begin
          fail($sformatf("transfer taken %0d edges after R answered %0d, want SLVERR", taken_after, response));
        end else if (kind == 1) begin
          read_port(7, 4 * W_ALARM_HIGH);
        end
      end else if (accept < core_rise_edge + 279) begin
        fail($sformatf("transfer taken %0d edges after R, in the core reset or its clear, answered %0d", taken_after, response));
      end else begin
        judge_first_access(core_rise_edge, accept);
        if (response != OKAY) begin
          fail($sformatf("transfer taken after the clear answered %0d", response));
        end else if (kind == 0 && axi_result_rdata != 32'h7fff) begin
          fail($sformatf("read taken after the clear returned %h, want 00007fff", axi_result_rdata));
        end else if (kind == 1) begin
          model_write(address, data, axi_result_bedge);
          read_port(7, 4 * W_ALARM_HIGH);
        end
      end
      step_until(core_rise_edge + 290);
    end
  endtask

  // Lanes that are not locked through a run. A block is looked up only
  // when its lane is locked after it, so such a lane takes no sample and
  // counts nothing in OUT_OF_SPAN, whatever its index. In every port the
  // reference on bus 1 and three other lanes send a block every 2 cycles.
  // Lane C on bus 0 is locked and lags the reference by 40 blocks, beyond
  // the ring's span, so each of its blocks counts in OUT_OF_SPAN. Lanes N0
  // and N1, one on each bus, are never locked. In the even ports they send
  // no marker and keep index 0, which a locked lane would count as out of
  // span while the reference's next index is 17 to 128. In the odd ports
  // they stay tentative, since each expected position holds a marker of
  // another PCS lane than the last, and trail the reference by 40 and 30
  // blocks. N0 and N1 are the last lanes of their buses in ports 0 and 1
  // and move down one lane every two ports.
  task automatic test_unlocked_lanes();
    int reference [PORTS];
    int lane_c [PORTS];
    int lane_n [PORTS][2];
    int other_pcs [2];
    logic [31:0] data;
    longint base;
    longint start;
    longint first_visit;
    longint stop;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      random_pcs(port);
      lane_n[port][0] = 9 - port / 2;
      lane_n[port][1] = 19 - port / 2;
      reference[port] = 10 + modulo(lane_n[port][1] - 10 + $urandom_range(1, 9), 10);
      lane_c[port] = modulo(lane_n[port][0] + $urandom_range(1, 9), 10);
      due_lane(port, reference[port], 2, base + 100);
      due_lane(port, lane_c[port], 2, base + 100 + 2 * 40 + 1);
      due_lane(port, lane_n[port][0], 2, base + 100 + 2 * 40);
      due_lane(port, lane_n[port][1], 2, base + 100 + 2 * 30 + 1);
      tx_priority[port][reference[port]] = 1;
      other_pcs[0] = unused_pcs(port);
      other_pcs[1] = unused_pcs(port, other_pcs[0]);
      /*verilator unroll_disable*/
      for (int bus = 0; bus < 2; bus++) begin
        if (port % 2 == 0) begin
          tx_first_marker[port][lane_n[port][bus]] = NEVER;
        end else begin
          /*verilator unroll_disable*/
          for (int marker = 1; marker < PLAN_LENGTH; marker++) begin
            set_plan(port, lane_n[port][bus], marker, WRONG_LANE, other_pcs[(marker + bus) % 2]);
          end
        end
      end
      hold_lanes(port);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
    end
    base = release_lanes(8'hff, base);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      wait_locked(8'(1 << port), 20'(1 << reference[port]) | 20'(1 << lane_c[port]), 2000);
    end
    step(12);
    pin_start(start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 400);
    axi_run_command(2, stop);
    conclude_run(stop);

    // readback
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_read(lane_address(port, lane_c[port], L_OUT_OF_SPAN), data);
      if (data == 0) begin
        fail($sformatf("port %0d lane %0d, locked beyond the span, counts nothing in OUT_OF_SPAN", port, lane_c[port]));
      end
      /*verilator unroll_disable*/
      for (int bus = 0; bus < 2; bus++) begin
        read_lane_words(port, lane_n[port][bus], 16'h0001);
        axi_read(lane_address(port, lane_n[port][bus], L_SAMPLES), data);
        if (data != 0) begin
          fail($sformatf("port %0d lane %0d, not locked, has %0d samples", port, lane_n[port][bus], data));
        end
        axi_read(lane_address(port, lane_n[port][bus], L_OUT_OF_SPAN), data);
        if (data != 0) begin
          fail($sformatf("port %0d lane %0d, not locked, counts %0d in OUT_OF_SPAN", port, lane_n[port][bus], data));
        end
      end
    end
    judge_everything();
  endtask

  // Answers to writes of the counting bin at every phase of its increment,
  // in ports 0 and 7. The lanes send as in increment_writes, so each of
  // the two lanes after the reference counts in bin 64 at every visit and
  // no other lane of its bank is sampled. Every write is served in the
  // cycle in which it reaches the bank, except one that reaches it in the
  // visit's cycle T, which waits a cycle, and its answer follows by a fixed
  // number of cycles. Of the 20 phases, therefore, at most one is answered
  // later than the others, by one axi_clk cycle.
  task automatic test_write_answers();
    int reference [PORTS];
    int lanes [2];
    int side;
    int target;
    int phase;
    int lead;
    int port;
    int answer [LANES];
    int shortest;
    int later;
    longint base;
    longint start;
    longint first_visit;
    longint wanted;
    longint call;
    begin_test();
    /*verilator unroll_disable*/
    for (int pick = 0; pick < 2; pick++) begin
      port = (pick == 0) ? 0 : PORTS - 1;
      reference[port] = $urandom_range(0, LANES - 1);
      axi_write(port_address(port, 4 * W_SPACING), 256);
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
    end
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int pick = 0; pick < 2; pick++) begin
      port = (pick == 0) ? 0 : PORTS - 1;
      /*verilator unroll_disable*/
      for (int item = 0; item < 3; item++) begin
        due_lane(port, (reference[port] + item) % LANES, 3, base + item);
      end
    end
    /*verilator unroll_disable*/
    for (int pick = 0; pick < 2; pick++) begin
      port = (pick == 0) ? 0 : PORTS - 1;
      wait_locked(PORTS'(1) << port, (LANES'(7) << reference[port]) | (LANES'(7) >> (LANES - reference[port])), 2000);
    end
    step(12);
    pin_start(start);
    first_visit = start + 11 + 257;
    step_until(first_visit + 40);

    lead = 3;
    /*verilator unroll_disable*/
    for (int pick = 0; pick < 2; pick++) begin
      port = (pick == 0) ? 0 : PORTS - 1;
      /*verilator unroll_disable*/
      for (int item = 0; item < 2; item++) begin
        lanes[item] = (reference[port] + 1 + item) % LANES;
      end
      /*verilator unroll_disable*/
      for (int item = 0; item < LANES; item++) begin
        answer[item] = -1;
      end

      // one write per phase
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt < 3 * LANES; attempt++) begin
        target = -1;
        /*verilator unroll_disable*/
        for (int item = LANES - 1; item >= 0; item--) begin
          if (answer[item] < 0) begin
            target = item;
          end
        end
        if (target < 0) begin
          break;
        end

        // Writes are taken at edges of one parity, which picks the lane that
        // can meet this phase.
        side = (modulo(axi_result_waccept - first_visit - lanes[0] - target, 2) == 0) ? 0 : 1;
        wanted = edge_now + lead + 1;
        while (modulo(wanted - first_visit - lanes[side], LANES) != target) begin
          wanted++;
        end
        step_until(wanted - lead);
        call = edge_now;
        axi_write(hist_address(port, lanes[side], 64), 32'(attempt));
        lead = int'(axi_result_waccept - call);
        phase = modulo(axi_result_waccept - first_visit - lanes[side], LANES);
        if (answer[phase] < 0) begin
          answer[phase] = int'(axi_result_bedge - axi_result_waccept);
        end
      end

      // the answers of all phases but one alike
      shortest = -1;
      /*verilator unroll_disable*/
      for (int item = 0; item < LANES; item++) begin
        if (answer[item] < 0) begin
          fail($sformatf("port %0d: no write taken at phase %0d", port, item));
        end else if (shortest < 0 || answer[item] < shortest) begin
          shortest = answer[item];
        end
      end
      later = 0;
      /*verilator unroll_disable*/
      for (int item = 0; item < LANES; item++) begin
        if (answer[item] > shortest) begin
          later++;
          $display("port %0d: the write at phase %0d is answered %0d cycles after it was taken, the others %0d", port, item, answer[item], shortest);
          if (answer[item] != shortest + 2) begin
            fail($sformatf("port %0d: the write at phase %0d is answered %0d cycles after it was taken, want %0d or %0d",
                           port, item, answer[item], shortest, shortest + 2));
          end
        end
      end
      if (later > 1) begin
        fail($sformatf("port %0d: writes of the counting bin at %0d phases answered later than the others, want one at most", port, later));
      end
    end
  endtask

  // Interval counts past 32,768. Every lane of every port sends in a fixed
  // slot of a 10-cycle frame beside its reference, so it is sampled at every
  // visit, and INTERVAL closes the first interval after 32,840 visits of each
  // lane. Two lanes of each port have INT_COUNT read once it stands above
  // 32,768, and after the closing visits one record of each port must carry
  // the count saturated at 1,023. This takes about 661,000 edges, the
  // shortest run in which bit 15 of an interval count is set.
  task automatic test_interval_count();
    localparam int VISITS = 32840;
    localparam int COUNT_BIT = 32768;
    int reference [PORTS];
    int lane;
    logic [31:0] data;
    longint base;
    longint start;
    longint first_visit;
    longint stop;
    begin_test();
    write_all_ports(4 * W_SPACING, 256);
    write_all_ports(4 * W_INTERVAL, LANES * VISITS);
    base = edge_now + 4;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      reference[port] = $urandom_range(0, LANES - 1);
      frame_port(port, reference[port], 0, base);
      frame_jitter[port] = 0;
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      axi_write(port_address(port, 4 * W_REF_LANE), tx_pcs[port][reference[port]]);
    end
    wait_locked('1, '1, 4000);
    step(12);
    pin_start(start);
    first_visit = start + 11 + 257;

    // counts above 32,768, read before the interval closes
    step_until(first_visit + LANES * (COUNT_BIT + 30));
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int pick = 0; pick < 2; pick++) begin
        lane = $urandom_range(0, LANES - 1);
        axi_read(lane_address(port, lane, L_INT_COUNT), data);
        if (data <= COUNT_BIT) begin
          fail($sformatf("port %0d lane %0d INT_COUNT reads %0d at visit %0d, want above %0d",
                         port, lane, data, edge_now - first_visit, COUNT_BIT));
        end
      end
    end
    if (edge_now >= first_visit + LANES * VISITS) begin
      fail($sformatf("INT_COUNT reads ran to visit %0d, past the closing visits", edge_now - first_visit));
    end

    // records of the first closing visits, lane v in record v
    step_until(first_visit + LANES * VISITS + LANES + 4);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      lane = $urandom_range(0, LANES - 1);
      check_record(port, lane, 0, lane, 1023);
    end
    axi_run_command(2, stop);
    conclude_run(stop);
    judge_everything();
  endtask

  // ---------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------

  // Bench state as it stands at time zero, set again ahead of every test
  function automatic void clear_bench();
    rst_n = 0;
    axi_rst_n = 0;
    run_start = 0;
    scan_en = 0;
    scan_in = 0;
    scan_top_in = 0;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 1;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 1;

    // results and status check
    test_errors = 0;
    dropped_blocks = 0;
    beats_checked = 0;
    edge_now = 0;
    core_low = 0;
    core_fall_edge = 0;
    core_rise_edge = -1000;
    status_judged_from = 24;

    // traffic and lock model
    clear_traffic();
    reset_lock_model();

    // AXI master and protocol checker
    axi_go = 0;
    axi_kind = 0;
    axi_request_waddr = 0;
    axi_request_raddr = 0;
    axi_request_wdata = 0;
    axi_request_wstrb = 0;
    axi_request_delay = 0;
    axi_done = 0;
    axi_dropped = 0;
    axi_result_bresp = 0;
    axi_result_rresp = 0;
    axi_result_rdata = 0;
    axi_result_waccept = 0;
    axi_result_raccept = 0;
    axi_result_bedge = 0;
    axi_result_redge = 0;
    axi_result_start = 0;
    axi_checked = 0;
    engine_checked = 0;
    engine_busy = 0;
    engine_want_write = 0;
    engine_want_read = 0;
    engine_got_aw = 0;
    engine_got_ar = 0;
    engine_got_b = 0;
    engine_got_r = 0;
    engine_b_wait = 0;
    engine_r_wait = 0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_awready = 0;
    previous_bresp = 0;
    previous_rresp = 0;
    previous_rdata = 0;
    outstanding_writes = 0;
    outstanding_reads = 0;
    axi_fall_edge = 0;
    axi_low = 0;

    // runs, replay and the tests' own tables
    log_origin = 0;
    command_delay = -1;
    replay_reset();
    judged_reads = 0;
    model_port_alarm = 0;
    judge_busy = 0;
    accept_delay[0] = 0;
    accept_delay[1] = 0;
    update_delay = 0;

    // tables by port
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      frame_shuffled[port] = 0;
      event_reference[port] = 0;
      event_duplicate[port] = 0;
      read_phase[port] = 0;
      /*verilator unroll_disable*/
      for (int bus = 0; bus < 2; bus++) begin
        lane_valid[port][bus] = 0;
        lane_tag[port][bus] = 0;
        lane_block[port][bus] = 0;
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++) begin
          expected_beat[port][bus][slot] = '0;
        end
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 10; slot++) begin
          frame_slot[port][bus][slot] = 0;
        end
      end
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        wanted_index[port][lane] = 0;
        event_residue[port][lane] = 0;
        event_first[port][lane] = 0;
        update_timed[port][lane] = 0;
        /*verilator unroll_disable*/
        for (int item = 0; item < 3; item++) begin
          planned_edge[port][lane][item] = 0;
        end
      end
    end
  endfunction

  // +tests=NAME:SEED,NAME:SEED,... runs the tests in turn
  function automatic void parse_tests(string list);
    int first;
    int colon;
    first = 0;
    colon = -1;
    /*verilator unroll_disable*/
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        if (colon <= first || colon >= index - 1) begin
          fail($sformatf("test list entry '%s' is not NAME:SEED", list.substr(first, index - 1)));
        end else begin
          test_list.push_back(list.substr(first, colon - 1));
          seed_list.push_back(list.substr(colon + 1, index - 1).atoi());
        end
        first = index + 1;
        colon = -1;
      end else if (list.getc(index) == ":") begin
        colon = index;
      end
    end
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": watchdog_edge = 40000;
      "lock_standard": watchdog_edge = 40000;
      "lock_errors": watchdog_edge = 30000;
      "skew_lead": watchdog_edge = 30000;
      "runs": watchdog_edge = 40000;
      "core_reset": watchdog_edge = 30000;
      "axi_reset": watchdog_edge = 20000;
      "reset_sweep": watchdog_edge = 60000;
      "hist_access": watchdog_edge = 40000;
      "increment_writes": watchdog_edge = 20000;
      "skew_sweep": watchdog_edge = 40000;
      "edge_bins": watchdog_edge = 60000;
      "skew_burst": watchdog_edge = 40000;
      "lane_events": watchdog_edge = 40000;
      "ref_loss": watchdog_edge = 20000;
      "start_drift": watchdog_edge = 8000;
      "stop_interval": watchdog_edge = 6000;
      "start_counters": watchdog_edge = 6000;
      "reset_accept": watchdog_edge = 5000;
      "base_overflow": watchdog_edge = 15000;
      "unlocked_lanes": watchdog_edge = 8000;
      "write_answers": watchdog_edge = 8000;
      "interval_count": watchdog_edge = 670000;
      default: watchdog_edge = 1000;
    endcase
    case (test_name)
      "workload": test_workload();
      "lock_standard": test_lock_standard();
      "lock_errors": test_lock_errors();
      "skew_lead": test_skew_lead();
      "runs": test_runs();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_sweep": test_reset_sweep();
      "hist_access": test_hist_access();
      "increment_writes": test_increment_writes();
      "skew_sweep": test_skew_sweep();
      "edge_bins": test_edge_bins();
      "skew_burst": test_skew_burst();
      "lane_events": test_lane_events();
      "ref_loss": test_ref_loss();
      "start_drift": test_start_drift();
      "stop_interval": test_stop_interval();
      "start_counters": test_start_counters();
      "reset_accept": test_reset_accept();
      "base_overflow": test_base_overflow();
      "unlocked_lanes": test_unlocked_lanes();
      "write_answers": test_write_answers();
      "interval_count": test_interval_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    string revision_name;
    string list;
    $readmemh("tests/cases/alignment_markers.hex", marker_table);
    /*verilator unroll_disable*/
    for (int lane = 1; lane < LANES; lane++) begin
      if (marker_table[lane] == marker_table[lane - 1]) begin
        fail("marker encodings not read from tests/cases/alignment_markers.hex");
      end
    end
    if (!$value$plusargs("revision=%s", revision_name)) begin
      revision_name = "a";
    end
    if (revision_name != "a" && revision_name != "b") begin
      fail($sformatf("unknown revision %s", revision_name));
    end
    edge_bins = revision_name == "b";
    $display("overflow rule of revision %s", revision_name);

    // one test from +test and +seed, or a list from +tests
    if ($value$plusargs("tests=%s", list)) begin
      parse_tests(list);
    end else begin
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", test_seed)) begin
        test_seed = 1;
      end
      test_list.push_back(test_name);
      seed_list.push_back(test_seed);
    end
    if (test_list.size() == 0) begin
      fail("no test named");
    end
    if (error_count > 0) begin
      $display("bench setup FAIL, %0d errors", error_count);
    end

    // Each test ends on an edge where axi_clk is low, as at time zero, so
    // the next one sees the same phase of axi_clk against its edge count.
    /*verilator unroll_disable*/
    for (test_number = 0; test_number < test_list.size(); test_number++) begin
      test_name = test_list[test_number];
      test_seed = seed_list[test_number];
      clear_bench();
      void'($urandom(test_seed));
      $display("TEST %s seed %0d", test_name, test_seed);
      run_test();
      step(10);
      if (axi_clk) begin
        step(1);
      end
      report_test();
    end
    end_run();
  end

endmodule
