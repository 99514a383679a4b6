// Sugilite-AMT top with the AXI4-Lite slave, run control and the chain of eight ports

module amt_top (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic [65:0] lane_p0_0_block,
  input  logic [4:0]  lane_p0_0_tag,
  input  logic        lane_p0_0_valid,
  output logic        status_p0_0_valid,
  output logic [4:0]  status_p0_0_tag,
  output logic        status_p0_0_marker,
  output logic        status_p0_0_locked,
  output logic [4:0]  status_p0_0_pcs_lane,
  input  logic [65:0] lane_p0_1_block,
  input  logic [4:0]  lane_p0_1_tag,
  input  logic        lane_p0_1_valid,
  output logic        status_p0_1_valid,
  output logic [4:0]  status_p0_1_tag,
  output logic        status_p0_1_marker,
  output logic        status_p0_1_locked,
  output logic [4:0]  status_p0_1_pcs_lane,

  input  logic [65:0] lane_p1_0_block,
  input  logic [4:0]  lane_p1_0_tag,
  input  logic        lane_p1_0_valid,
  output logic        status_p1_0_valid,
  output logic [4:0]  status_p1_0_tag,
  output logic        status_p1_0_marker,
  output logic        status_p1_0_locked,
  output logic [4:0]  status_p1_0_pcs_lane,
  input  logic [65:0] lane_p1_1_block,
  input  logic [4:0]  lane_p1_1_tag,
  input  logic        lane_p1_1_valid,
  output logic        status_p1_1_valid,
  output logic [4:0]  status_p1_1_tag,
  output logic        status_p1_1_marker,
  output logic        status_p1_1_locked,
  output logic [4:0]  status_p1_1_pcs_lane,

  input  logic [65:0] lane_p2_0_block,
  input  logic [4:0]  lane_p2_0_tag,
  input  logic        lane_p2_0_valid,
  output logic        status_p2_0_valid,
  output logic [4:0]  status_p2_0_tag,
  output logic        status_p2_0_marker,
  output logic        status_p2_0_locked,
  output logic [4:0]  status_p2_0_pcs_lane,
  input  logic [65:0] lane_p2_1_block,
  input  logic [4:0]  lane_p2_1_tag,
  input  logic        lane_p2_1_valid,
  output logic        status_p2_1_valid,
  output logic [4:0]  status_p2_1_tag,
  output logic        status_p2_1_marker,
  output logic        status_p2_1_locked,
  output logic [4:0]  status_p2_1_pcs_lane,

  input  logic [65:0] lane_p3_0_block,
  input  logic [4:0]  lane_p3_0_tag,
  input  logic        lane_p3_0_valid,
  output logic        status_p3_0_valid,
  output logic [4:0]  status_p3_0_tag,
  output logic        status_p3_0_marker,
  output logic        status_p3_0_locked,
  output logic [4:0]  status_p3_0_pcs_lane,
  input  logic [65:0] lane_p3_1_block,
  input  logic [4:0]  lane_p3_1_tag,
  input  logic        lane_p3_1_valid,
  output logic        status_p3_1_valid,
  output logic [4:0]  status_p3_1_tag,
  output logic        status_p3_1_marker,
  output logic        status_p3_1_locked,
  output logic [4:0]  status_p3_1_pcs_lane,

  input  logic [65:0] lane_p4_0_block,
  input  logic [4:0]  lane_p4_0_tag,
  input  logic        lane_p4_0_valid,
  output logic        status_p4_0_valid,
  output logic [4:0]  status_p4_0_tag,
  output logic        status_p4_0_marker,
  output logic        status_p4_0_locked,
  output logic [4:0]  status_p4_0_pcs_lane,
  input  logic [65:0] lane_p4_1_block,
  input  logic [4:0]  lane_p4_1_tag,
  input  logic        lane_p4_1_valid,
  output logic        status_p4_1_valid,
  output logic [4:0]  status_p4_1_tag,
  output logic        status_p4_1_marker,
  output logic        status_p4_1_locked,
  output logic [4:0]  status_p4_1_pcs_lane,

  input  logic [65:0] lane_p5_0_block,
  input  logic [4:0]  lane_p5_0_tag,
  input  logic        lane_p5_0_valid,
  output logic        status_p5_0_valid,
  output logic [4:0]  status_p5_0_tag,
  output logic        status_p5_0_marker,
  output logic        status_p5_0_locked,
  output logic [4:0]  status_p5_0_pcs_lane,
  input  logic [65:0] lane_p5_1_block,
  input  logic [4:0]  lane_p5_1_tag,
  input  logic        lane_p5_1_valid,
  output logic        status_p5_1_valid,
  output logic [4:0]  status_p5_1_tag,
  output logic        status_p5_1_marker,
  output logic        status_p5_1_locked,
  output logic [4:0]  status_p5_1_pcs_lane,

  input  logic [65:0] lane_p6_0_block,
  input  logic [4:0]  lane_p6_0_tag,
  input  logic        lane_p6_0_valid,
  output logic        status_p6_0_valid,
  output logic [4:0]  status_p6_0_tag,
  output logic        status_p6_0_marker,
  output logic        status_p6_0_locked,
  output logic [4:0]  status_p6_0_pcs_lane,
  input  logic [65:0] lane_p6_1_block,
  input  logic [4:0]  lane_p6_1_tag,
  input  logic        lane_p6_1_valid,
  output logic        status_p6_1_valid,
  output logic [4:0]  status_p6_1_tag,
  output logic        status_p6_1_marker,
  output logic        status_p6_1_locked,
  output logic [4:0]  status_p6_1_pcs_lane,

  input  logic [65:0] lane_p7_0_block,
  input  logic [4:0]  lane_p7_0_tag,
  input  logic        lane_p7_0_valid,
  output logic        status_p7_0_valid,
  output logic [4:0]  status_p7_0_tag,
  output logic        status_p7_0_marker,
  output logic        status_p7_0_locked,
  output logic [4:0]  status_p7_0_pcs_lane,
  input  logic [65:0] lane_p7_1_block,
  input  logic [4:0]  lane_p7_1_tag,
  input  logic        lane_p7_1_valid,
  output logic        status_p7_1_valid,
  output logic [4:0]  status_p7_1_tag,
  output logic        status_p7_1_marker,
  output logic        status_p7_1_locked,
  output logic [4:0]  status_p7_1_pcs_lane,

  input  logic [19:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [19:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        run_start,
  output logic        alarm,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_top_in,
  output logic        scan_top_out
);

  logic core_reset_n;
  logic axi_reset_n;
  logic core_reset_early;
  logic core_reset_delay_1;
  logic core_reset_delay_2;
  logic core_reset;
  logic axi_reset;
  logic port_reset;

  logic        slave_pending;
  logic        slave_write;
  logic        slave_top;
  logic [2:0]  slave_port;
  logic [13:0] slave_addr;
  logic [31:0] slave_wdata;
  logic        core_ready;
  logic        core_response_valid;
  logic        core_response_error;
  logic [31:0] core_response_rdata;

  logic        command_valid;
  logic        command_start;
  logic        transfer_hold;
  logic        transfer_outstanding;
  logic        top_valid;
  logic        top_write;
  logic [13:0] top_addr;
  logic [7:0]  top_wdata;
  logic [31:0] top_rdata;
  logic [7:0]  clear_done;
  logic [7:0]  alarm_vector;

  // Request chain, index p enters port p
  logic [7:0]       request_rst;
  logic [7:0]       request_valid;
  logic [7:0][2:0]  request_hop;
  logic [7:0]       request_write;
  logic [7:0][13:0] request_addr;
  logic [7:0][31:0] request_wdata;
  logic [7:0][3:0]  request_tag;
  logic [7:0][1:0]  request_cmd;
  logic [7:0][2:0]  request_wait;

  // Response chain, index p leaves port p
  logic [7:0]       response_valid;
  logic [7:0][3:0]  response_tag;
  logic [7:0][31:0] response_rdata;
  logic [7:0][7:0]  response_done;
  logic [7:0][7:0]  response_alarm;

  logic [7:0][7:0]  scan_chain;

  // Reset synchronizers
  amt_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  amt_sync u_axi_reset_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_reset_n)
  );

  // The core reset acts two clk edges after the synchronizer's output rises,
  // and falls with it. The AXI slave takes no new transfer from the first
  // axi_clk edge that sees the synchronizer's output, so every handshake ends
  // before the reset acts (interface specification, "Resets").
  assign core_reset_early = !core_reset_n;
  always_ff @(posedge clk) begin
    core_reset_delay_1 <= core_reset_early;
    core_reset_delay_2 <= core_reset_delay_1;
  end
  assign core_reset = core_reset_early && core_reset_delay_1 && core_reset_delay_2;
  assign axi_reset = !axi_reset_n;

  // Core reset into the port chain
  always_ff @(posedge clk) begin
    port_reset <= core_reset;
  end

  assign request_rst[0] = port_reset;

  amt_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .core_reset_early (core_reset_early),
    .core_ready      (core_ready),
    .request_pending (slave_pending),
    .request_write   (slave_write),
    .request_top     (slave_top),
    .request_port    (slave_port),
    .request_addr    (slave_addr),
    .request_wdata   (slave_wdata),
    .response_valid  (core_response_valid),
    .response_error  (core_response_error),
    .response_rdata  (core_response_rdata)
  );

  amt_chain_head u_chain_head (
    .clk                  (clk),
    .core_reset           (core_reset),
    .request_pending      (slave_pending),
    .request_write        (slave_write),
    .request_top          (slave_top),
    .request_port         (slave_port),
    .request_addr         (slave_addr),
    .request_wdata        (slave_wdata),
    .core_ready           (core_ready),
    .response_valid       (core_response_valid),
    .response_error       (core_response_error),
    .response_rdata       (core_response_rdata),
    .command_valid        (command_valid),
    .command_start        (command_start),
    .transfer_hold        (transfer_hold),
    .transfer_outstanding (transfer_outstanding),
    .top_valid            (top_valid),
    .top_write            (top_write),
    .top_addr             (top_addr),
    .top_wdata            (top_wdata),
    .top_rdata            (top_rdata),
    .clear_done           (clear_done),
    .alarm_vector         (alarm_vector),
    .req_out_valid        (request_valid[0]),
    .req_out_hop          (request_hop[0]),
    .req_out_write        (request_write[0]),
    .req_out_addr         (request_addr[0]),
    .req_out_wdata        (request_wdata[0]),
    .req_out_tag          (request_tag[0]),
    .req_out_cmd          (request_cmd[0]),
    .req_out_wait         (request_wait[0]),
    .rsp_in_valid         (response_valid[0]),
    .rsp_in_tag           (response_tag[0]),
    .rsp_in_rdata         (response_rdata[0]),
    .rsp_in_done          (response_done[0]),
    .rsp_in_alarm         (response_alarm[0])
  );

  amt_run_control u_run_control (
    .clk                  (clk),
    .core_reset           (core_reset),
    .run_start            (run_start),
    .top_valid            (top_valid),
    .top_write            (top_write),
    .top_addr             (top_addr),
    .top_wdata            (top_wdata),
    .top_rdata            (top_rdata),
    .clear_done           (clear_done),
    .alarm_vector         (alarm_vector),
    .transfer_outstanding (transfer_outstanding),
    .transfer_hold        (transfer_hold),
    .command_valid        (command_valid),
    .command_start        (command_start),
    .alarm                (alarm)
  );

  // Port chain
  // Scan chain j runs from scan_in[j] through ports 0 to 7 to scan_out[j].
  amt_port u_port0 (
    .clk               (clk),
    .req_in_rst        (request_rst[0]),
    .req_in_valid      (request_valid[0]),
    .req_in_hop        (request_hop[0]),
    .req_in_write      (request_write[0]),
    .req_in_addr       (request_addr[0]),
    .req_in_wdata      (request_wdata[0]),
    .req_in_tag        (request_tag[0]),
    .req_in_cmd        (request_cmd[0]),
    .req_in_wait       (request_wait[0]),
    .req_out_rst       (request_rst[1]),
    .req_out_valid     (request_valid[1]),
    .req_out_hop       (request_hop[1]),
    .req_out_write     (request_write[1]),
    .req_out_addr      (request_addr[1]),
    .req_out_wdata     (request_wdata[1]),
    .req_out_tag       (request_tag[1]),
    .req_out_cmd       (request_cmd[1]),
    .req_out_wait      (request_wait[1]),
    .rsp_in_valid      (response_valid[1]),
    .rsp_in_tag        (response_tag[1]),
    .rsp_in_rdata      (response_rdata[1]),
    .rsp_in_done       (response_done[1]),
    .rsp_in_alarm      (response_alarm[1]),
    .rsp_out_valid     (response_valid[0]),
    .rsp_out_tag       (response_tag[0]),
    .rsp_out_rdata     (response_rdata[0]),
    .rsp_out_done      (response_done[0]),
    .rsp_out_alarm     (response_alarm[0]),
    .lane_0_block      (lane_p0_0_block),
    .lane_0_tag        (lane_p0_0_tag),
    .lane_0_valid      (lane_p0_0_valid),
    .lane_1_block      (lane_p0_1_block),
    .lane_1_tag        (lane_p0_1_tag),
    .lane_1_valid      (lane_p0_1_valid),
    .status_0_valid    (status_p0_0_valid),
    .status_0_tag      (status_p0_0_tag),
    .status_0_marker   (status_p0_0_marker),
    .status_0_locked   (status_p0_0_locked),
    .status_0_pcs_lane (status_p0_0_pcs_lane),
    .status_1_valid    (status_p0_1_valid),
    .status_1_tag      (status_p0_1_tag),
    .status_1_marker   (status_p0_1_marker),
    .status_1_locked   (status_p0_1_locked),
    .status_1_pcs_lane (status_p0_1_pcs_lane),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_chain[0])
  );

  amt_port u_port1 (
    .clk               (clk),
    .req_in_rst        (request_rst[1]),
    .req_in_valid      (request_valid[1]),
    .req_in_hop        (request_hop[1]),
    .req_in_write      (request_write[1]),
    .req_in_addr       (request_addr[1]),
    .req_in_wdata      (request_wdata[1]),
    .req_in_tag        (request_tag[1]),
    .req_in_cmd        (request_cmd[1]),
    .req_in_wait       (request_wait[1]),
    .req_out_rst       (request_rst[2]),
    .req_out_valid     (request_valid[2]),
    .req_out_hop       (request_hop[2]),
    .req_out_write     (request_write[2]),
    .req_out_addr      (request_addr[2]),
    .req_out_wdata     (request_wdata[2]),
    .req_out_tag       (request_tag[2]),
    .req_out_cmd       (request_cmd[2]),
    .req_out_wait      (request_wait[2]),
    .rsp_in_valid      (response_valid[2]),
    .rsp_in_tag        (response_tag[2]),
    .rsp_in_rdata      (response_rdata[2]),
    .rsp_in_done       (response_done[2]),
    .rsp_in_alarm      (response_alarm[2]),
    .rsp_out_valid     (response_valid[1]),
    .rsp_out_tag       (response_tag[1]),
    .rsp_out_rdata     (response_rdata[1]),
    .rsp_out_done      (response_done[1]),
    .rsp_out_alarm     (response_alarm[1]),
    .lane_0_block      (lane_p1_0_block),
    .lane_0_tag        (lane_p1_0_tag),
    .lane_0_valid      (lane_p1_0_valid),
    .lane_1_block      (lane_p1_1_block),
    .lane_1_tag        (lane_p1_1_tag),
    .lane_1_valid      (lane_p1_1_valid),
    .status_0_valid    (status_p1_0_valid),
    .status_0_tag      (status_p1_0_tag),
    .status_0_marker   (status_p1_0_marker),
    .status_0_locked   (status_p1_0_locked),
    .status_0_pcs_lane (status_p1_0_pcs_lane),
    .status_1_valid    (status_p1_1_valid),
    .status_1_tag      (status_p1_1_tag),
    .status_1_marker   (status_p1_1_marker),
    .status_1_locked   (status_p1_1_locked),
    .status_1_pcs_lane (status_p1_1_pcs_lane),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1])
  );

  amt_port u_port2 (
    .clk               (clk),
    .req_in_rst        (request_rst[2]),
    .req_in_valid      (request_valid[2]),
    .req_in_hop        (request_hop[2]),
    .req_in_write      (request_write[2]),
    .req_in_addr       (request_addr[2]),
    .req_in_wdata      (request_wdata[2]),
    .req_in_tag        (request_tag[2]),
    .req_in_cmd        (request_cmd[2]),
    .req_in_wait       (request_wait[2]),
    .req_out_rst       (request_rst[3]),
    .req_out_valid     (request_valid[3]),
    .req_out_hop       (request_hop[3]),
    .req_out_write     (request_write[3]),
    .req_out_addr      (request_addr[3]),
    .req_out_wdata     (request_wdata[3]),
    .req_out_tag       (request_tag[3]),
    .req_out_cmd       (request_cmd[3]),
    .req_out_wait      (request_wait[3]),
    .rsp_in_valid      (response_valid[3]),
    .rsp_in_tag        (response_tag[3]),
    .rsp_in_rdata      (response_rdata[3]),
    .rsp_in_done       (response_done[3]),
    .rsp_in_alarm      (response_alarm[3]),
    .rsp_out_valid     (response_valid[2]),
    .rsp_out_tag       (response_tag[2]),
    .rsp_out_rdata     (response_rdata[2]),
    .rsp_out_done      (response_done[2]),
    .rsp_out_alarm     (response_alarm[2]),
    .lane_0_block      (lane_p2_0_block),
    .lane_0_tag        (lane_p2_0_tag),
    .lane_0_valid      (lane_p2_0_valid),
    .lane_1_block      (lane_p2_1_block),
    .lane_1_tag        (lane_p2_1_tag),
    .lane_1_valid      (lane_p2_1_valid),
    .status_0_valid    (status_p2_0_valid),
    .status_0_tag      (status_p2_0_tag),
    .status_0_marker   (status_p2_0_marker),
    .status_0_locked   (status_p2_0_locked),
    .status_0_pcs_lane (status_p2_0_pcs_lane),
    .status_1_valid    (status_p2_1_valid),
    .status_1_tag      (status_p2_1_tag),
    .status_1_marker   (status_p2_1_marker),
    .status_1_locked   (status_p2_1_locked),
    .status_1_pcs_lane (status_p2_1_pcs_lane),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2])
  );

  amt_port u_port3 (
    .clk               (clk),
    .req_in_rst        (request_rst[3]),
    .req_in_valid      (request_valid[3]),
    .req_in_hop        (request_hop[3]),
    .req_in_write      (request_write[3]),
    .req_in_addr       (request_addr[3]),
    .req_in_wdata      (request_wdata[3]),
    .req_in_tag        (request_tag[3]),
    .req_in_cmd        (request_cmd[3]),
    .req_in_wait       (request_wait[3]),
    .req_out_rst       (request_rst[4]),
    .req_out_valid     (request_valid[4]),
    .req_out_hop       (request_hop[4]),
    .req_out_write     (request_write[4]),
    .req_out_addr      (request_addr[4]),
    .req_out_wdata     (request_wdata[4]),
    .req_out_tag       (request_tag[4]),
    .req_out_cmd       (request_cmd[4]),
    .req_out_wait      (request_wait[4]),
    .rsp_in_valid      (response_valid[4]),
    .rsp_in_tag        (response_tag[4]),
    .rsp_in_rdata      (response_rdata[4]),
    .rsp_in_done       (response_done[4]),
    .rsp_in_alarm      (response_alarm[4]),
    .rsp_out_valid     (response_valid[3]),
    .rsp_out_tag       (response_tag[3]),
    .rsp_out_rdata     (response_rdata[3]),
    .rsp_out_done      (response_done[3]),
    .rsp_out_alarm     (response_alarm[3]),
    .lane_0_block      (lane_p3_0_block),
    .lane_0_tag        (lane_p3_0_tag),
    .lane_0_valid      (lane_p3_0_valid),
    .lane_1_block      (lane_p3_1_block),
    .lane_1_tag        (lane_p3_1_tag),
    .lane_1_valid      (lane_p3_1_valid),
    .status_0_valid    (status_p3_0_valid),
    .status_0_tag      (status_p3_0_tag),
    .status_0_marker   (status_p3_0_marker),
    .status_0_locked   (status_p3_0_locked),
    .status_0_pcs_lane (status_p3_0_pcs_lane),
    .status_1_valid    (status_p3_1_valid),
    .status_1_tag      (status_p3_1_tag),
    .status_1_marker   (status_p3_1_marker),
    .status_1_locked   (status_p3_1_locked),
    .status_1_pcs_lane (status_p3_1_pcs_lane),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3])
  );

  amt_port u_port4 (
    .clk               (clk),
    .req_in_rst        (request_rst[4]),
    .req_in_valid      (request_valid[4]),
    .req_in_hop        (request_hop[4]),
    .req_in_write      (request_write[4]),
    .req_in_addr       (request_addr[4]),
    .req_in_wdata      (request_wdata[4]),
    .req_in_tag        (request_tag[4]),
    .req_in_cmd        (request_cmd[4]),
    .req_in_wait       (request_wait[4]),
    .req_out_rst       (request_rst[5]),
    .req_out_valid     (request_valid[5]),
    .req_out_hop       (request_hop[5]),
    .req_out_write     (request_write[5]),
    .req_out_addr      (request_addr[5]),
    .req_out_wdata     (request_wdata[5]),
    .req_out_tag       (request_tag[5]),
    .req_out_cmd       (request_cmd[5]),
    .req_out_wait      (request_wait[5]),
    .rsp_in_valid      (response_valid[5]),
    .rsp_in_tag        (response_tag[5]),
    .rsp_in_rdata      (response_rdata[5]),
    .rsp_in_done       (response_done[5]),
    .rsp_in_alarm      (response_alarm[5]),
    .rsp_out_valid     (response_valid[4]),
    .rsp_out_tag       (response_tag[4]),
    .rsp_out_rdata     (response_rdata[4]),
    .rsp_out_done      (response_done[4]),
    .rsp_out_alarm     (response_alarm[4]),
    .lane_0_block      (lane_p4_0_block),
    .lane_0_tag        (lane_p4_0_tag),
    .lane_0_valid      (lane_p4_0_valid),
    .lane_1_block      (lane_p4_1_block),
    .lane_1_tag        (lane_p4_1_tag),
    .lane_1_valid      (lane_p4_1_valid),
    .status_0_valid    (status_p4_0_valid),
    .status_0_tag      (status_p4_0_tag),
    .status_0_marker   (status_p4_0_marker),
    .status_0_locked   (status_p4_0_locked),
    .status_0_pcs_lane (status_p4_0_pcs_lane),
    .status_1_valid    (status_p4_1_valid),
    .status_1_tag      (status_p4_1_tag),
    .status_1_marker   (status_p4_1_marker),
    .status_1_locked   (status_p4_1_locked),
    .status_1_pcs_lane (status_p4_1_pcs_lane),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4])
  );

  amt_port u_port5 (
    .clk               (clk),
    .req_in_rst        (request_rst[5]),
    .req_in_valid      (request_valid[5]),
    .req_in_hop        (request_hop[5]),
    .req_in_write      (request_write[5]),
    .req_in_addr       (request_addr[5]),
    .req_in_wdata      (request_wdata[5]),
    .req_in_tag        (request_tag[5]),
    .req_in_cmd        (request_cmd[5]),
    .req_in_wait       (request_wait[5]),
    .req_out_rst       (request_rst[6]),
    .req_out_valid     (request_valid[6]),
    .req_out_hop       (request_hop[6]),
    .req_out_write     (request_write[6]),
    .req_out_addr      (request_addr[6]),
    .req_out_wdata     (request_wdata[6]),
    .req_out_tag       (request_tag[6]),
    .req_out_cmd       (request_cmd[6]),
    .req_out_wait      (request_wait[6]),
    .rsp_in_valid      (response_valid[6]),
    .rsp_in_tag        (response_tag[6]),
    .rsp_in_rdata      (response_rdata[6]),
    .rsp_in_done       (response_done[6]),
    .rsp_in_alarm      (response_alarm[6]),
    .rsp_out_valid     (response_valid[5]),
    .rsp_out_tag       (response_tag[5]),
    .rsp_out_rdata     (response_rdata[5]),
    .rsp_out_done      (response_done[5]),
    .rsp_out_alarm     (response_alarm[5]),
    .lane_0_block      (lane_p5_0_block),
    .lane_0_tag        (lane_p5_0_tag),
    .lane_0_valid      (lane_p5_0_valid),
    .lane_1_block      (lane_p5_1_block),
    .lane_1_tag        (lane_p5_1_tag),
    .lane_1_valid      (lane_p5_1_valid),
    .status_0_valid    (status_p5_0_valid),
    .status_0_tag      (status_p5_0_tag),
    .status_0_marker   (status_p5_0_marker),
    .status_0_locked   (status_p5_0_locked),
    .status_0_pcs_lane (status_p5_0_pcs_lane),
    .status_1_valid    (status_p5_1_valid),
    .status_1_tag      (status_p5_1_tag),
    .status_1_marker   (status_p5_1_marker),
    .status_1_locked   (status_p5_1_locked),
    .status_1_pcs_lane (status_p5_1_pcs_lane),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[4]),
    .scan_out          (scan_chain[5])
  );

  amt_port u_port6 (
    .clk               (clk),
    .req_in_rst        (request_rst[6]),
    .req_in_valid      (request_valid[6]),
    .req_in_hop        (request_hop[6]),
    .req_in_write      (request_write[6]),
    .req_in_addr       (request_addr[6]),
    .req_in_wdata      (request_wdata[6]),
    .req_in_tag        (request_tag[6]),
    .req_in_cmd        (request_cmd[6]),
    .req_in_wait       (request_wait[6]),
    .req_out_rst       (request_rst[7]),
    .req_out_valid     (request_valid[7]),
    .req_out_hop       (request_hop[7]),
    .req_out_write     (request_write[7]),
    .req_out_addr      (request_addr[7]),
    .req_out_wdata     (request_wdata[7]),
    .req_out_tag       (request_tag[7]),
    .req_out_cmd       (request_cmd[7]),
    .req_out_wait      (request_wait[7]),
    .rsp_in_valid      (response_valid[7]),
    .rsp_in_tag        (response_tag[7]),
    .rsp_in_rdata      (response_rdata[7]),
    .rsp_in_done       (response_done[7]),
    .rsp_in_alarm      (response_alarm[7]),
    .rsp_out_valid     (response_valid[6]),
    .rsp_out_tag       (response_tag[6]),
    .rsp_out_rdata     (response_rdata[6]),
    .rsp_out_done      (response_done[6]),
    .rsp_out_alarm     (response_alarm[6]),
    .lane_0_block      (lane_p6_0_block),
    .lane_0_tag        (lane_p6_0_tag),
    .lane_0_valid      (lane_p6_0_valid),
    .lane_1_block      (lane_p6_1_block),
    .lane_1_tag        (lane_p6_1_tag),
    .lane_1_valid      (lane_p6_1_valid),
    .status_0_valid    (status_p6_0_valid),
    .status_0_tag      (status_p6_0_tag),
    .status_0_marker   (status_p6_0_marker),
    .status_0_locked   (status_p6_0_locked),
    .status_0_pcs_lane (status_p6_0_pcs_lane),
    .status_1_valid    (status_p6_1_valid),
    .status_1_tag      (status_p6_1_tag),
    .status_1_marker   (status_p6_1_marker),
    .status_1_locked   (status_p6_1_locked),
    .status_1_pcs_lane (status_p6_1_pcs_lane),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[5]),
    .scan_out          (scan_chain[6])
  );

  amt_port u_port7 (
    .clk               (clk),
    .req_in_rst        (request_rst[7]),
    .req_in_valid      (request_valid[7]),
    .req_in_hop        (request_hop[7]),
    .req_in_write      (request_write[7]),
    .req_in_addr       (request_addr[7]),
    .req_in_wdata      (request_wdata[7]),
    .req_in_tag        (request_tag[7]),
    .req_in_cmd        (request_cmd[7]),
    .req_in_wait       (request_wait[7]),
    // The request chain ends here
    // verilator lint_off PINCONNECTEMPTY
    .req_out_rst       (),
    .req_out_valid     (),
    .req_out_hop       (),
    .req_out_write     (),
    .req_out_addr      (),
    .req_out_wdata     (),
    .req_out_tag       (),
    .req_out_cmd       (),
    .req_out_wait      (),
    // verilator lint_on PINCONNECTEMPTY
    .rsp_in_valid      (1'b0),
    .rsp_in_tag        (4'd0),
    .rsp_in_rdata      (32'd0),
    .rsp_in_done       (8'd0),
    .rsp_in_alarm      (8'd0),
    .rsp_out_valid     (response_valid[7]),
    .rsp_out_tag       (response_tag[7]),
    .rsp_out_rdata     (response_rdata[7]),
    .rsp_out_done      (response_done[7]),
    .rsp_out_alarm     (response_alarm[7]),
    .lane_0_block      (lane_p7_0_block),
    .lane_0_tag        (lane_p7_0_tag),
    .lane_0_valid      (lane_p7_0_valid),
    .lane_1_block      (lane_p7_1_block),
    .lane_1_tag        (lane_p7_1_tag),
    .lane_1_valid      (lane_p7_1_valid),
    .status_0_valid    (status_p7_0_valid),
    .status_0_tag      (status_p7_0_tag),
    .status_0_marker   (status_p7_0_marker),
    .status_0_locked   (status_p7_0_locked),
    .status_0_pcs_lane (status_p7_0_pcs_lane),
    .status_1_valid    (status_p7_1_valid),
    .status_1_tag      (status_p7_1_tag),
    .status_1_marker   (status_p7_1_marker),
    .status_1_locked   (status_p7_1_locked),
    .status_1_pcs_lane (status_p7_1_pcs_lane),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[6]),
    .scan_out          (scan_chain[7])
  );

  assign scan_out = scan_chain[7];

  // The top's own flops are stitched after placement into a chain of their
  // own from scan_top_in to scan_top_out, so that port 0's scan inputs stay
  // on scan_in. Until then the chain is empty and its output is tied low.
  assign scan_top_out = 1'b0;

endmodule
