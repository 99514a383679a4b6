// Arrival stamps, reference ring and held skew slots of the port
//
// Every block leaves stage 2 of its lock with a stamp from a free-running counter. The reference
// lane's blocks go into a ring at their index modulo REF_DEPTH, and any other locked lane's block
// is looked up there, so its slot holds either a finished skew or, when the lane leads, the block
// that still waits for the reference. The sampler's visit takes a finished skew or looks a
// waiting block up again through a third read port.

module amt_stamper
  import amt_pkg::*;
#(
  parameter int REF_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [14:0]  cfg_spacing,
  input  logic [4:0]   cfg_ref_lane,
  input  logic         run_clear_start,
  input  logic         run_clearing,
  input  logic         run_active,

  input  logic [19:0]  locked,
  input  logic [99:0]  pcs_lane,
  input  logic [279:0] next_index,

  input  logic [1:0]   stage2_valid,
  input  logic [9:0]   stage2_lane,
  input  logic [27:0]  stage2_index,

  input  logic [19:0]  block_select,
  input  logic [27:0]  block_index,

  input  logic         visit_active,
  input  logic [4:0]   visit_lane,
  input  logic [4:0]   visit_upcoming,

  output logic         take_valid,
  output logic [15:0]  take_skew,

  output logic [319:0] out_of_span,
  output logic         ref_valid,
  output logic         ref_lost,
  output logic [4:0]   ref_lane,
  output logic [19:0]  duplicates
);

  localparam int ADDRESS_WIDTH = $clog2(REF_DEPTH);
  localparam int COUNT_WIDTH = ADDRESS_WIDTH + 1;
  localparam int TAG_WIDTH = 14 - ADDRESS_WIDTH;

  // Stamp counter
  // The counter is never restarted, since stamps are only ever subtracted.
  logic [15:0] stamp;
  logic [15:0] stamp_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp <= 16'd0;
      stamp_previous <= 16'd0;
    end
    else begin
      stamp <= stamp + 16'd1;
      stamp_previous <= stamp;
    end
  end

  // Reference selection
  logic [4:0]  selected_pcs;
  logic        ref_valid_previous;
  logic        lookup_ready;
  logic [19:0] candidate;
  logic        candidate_found;
  logic [4:0]  candidate_lane;
  logic        reference_locked;
  logic        reference_loss;
  logic        ring_empty;
  logic        select_window;

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      candidate[lane] = locked[lane] && pcs_lane[5*lane +: 5] == selected_pcs;
    end
  end

  always_comb begin
    candidate_lane = 5'd0;
    for (int lane = LANE_COUNT - 1; lane >= 0; lane--) begin
      if (candidate[lane]) begin
        candidate_lane = 5'(lane);
      end
    end
  end

  assign candidate_found = |candidate;
  assign reference_locked = locked[ref_lane];
  assign reference_loss = ref_valid && !reference_locked;
  assign ring_empty = run_clear_start || reference_loss;
  assign select_window = run_clearing || run_active;
  assign lookup_ready = ref_valid && ref_valid_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_pcs <= 5'd0;
      ref_valid <= 1'b0;
      ref_valid_previous <= 1'b0;
      ref_lane <= 5'd0;
      ref_lost <= 1'b0;
    end
    else begin
      ref_valid_previous <= ref_valid;
      if (run_clear_start) begin
        selected_pcs <= cfg_ref_lane;
        ref_valid <= 1'b0;
        ref_lost <= 1'b0;
      end
      else if (reference_loss) begin
        ref_valid <= 1'b0;
        ref_lost <= 1'b1;
      end
      else if (!ref_valid && select_window && candidate_found) begin
        ref_valid <= 1'b1;
        ref_lane <= candidate_lane;
      end
    end
  end

  // Reference next index
  // These copies of the reference's next index, and of it plus and minus half the spacing, trail
  // the lock by one cycle, which is exactly the ring contents that a lookup reads.
  logic [13:0] reference_next;
  logic [14:0] reference_above;
  logic [15:0] reference_below;
  logic [13:0] reference_next_value;
  logic [13:0] half_spacing;

  assign reference_next_value = next_index[14*ref_lane +: 14];
  assign half_spacing = 14'(cfg_spacing >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_next <= 14'd0;
      reference_above <= 15'd0;
      reference_below <= 16'd0;
    end
    else begin
      reference_next <= reference_next_value;
      reference_above <= {1'b0, reference_next_value} + {1'b0, half_spacing};
      reference_below <= {2'b00, reference_next_value} - {2'b00, half_spacing};
    end
  end

  // Ring write
  logic                     reference_bus;
  logic                     reference_block_now;
  logic                     ring_write;
  logic [13:0]              ring_write_index;
  logic [ADDRESS_WIDTH-1:0] ring_write_address;
  logic [COUNT_WIDTH-1:0]   ring_writes;
  logic                     ring_wrapped;

  assign reference_bus = ref_lane >= 5'd10;
  assign ring_write_index = reference_bus ? stage2_index[27:14] : stage2_index[13:0];
  assign ring_write_address = ring_write_index[ADDRESS_WIDTH-1:0];
  assign reference_block_now = ref_valid && stage2_valid[reference_bus] && stage2_lane[5*reference_bus +: 5] == ref_lane;
  assign ring_write = reference_block_now && !ring_empty;
  assign ring_wrapped = ring_writes == COUNT_WIDTH'(REF_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || ring_empty) begin
      ring_writes <= '0;
    end
    else if (ring_write && !ring_wrapped) begin
      ring_writes <= ring_writes + 1'b1;
    end
  end

  // Reference ring
  // An entry keeps only the index bits above its address, since the address is the index modulo
  // REF_DEPTH. Its write enable leaves out the emptying, which clears the valid bit first anyway,
  // so that the lock state of the reference stays off the enable of every entry.
  logic                 entry_valid [REF_DEPTH];
  logic [TAG_WIDTH-1:0] entry_index [REF_DEPTH];
  logic [15:0]          entry_stamp [REF_DEPTH];

  for (genvar entry = 0; entry < REF_DEPTH; entry++) begin : g_ring
    logic                 entry_clk;
    logic                 entry_write;
    logic [TAG_WIDTH-1:0] stored_index;
    logic [15:0]          stored_stamp;

    assign entry_write = reference_block_now && ring_write_address == ADDRESS_WIDTH'(entry);

    amt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge clk) begin
      if (rst || ring_empty) begin
        entry_valid[entry] <= 1'b0;
      end
      else if (entry_write) begin
        entry_valid[entry] <= 1'b1;
      end
    end

    always_ff @(posedge entry_clk) begin
      stored_index <= ring_write_index[13:ADDRESS_WIDTH];
      stored_stamp <= stamp;
    end

    assign entry_index[entry] = stored_index;
    assign entry_stamp[entry] = stored_stamp;
  end

  // Bypass of the reference block written in the same cycle
  logic        bypass_valid;
  logic [13:0] bypass_index;
  logic [15:0] bypass_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
    end
    else begin
      bypass_valid <= ring_write;
    end
  end

  // The bypass word is read only behind bypass_valid, so it loads with every reference block.
  logic bypass_clk;

  amt_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (reference_block_now),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_index <= ring_write_index;
    bypass_stamp <= stamp;
  end

  // Capture lookup
  // The match against the reference block written in the same cycle is decided a cycle early,
  // from the two stage 2 indices.
  logic                 lookup_valid [2];
  logic [TAG_WIDTH-1:0] lookup_index [2];
  logic [15:0]          lookup_stamp [2];
  logic                 lookup_bypass [2];
  logic                 lookup_hit   [2];
  logic                 lookup_lead  [2];
  logic                 lookup_lag   [2];
  logic [15:0]          lookup_skew  [2];

  for (genvar bus = 0; bus < 2; bus++) begin : g_lookup
    logic [ADDRESS_WIDTH-1:0] read_address;
    logic [13:0]              index;
    logic                     ring_hit;
    logic                     ahead;

    assign read_address = stage2_index[14*bus +: ADDRESS_WIDTH];

    // The entry is read before the reference's write at this edge lands, so an entry that the
    // write replaces counts as empty and only the bypass can hit.
    always_ff @(posedge clk) begin
      lookup_valid[bus] <= entry_valid[read_address] && !(ring_write && ring_write_address == read_address);
      lookup_index[bus] <= entry_index[read_address];
      lookup_stamp[bus] <= entry_stamp[read_address];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lookup_bypass[bus] <= 1'b0;
      end
      else begin
        lookup_bypass[bus] <= ring_write && ring_write_index == stage2_index[14*bus +: 14];
      end
    end

    assign index = block_index[14*bus +: 14];
    assign ring_hit = lookup_valid[bus] && lookup_index[bus] == index[13:ADDRESS_WIDTH];
    assign ahead = index >= reference_next ? {1'b0, index} < reference_above : !reference_below[15] && {2'b00, index} < reference_below;

    assign lookup_hit[bus] = ring_hit || lookup_bypass[bus];
    assign lookup_lead[bus] = !lookup_hit[bus] && ahead;
    assign lookup_lag[bus] = !lookup_hit[bus] && !ahead && ring_wrapped;
    assign lookup_skew[bus] = ring_hit ? stamp_previous - lookup_stamp[bus] : 16'd0;
  end

  // Visit lookup, one cycle ahead of the visit
  logic [19:0]              slot_full;
  logic [19:0]              slot_leading;
  logic [13:0]              slot_index [LANE_COUNT];
  logic [15:0]              slot_stamp [LANE_COUNT];
  logic [15:0]              slot_skew  [LANE_COUNT];
  logic                     upcoming_bus;
  logic [13:0]              upcoming_index;
  logic [15:0]              upcoming_stamp;
  logic [ADDRESS_WIDTH-1:0] early_address;
  logic [13:0]              early_index;
  logic [15:0]              early_stamp;
  logic                     early_entry_valid;
  logic [TAG_WIDTH-1:0]     early_entry_index;
  logic [15:0]              early_entry_stamp;

  assign upcoming_bus = visit_upcoming >= 5'd10;
  assign upcoming_index = slot_leading[visit_upcoming] ? slot_index[visit_upcoming] : block_index[14*upcoming_bus +: 14];
  assign upcoming_stamp = slot_leading[visit_upcoming] ? slot_stamp[visit_upcoming] : stamp_previous;

  // The visit's registers run from the run's clear, whose last edge starts the first visit, to
  // the run's end.
  logic visit_clk;

  amt_clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (run_clearing || run_active),
    .test_enable (scan_en),
    .gated_clk   (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    early_address <= upcoming_index[ADDRESS_WIDTH-1:0];
    early_index <= upcoming_index;
    early_stamp <= upcoming_stamp;
    early_entry_valid <= entry_valid[upcoming_index[ADDRESS_WIDTH-1:0]];
    early_entry_index <= entry_index[upcoming_index[ADDRESS_WIDTH-1:0]];
    early_entry_stamp <= entry_stamp[upcoming_index[ADDRESS_WIDTH-1:0]];
  end

  // Visit examination
  // The ring word read a cycle early misses the write of the last edge, which the bypass supplies.
  // That write also moves the reference's next index on by one, which turns a lead of exactly half
  // the spacing into a lead. The write was enabled from the lock state before its block, so the
  // bypass is dropped when the reference is no longer locked after it, because that block ended
  // the lock and is not stored.
  logic        bypass_stored;
  logic        visit_bypass;
  logic        visit_hit;
  logic        visit_ahead_before;
  logic        visit_ahead;
  logic        visit_passed;
  logic [15:0] visit_skew_ring;
  logic [15:0] visit_skew_bypass;
  logic        visit_full;
  logic        visit_leading;
  logic [19:0] visit_select;
  logic [19:0] visit_consume;
  logic [19:0] visit_out_of_span;

  assign bypass_stored = bypass_valid && !reference_loss;
  assign visit_bypass = bypass_stored && bypass_index[ADDRESS_WIDTH-1:0] == early_address;
  assign visit_hit = visit_bypass ? bypass_index == early_index : early_entry_valid && early_entry_index == early_index[13:ADDRESS_WIDTH];
  assign visit_ahead_before = early_index >= reference_next ? {1'b0, early_index} < reference_above : !reference_below[15] && {2'b00, early_index} < reference_below;
  assign visit_ahead = visit_ahead_before || (bypass_stored && ({1'b0, early_index} == reference_above || {2'b00, early_index} == reference_below));
  assign visit_passed = !visit_hit && !visit_ahead;
  assign visit_skew_ring = early_stamp - early_entry_stamp;
  assign visit_skew_bypass = early_stamp - bypass_stamp;
  assign visit_full = visit_active && slot_full[visit_lane];
  assign visit_leading = visit_full && slot_leading[visit_lane];

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      visit_select[lane] = visit_full && visit_lane == 5'(lane);
      visit_consume[lane] = visit_select[lane] && (!slot_leading[lane] || visit_hit || visit_passed);
      visit_out_of_span[lane] = visit_select[lane] && slot_leading[lane] && visit_passed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end
    else begin
      take_valid <= visit_full && (!visit_leading || visit_hit);
    end
  end

  always_ff @(posedge visit_clk) begin
    if (!visit_leading) begin
      take_skew <= slot_skew[visit_lane];
    end
    else begin
      take_skew <= visit_bypass ? visit_skew_bypass : visit_skew_ring;
    end
  end

  // The out-of-span counters of all lanes share one gate, which opens only on an event. Each
  // counter adds its own event bit, so a counter without an event keeps its value.
  logic [19:0] span_events;
  logic        span_clk;

  amt_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (rst || run_clear_start || |span_events),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  // Held slots
  // A slot keeps a finished skew and, apart from it, the index and stamp of a leading block, so
  // that only the full and leading flags wait for the lead decision. The index and stamp load with
  // every block that the slot may take, and are read only while the slot is leading.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_slot
    localparam int BUS = lane / BUS_LANES;

    logic        block_clk;
    logic        skew_clk;
    logic [15:0] held_skew;
    logic [13:0] held_index;
    logic [15:0] held_stamp;
    logic        own_block;
    logic        reference_block;
    logic        open_block;
    logic        skew_write;
    logic        lag_count;

    assign own_block = lookup_ready && block_select[lane] && locked[lane];
    assign reference_block = own_block && ref_lane == 5'(lane);
    assign open_block = own_block && !reference_block && !slot_leading[lane];
    assign skew_write = reference_block || (open_block && lookup_hit[BUS]);
    assign lag_count = open_block && lookup_lag[BUS];

    always_ff @(posedge clk) begin
      if (rst || ring_empty || !locked[lane]) begin
        slot_full[lane] <= 1'b0;
        slot_leading[lane] <= 1'b0;
      end
      else if (reference_block) begin
        slot_full[lane] <= 1'b1;
        slot_leading[lane] <= 1'b0;
      end
      else if (open_block && lookup_hit[BUS]) begin
        slot_full[lane] <= 1'b1;
        slot_leading[lane] <= 1'b0;
      end
      else if (open_block && lookup_lead[BUS]) begin
        slot_full[lane] <= 1'b1;
        slot_leading[lane] <= 1'b1;
      end
      else if (visit_consume[lane]) begin
        slot_full[lane] <= 1'b0;
        slot_leading[lane] <= 1'b0;
      end
    end

    // A lagging block that misses leaves a finished skew in the slot, so the skew has a gate of
    // its own that opens only on a hit.
    amt_clock_gate u_skew_gate (
      .clk         (clk),
      .enable      (skew_write),
      .test_enable (scan_en),
      .gated_clk   (skew_clk)
    );

    always_ff @(posedge skew_clk) begin
      held_skew <= reference_block ? 16'd0 : lookup_skew[BUS];
    end

    amt_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (open_block),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      held_index <= block_index[14*BUS +: 14];
      held_stamp <= stamp_previous;
    end

    assign slot_skew[lane] = held_skew;
    assign slot_index[lane] = held_index;
    assign slot_stamp[lane] = held_stamp;

    // Out-of-span counter
    // Its increment is registered first, so the count moves one cycle after the event. Lookups
    // outside the run's clear and active window count nothing, so the count keeps the run's value.
    logic        span_event;
    logic [15:0] span_count;

    always_ff @(posedge clk) begin
      if (rst || run_clear_start) begin
        span_event <= 1'b0;
      end
      else begin
        span_event <= select_window && (lag_count || visit_out_of_span[lane]);
      end
    end

    always_ff @(posedge span_clk) begin
      if (rst || run_clear_start) begin
        span_count <= 16'd0;
      end
      else begin
        span_count <= span_count + 16'(span_event && span_count != 16'hFFFF);
      end
    end

    assign span_events[lane] = span_event;

    assign out_of_span[16*lane +: 16] = span_count;
  end

  // Duplicate PCS lane numbers
  logic [19:0] shared;

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      shared[lane] = 1'b0;
      for (int other = 0; other < LANE_COUNT; other++) begin
        if (other != lane && locked[other] && pcs_lane[5*other +: 5] == pcs_lane[5*lane +: 5]) begin
          shared[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_clear_start) begin
      duplicates <= 20'd0;
    end
    else begin
      duplicates <= duplicates | (shared & locked);
    end
  end

endmodule
