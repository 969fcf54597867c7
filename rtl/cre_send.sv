// -----------------------------------------------------------------------------
// cre_send.sv : send queue, slot readout, rounding and output buffer
// -----------------------------------------------------------------------------

module cre_send #(
  parameter int SLOTS = 64
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         complete_valid,
  input  logic [5:0]   complete_slot,

  input  logic         issue_valid,
  input  logic         issue_group,
  output logic [1:0]   read_en,
  output logic [6:0]   read_addr,
  input  logic [255:0] bank0_data,
  input  logic [255:0] bank1_data,

  output logic [5:0]   next_slot,
  input  logic [21:0]  next_user,
  output logic         free_valid,
  output logic [5:0]   free_slot,
  output logic         count_sent,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [21:0]  m_axis_tuser
);

  localparam logic [1:0] FORMAT_BF16 = 2'd0;

  // ===========================================================================
  // Send queue
  // ===========================================================================

  // Slots in the order their last row 3 was written
  logic [5:0] queue_slot_q [SLOTS];
  logic [5:0] queue_write_q;
  logic [5:0] queue_read_q;
  logic [6:0] queue_count_q;
  logic       queue_pop;
  logic       next_valid_q;
  logic [5:0] next_slot_q;
  logic       start;

  for (genvar e = 0; e < SLOTS; e++) begin : g_queue
    logic       entry_clk;
    logic [5:0] entry_slot_q;

    cre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (complete_valid & (queue_write_q == 6'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot_q <= complete_slot;
    end

    assign queue_slot_q[e] = entry_slot_q;
  end

  // The slot's sideband is read from the slot table one cycle after the pop
  logic        next_loading_q;
  logic        next_user_clk;
  logic [21:0] next_user_q;

  assign queue_pop = (queue_count_q != 7'd0) & ~next_loading_q & (~next_valid_q | start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q  <= 6'd0;
      queue_read_q   <= 6'd0;
      queue_count_q  <= 7'd0;
      next_loading_q <= 1'b0;
      next_valid_q   <= 1'b0;
    end
    else begin
      if (complete_valid) begin
        queue_write_q <= (queue_write_q == 6'(SLOTS - 1)) ? 6'd0 : queue_write_q + 6'd1;
      end
      if (queue_pop) begin
        queue_read_q <= (queue_read_q == 6'(SLOTS - 1)) ? 6'd0 : queue_read_q + 6'd1;
      end
      queue_count_q  <= queue_count_q + {6'd0, complete_valid} - {6'd0, queue_pop};
      next_loading_q <= queue_pop;
      if (next_loading_q) begin
        next_valid_q <= 1'b1;
      end
      else if (start) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      next_slot_q <= queue_slot_q[queue_read_q];
    end
  end

  cre_clock_gate u_next_user_gate (
    .clk       (clk),
    .enable    (next_loading_q),
    .scan_en   (scan_en),
    .gated_clk (next_user_clk)
  );

  always_ff @(posedge next_user_clk) begin
    next_user_q <= next_user;
  end

  assign next_slot = next_slot_q;

  // ===========================================================================
  // Row reads
  // ===========================================================================

  // One row per cycle from a group that row issue leaves free, lowest row first. A
  // send starts when the output buffer has room for every beat of its result.
  logic       active_q;
  logic [5:0] slot_q;
  logic [1:0] format_q;
  logic [3:0] rows_left_q;
  logic [1:0] entry_q;
  logic [1:0] next_format;
  logic [2:0] beats_needed;
  logic [2:0] buffer_used_q;
  logic [1:0] group_free;
  logic [3:0] readable;
  logic [3:0] pick;
  logic [1:0] pick_row;
  logic       read;
  logic       finishing;
  logic [1:0] allocate_pointer_q;

  assign next_format  = next_user_q[21:20];
  assign beats_needed = (next_format == FORMAT_BF16) ? 3'd2 : 3'd1;

  // row r is in group r[0]
  assign group_free = issue_valid ? (issue_group ? 2'b01 : 2'b10) : 2'b11;
  assign readable   = rows_left_q & {group_free, group_free};
  assign pick       = readable & (~readable + 4'd1);
  assign read       = active_q & (readable != 4'd0);
  assign finishing  = read & ((rows_left_q & ~pick) == 4'd0);
  assign start      = next_valid_q & (~active_q | finishing) & ((3'd4 - buffer_used_q) >= beats_needed);

  always_comb begin
    pick_row = 2'd0;
    for (int r = 0; r < 4; r++) begin
      if (pick[r]) begin
        pick_row = 2'(r);
      end
    end
  end

  assign read_en    = {read & pick_row[0], read & ~pick_row[0]};
  assign read_addr  = {slot_q, pick_row[1]};
  assign free_valid = finishing;
  assign free_slot  = slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end
    else if (start) begin
      active_q <= 1'b1;
    end
    else if (finishing) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_q      <= next_slot_q;
      format_q    <= next_format;
      rows_left_q <= 4'b1111;
      entry_q     <= allocate_pointer_q;
    end
    else if (read) begin
      rows_left_q <= rows_left_q & ~pick;
    end
  end

  // ===========================================================================
  // Rounding
  // ===========================================================================

  logic       round_valid_q;
  logic [1:0] round_row_q;
  logic [1:0] round_entry_q;
  logic [1:0] round_format_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
    end
    else begin
      round_valid_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    round_row_q    <= pick_row;
    round_entry_q  <= (format_q == FORMAT_BF16) ? entry_q + {1'b0, pick_row[1]} : entry_q;
    round_format_q <= format_q;
  end

  logic [255:0] row_data;
  logic [15:0]  rounded [8];
  logic [127:0] packed_bf16;
  logic [63:0]  packed_fp8;
  logic [255:0] buffer_data;
  logic [3:0]   buffer_quarters;

  assign row_data = round_row_q[0] ? bank1_data : bank0_data;

  for (genvar i = 0; i < 8; i++) begin : g_round
    cre_round u_round (
      .value  (row_data[32*i +: 32]),
      .format (round_format_q),
      .result (rounded[i])
    );

    assign packed_bf16[16*i +: 16] = rounded[i];
    assign packed_fp8[8*i +: 8]    = rounded[i][7:0];
  end

  // BF16 rows fill one half of a beat, FP8 rows one quarter
  always_comb begin
    if (round_format_q == FORMAT_BF16) begin
      buffer_data     = {packed_bf16, packed_bf16};
      buffer_quarters = round_row_q[0] ? 4'b1100 : 4'b0011;
    end
    else begin
      buffer_data     = {packed_fp8, packed_fp8, packed_fp8, packed_fp8};
      buffer_quarters = 4'b0001 << round_row_q;
    end
  end

  // ===========================================================================
  // Output buffer
  // ===========================================================================

  // Four beats, credited per beat at the start of a send
  logic [255:0] beat_data_q [4];
  logic [21:0]  beat_user_q [4];
  logic [3:0]   beat_last_q;
  logic [3:0]   beat_written_q [4];
  logic [1:0]   head_pointer_q;
  logic         head_ready;
  logic         out_valid_q;
  logic         move;

  assign head_ready = (buffer_used_q != 3'd0) & (beat_written_q[head_pointer_q] == 4'b1111);
  assign move       = head_ready & (~out_valid_q | m_axis_tready);

  for (genvar e = 0; e < 4; e++) begin : g_beat
    logic        allocate_here;
    logic [3:0]  write_here;
    logic        user_clk;
    logic [21:0] entry_user_q;
    logic        entry_last_q;

    assign allocate_here = start & ((allocate_pointer_q == 2'(e))
                         | ((beats_needed == 3'd2) & (allocate_pointer_q + 2'd1 == 2'(e))));

    cre_clock_gate u_user_gate (
      .clk       (clk),
      .enable    (allocate_here),
      .scan_en   (scan_en),
      .gated_clk (user_clk)
    );

    always_ff @(posedge user_clk) begin
      entry_user_q <= next_user_q;
      entry_last_q <= (beats_needed == 3'd1) | (allocate_pointer_q != 2'(e));
    end

    assign beat_user_q[e] = entry_user_q;
    assign beat_last_q[e] = entry_last_q;

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic        quarter_clk;
      logic [63:0] quarter_q;

      assign write_here[q] = round_valid_q & (round_entry_q == 2'(e)) & buffer_quarters[q];

      cre_clock_gate u_quarter_gate (
        .clk       (clk),
        .enable    (write_here[q]),
        .scan_en   (scan_en),
        .gated_clk (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        quarter_q <= buffer_data[64*q +: 64];
      end

      assign beat_data_q[e][64*q +: 64] = quarter_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_written_q[e] <= 4'd0;
      end
      else if (allocate_here) begin
        beat_written_q[e] <= 4'd0;
      end
      else begin
        beat_written_q[e] <= beat_written_q[e] | write_here;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer_q <= 2'd0;
      head_pointer_q     <= 2'd0;
      buffer_used_q      <= 3'd0;
    end
    else begin
      if (start) begin
        allocate_pointer_q <= allocate_pointer_q + beats_needed[1:0];
      end
      if (move) begin
        head_pointer_q <= head_pointer_q + 2'd1;
      end
      buffer_used_q <= buffer_used_q + (start ? beats_needed : 3'd0) - {2'd0, move};
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic         out_clk;
  logic [255:0] out_data_q;
  logic         out_last_q;
  logic [21:0]  out_user_q;
  logic         sent_q;

  cre_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (move | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= beat_data_q[head_pointer_q];
    out_last_q <= rst_n & beat_last_q[head_pointer_q];
    out_user_q <= beat_user_q[head_pointer_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      sent_q      <= 1'b0;
    end
    else begin
      out_valid_q <= move | (out_valid_q & ~m_axis_tready);
      sent_q      <= out_valid_q & m_axis_tready & out_last_q;
    end
  end

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tlast  = out_last_q;
  assign m_axis_tuser  = out_user_q;
  assign count_sent    = sent_q;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(complete_valid && (queue_count_q == 7'(SLOTS))))
        else $error("cre_send: send queue overflow");
      assert (buffer_used_q <= 3'd4)
        else $error("cre_send: output buffer overflow");
    end
  end

endmodule
