// Round-robin skew sampler with per-lane statistics and interval records
//
// While a run is active, one lane is visited per cycle in the order 0 to 19, and the stamper returns
// the visit's sample at the visit edge. The sample then goes to the histogram engine. The new run and
// interval statistics and alarm flag of the visited lane are formed once, registered, and loaded
// into that lane's registers two cycles after the visit. A lane's first visit after an interval tick
// also sends its closed interval to the drift logger as one 64-bit record.

module amt_sampler
  import amt_pkg::LANE_COUNT;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  cfg_alarm_low,
  input  logic [15:0]  cfg_alarm_high,
  input  logic [23:0]  cfg_interval,
  input  logic         run_clear_start,
  input  logic         run_active,

  output logic         visit_active,
  output logic [4:0]   visit_lane,
  output logic [4:0]   visit_upcoming,
  input  logic         take_valid,
  input  logic [15:0]  take_skew,

  output logic         sample_valid,
  output logic [4:0]   sample_lane,
  output logic [15:0]  sample_skew,

  output logic         record_valid,
  output logic [63:0]  record_data,

  output logic [319:0] run_min,
  output logic [319:0] run_max,
  output logic [319:0] last,
  output logic [639:0] samples,
  output logic [319:0] int_min,
  output logic [319:0] int_max,
  output logic [319:0] int_count,
  output logic [19:0]  alarm_flags,
  output logic [31:0]  interval_number,
  output logic [31:0]  run_cycles,
  output logic         port_alarm
);

  localparam logic [15:0] SKEW_MAX = 16'h7FFF;
  localparam logic [15:0] SKEW_MIN = 16'h8000;

  // Visit pointer
  assign visit_active = run_active;
  assign visit_upcoming = !run_active ? 5'd0 : visit_lane == 5'd19 ? 5'd0 : visit_lane + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_lane <= 5'd0;
    end
    else begin
      visit_lane <= visit_upcoming;
    end
  end

  // Run cycles and interval ticks
  logic [23:0] interval_last;
  logic [23:0] interval_position;
  logic        interval_tick;
  logic [31:0] interval_following;
  logic        interval_begins;
  logic [19:0] close_pending;

  assign interval_tick = run_active && interval_position >= interval_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_last <= 24'd65535;
    end
    else begin
      interval_last <= cfg_interval - 24'd1;
    end
  end

  // Ticks are at least 32 visits apart, so the incremented interval number is always ready.
  // A tick comes at an interval's last visit; the count takes the next interval at that
  // interval's first visit, so a run that stops at a tick counts no interval that never began.
  always_ff @(posedge clk) begin
    interval_following <= interval_number + 32'd1;
  end

  logic run_clk;

  amt_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (rst || run_clear_start || run_active),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (rst || run_clear_start) begin
      run_cycles <= 32'd0;
      interval_position <= 24'd0;
      interval_number <= 32'd0;
      interval_begins <= 1'b0;
      close_pending <= 20'd0;
    end
    else begin
      run_cycles <= run_cycles + 32'(run_cycles != 32'hFFFF_FFFF);
      interval_begins <= interval_tick;
      if (interval_begins) begin
        interval_number <= interval_following;
      end
      if (interval_tick) begin
        interval_position <= 24'd0;
        close_pending <= 20'hF_FFFF;
      end
      else begin
        interval_position <= interval_position + 24'd1;
        close_pending[visit_lane] <= 1'b0;
      end
    end
  end

  // Statistics of the visited lane
  logic        taken_visit;
  logic [4:0]  taken_lane;
  logic        taken_close;
  logic [15:0] read_run_min;
  logic [15:0] read_run_max;
  logic [15:0] read_last;
  logic [31:0] read_samples;
  logic [15:0] read_int_min;
  logic [15:0] read_int_max;
  logic [15:0] read_int_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_visit <= 1'b0;
      taken_lane <= 5'd0;
      taken_close <= 1'b0;
    end
    else begin
      taken_visit <= run_active;
      taken_lane <= visit_lane;
      taken_close <= run_active && close_pending[visit_lane];
    end
  end

  logic visit_clk;

  amt_clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (run_active),
    .test_enable (scan_en),
    .gated_clk   (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    read_run_min <= run_min[16*visit_lane +: 16];
    read_run_max <= run_max[16*visit_lane +: 16];
    read_last <= last[16*visit_lane +: 16];
    read_samples <= samples[32*visit_lane +: 32];
    read_int_min <= int_min[16*visit_lane +: 16];
    read_int_max <= int_max[16*visit_lane +: 16];
    read_int_count <= int_count[16*visit_lane +: 16];
  end

  // Sample stream
  assign sample_valid = take_valid;
  assign sample_lane = taken_lane;
  assign sample_skew = take_skew;

  // Statistics update
  logic        has_sample;
  logic [15:0] next_run_min;
  logic [15:0] next_run_max;
  logic [15:0] next_last;
  logic [31:0] next_samples;
  logic [15:0] next_int_min;
  logic [15:0] next_int_max;
  logic [15:0] next_int_count;
  logic        alarm_hit;
  logic [19:0] update_lane;

  assign has_sample = taken_visit && take_valid;
  assign alarm_hit = has_sample && ($signed(take_skew) < $signed(cfg_alarm_low) || $signed(take_skew) > $signed(cfg_alarm_high));

  always_comb begin
    next_run_min = read_run_min;
    next_run_max = read_run_max;
    next_last = read_last;
    next_samples = read_samples;
    if (has_sample) begin
      if ($signed(take_skew) < $signed(read_run_min)) begin
        next_run_min = take_skew;
      end
      if ($signed(take_skew) > $signed(read_run_max)) begin
        next_run_max = take_skew;
      end
      next_last = take_skew;
      if (read_samples != 32'hFFFF_FFFF) begin
        next_samples = read_samples + 32'd1;
      end
    end
  end

  always_comb begin
    if (taken_close) begin
      next_int_min = has_sample ? take_skew : SKEW_MAX;
      next_int_max = has_sample ? take_skew : SKEW_MIN;
      next_int_count = has_sample ? 16'd1 : 16'd0;
    end
    else begin
      next_int_min = read_int_min;
      next_int_max = read_int_max;
      next_int_count = read_int_count;
      if (has_sample) begin
        if ($signed(take_skew) < $signed(read_int_min)) begin
          next_int_min = take_skew;
        end
        if ($signed(take_skew) > $signed(read_int_max)) begin
          next_int_max = take_skew;
        end
        if (read_int_count != 16'hFFFF) begin
          next_int_count = read_int_count + 16'd1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      update_lane[lane] = taken_visit && (has_sample || taken_close) && taken_lane == 5'(lane);
    end
  end

  // Update registers
  // The update of a visit at edge T is formed once here at T+1 and reaches the lane at T+2,
  // so the compare and the fanout to the 20 lanes fall in different cycles. The next visit of
  // the lane reads its registers at T+20.
  logic [19:0] update_select;
  logic [15:0] update_run_min;
  logic [15:0] update_run_max;
  logic [15:0] update_last;
  logic [31:0] update_samples;
  logic [15:0] update_int_min;
  logic [15:0] update_int_max;
  logic [15:0] update_int_count;
  logic        update_alarm;

  always_ff @(posedge clk) begin
    if (rst || run_clear_start) begin
      update_select <= 20'd0;
    end
    else begin
      update_select <= update_lane;
    end
  end

  logic update_clk;

  amt_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (taken_visit),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_run_min <= next_run_min;
    update_run_max <= next_run_max;
    update_last <= next_last;
    update_samples <= next_samples;
    update_int_min <= next_int_min;
    update_int_max <= next_int_max;
    update_int_count <= next_int_count;
    update_alarm <= alarm_hit;
  end

  // Per-lane statistics registers
  // Each lane's registers sit behind their own clock gate and load the registered update only
  // at their lane's update, at a clear or in reset.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic        lane_clk;
    logic        lane_enable;
    logic [15:0] lane_run_min;
    logic [15:0] lane_run_max;
    logic [15:0] lane_last;
    logic [31:0] lane_samples;
    logic [15:0] lane_int_min;
    logic [15:0] lane_int_max;
    logic [15:0] lane_int_count;
    logic        lane_alarm;

    assign lane_enable = rst || run_clear_start || update_select[lane];

    amt_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst || run_clear_start) begin
        lane_run_min <= SKEW_MAX;
        lane_run_max <= SKEW_MIN;
        lane_last <= 16'd0;
        lane_samples <= 32'd0;
        lane_int_min <= SKEW_MAX;
        lane_int_max <= SKEW_MIN;
        lane_int_count <= 16'd0;
        lane_alarm <= 1'b0;
      end
      else begin
        lane_run_min <= update_run_min;
        lane_run_max <= update_run_max;
        lane_last <= update_last;
        lane_samples <= update_samples;
        lane_int_min <= update_int_min;
        lane_int_max <= update_int_max;
        lane_int_count <= update_int_count;
        lane_alarm <= lane_alarm || update_alarm;
      end
    end

    assign run_min[16*lane +: 16] = lane_run_min;
    assign run_max[16*lane +: 16] = lane_run_max;
    assign last[16*lane +: 16] = lane_last;
    assign samples[32*lane +: 32] = lane_samples;
    assign int_min[16*lane +: 16] = lane_int_min;
    assign int_max[16*lane +: 16] = lane_int_max;
    assign int_count[16*lane +: 16] = lane_int_count;
    assign alarm_flags[lane] = lane_alarm;
  end

  assign port_alarm = |alarm_flags;

  // Interval close record
  function automatic logic [12:0] saturate_skew(input logic [15:0] value);
    if ($signed(value) > 16'sd4095) begin
      return 13'h0FFF;
    end
    else if ($signed(value) < -16'sd4096) begin
      return 13'h1000;
    end
    else begin
      return value[12:0];
    end
  endfunction

  logic [9:0]  record_count;
  logic [12:0] record_min;
  logic [12:0] record_max;
  logic [9:0]  record_number;

  assign record_count = read_int_count > 16'd1023 ? 10'd1023 : read_int_count[9:0];
  assign record_min = read_int_count == 16'd0 ? 13'd0 : saturate_skew(read_int_min);
  assign record_max = read_int_count == 16'd0 ? 13'd0 : saturate_skew(read_int_max);
  assign record_number = interval_number[9:0] - 10'd1;

  // The visit at the clear's first edge belongs to the run before and writes no record.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end
    else begin
      record_valid <= taken_visit && taken_close && !run_clear_start;
    end
  end

  logic record_clk;

  amt_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (taken_visit && taken_close),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= {record_number, taken_lane, record_count, record_min, record_max, saturate_skew(read_last)};
  end

endmodule
