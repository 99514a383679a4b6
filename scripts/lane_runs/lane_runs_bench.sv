// Each lane's histogram base, overflow counter and out-of-span counter of one partition, over four runs

`timescale 1ns / 1ps

module lane_runs_bench;

  // The main bench reads these registers in a few lanes of most ports, and its runs repeat their
  // skews, so a lane whose base missed the clear of a run start, or whose counter took another
  // lane's events or a wrong sum, could pass it. Here every lane is read in every run, and the lanes
  // that overflow change from run to run. Lane 10 b + s sends on bus b in the cycles that are s
  // modulo 10, so its skew behind lane 0 is s cycles until the bench holds some lanes back.
  localparam int LANES = 20;
  localparam int SPACING = 256;
  localparam int PERIOD = 10;
  localparam int HELD_BLOCKS = 10;
  localparam int SPAN_HELD_BLOCKS = 20;
  localparam int SPAN_BLOCKS = 25;
  localparam int NONE = 2;

  // register word addresses
  localparam int W_SPACING = 0;
  localparam int W_REF_LANE = 1;
  localparam int W_PORT_STATUS = 6;
  localparam int W_LOCKED = 7;
  localparam int L_LAST = 7;
  localparam int L_OVERFLOW = 9;
  localparam int L_OUT_OF_SPAN = 10;
  localparam int L_BASE = 11;

  // run commands
  localparam logic [1:0] COMMAND_START = 2'd1;
  localparam logic [1:0] COMMAND_STOP = 2'd2;

  logic        clk;
  logic        req_in_rst;
  logic        req_in_valid;
  logic [2:0]  req_in_hop;
  logic        req_in_write;
  logic [13:0] req_in_addr;
  logic [31:0] req_in_wdata;
  logic [3:0]  req_in_tag;
  logic [1:0]  req_in_cmd;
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
    .req_in_cmd      (req_in_cmd),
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
  // Virtual lane v carries PCS lane v. A held lane leaves its next slots empty and then goes on
  // with the block it would have sent, so it falls behind by ten cycles for each held block. A
  // lane with a quota falls silent once it has sent that many blocks after its hold.
  longint sent [LANES];
  longint resumed [LANES];
  logic [7:0] parity [LANES];
  int held [LANES];
  int quota [LANES];
  bit counted [LANES];
  bit traffic_on;
  longint first_cycle;

  function automatic logic [65:0] lane_next_block(int lane);
    logic [65:0] block;
    if (sent[lane] % SPACING == 0) begin
      block = marker_block(lane, parity[lane], ~parity[lane]);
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
      int lane;
      lane = 10 * bus + int'((cycle - first_cycle) % PERIOD);
      lane_valid[bus] = 1'b0;
      lane_tag[bus] = 5'd0;
      lane_block[bus] = '0;
      if (traffic_on && cycle >= first_cycle) begin
        if (held[lane] > 0) begin
          held[lane]--;
          resumed[lane] = sent[lane];
        end else if (quota[lane] != 0) begin
          if (quota[lane] > 0) begin
            quota[lane]--;
          end
          lane_valid[bus] = 1'b1;
          lane_tag[bus] = 5'(lane);
          lane_block[bus] = lane_next_block(lane);
        end
      end
    end
  end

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

  function automatic int lane_word(int lane, int field);
    return 'h400 + 16 * lane + field;
  endfunction

  // A command taken with wait 0 acts at the next edge. Commands stand at least 16 cycles apart.
  task automatic command(logic [1:0] kind);
    @(negedge clk);
    req_in_cmd = kind;
    @(negedge clk);
    req_in_cmd = 2'd0;
    repeat (20) @(negedge clk);
  endtask

  task automatic start_run(int cycles);
    logic [31:0] value;
    command(COMMAND_START);
    repeat (300) @(negedge clk);
    access(0, W_PORT_STATUS, 0, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("PORT_STATUS reads %h after the run start, want the run active", value));
    end
    repeat (cycles) @(negedge clk);
  endtask

  task automatic hold_lanes(int parity, int blocks);
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane % 2 == parity) begin
        held[lane] = blocks;
      end
    end
    repeat (PERIOD * blocks + 500) @(negedge clk);
  endtask

  // Every lane's skew is steady, so its base is its last sample.
  task automatic expect_bases(string run);
    logic [31:0] base;
    logic [31:0] last;
    for (int lane = 0; lane < LANES; lane++) begin
      access(0, lane_word(lane, L_BASE), 0, base);
      access(0, lane_word(lane, L_LAST), 0, last);
      if (base !== last) begin
        fail($sformatf("%s: lane %0d BASE reads %0d, its steady skew is %0d", run, lane, $signed(base), $signed(last)));
      end
    end
  endtask

  // Lanes of the held parity overflow in every sample after their hold, and no other lane does.
  task automatic expect_overflows(string run, int parity);
    logic [31:0] count;
    for (int lane = 0; lane < LANES; lane++) begin
      bit moved;
      moved = lane != 0 && lane % 2 == parity;
      access(0, lane_word(lane, L_OVERFLOW), 0, count);
      if (moved && count == 0) begin
        fail($sformatf("%s: lane %0d OVERFLOW reads 0 after its skew moved by %0d cycles", run, lane,
                       PERIOD * HELD_BLOCKS));
      end
      if (!moved && count != 0) begin
        fail($sformatf("%s: lane %0d OVERFLOW reads %0d with a steady skew", run, lane, count));
      end
    end
  endtask

  // A lane held back beyond the ring's 16 blocks misses the ring with every later block, and each
  // miss counts once. The lanes of earlier turns have fallen silent, so every count stands still
  // while it is read. Each turn's count is odd, so a counter that changes a bit at every edge of
  // the shared gate is seen in the first turn.
  task automatic out_of_span_turn(int held_lane);
    logic [31:0] count;
    held[held_lane] = SPAN_HELD_BLOCKS;
    quota[held_lane] = SPAN_BLOCKS;
    counted[held_lane] = 1;
    repeat (PERIOD * (SPAN_HELD_BLOCKS + SPAN_BLOCKS) + 60) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      longint wanted;
      wanted = counted[lane] ? sent[lane] - resumed[lane] : 0;
      access(0, lane_word(lane, L_OUT_OF_SPAN), 0, count);
      if (count != wanted) begin
        fail($sformatf("run 4, lane %0d out of span: lane %0d OUT_OF_SPAN reads %0d, want %0d", held_lane, lane,
                       count, wanted));
      end
    end
  endtask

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
    req_in_valid = 1'b0;
    req_in_hop = 3'd0;
    req_in_write = 1'b0;
    req_in_addr = '0;
    req_in_wdata = '0;
    req_in_tag = '0;
    req_in_cmd = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      sent[lane] = 0;
      parity[lane] = 8'h00;
      held[lane] = 0;
      resumed[lane] = 0;
      quota[lane] = -1;
      counted[lane] = 0;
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

    // lock at the second marker
    first_cycle = cycle + 2;
    traffic_on = 1;
    while (cycle < first_cycle + PERIOD * SPACING + 40) begin
      @(negedge clk);
    end
    access(0, W_LOCKED, 0, value);
    if (value !== 32'h000F_FFFF) begin
      fail($sformatf("LOCKED reads %h, want every lane", value));
    end

    // Run 1 against lane 0: the even lanes fall behind by 100 cycles and overflow.
    start_run(200);
    expect_bases("run 1");
    hold_lanes(0, HELD_BLOCKS);
    expect_overflows("run 1", 0);
    command(COMMAND_STOP);

    // Run 2: the even lanes start from their new skews, and the odd lanes fall behind.
    start_run(200);
    expect_bases("run 2");
    hold_lanes(1, HELD_BLOCKS);
    expect_overflows("run 2", 1);
    command(COMMAND_STOP);

    // Run 3 against lane 1, which moves every lane's skew, lane 0's to a lead.
    access(1, W_REF_LANE, 1, value);
    start_run(300);
    expect_bases("run 3");
    expect_overflows("run 3", NONE);
    command(COMMAND_STOP);

    // Run 4 against lane 0 again, which leaves no lane leading. The even lanes in turn fall 20
    // blocks further behind, out of the ring's span, and fall silent after 25 more blocks.
    access(1, W_REF_LANE, 0, value);
    start_run(200);
    for (int lane = 2; lane < LANES; lane += 2) begin
      out_of_span_turn(lane);
    end

    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0) begin
      $display("PASS lane runs: every lane's base follows each run's first skew, and only its own overflows and misses count");
    end else begin
      $display("FAIL lane runs: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(40000);
    $display("FAIL lane runs: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
