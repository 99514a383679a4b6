// Alignment marker lock of one lane bus, with BIP checks and lane status
//
// A block taken at edge E passes four register stages. Stage 0 holds the lane bus as it arrives,
// stage 1 decodes the tag and matches the block against the 20 marker encodings, and stage 2
// updates the state of the block's virtual lane at E+2. Stage 3 loads the status outputs at E+3
// and counts the lane's errors. Each lane's state is written only from its own registers and stage 1,
// so back-to-back blocks of one lane close in one cycle.

module amt_lock
  import amt_pkg::*;
#(
  parameter int BUS = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [14:0]  cfg_spacing,
  input  logic         run_clear_start,

  input  logic [65:0]  lane_block,
  input  logic [4:0]   lane_tag,
  input  logic         lane_valid,

  output logic         status_valid,
  output logic [4:0]   status_tag,
  output logic         status_marker,
  output logic         status_locked,
  output logic [4:0]   status_pcs_lane,

  output logic [9:0]   locked,
  output logic [9:0]   tentative,
  output logic [49:0]  pcs_lane,
  output logic [139:0] next_index,
  output logic [159:0] bip3_errors,
  output logic [159:0] bip7_errors,
  output logic [159:0] marker_errors,
  output logic [159:0] lock_losses,
  output logic [15:0]  bad_tags,

  output logic         stage2_valid,
  output logic [4:0]   stage2_lane,
  output logic [13:0]  stage2_index,

  output logic [9:0]   block_select,
  output logic [13:0]  block_index
);

  localparam logic [4:0] FIRST_TAG = 5'(BUS * BUS_LANES);

  localparam logic [1:0] UNLOCKED = 2'd0;
  localparam logic [1:0] TENTATIVE = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // Stage 0 input registers
  // Nothing sits ahead of these flops, not even a reset, because the lane bus leaves only
  // 350 ps. A copy of the reset taken at the same edge discards blocks that arrive in reset.
  logic [65:0] input_block;
  logic [4:0]  input_tag;
  logic        input_valid;
  logic        input_reset;

  always_ff @(posedge clk) begin
    input_block <= lane_block;
    input_tag <= lane_tag;
    input_valid <= lane_valid;
    input_reset <= rst;
  end

  // Stage 1 tag decode
  logic       input_taken;
  logic [4:0] input_offset;
  logic [9:0] input_select;
  logic       input_in_range;

  assign input_taken = input_valid && !input_reset;
  assign input_offset = input_tag - FIRST_TAG;

  always_comb begin
    for (int lane = 0; lane < BUS_LANES; lane++) begin
      input_select[lane] = input_offset == 5'(lane);
    end
  end

  assign input_in_range = |input_select;

  // Stage 1 marker match
  logic        sync_control;
  logic        complement_match;
  logic [19:0] code_match;
  logic        input_marker;
  logic [4:0]  input_marker_pcs;

  assign sync_control = input_block[0] && !input_block[1];
  assign complement_match = input_block[57:34] == ~input_block[25:2];

  always_comb begin
    for (int pcs = 0; pcs < LANE_COUNT; pcs++) begin
      logic [23:0] code;
      code = marker_code(5'(pcs));
      code_match[pcs] = input_block[25:2] == {code[7:0], code[15:8], code[23:16]};
    end
  end

  assign input_marker = sync_control && complement_match && |code_match;

  always_comb begin
    input_marker_pcs = 5'd0;
    for (int pcs = 0; pcs < LANE_COUNT; pcs++) begin
      if (code_match[pcs]) begin
        input_marker_pcs = input_marker_pcs | 5'(pcs);
      end
    end
  end

  // Stage 1 registers
  logic       decode_valid;
  logic [9:0] decode_select;
  logic       decode_bad_tag;
  logic [4:0] decode_tag;
  logic       decode_marker;
  logic [4:0] decode_marker_pcs;
  logic [7:0] decode_contribution;
  logic [7:0] decode_bip3;
  logic [7:0] decode_bip7;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      decode_select <= '0;
      decode_bad_tag <= 1'b0;
    end
    else begin
      decode_valid <= input_taken;
      decode_select <= input_taken ? input_select : 10'd0;
      decode_bad_tag <= input_taken && !input_in_range;
    end
  end

  always_ff @(posedge clk) begin
    decode_tag <= input_tag;
    decode_marker <= input_marker;
    decode_marker_pcs <= input_marker_pcs;
    decode_contribution <= bip3_contribution(input_block);
    decode_bip3 <= input_block[33:26];
    decode_bip7 <= input_block[65:58];
  end

  // Stage 2 lane state
  logic [13:0] spacing_last;
  logic [4:0]  lane_pcs  [BUS_LANES];
  logic [13:0] lane_next [BUS_LANES];

  logic [9:0] event_bip3;
  logic [9:0] event_bip7;
  logic [9:0] event_marker;
  logic [9:0] event_loss;

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_last <= 14'(16384 - 1);
    end
    else begin
      spacing_last <= 14'(cfg_spacing - 15'd1);
    end
  end

  for (genvar lane = 0; lane < BUS_LANES; lane++) begin : g_lane
    logic        state_clk;
    logic [1:0]  state;
    logic [4:0]  pcs;
    logic [13:0] next_block;
    logic        expected;
    logic [7:0]  parity;
    logic [1:0]  invalid;
    logic        own_marker;
    logic        index_last;
    logic [13:0] index_advanced;
    logic [7:0]  parity_next;
    logic        parity_good;
    logic        complement_good;

    assign own_marker = decode_marker && decode_marker_pcs == pcs;
    assign index_last = next_block == spacing_last;
    assign index_advanced = index_last ? 14'd0 : next_block + 14'd1;
    assign parity_next = parity ^ decode_contribution;
    assign parity_good = decode_bip3 == parity;
    assign complement_good = decode_bip7 == ~parity;

    always_comb begin
      event_bip3[lane] = 1'b0;
      event_bip7[lane] = 1'b0;
      event_marker[lane] = 1'b0;
      event_loss[lane] = 1'b0;
      if (state == LOCKED && expected) begin
        if (own_marker) begin
          event_bip3[lane] = !parity_good;
          event_bip7[lane] = !complement_good;
        end
        else begin
          event_marker[lane] = 1'b1;
          event_loss[lane] = invalid == 2'd3;
        end
      end
    end

    // The lane's state is clocked only by its own blocks. Its enable comes straight from stage 1's
    // registers and stays off the update loop.
    amt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || decode_select[lane]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        state <= UNLOCKED;
        pcs <= 5'd0;
        next_block <= 14'd0;
        expected <= 1'b0;
        parity <= 8'd0;
        invalid <= 2'd0;
      end
      else begin
        case (state)
          UNLOCKED: begin
            if (decode_marker) begin
              state <= TENTATIVE;
              pcs <= decode_marker_pcs;
              next_block <= 14'd1;
              expected <= 1'b0;
              parity <= decode_contribution;
            end
          end

          TENTATIVE: begin
            if (!expected) begin
              next_block <= index_advanced;
              expected <= index_last;
              parity <= parity_next;
            end
            else if (decode_marker) begin
              state <= own_marker ? LOCKED : TENTATIVE;
              pcs <= decode_marker_pcs;
              next_block <= 14'd1;
              expected <= 1'b0;
              parity <= decode_contribution;
              invalid <= 2'd0;
            end
            else begin
              state <= UNLOCKED;
            end
          end

          default: begin
            if (!expected) begin
              next_block <= index_advanced;
              expected <= index_last;
              parity <= parity_next;
            end
            else begin
              next_block <= 14'd1;
              expected <= 1'b0;
              parity <= decode_contribution;
              if (own_marker) begin
                invalid <= 2'd0;
              end
              else if (invalid == 2'd3) begin
                state <= UNLOCKED;
                invalid <= 2'd0;
              end
              else begin
                invalid <= invalid + 2'd1;
              end
            end
          end
        endcase
      end
    end

    assign lane_pcs[lane] = pcs;
    assign lane_next[lane] = next_block;
    assign locked[lane] = state == LOCKED;
    assign tentative[lane] = state == TENTATIVE;
    assign pcs_lane[5*lane +: 5] = state == UNLOCKED ? 5'd0 : pcs;
    assign next_index[14*lane +: 14] = next_block;
  end

  // Block index for the stamper
  always_comb begin
    stage2_index = 14'd0;
    for (int lane = 0; lane < BUS_LANES; lane++) begin
      if (decode_select[lane]) begin
        stage2_index = stage2_index | lane_next[lane];
      end
    end
  end

  assign stage2_valid = |decode_select;
  assign stage2_lane = decode_tag;

  // Stage 2 registers
  logic       update_valid;
  logic [9:0] update_select;
  logic [4:0] update_tag;
  logic       update_marker;
  logic       update_bip3;
  logic       update_bip7;
  logic       update_marker_error;
  logic       update_loss;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_select <= '0;
      update_bip3 <= 1'b0;
      update_bip7 <= 1'b0;
      update_marker_error <= 1'b0;
      update_loss <= 1'b0;
    end
    else begin
      update_valid <= decode_valid;
      update_select <= decode_select;
      update_bip3 <= !run_clear_start && |(event_bip3 & decode_select);
      update_bip7 <= !run_clear_start && |(event_bip7 & decode_select);
      update_marker_error <= !run_clear_start && |(event_marker & decode_select);
      update_loss <= !run_clear_start && |(event_loss & decode_select);
    end
  end

  always_ff @(posedge clk) begin
    update_tag <= decode_tag;
    update_marker <= decode_marker;
    block_index <= stage2_index;
  end

  // Stage 3 status registers
  logic       block_locked;
  logic [4:0] update_pcs;

  assign block_select = update_select;
  assign block_locked = |(update_select & locked);

  always_comb begin
    update_pcs = 5'd0;
    for (int lane = 0; lane < BUS_LANES; lane++) begin
      if (update_select[lane] && locked[lane]) begin
        update_pcs = update_pcs | lane_pcs[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      status_tag <= 5'd0;
      status_marker <= 1'b0;
      status_locked <= 1'b0;
      status_pcs_lane <= 5'd0;
    end
    else begin
      status_valid <= update_valid;
      status_tag <= update_valid ? update_tag : 5'd0;
      status_marker <= update_valid && update_marker;
      status_locked <= block_locked;
      status_pcs_lane <= update_pcs;
    end
  end

  // Error counters
  // The error counters of all lanes and the bad tag counter share one gate, which opens only on
  // an error. Each counter adds its own event bit, so a counter without an event keeps its value.
  logic count_clk;

  amt_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst || run_clear_start || update_bip3 || update_bip7 || update_marker_error || update_loss
                  || decode_bad_tag),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar lane = 0; lane < BUS_LANES; lane++) begin : g_count
    logic [15:0] bip3_count;
    logic [15:0] bip7_count;
    logic [15:0] marker_count;
    logic [15:0] loss_count;

    always_ff @(posedge count_clk) begin
      if (rst || run_clear_start) begin
        bip3_count <= 16'd0;
        bip7_count <= 16'd0;
        marker_count <= 16'd0;
        loss_count <= 16'd0;
      end
      else begin
        bip3_count <= bip3_count + 16'(update_select[lane] && update_bip3 && bip3_count != 16'hFFFF);
        bip7_count <= bip7_count + 16'(update_select[lane] && update_bip7 && bip7_count != 16'hFFFF);
        marker_count <= marker_count + 16'(update_select[lane] && update_marker_error && marker_count != 16'hFFFF);
        loss_count <= loss_count + 16'(update_select[lane] && update_loss && loss_count != 16'hFFFF);
      end
    end

    assign bip3_errors[16*lane +: 16] = bip3_count;
    assign bip7_errors[16*lane +: 16] = bip7_count;
    assign marker_errors[16*lane +: 16] = marker_count;
    assign lock_losses[16*lane +: 16] = loss_count;
  end

  // Bad tag counter
  always_ff @(posedge count_clk) begin
    if (rst || run_clear_start) begin
      bad_tags <= 16'd0;
    end
    else begin
      bad_tags <= bad_tags + 16'(decode_bad_tag && bad_tags != 16'hFFFF);
    end
  end

endmodule
