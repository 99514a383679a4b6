// Histogram engine of the port: lane bases, bin address, overflow counters and five banks
//
// Each sample is turned into a difference from its lane's base, then shifted into a bin. A bin in
// range is read from its bank, incremented with saturation and written back two cycles after the
// read, through one shared pipeline. Software reads take any bank cycle that the pipeline leaves
// free, and software writes are a read and a write two cycles apart in free cycles of their own.

module amt_hist (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         run_clear_start,
  input  logic         clearing,
  input  logic [7:0]   clear_address,
  input  logic [3:0]   cfg_bin_shift,

  input  logic         sample_valid,
  input  logic [4:0]   sample_lane,
  input  logic [15:0]  sample_skew,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [4:0]   access_lane,
  input  logic [6:0]   access_bin,
  input  logic [31:0]  access_write_data,
  output logic         access_grant,
  output logic         access_read_valid,
  output logic [31:0]  access_read_data,

  input  logic         overflow_write,
  input  logic [4:0]   overflow_write_lane,
  input  logic [31:0]  overflow_write_data,

  output logic [639:0] overflow,
  output logic [319:0] base,
  output logic [19:0]  base_valid
);

  localparam int LANES = 20;
  localparam int BANKS = 5;

  // Bank and row of a lane
  function automatic logic [2:0] lane_bank(input logic [4:0] lane);
    logic [2:0] bank;
    case (lane)
      5'd0, 5'd5, 5'd10, 5'd15: bank = 3'd0;
      5'd1, 5'd6, 5'd11, 5'd16: bank = 3'd1;
      5'd2, 5'd7, 5'd12, 5'd17: bank = 3'd2;
      5'd3, 5'd8, 5'd13, 5'd18: bank = 3'd3;
      5'd4, 5'd9, 5'd14, 5'd19: bank = 3'd4;
      default:                  bank = 3'd7;
    endcase
    return bank;
  endfunction

  function automatic logic [1:0] lane_row(input logic [4:0] lane);
    logic [1:0] row;
    if (lane < 5'd5) begin
      row = 2'd0;
    end
    else if (lane < 5'd10) begin
      row = 2'd1;
    end
    else if (lane < 5'd15) begin
      row = 2'd2;
    end
    else begin
      row = 2'd3;
    end
    return row;
  endfunction

  // Saturating increment of one bin
  function automatic logic [31:0] bin_increment(input logic [31:0] count);
    logic [31:0] result;
    if (&count) begin
      result = count;
    end
    else begin
      result = count + 32'd1;
    end
    return result;
  endfunction

  // Bin shift of the run
  logic [3:0] bin_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_shift <= 4'd0;
    end
    else if (run_clear_start) begin
      bin_shift <= cfg_bin_shift;
    end
  end

  // Difference stage
  logic        sample_taken;
  logic [15:0] sample_base;
  logic        sample_base_valid;
  logic [19:0] sample_select;

  assign sample_taken = sample_valid && !clearing;

  always_comb begin
    sample_base = 16'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      sample_select[lane] = sample_lane == 5'(lane);
      sample_base = sample_base | (base[16*lane +: 16] & {16{sample_select[lane]}});
    end
  end

  assign sample_base_valid = |(base_valid & sample_select);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_base
    logic        base_clk;
    logic [15:0] lane_base;
    logic        lane_base_valid;

    amt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || run_clear_start || (sample_taken && !sample_base_valid && sample_select[lane])),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (rst || run_clear_start) begin
        lane_base <= 16'd0;
        lane_base_valid <= 1'b0;
      end
      else begin
        lane_base <= sample_skew;
        lane_base_valid <= 1'b1;
      end
    end

    assign base[16*lane +: 16] = lane_base;
    assign base_valid[lane] = lane_base_valid;
  end

  logic        difference_valid;
  logic [4:0]  difference_lane;
  logic [2:0]  difference_bank;
  logic [1:0]  difference_row;
  logic [16:0] difference;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      difference_valid <= 1'b0;
    end
    else begin
      difference_valid <= sample_valid;
    end
  end

  // The data registers of each stage load only behind the valid of the stage before.
  logic difference_clk;

  amt_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  // The first sample of a lane has no base yet and goes to the middle bin.
  always_ff @(posedge difference_clk) begin
    difference_lane <= sample_lane;
    difference_bank <= lane_bank(sample_lane);
    difference_row <= lane_row(sample_lane);
    if (sample_base_valid) begin
      difference <= {sample_skew[15], sample_skew} - {sample_base[15], sample_base};
    end
    else begin
      difference <= 17'd0;
    end
  end

  // Bin stage
  logic [16:0] shifted;
  logic        in_range;
  logic [6:0]  bin;

  assign shifted = $signed(difference) >>> bin_shift;
  assign in_range = (&shifted[16:6]) || !(|shifted[16:6]);
  assign bin = {!shifted[6], shifted[5:0]};

  // Overflow counters
  // One shared incrementer serves all lanes, one cycle after the bin stage. Samples of a lane
  // are 20 cycles apart, so no two increments of one counter overlap.
  logic        overflow_valid;
  logic [19:0] overflow_select;
  logic [31:0] overflow_count;
  logic [31:0] overflow_next;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      overflow_valid <= 1'b0;
    end
    else begin
      overflow_valid <= difference_valid && !in_range;
    end
  end

  // The read stage's gate also clocks the lane select of the overflow counters, which loads at
  // the same edge.
  logic read_clk;

  amt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      overflow_select[lane] <= difference_lane == 5'(lane);
    end
  end

  always_comb begin
    overflow_count = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      overflow_count = overflow_count | (overflow[32*lane +: 32] & {32{overflow_select[lane]}});
    end
  end

  assign overflow_next = bin_increment(overflow_count);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_overflow
    logic        overflow_clk;
    logic        lane_write;
    logic        lane_count;
    logic [31:0] lane_overflow;

    assign lane_write = overflow_write && overflow_write_lane == 5'(lane);
    assign lane_count = overflow_valid && !clearing && overflow_select[lane];

    amt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || run_clear_start || lane_write || lane_count),
      .test_enable (scan_en),
      .gated_clk   (overflow_clk)
    );

    always_ff @(posedge overflow_clk) begin
      if (rst || run_clear_start) begin
        lane_overflow <= 32'd0;
      end
      else if (lane_write) begin
        lane_overflow <= overflow_write_data;
      end
      else begin
        lane_overflow <= overflow_next;
      end
    end

    assign overflow[32*lane +: 32] = lane_overflow;
  end

  // Read stage
  logic       read_valid;
  logic [4:0] read_lane;
  logic [2:0] read_bank;
  logic [7:0] read_address;
  logic       read_half;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= difference_valid && in_range;
    end
  end

  always_ff @(posedge read_clk) begin
    read_lane <= difference_lane;
    read_bank <= difference_bank;
    read_address <= {difference_row, bin[6:1]};
    read_half <= bin[0];
  end

  // Hold stage, while the word comes out of its bank
  logic       hold_valid;
  logic [4:0] hold_lane;
  logic [2:0] hold_bank;
  logic [7:0] hold_address;
  logic       hold_half;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      hold_valid <= 1'b0;
    end
    else begin
      hold_valid <= read_valid;
    end
  end

  logic hold_clk;

  amt_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_lane <= read_lane;
    hold_bank <= read_bank;
    hold_address <= read_address;
    hold_half <= read_half;
  end

  // Bank read data
  logic [64*BANKS-1:0] bank_read_data;
  logic [63:0]         hold_read_word;

  function automatic logic [63:0] pick_bank(input logic [64*BANKS-1:0] data, input logic [2:0] bank);
    logic [63:0] result;
    result = 64'd0;
    for (int index = 0; index < BANKS; index++) begin
      result = result | (data[64*index +: 64] & {64{bank == 3'(index)}});
    end
    return result;
  endfunction

  assign hold_read_word = pick_bank(bank_read_data, hold_bank);

  // Software access registers
  logic        granted_read;
  logic        granted_write;
  logic [2:0]  granted_bank;
  logic [7:0]  granted_address;
  logic        granted_half;
  logic [31:0] granted_data;
  logic [63:0] granted_word;
  logic        software_write_valid;
  logic [2:0]  software_write_bank;
  logic [7:0]  software_write_address;
  logic        software_write_half;
  logic [63:0] software_write_word;

  assign granted_word = pick_bank(bank_read_data, granted_bank);

  // Write stage
  // A software write to the other half of this word landed between our read and our write, so
  // its merged word replaces the one read. A software write to the same bin is overwritten by
  // the increment.
  logic        write_valid;
  logic [4:0]  write_lane;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic        write_half;
  logic [63:0] write_word;
  logic        software_merge;

  assign software_merge = software_write_valid
                       && software_write_bank == hold_bank
                       && software_write_address == hold_address
                       && software_write_half != hold_half;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= hold_valid;
    end
  end

  logic write_clk;

  amt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (hold_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_lane <= hold_lane;
    write_bank <= hold_bank;
    write_address <= hold_address;
    write_half <= hold_half;
    if (software_merge) begin
      write_word <= software_write_word;
    end
    else begin
      write_word <= hold_read_word;
    end
  end

  logic [63:0] write_data;

  always_comb begin
    write_data = write_word;
    if (write_half) begin
      write_data[63:32] = bin_increment(write_word[63:32]);
    end
    else begin
      write_data[31:0] = bin_increment(write_word[31:0]);
    end
  end

  // Software access grant
  // A read needs one free cycle of its bank. A write reads now and writes two cycles later, so
  // that later cycle must be free too, and a sample read of the same word one cycle ago must
  // write first. An access that meets an increment of its own bin acts before it: a read in the
  // increment's write cycle takes the word being written, before the increment, and a write is
  // dropped, since the increment would overwrite it.
  logic [2:0] access_bank;
  logic [7:0] access_address;
  logic       access_bank_busy;
  logic       access_later_busy;
  logic       access_word_reading;
  logic       access_word_pending;
  logic       access_word_writing;
  logic       access_bin_incrementing;
  logic       access_bypass;
  logic       access_dropped;
  logic       access_bank_access;

  assign access_bank = lane_bank(access_lane);
  assign access_address = {lane_row(access_lane), access_bin[6:1]};

  // A word in flight is matched by its lane and bin pair, which name it as exactly as its bank
  // and address do, so the access needs no bank or row decode ahead of the compare.
  assign access_bank_busy = (read_valid && read_bank == access_bank)
                         || (write_valid && write_bank == access_bank);
  assign access_later_busy = sample_valid && lane_bank(sample_lane) == access_bank;
  assign access_word_pending = hold_valid
                            && hold_lane == access_lane
                            && hold_address[5:0] == access_bin[6:1];
  assign access_word_writing = write_valid
                            && write_lane == access_lane
                            && write_address[5:0] == access_bin[6:1];
  assign access_word_reading = read_valid
                            && read_lane == access_lane
                            && read_address[5:0] == access_bin[6:1];
  assign access_bin_incrementing = (access_word_reading && read_half == access_bin[0])
                                || (access_word_pending && hold_half == access_bin[0])
                                || (access_word_writing && write_half == access_bin[0]);

  always_comb begin
    access_grant = 1'b0;
    if (access_request && !clearing) begin
      if (!access_write) begin
        access_grant = !access_bank_busy || access_word_writing;
      end
      else begin
        access_grant = access_bin_incrementing
                    || (!access_bank_busy && !access_later_busy && !access_word_pending);
      end
    end
  end

  assign access_bypass = !access_write && access_word_writing;
  assign access_dropped = access_write && access_bin_incrementing;
  assign access_bank_access = access_grant && !access_bypass && !access_dropped;

  // Software read data and write merge
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      granted_read <= 1'b0;
      granted_write <= 1'b0;
      software_write_valid <= 1'b0;
    end
    else begin
      granted_read <= access_grant && !access_write;
      granted_write <= access_grant && access_write && !access_dropped;
      software_write_valid <= granted_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read_valid <= 1'b0;
    end
    else begin
      access_read_valid <= granted_read;
    end
  end

  // The grant is decided in the cycle of the request, so its gate's enable comes through the grant
  // logic rather than from a register.
  logic        granted_bypass;
  logic [31:0] bypass_data;
  logic        grant_clk;
  logic        answer_clk;
  logic        merge_clk;

  amt_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (access_grant),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    granted_bank <= access_bank;
    granted_address <= access_address;
    granted_half <= access_bin[0];
    granted_data <= access_write_data;
    granted_bypass <= access_bypass;
    if (access_bin[0]) begin
      bypass_data <= write_word[63:32];
    end
    else begin
      bypass_data <= write_word[31:0];
    end
  end

  amt_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (granted_read),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (granted_bypass) begin
      access_read_data <= bypass_data;
    end
    else if (granted_half) begin
      access_read_data <= granted_word[63:32];
    end
    else begin
      access_read_data <= granted_word[31:0];
    end
  end

  amt_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (granted_write),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    software_write_bank <= granted_bank;
    software_write_address <= granted_address;
    software_write_half <= granted_half;
    if (granted_half) begin
      software_write_word <= {granted_data, granted_word[31:0]};
    end
    else begin
      software_write_word <= {granted_word[63:32], granted_data};
    end
  end

  // Banks
  // The clear writes zeros to every bank at once, and the schedule above keeps the sample
  // pipeline and software from meeting on one bank in any other cycle.
  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] bank_write_data;
    logic        sample_read;
    logic        sample_write;
    logic        software_write;
    logic        software_access;

    assign sample_read = read_valid && read_bank == 3'(index);
    assign sample_write = write_valid && write_bank == 3'(index);
    assign software_write = software_write_valid && software_write_bank == 3'(index);
    assign software_access = access_bank_access && access_bank == 3'(index);

    always_comb begin
      chip_enable = 1'b1;
      write_enable = 1'b0;
      address = access_address;
      bank_write_data = software_write_word;
      if (clearing) begin
        write_enable = 1'b1;
        address = clear_address;
        bank_write_data = 64'd0;
      end
      else if (sample_write) begin
        write_enable = 1'b1;
        address = write_address;
        bank_write_data = write_data;
      end
      else if (software_write) begin
        write_enable = 1'b1;
        address = software_write_address;
      end
      else if (sample_read) begin
        address = read_address;
      end
      else if (!software_access) begin
        chip_enable = 1'b0;
      end
    end

    amt_sram_256x64 u_bank (
      .clk          (clk),
      .test_enable  (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[64*index +: 64])
    );
  end

endmodule
