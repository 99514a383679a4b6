// Port partition: marker lock of both buses, stamper, sampler, histogram engine, drift logger and chain stage

module amt_port #(
  parameter int REF_DEPTH = 16
) (
  input  logic        clk,

  input  logic        req_in_rst,
  input  logic        req_in_valid,
  input  logic [2:0]  req_in_hop,
  input  logic        req_in_write,
  input  logic [13:0] req_in_addr,
  input  logic [31:0] req_in_wdata,
  input  logic [3:0]  req_in_tag,
  input  logic [1:0]  req_in_cmd,
  input  logic [2:0]  req_in_wait,
  output logic        req_out_rst,
  output logic        req_out_valid,
  output logic [2:0]  req_out_hop,
  output logic        req_out_write,
  output logic [13:0] req_out_addr,
  output logic [31:0] req_out_wdata,
  output logic [3:0]  req_out_tag,
  output logic [1:0]  req_out_cmd,
  output logic [2:0]  req_out_wait,

  input  logic        rsp_in_valid,
  input  logic [3:0]  rsp_in_tag,
  input  logic [31:0] rsp_in_rdata,
  input  logic [7:0]  rsp_in_done,
  input  logic [7:0]  rsp_in_alarm,
  output logic        rsp_out_valid,
  output logic [3:0]  rsp_out_tag,
  output logic [31:0] rsp_out_rdata,
  output logic [7:0]  rsp_out_done,
  output logic [7:0]  rsp_out_alarm,

  input  logic [65:0] lane_0_block,
  input  logic [4:0]  lane_0_tag,
  input  logic        lane_0_valid,
  input  logic [65:0] lane_1_block,
  input  logic [4:0]  lane_1_tag,
  input  logic        lane_1_valid,

  output logic        status_0_valid,
  output logic [4:0]  status_0_tag,
  output logic        status_0_marker,
  output logic        status_0_locked,
  output logic [4:0]  status_0_pcs_lane,
  output logic        status_1_valid,
  output logic [4:0]  status_1_tag,
  output logic        status_1_marker,
  output logic        status_1_locked,
  output logic [4:0]  status_1_pcs_lane,

  input  logic        scan_en,
  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // The ring, its index width and the skew span are laid out for these depths only.
  if (REF_DEPTH != 16 && REF_DEPTH != 32 && REF_DEPTH != 64) begin : g_ref_depth_check
    $error("REF_DEPTH must be 16, 32 or 64");
  end

  // Control and configuration
  logic        rst;
  logic [14:0] cfg_spacing;
  logic [4:0]  cfg_ref_lane;
  logic [3:0]  cfg_bin_shift;
  logic [15:0] cfg_alarm_low;
  logic [15:0] cfg_alarm_high;
  logic [23:0] cfg_interval;
  logic        run_clear_start;
  logic        run_clearing;
  logic        run_active;
  logic        memory_clearing;
  logic        logger_clearing;
  logic [7:0]  clear_address;

  // Lock of both buses
  logic [19:0]  locked;
  logic [19:0]  tentative;
  logic [99:0]  pcs_lane;
  logic [279:0] next_index;
  logic [319:0] bip3_errors;
  logic [319:0] bip7_errors;
  logic [319:0] marker_errors;
  logic [319:0] lock_losses;
  logic [31:0]  bad_tags;
  logic [1:0]   stage2_valid;
  logic [9:0]   stage2_lane;
  logic [27:0]  stage2_index;
  logic [19:0]  block_select;
  logic [27:0]  block_index;

  amt_lock #(
    .BUS (0)
  ) u_lock0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_spacing     (cfg_spacing),
    .run_clear_start (run_clear_start),
    .lane_block      (lane_0_block),
    .lane_tag        (lane_0_tag),
    .lane_valid      (lane_0_valid),
    .status_valid    (status_0_valid),
    .status_tag      (status_0_tag),
    .status_marker   (status_0_marker),
    .status_locked   (status_0_locked),
    .status_pcs_lane (status_0_pcs_lane),
    .locked          (locked[9:0]),
    .tentative       (tentative[9:0]),
    .pcs_lane        (pcs_lane[49:0]),
    .next_index      (next_index[139:0]),
    .bip3_errors     (bip3_errors[159:0]),
    .bip7_errors     (bip7_errors[159:0]),
    .marker_errors   (marker_errors[159:0]),
    .lock_losses     (lock_losses[159:0]),
    .bad_tags        (bad_tags[15:0]),
    .stage2_valid    (stage2_valid[0]),
    .stage2_lane     (stage2_lane[4:0]),
    .stage2_index    (stage2_index[13:0]),
    .block_select    (block_select[9:0]),
    .block_index     (block_index[13:0])
  );

  amt_lock #(
    .BUS (1)
  ) u_lock1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_spacing     (cfg_spacing),
    .run_clear_start (run_clear_start),
    .lane_block      (lane_1_block),
    .lane_tag        (lane_1_tag),
    .lane_valid      (lane_1_valid),
    .status_valid    (status_1_valid),
    .status_tag      (status_1_tag),
    .status_marker   (status_1_marker),
    .status_locked   (status_1_locked),
    .status_pcs_lane (status_1_pcs_lane),
    .locked          (locked[19:10]),
    .tentative       (tentative[19:10]),
    .pcs_lane        (pcs_lane[99:50]),
    .next_index      (next_index[279:140]),
    .bip3_errors     (bip3_errors[319:160]),
    .bip7_errors     (bip7_errors[319:160]),
    .marker_errors   (marker_errors[319:160]),
    .lock_losses     (lock_losses[319:160]),
    .bad_tags        (bad_tags[31:16]),
    .stage2_valid    (stage2_valid[1]),
    .stage2_lane     (stage2_lane[9:5]),
    .stage2_index    (stage2_index[27:14]),
    .block_select    (block_select[19:10]),
    .block_index     (block_index[27:14])
  );

  // Stamps and reference
  logic         visit_active;
  logic [4:0]   visit_lane;
  logic [4:0]   visit_upcoming;
  logic         take_valid;
  logic [15:0]  take_skew;
  logic [319:0] out_of_span;
  logic         ref_valid;
  logic         ref_lost;
  logic [4:0]   ref_lane;
  logic [19:0]  duplicates;

  amt_stamper #(
    .REF_DEPTH (REF_DEPTH)
  ) u_stamper (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_spacing     (cfg_spacing),
    .cfg_ref_lane    (cfg_ref_lane),
    .run_clear_start (run_clear_start),
    .run_clearing    (run_clearing),
    .run_active      (run_active),
    .locked          (locked),
    .pcs_lane        (pcs_lane),
    .next_index      (next_index),
    .stage2_valid    (stage2_valid),
    .stage2_lane     (stage2_lane),
    .stage2_index    (stage2_index),
    .block_select    (block_select),
    .block_index     (block_index),
    .visit_active    (visit_active),
    .visit_lane      (visit_lane),
    .visit_upcoming  (visit_upcoming),
    .take_valid      (take_valid),
    .take_skew       (take_skew),
    .out_of_span     (out_of_span),
    .ref_valid       (ref_valid),
    .ref_lost        (ref_lost),
    .ref_lane        (ref_lane),
    .duplicates      (duplicates)
  );

  // Sampling and statistics
  logic         sample_valid;
  logic [4:0]   sample_lane;
  logic [15:0]  sample_skew;
  logic         record_valid;
  logic [63:0]  record_data;
  logic [319:0] run_min;
  logic [319:0] run_max;
  logic [319:0] last;
  logic [639:0] samples;
  logic [319:0] int_min;
  logic [319:0] int_max;
  logic [319:0] int_count;
  logic [19:0]  alarm_flags;
  logic [31:0]  interval_number;
  logic [31:0]  run_cycles;
  logic         port_alarm;

  amt_sampler u_sampler (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_alarm_low   (cfg_alarm_low),
    .cfg_alarm_high  (cfg_alarm_high),
    .cfg_interval    (cfg_interval),
    .run_clear_start (run_clear_start),
    .run_active      (run_active),
    .visit_active    (visit_active),
    .visit_lane      (visit_lane),
    .visit_upcoming  (visit_upcoming),
    .take_valid      (take_valid),
    .take_skew       (take_skew),
    .sample_valid    (sample_valid),
    .sample_lane     (sample_lane),
    .sample_skew     (sample_skew),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .run_min         (run_min),
    .run_max         (run_max),
    .last            (last),
    .samples         (samples),
    .int_min         (int_min),
    .int_max         (int_max),
    .int_count       (int_count),
    .alarm_flags     (alarm_flags),
    .interval_number (interval_number),
    .run_cycles      (run_cycles),
    .port_alarm      (port_alarm)
  );

  // Histograms
  logic         hist_request;
  logic         hist_write;
  logic [4:0]   hist_lane;
  logic [6:0]   hist_bin;
  logic [31:0]  hist_write_data;
  logic         hist_grant;
  logic         hist_read_valid;
  logic [31:0]  hist_read_data;
  logic         overflow_write;
  logic [4:0]   overflow_write_lane;
  logic [31:0]  overflow_write_data;
  logic [639:0] overflow;
  logic [319:0] base;
  logic [19:0]  base_valid;

  amt_hist u_hist (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .run_clear_start     (run_clear_start),
    .clearing            (memory_clearing),
    .clear_address       (clear_address),
    .cfg_bin_shift       (cfg_bin_shift),
    .sample_valid        (sample_valid),
    .sample_lane         (sample_lane),
    .sample_skew         (sample_skew),
    .access_request      (hist_request),
    .access_write        (hist_write),
    .access_lane         (hist_lane),
    .access_bin          (hist_bin),
    .access_write_data   (hist_write_data),
    .access_grant        (hist_grant),
    .access_read_valid   (hist_read_valid),
    .access_read_data    (hist_read_data),
    .overflow_write      (overflow_write),
    .overflow_write_lane (overflow_write_lane),
    .overflow_write_data (overflow_write_data),
    .overflow            (overflow),
    .base                (base),
    .base_valid          (base_valid)
  );

  // Drift records
  logic        drift_request;
  logic [8:0]  drift_record;
  logic        drift_half;
  logic        drift_grant;
  logic        drift_read_valid;
  logic [31:0] drift_read_data;
  logic [8:0]  drift_pointer;
  logic [15:0] drift_wraps;

  amt_logger u_logger (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .run_clear_start   (run_clear_start),
    .clearing          (logger_clearing),
    .clear_address     (clear_address),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .access_request    (drift_request),
    .access_record     (drift_record),
    .access_half       (drift_half),
    .access_grant      (drift_grant),
    .access_read_valid (drift_read_valid),
    .access_read_data  (drift_read_data),
    .write_pointer     (drift_pointer),
    .wrap_count        (drift_wraps)
  );

  // Chain stage, run control and readout
  amt_port_regs u_regs (
    .clk                 (clk),
    .scan_en             (scan_en),
    .req_in_rst          (req_in_rst),
    .req_in_valid        (req_in_valid),
    .req_in_hop          (req_in_hop),
    .req_in_write        (req_in_write),
    .req_in_addr         (req_in_addr),
    .req_in_wdata        (req_in_wdata),
    .req_in_tag          (req_in_tag),
    .req_in_cmd          (req_in_cmd),
    .req_in_wait         (req_in_wait),
    .req_out_rst         (req_out_rst),
    .req_out_valid       (req_out_valid),
    .req_out_hop         (req_out_hop),
    .req_out_write       (req_out_write),
    .req_out_addr        (req_out_addr),
    .req_out_wdata       (req_out_wdata),
    .req_out_tag         (req_out_tag),
    .req_out_cmd         (req_out_cmd),
    .req_out_wait        (req_out_wait),
    .rsp_in_valid        (rsp_in_valid),
    .rsp_in_tag          (rsp_in_tag),
    .rsp_in_rdata        (rsp_in_rdata),
    .rsp_in_done         (rsp_in_done),
    .rsp_in_alarm        (rsp_in_alarm),
    .rsp_out_valid       (rsp_out_valid),
    .rsp_out_tag         (rsp_out_tag),
    .rsp_out_rdata       (rsp_out_rdata),
    .rsp_out_done        (rsp_out_done),
    .rsp_out_alarm       (rsp_out_alarm),
    .rst                 (rst),
    .cfg_spacing         (cfg_spacing),
    .cfg_ref_lane        (cfg_ref_lane),
    .cfg_bin_shift       (cfg_bin_shift),
    .cfg_alarm_low       (cfg_alarm_low),
    .cfg_alarm_high      (cfg_alarm_high),
    .cfg_interval        (cfg_interval),
    .run_clear_start     (run_clear_start),
    .run_clearing        (run_clearing),
    .run_active          (run_active),
    .memory_clearing     (memory_clearing),
    .logger_clearing     (logger_clearing),
    .clear_address       (clear_address),
    .locked              (locked),
    .tentative           (tentative),
    .pcs_lane            (pcs_lane),
    .bip3_errors         (bip3_errors),
    .bip7_errors         (bip7_errors),
    .marker_errors       (marker_errors),
    .lock_losses         (lock_losses),
    .bad_tags            (bad_tags),
    .run_min             (run_min),
    .run_max             (run_max),
    .last                (last),
    .samples             (samples),
    .out_of_span         (out_of_span),
    .int_min             (int_min),
    .int_max             (int_max),
    .int_count           (int_count),
    .alarm_flags         (alarm_flags),
    .interval_number     (interval_number),
    .run_cycles          (run_cycles),
    .ref_valid           (ref_valid),
    .ref_lost            (ref_lost),
    .ref_lane            (ref_lane),
    .duplicates          (duplicates),
    .port_alarm          (port_alarm),
    .overflow            (overflow),
    .base                (base),
    .base_valid          (base_valid),
    .drift_pointer       (drift_pointer),
    .drift_wraps         (drift_wraps),
    .hist_request        (hist_request),
    .hist_write          (hist_write),
    .hist_lane           (hist_lane),
    .hist_bin            (hist_bin),
    .hist_write_data     (hist_write_data),
    .hist_grant          (hist_grant),
    .hist_read_valid     (hist_read_valid),
    .hist_read_data      (hist_read_data),
    .overflow_write      (overflow_write),
    .overflow_write_lane (overflow_write_lane),
    .overflow_write_data (overflow_write_data),
    .drift_request       (drift_request),
    .drift_record        (drift_record),
    .drift_half          (drift_half),
    .drift_grant         (drift_grant),
    .drift_read_valid    (drift_read_valid),
    .drift_read_data     (drift_read_data)
  );

endmodule
