// AXI4-Lite slave, one transfer at a time
//
// The slave raises awready and wready together, or arready, for one cycle
// when the core side is ready, and a write waiting with both valids goes
// ahead of a read. Transfers with a partial wstrb or an address above the
// top's range are answered here with SLVERR. Every other transfer is held
// in the request registers for the chain head until it answers.

module amt_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,

  // Address bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        core_reset_early,
  input  logic        core_ready,
  output logic        request_pending,
  output logic        request_write,
  output logic        request_top,
  output logic [2:0]  request_port,
  output logic [13:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [3:0] TOP_SELECT = 4'd8;

  logic write_accept;
  logic read_accept;
  logic write_taken;
  logic read_taken;
  logic idle;
  logic start_write;
  logic start_read;
  logic write_error;
  logic read_error;
  logic core_write_done;
  logic core_read_done;

  // Address phase
  assign idle = !write_accept && !read_accept && !request_pending && !axi_bvalid && !axi_rvalid;
  assign start_write = idle && core_ready && !core_reset_early && axi_awvalid && axi_wvalid;
  assign start_read = idle && core_ready && !core_reset_early && axi_arvalid && !(axi_awvalid && axi_wvalid);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
    end else begin
      write_accept <= start_write;
      read_accept <= start_read;
    end
  end

  // A ready raised at edge E completes its handshake at E+2 (one axi_clk
  // cycle). core_reset_early is the core reset synchronizer's output, two clk
  // edges ahead of the core reset itself, so a ready raised before the first
  // axi_clk edge that sees it completes before the reset acts, and none is
  // raised after.
  assign write_taken = write_accept;
  assign read_taken = read_accept;
  assign axi_awready = write_taken;
  assign axi_wready = write_taken;
  assign axi_arready = read_taken;

  // Local errors
  assign write_error = axi_wstrb != 4'b1111 || axi_awaddr[19:16] > TOP_SELECT;
  assign read_error = axi_araddr[19:16] > TOP_SELECT;

  // Request to the core side
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request_pending <= 1'b0;
    end else if (write_taken) begin
      request_pending <= !write_error;
    end else if (read_taken) begin
      request_pending <= !read_error;
    end else if (response_valid) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_taken) begin
      request_write <= 1'b1;
      request_top <= axi_awaddr[19:16] == TOP_SELECT;
      request_port <= axi_awaddr[18:16];
      request_addr <= axi_awaddr[15:2];
      request_wdata <= axi_wdata;
    end else if (read_taken) begin
      request_write <= 1'b0;
      request_top <= axi_araddr[19:16] == TOP_SELECT;
      request_port <= axi_araddr[18:16];
      request_addr <= axi_araddr[15:2];
    end
  end

  // Write response
  assign core_write_done = request_pending && request_write && response_valid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else if (write_taken && write_error) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= RESPONSE_SLVERR;
    end else if (core_write_done) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Read response
  assign core_read_done = request_pending && !request_write && response_valid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
    end else if (read_taken && read_error) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= RESPONSE_SLVERR;
    end else if (core_read_done) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_taken && read_error) begin
      axi_rdata <= '0;
    end else if (core_read_done) begin
      axi_rdata <= response_error ? '0 : response_rdata;
    end
  end

endmodule
