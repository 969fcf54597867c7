// -----------------------------------------------------------------------------
// cre_slot_table.sv : slot search, allocation, counts and readback
// -----------------------------------------------------------------------------

module cre_slot_table #(
  parameter int SLOTS = 64
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        lookup_valid,
  input  logic [21:0] lookup_user,
  input  logic [79:0] expected_counts,
  output logic        probe_ok,
  output logic        any_free,

  output logic [5:0]  chunk_slot,
  output logic        chunk_first,
  output logic        chunk_last,
  output logic        chunk_drop,
  output logic        count_accepted,
  output logic        count_dropped,

  input  logic        free_valid,
  input  logic [5:0]  free_slot,
  input  logic        abort_free,
  input  logic [3:0]  abort_collective,

  input  logic [5:0]  send_slot,
  output logic [21:0] send_user,

  input  logic [5:0]  slot_select,
  output logic [47:0] slot_info,
  output logic [6:0]  open_slots,
  output logic        table_full
);

  localparam logic [1:0] FORMAT_RESERVED = 2'd3;

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic [SLOTS-1:0] open_q;
  logic [SLOTS-1:0] closed_q;
  logic [3:0]       collective_q [SLOTS];
  logic [15:0]      offset_q     [SLOTS];
  logic [1:0]       format_q     [SLOTS];
  logic [4:0]       expected_q   [SLOTS];
  logic [4:0]       arrived_q    [SLOTS];

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] one_left;

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    assign free[s]     = ~open_q[s] & ~closed_q[s];
    assign one_left[s] = (arrived_q[s] + 5'd1) == expected_q[s];
  end

  // ===========================================================================
  // Search
  // ===========================================================================

  logic [3:0]       key_collective;
  logic [15:0]      key_offset;
  logic [1:0]       key_format;
  logic [SLOTS-1:0] match;
  logic             hit;
  logic [5:0]       hit_slot;
  logic [1:0]       hit_format;
  logic             hit_last;
  logic [4:0]       new_expected;
  logic             drop;

  assign key_collective = lookup_user[3:0];
  assign key_offset     = lookup_user[19:4];
  assign key_format     = lookup_user[21:20];

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign match[s] = open_q[s] & (collective_q[s] == key_collective) & (offset_q[s] == key_offset);
  end

  // at most one open entry per key, so the hit is one-hot
  always_comb begin
    hit_slot   = 6'd0;
    hit_format = 2'd0;
    hit_last   = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      hit_slot   = hit_slot   | ({6{match[s]}} & 6'(s));
      hit_format = hit_format | ({2{match[s]}} & format_q[s]);
      hit_last   = hit_last   | (match[s] & one_left[s]);
    end
  end

  assign hit          = |match;
  assign new_expected = expected_counts[5*key_collective +: 5];
  assign drop         = (key_format == FORMAT_RESERVED)
                      | (hit ? (hit_format != key_format) : (new_expected == 5'd0));
  assign probe_ok     = hit | drop;

  // ===========================================================================
  // Lowest free slot
  // ===========================================================================

  // Registered one cycle ahead of use. Lookups are at least 4 cycles apart, and a
  // slot freed meanwhile only shows one cycle late.
  logic [SLOTS-1:0] lower_free;
  logic [SLOTS-1:0] lowest_free;
  logic [5:0]       lowest_index;
  logic [SLOTS-1:0] allocate_onehot_q;
  logic [5:0]       allocate_slot_q;
  logic             any_free_q;

  assign lower_free[0] = 1'b0;

  for (genvar s = 1; s < SLOTS; s++) begin : g_lower_free
    assign lower_free[s] = lower_free[s-1] | free[s-1];
  end

  assign lowest_free = free & ~lower_free;

  always_comb begin
    lowest_index = 6'd0;
    for (int s = 0; s < SLOTS; s++) begin
      lowest_index = lowest_index | ({6{lowest_free[s]}} & 6'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_free_q <= 1'b0;
    end
    else begin
      any_free_q <= |free;
    end
  end

  always_ff @(posedge clk) begin
    allocate_onehot_q <= lowest_free;
    allocate_slot_q   <= lowest_index;
  end

  assign any_free   = any_free_q;
  assign table_full = ~any_free_q;

  // ===========================================================================
  // Update
  // ===========================================================================

  logic             allocate;
  logic             update;
  logic [SLOTS-1:0] allocate_here;
  logic [SLOTS-1:0] update_here;
  logic [SLOTS-1:0] free_here;
  logic [SLOTS-1:0] abort_here;

  assign allocate = lookup_valid & ~hit & ~drop;
  assign update   = lookup_valid & hit & ~drop;

  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    logic        fields_clk;
    logic        count_clk;
    logic [3:0]  entry_collective_q;
    logic [15:0] entry_offset_q;
    logic [1:0]  entry_format_q;
    logic [4:0]  entry_expected_q;
    logic [4:0]  entry_arrived_q;
    logic        entry_open_q;
    logic        entry_closed_q;

    assign allocate_here[s] = allocate & allocate_onehot_q[s];
    assign update_here[s]   = update & match[s];
    assign free_here[s]     = free_valid & (free_slot == 6'(s));
    assign abort_here[s]    = abort_free & open_q[s] & (collective_q[s] == abort_collective);

    cre_clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (allocate_here[s]),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      entry_collective_q <= key_collective;
      entry_offset_q     <= key_offset;
      entry_format_q     <= key_format;
      entry_expected_q   <= new_expected;
    end

    cre_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (~rst_n | allocate_here[s] | update_here[s] | free_here[s] | abort_here[s]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        entry_open_q   <= 1'b0;
        entry_closed_q <= 1'b0;
      end
      else if (allocate_here[s]) begin
        entry_open_q    <= new_expected != 5'd1;
        entry_closed_q  <= new_expected == 5'd1;
        entry_arrived_q <= 5'd1;
      end
      else if (update_here[s]) begin
        entry_open_q    <= ~one_left[s];
        entry_closed_q  <= one_left[s];
        entry_arrived_q <= entry_arrived_q + 5'd1;
      end
      else begin
        entry_open_q   <= 1'b0;
        entry_closed_q <= 1'b0;
      end
    end

    assign collective_q[s] = entry_collective_q;
    assign offset_q[s]     = entry_offset_q;
    assign format_q[s]     = entry_format_q;
    assign expected_q[s]   = entry_expected_q;
    assign arrived_q[s]    = entry_arrived_q;
    assign open_q[s]       = entry_open_q;
    assign closed_q[s]     = entry_closed_q;
  end

  // ===========================================================================
  // Lookup result
  // ===========================================================================

  // Held until the next lookup, which is after the chunk's last row has issued
  logic result_clk;

  cre_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    chunk_slot  <= hit ? hit_slot : allocate_slot_q;
    chunk_first <= ~hit;
    chunk_last  <= hit ? hit_last : (new_expected == 5'd1);
    chunk_drop  <= drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_accepted <= 1'b0;
      count_dropped  <= 1'b0;
    end
    else begin
      count_accepted <= lookup_valid & ~drop;
      count_dropped  <= lookup_valid & drop;
    end
  end

  // ===========================================================================
  // Readback
  // ===========================================================================

  // A free entry reads as zero, its fields are stale or never written
  logic [21:0] send_user_or;
  logic [47:0] slot_info_or;
  logic [6:0]  open_count;

  always_comb begin
    send_user_or = 22'd0;
    slot_info_or = 48'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (send_slot == 6'(s)) begin
        send_user_or = send_user_or | {format_q[s], offset_q[s], collective_q[s]};
      end
      if ((slot_select == 6'(s)) && !free[s]) begin
        slot_info_or = slot_info_or
                     | {3'd0, expected_q[s], 3'd0, arrived_q[s],
                        offset_q[s],
                        open_q[s], closed_q[s], format_q[s], 8'd0, collective_q[s]};
      end
    end
  end

  assign send_user = send_user_or;
  assign slot_info = slot_info_or;

  always_comb begin
    open_count = 7'd0;
    for (int s = 0; s < SLOTS; s++) begin
      open_count = open_count + {6'd0, ~free[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_slots <= 7'd0;
    end
    else begin
      open_slots <= open_count;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && !any_free_q))
        else $error("cre_slot_table: allocation with no free slot");
      assert ($onehot0(match))
        else $error("cre_slot_table: key open in more than one slot");
    end
  end

endmodule
