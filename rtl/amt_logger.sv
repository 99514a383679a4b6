// Drift ring of 512 interval records over two banks, with its pointer and wrap count
//
// Record n goes to bank n[0] at word n[8:1], one cycle after it arrives, so consecutive records
// alternate banks. A software read takes the first cycle in which its bank is not written.

module amt_logger (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        run_clear_start,
  input  logic        clearing,
  input  logic [7:0]  clear_address,

  input  logic        record_valid,
  input  logic [63:0] record_data,

  input  logic        access_request,
  input  logic [8:0]  access_record,
  input  logic        access_half,
  output logic        access_grant,
  output logic        access_read_valid,
  output logic [31:0] access_read_data,

  output logic [8:0]  write_pointer,
  output logic [15:0] wrap_count
);

  // Pointer, wrap count and record register
  // A record that arrives with the run start is the old run's last one: it is stored at the old
  // run's pointer while the pointer returns to 0. The record register shares the pointer's gate
  // and also loads at a reset or a run start without a record, when store_valid stays low.
  logic        record_taken;
  logic        record_clk;
  logic        store_valid;
  logic [8:0]  store_index;
  logic [63:0] store_data;

  assign record_taken = record_valid && !clearing;

  amt_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rst || run_clear_start || record_taken),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst || run_clear_start) begin
      write_pointer <= 9'd0;
      wrap_count <= 16'd0;
    end
    else begin
      write_pointer <= write_pointer + 9'd1;
      wrap_count <= wrap_count + 16'(&write_pointer);
    end
  end

  always_ff @(posedge record_clk) begin
    store_index <= write_pointer;
    store_data <= record_data;
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      store_valid <= 1'b0;
    end
    else begin
      store_valid <= record_taken;
    end
  end

  // Software read
  logic       read_pending;
  logic       read_bank;
  logic       read_half;

  assign access_grant = access_request && !clearing
                     && !(store_valid && store_index[0] == access_record[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      access_read_valid <= 1'b0;
    end
    else begin
      read_pending <= access_grant;
      access_read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (access_grant) begin
      read_bank <= access_record[0];
      read_half <= access_half;
    end
  end

  // Banks
  logic [63:0] bank_read_data [2];
  logic [63:0] read_word;

  assign read_word = bank_read_data[read_bank];

  logic answer_clk;

  amt_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (read_half) begin
      access_read_data <= read_word[63:32];
    end
    else begin
      access_read_data <= read_word[31:0];
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] bank_write_data;
    logic        record_write;

    assign record_write = store_valid && store_index[0] == 1'(index);

    always_comb begin
      chip_enable = 1'b0;
      write_enable = 1'b0;
      address = access_record[8:1];
      bank_write_data = store_data;
      if (clearing) begin
        chip_enable = 1'b1;
        write_enable = 1'b1;
        address = clear_address;
        bank_write_data = 64'd0;
      end
      else if (record_write) begin
        chip_enable = 1'b1;
        write_enable = 1'b1;
        address = store_index[8:1];
      end
      else if (access_grant && access_record[0] == 1'(index)) begin
        chip_enable = 1'b1;
      end
    end

    amt_sram_256x64 u_bank (
      .clk          (clk),
      .test_enable  (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[index])
    );
  end

endmodule
