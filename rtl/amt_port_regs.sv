// Chain stage, run sequencing, configuration and register readout of the port
//
// The request chain is registered once here. Its output registers drive only the next port, and a
// separate set holds the request that this port takes, with its address decoded as it arrives,
// since the top has one transfer outstanding at a time. A run command is acted on its wait plus one
// cycles after it was taken, which starts a 256-cycle memory clear and then the active run.
// Register reads select the lane first and the field in the next cycle, and memory accesses wait
// for a grant from their bank.

module amt_port_regs (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         req_in_rst,
  input  logic         req_in_valid,
  input  logic [2:0]   req_in_hop,
  input  logic         req_in_write,
  input  logic [13:0]  req_in_addr,
  input  logic [31:0]  req_in_wdata,
  input  logic [3:0]   req_in_tag,
  input  logic [1:0]   req_in_cmd,
  input  logic [2:0]   req_in_wait,
  output logic         req_out_rst,
  output logic         req_out_valid,
  output logic [2:0]   req_out_hop,
  output logic         req_out_write,
  output logic [13:0]  req_out_addr,
  output logic [31:0]  req_out_wdata,
  output logic [3:0]   req_out_tag,
  output logic [1:0]   req_out_cmd,
  output logic [2:0]   req_out_wait,

  input  logic         rsp_in_valid,
  input  logic [3:0]   rsp_in_tag,
  input  logic [31:0]  rsp_in_rdata,
  // Bit 7 of the shifted vectors leaves the chain here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   rsp_in_done,
  input  logic [7:0]   rsp_in_alarm,
  // verilator lint_on UNUSEDSIGNAL
  output logic         rsp_out_valid,
  output logic [3:0]   rsp_out_tag,
  output logic [31:0]  rsp_out_rdata,
  output logic [7:0]   rsp_out_done,
  output logic [7:0]   rsp_out_alarm,

  output logic         rst,
  output logic [14:0]  cfg_spacing,
  output logic [4:0]   cfg_ref_lane,
  output logic [3:0]   cfg_bin_shift,
  output logic [15:0]  cfg_alarm_low,
  output logic [15:0]  cfg_alarm_high,
  output logic [23:0]  cfg_interval,
  output logic         run_clear_start,
  output logic         run_clearing,
  output logic         run_active,
  output logic         memory_clearing,
  output logic         logger_clearing,
  output logic [7:0]   clear_address,

  input  logic [19:0]  locked,
  input  logic [19:0]  tentative,
  input  logic [99:0]  pcs_lane,
  input  logic [319:0] bip3_errors,
  input  logic [319:0] bip7_errors,
  input  logic [319:0] marker_errors,
  input  logic [319:0] lock_losses,
  input  logic [31:0]  bad_tags,
  input  logic [319:0] run_min,
  input  logic [319:0] run_max,
  input  logic [319:0] last,
  input  logic [639:0] samples,
  input  logic [319:0] out_of_span,
  input  logic [319:0] int_min,
  input  logic [319:0] int_max,
  input  logic [319:0] int_count,
  input  logic [19:0]  alarm_flags,
  input  logic [31:0]  interval_number,
  input  logic [31:0]  run_cycles,
  input  logic         ref_valid,
  input  logic         ref_lost,
  input  logic [4:0]   ref_lane,
  input  logic [19:0]  duplicates,
  input  logic         port_alarm,
  input  logic [639:0] overflow,
  input  logic [319:0] base,
  input  logic [19:0]  base_valid,
  input  logic [8:0]   drift_pointer,
  input  logic [15:0]  drift_wraps,

  output logic         hist_request,
  output logic         hist_write,
  output logic [4:0]   hist_lane,
  output logic [6:0]   hist_bin,
  output logic [31:0]  hist_write_data,
  input  logic         hist_grant,
  input  logic         hist_read_valid,
  input  logic [31:0]  hist_read_data,

  output logic         overflow_write,
  output logic [4:0]   overflow_write_lane,
  output logic [31:0]  overflow_write_data,

  output logic         drift_request,
  output logic [8:0]   drift_record,
  output logic         drift_half,
  input  logic         drift_grant,
  input  logic         drift_read_valid,
  input  logic [31:0]  drift_read_data
);

  localparam logic [1:0] COMMAND_START = 2'd1;
  localparam logic [1:0] COMMAND_STOP = 2'd2;

  localparam logic [3:0] FIELD_OVERFLOW = 4'd9;

  // Port reset
  // The registered reset is this port's reset and the next port's reset input.
  always_ff @(posedge clk) begin
    rst <= req_in_rst;
  end

  assign req_out_rst = rst;

  // Request chain
  logic request_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_out_valid <= 1'b0;
      request_taken <= 1'b0;
    end
    else begin
      req_out_valid <= req_in_valid && req_in_hop != 3'd0;
      request_taken <= req_in_valid && req_in_hop == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_in_valid) begin
      req_out_hop <= req_in_hop - 3'd1;
      req_out_write <= req_in_write;
      req_out_addr <= req_in_addr;
      req_out_wdata <= req_in_wdata;
      req_out_tag <= req_in_tag;
    end
  end

  // Own request
  // These registers load with every request on the chain, whichever port it is for, so that
  // their enable is the valid pin alone and no hop decode stands between the west pins and
  // the registers. The chain head sends a request only when no transfer is outstanding, so
  // none passes while this port is still serving its own, and they keep it until it is done.
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_tag;

  always_ff @(posedge clk) begin
    if (req_in_valid) begin
      request_write <= req_in_write;
      request_address <= req_in_addr[11:0];
      request_data <= req_in_wdata;
      request_tag <= req_in_tag;
    end
  end

  // Address decode
  // The address is decoded as it arrives and read only in the cycle after a request is taken.
  logic        port_space;
  logic        lane_space;
  logic        hist_space;
  logic        drift_space;
  logic [19:0] lane_select;

  always_ff @(posedge clk) begin
    port_space <= req_in_addr[13:4] == 10'd0;
    lane_space <= req_in_addr[13:9] == 5'b00010 && req_in_addr[8:4] < 5'd20;
    hist_space <= req_in_addr[13:12] == 2'b01 && req_in_addr[11:7] < 5'd20;
    drift_space <= req_in_addr[13:10] == 4'b1000;
    for (int lane = 0; lane < 20; lane++) begin
      lane_select[lane] <= req_in_addr[8:4] == 5'(lane);
    end
  end

  // Run command chain
  always_ff @(posedge clk) begin
    if (rst) begin
      req_out_cmd <= 2'd0;
    end
    else begin
      req_out_cmd <= req_in_cmd;
    end
  end

  always_ff @(posedge clk) begin
    req_out_wait <= req_in_wait - 3'd1;
  end

  // Own copy of a command, apart from the output registers
  logic       command_taken;
  logic [1:0] command_type;
  logic [2:0] command_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_taken <= 1'b0;
    end
    else begin
      command_taken <= req_in_cmd != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_in_cmd != 2'd0) begin
      command_type <= req_in_cmd;
      command_wait <= req_in_wait - 3'd1;
    end
  end

  // Command wait
  // A command taken with wait 0 shows 7 in the output register and acts at the next edge.
  // Otherwise the remaining count runs down from wait - 1 and the command acts when it is 0.
  logic       command_pending;
  logic [1:0] command_kind;
  logic [2:0] command_count;
  logic       command_now;
  logic [1:0] command_act;
  logic       start_act;
  logic       stop_act;

  assign command_now = command_taken && command_wait == 3'd7;

  always_comb begin
    command_act = 2'd0;
    if (command_now) begin
      command_act = command_type;
    end
    else if (command_pending && command_count == 3'd0) begin
      command_act = command_kind;
    end
  end

  assign start_act = command_act == COMMAND_START;
  assign stop_act = command_act == COMMAND_STOP;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
    end
    else if (command_taken && !command_now) begin
      command_pending <= 1'b1;
    end
    else if (command_pending && command_count == 3'd0) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken && !command_now) begin
      command_kind <= command_type;
      command_count <= command_wait;
    end
    else if (command_pending) begin
      command_count <= command_count - 3'd1;
    end
  end

  // Memory clear and run state
  // The reset leaves the clear of all seven banks running, so it starts as soon as the reset
  // ends. A run start restarts the count and clears the histogram banks only.
  logic activate_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_clear_start <= 1'b0;
    end
    else begin
      run_clear_start <= start_act;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_clearing <= 1'b1;
      logger_clearing <= 1'b1;
      clear_address <= 8'd0;
      run_clearing <= 1'b0;
      run_active <= 1'b0;
      activate_pending <= 1'b0;
    end
    else if (start_act) begin
      memory_clearing <= 1'b1;
      clear_address <= 8'd0;
      run_clearing <= 1'b1;
      run_active <= 1'b0;
      activate_pending <= 1'b1;
    end
    else begin
      if (stop_act) begin
        run_active <= 1'b0;
        activate_pending <= 1'b0;
      end
      if (memory_clearing) begin
        clear_address <= clear_address + 8'd1;
        if (&clear_address) begin
          memory_clearing <= 1'b0;
          logger_clearing <= 1'b0;
          run_clearing <= 1'b0;
          activate_pending <= 1'b0;
          if (activate_pending && !stop_act) begin
            run_active <= 1'b1;
          end
        end
      end
    end
  end

  // Request kind
  logic [11:0] address;
  logic [4:0]  address_lane;
  logic [3:0]  address_field;
  logic        memory_access;
  logic        register_write;

  assign address = request_address;
  assign address_lane = address[8:4];
  assign address_field = address[3:0];
  assign memory_access = request_taken && (hist_space || (drift_space && !request_write));
  assign register_write = request_taken && request_write && port_space;

  // Configuration registers
  logic [31:0] write_value;
  logic [8:0]  spacing_blocks;
  logic        spacing_low;
  logic        spacing_high;

  assign write_value = request_data;
  assign spacing_low = write_value[31:8] == 24'd0;
  assign spacing_high = write_value[31:15] != 17'd0 || (write_value[14] && write_value[13:0] != 14'd0);

  // Each register has a gate of its own that opens on a write of its word or in reset.
  logic [5:0] config_clk;

  for (genvar word = 0; word < 6; word++) begin : g_config
    amt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (register_write && address[3:0] == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (config_clk[word])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    if (rst) begin
      spacing_blocks <= 9'h100;
    end
    else if (spacing_low) begin
      spacing_blocks <= 9'h004;
    end
    else if (spacing_high) begin
      spacing_blocks <= 9'h100;
    end
    else begin
      spacing_blocks <= write_value[14:6];
    end
  end

  always_ff @(posedge config_clk[1]) begin
    cfg_ref_lane <= rst ? 5'd0 : write_value[4:0];
  end

  always_ff @(posedge config_clk[2]) begin
    cfg_bin_shift <= rst ? 4'd0 : write_value[3:0];
  end

  always_ff @(posedge config_clk[3]) begin
    cfg_alarm_low <= rst ? 16'h8000 : write_value[15:0];
  end

  always_ff @(posedge config_clk[4]) begin
    cfg_alarm_high <= rst ? 16'h7FFF : write_value[15:0];
  end

  always_ff @(posedge config_clk[5]) begin
    if (rst) begin
      cfg_interval <= 24'd65536;
    end
    else if (write_value[23:5] == 19'd0) begin
      cfg_interval <= 24'd32;
    end
    else begin
      cfg_interval <= write_value[23:0];
    end
  end

  assign cfg_spacing = {spacing_blocks, 6'd0};

  // Overflow write for test
  assign overflow_write = request_taken && request_write && lane_space && address_field == FIELD_OVERFLOW;
  assign overflow_write_lane = address_lane;
  assign overflow_write_data = write_value;

  // Memory requests
  // A memory access waits until any clear has ended.
  logic hist_pending;
  logic drift_pending;

  logic hist_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_written <= 1'b0;
    end
    else begin
      hist_written <= hist_grant && hist_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_pending <= 1'b0;
      drift_pending <= 1'b0;
    end
    else begin
      if (memory_access && hist_space) begin
        hist_pending <= 1'b1;
      end
      else if (hist_grant) begin
        hist_pending <= 1'b0;
      end
      if (memory_access && drift_space) begin
        drift_pending <= 1'b1;
      end
      else if (drift_grant) begin
        drift_pending <= 1'b0;
      end
    end
  end

  assign hist_request = hist_pending && !memory_clearing;
  assign hist_write = request_write;
  assign hist_lane = address[11:7];
  assign hist_bin = address[6:0];
  assign hist_write_data = write_value;

  assign drift_request = drift_pending && !memory_clearing;
  assign drift_record = address[9:1];
  assign drift_half = address[0];

  // Port register and lane selection
  logic        select_valid;
  logic        select_port;
  logic        select_lane;
  logic [3:0]  select_field;
  logic [31:0] port_word;
  logic [7:0]  lane_status;
  logic [15:0] lane_bip3;
  logic [15:0] lane_bip7;
  logic [15:0] lane_marker;
  logic [15:0] lane_losses;
  logic [15:0] lane_run_min;
  logic [15:0] lane_run_max;
  logic [15:0] lane_last;
  logic [31:0] lane_samples;
  logic [31:0] lane_overflow;
  logic [15:0] lane_out_of_span;
  logic [15:0] lane_base;
  logic [15:0] lane_int_min;
  logic [15:0] lane_int_max;
  logic [15:0] lane_int_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end
    else begin
      select_valid <= request_taken && !memory_access;
    end
  end

  // The readout registers are read only in the cycle after a request is taken, so they load
  // only then.
  logic readout_clk;

  amt_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (request_taken),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    select_port <= port_space && !request_write;
    select_lane <= lane_space && !request_write;
    select_field <= address_field;
  end

  always_ff @(posedge readout_clk) begin
    case (address[3:0])
      4'd0:    port_word <= {17'd0, spacing_blocks, 6'd0};
      4'd1:    port_word <= {27'd0, cfg_ref_lane};
      4'd2:    port_word <= {28'd0, cfg_bin_shift};
      4'd3:    port_word <= {16'd0, cfg_alarm_low};
      4'd4:    port_word <= {16'd0, cfg_alarm_high};
      4'd5:    port_word <= {8'd0, cfg_interval};
      4'd6:    port_word <= {23'd0, ref_lane, ref_lost, ref_valid, memory_clearing, run_active};
      4'd7:    port_word <= {12'd0, locked};
      4'd8:    port_word <= {12'd0, duplicates};
      4'd9:    port_word <= {12'd0, alarm_flags};
      4'd10:   port_word <= bad_tags;
      4'd11:   port_word <= {drift_wraps, 7'd0, drift_pointer};
      4'd12:   port_word <= run_cycles;
      4'd13:   port_word <= interval_number;
      default: port_word <= 32'd0;
    endcase
  end

  // The lane is selected by a one-hot AND-OR, which is far smaller than a binary mux tree
  function automatic logic [15:0] pick_half(input logic [319:0] vector, input logic [19:0] select);
    logic [15:0] result;
    result = 16'd0;
    for (int lane = 0; lane < 20; lane++) begin
      result = result | (vector[16*lane +: 16] & {16{select[lane]}});
    end
    return result;
  endfunction

  function automatic logic [31:0] pick_word(input logic [639:0] vector, input logic [19:0] select);
    logic [31:0] result;
    result = 32'd0;
    for (int lane = 0; lane < 20; lane++) begin
      result = result | (vector[32*lane +: 32] & {32{select[lane]}});
    end
    return result;
  endfunction

  logic [4:0] selected_pcs_lane;

  always_comb begin
    selected_pcs_lane = 5'd0;
    for (int lane = 0; lane < 20; lane++) begin
      selected_pcs_lane = selected_pcs_lane | (pcs_lane[5*lane +: 5] & {5{lane_select[lane]}});
    end
  end

  always_ff @(posedge readout_clk) begin
    lane_status[7] <= |(base_valid & lane_select);
    lane_status[6:2] <= selected_pcs_lane;
    lane_status[1] <= |(tentative & lane_select);
    lane_status[0] <= |(locked & lane_select);
    lane_bip3 <= pick_half(bip3_errors, lane_select);
    lane_bip7 <= pick_half(bip7_errors, lane_select);
    lane_marker <= pick_half(marker_errors, lane_select);
    lane_losses <= pick_half(lock_losses, lane_select);
    lane_run_min <= pick_half(run_min, lane_select);
    lane_run_max <= pick_half(run_max, lane_select);
    lane_last <= pick_half(last, lane_select);
    lane_samples <= pick_word(samples, lane_select);
    lane_overflow <= pick_word(overflow, lane_select);
    lane_out_of_span <= pick_half(out_of_span, lane_select);
    lane_base <= pick_half(base, lane_select);
    lane_int_min <= pick_half(int_min, lane_select);
    lane_int_max <= pick_half(int_max, lane_select);
    lane_int_count <= pick_half(int_count, lane_select);
  end

  // Lane field selection
  logic [31:0] lane_word;

  always_comb begin
    case (select_field)
      4'd0:    lane_word = {15'd0, lane_status[7], 3'd0, lane_status[6:2], 6'd0, lane_status[1:0]};
      4'd1:    lane_word = {16'd0, lane_bip3};
      4'd2:    lane_word = {16'd0, lane_bip7};
      4'd3:    lane_word = {16'd0, lane_marker};
      4'd4:    lane_word = {16'd0, lane_losses};
      4'd5:    lane_word = {{16{lane_run_min[15]}}, lane_run_min};
      4'd6:    lane_word = {{16{lane_run_max[15]}}, lane_run_max};
      4'd7:    lane_word = {{16{lane_last[15]}}, lane_last};
      4'd8:    lane_word = lane_samples;
      4'd9:    lane_word = lane_overflow;
      4'd10:   lane_word = {16'd0, lane_out_of_span};
      4'd11:   lane_word = {{16{lane_base[15]}}, lane_base};
      4'd12:   lane_word = {{16{lane_int_min[15]}}, lane_int_min};
      4'd13:   lane_word = {{16{lane_int_max[15]}}, lane_int_max};
      4'd14:   lane_word = {16'd0, lane_int_count};
      default: lane_word = 32'd0;
    endcase
  end

  // Own response
  // A memory write is answered one cycle after its bank grants it, since no later request can
  // reach the word before the write lands.
  logic        own_valid;
  logic [31:0] own_data;

  always_comb begin
    own_valid = 1'b0;
    own_data = 32'd0;
    if (select_valid) begin
      own_valid = 1'b1;
      if (select_port) begin
        own_data = port_word;
      end
      else if (select_lane) begin
        own_data = lane_word;
      end
    end
    else if (hist_read_valid) begin
      own_valid = 1'b1;
      own_data = hist_read_data;
    end
    else if (hist_written) begin
      own_valid = 1'b1;
    end
    else if (drift_read_valid) begin
      own_valid = 1'b1;
      own_data = drift_read_data;
    end
  end

  // Response chain
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_out_valid <= 1'b0;
      rsp_out_done <= 8'd0;
      rsp_out_alarm <= 8'd0;
    end
    else begin
      rsp_out_valid <= own_valid || rsp_in_valid;
      rsp_out_done <= {rsp_in_done[6:0], !memory_clearing};
      rsp_out_alarm <= {rsp_in_alarm[6:0], port_alarm};
    end
  end

  always_ff @(posedge clk) begin
    if (own_valid) begin
      rsp_out_tag <= request_tag;
      rsp_out_rdata <= own_data;
    end
    else begin
      rsp_out_tag <= rsp_in_tag;
      rsp_out_rdata <= rsp_in_rdata;
    end
  end

endmodule
