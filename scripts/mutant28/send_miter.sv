// -----------------------------------------------------------------------------
// send_miter.sv : send path against its mutant 28, for formal proof
// -----------------------------------------------------------------------------

module send_miter #(
  parameter int SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         complete_valid,
  input  logic [5:0]   complete_slot,
  input  logic         issue_valid,
  input  logic         issue_group,
  input  logic [255:0] bank0_data,
  input  logic [255:0] bank1_data,
  input  logic [21:0]  next_user,
  input  logic         m_axis_tready
);

  // ===========================================================================
  // Design and mutant
  // ===========================================================================

  logic [1:0]   original_read_en,    mutant_read_en;
  logic [6:0]   original_read_addr,  mutant_read_addr;
  logic [5:0]   original_next_slot,  mutant_next_slot;
  logic         original_free_valid, mutant_free_valid;
  logic [5:0]   original_free_slot,  mutant_free_slot;
  logic         original_count_sent, mutant_count_sent;
  logic         original_tvalid,     mutant_tvalid;
  logic [255:0] original_tdata,      mutant_tdata;
  logic         original_tlast,      mutant_tlast;
  logic [21:0]  original_tuser,      mutant_tuser;

  cre_send #(
    .SLOTS (SLOTS)
  ) u_original (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .issue_valid    (issue_valid),
    .issue_group    (issue_group),
    .read_en        (original_read_en),
    .read_addr      (original_read_addr),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .next_slot      (original_next_slot),
    .next_user      (next_user),
    .free_valid     (original_free_valid),
    .free_slot      (original_free_slot),
    .count_sent     (original_count_sent),
    .m_axis_tvalid  (original_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (original_tdata),
    .m_axis_tlast   (original_tlast),
    .m_axis_tuser   (original_tuser)
  );

  cre_send_mutant28 #(
    .SLOTS (SLOTS)
  ) u_mutant (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .issue_valid    (issue_valid),
    .issue_group    (issue_group),
    .read_en        (mutant_read_en),
    .read_addr      (mutant_read_addr),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .next_slot      (mutant_next_slot),
    .next_user      (next_user),
    .free_valid     (mutant_free_valid),
    .free_slot      (mutant_free_slot),
    .count_sent     (mutant_count_sent),
    .m_axis_tvalid  (mutant_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (mutant_tdata),
    .m_axis_tlast   (mutant_tlast),
    .m_axis_tuser   (mutant_tuser)
  );

  // ===========================================================================
  // Comparison
  // ===========================================================================

  logic control_equal;
  logic data_equal;

  assign control_equal = (original_read_en == mutant_read_en)
                       & (original_read_addr == mutant_read_addr)
                       & (original_next_slot == mutant_next_slot)
                       & (original_free_valid == mutant_free_valid)
                       & (original_free_slot == mutant_free_slot)
                       & (original_count_sent == mutant_count_sent)
                       & (original_tvalid == mutant_tvalid)
                       & (original_tlast == mutant_tlast)
                       & (original_tuser == mutant_tuser);
  assign data_equal    = (original_tdata == mutant_tdata);

  // History of the reset and of the data comparison
  logic reset_1_q;
  logic reset_2_q;
  logic data_equal_q;
  logic started_q;

  always_ff @(posedge clk) begin
    reset_1_q    <= ~rst_n;
    reset_2_q    <= reset_1_q;
    data_equal_q <= data_equal;
    started_q    <= 1'b1;
  end

  // ===========================================================================
  // Properties
  // ===========================================================================

  // EQUAL asks for every output in every cycle, which the mutant is expected to
  // break. The default set holds the payload to the valid beats and bounds where
  // a difference of the idle data can arise and how long it lasts.
`ifdef EQUAL
  // Directed sequence: three resets of 32 cycles, four FP8 results before the
  // second, the second while the fourth result (beat 3) waits for row 3, and the
  // third once three results have left beats 0 to 2. The partial sums are held
  // at 1.0 in group 0 and -3.0 in group 1. Cycles count from the start of zeros.
  logic [7:0] step_q;

  always_ff @(posedge clk) begin
    if (step_q != 8'hFF) begin
      step_q <= step_q + 8'd1;
    end
  end

  always_comb begin
    assume (rst_n == !((step_q < 8'd32) || ((step_q >= 8'd50) && (step_q < 8'd82))
                       || ((step_q >= 8'd100) && (step_q < 8'd132))));
    assume (complete_valid == (((step_q >= 8'd32) && (step_q < 8'd36))
                               || ((step_q >= 8'd82) && (step_q < 8'd85))));
    assume (complete_slot == step_q[5:0]);
    assume (!issue_valid && !issue_group);
    assume (m_axis_tready);
    assume (next_user == {2'd1, 16'h0001, 4'h0});
    assume (bank0_data == {8{32'h3F80_0000}});
    assume (bank1_data == {8{32'hC040_0000}});
    assert (control_equal && data_equal);
  end
`else
  always_comb begin
    assert (control_equal);
    assert (!original_tvalid || data_equal);
    if (started_q && !reset_1_q && data_equal_q) begin
      assert (data_equal);
    end
    if (reset_1_q && reset_2_q) begin
      assert (data_equal);
    end
  end

  // ===========================================================================
  // Invariants for induction
  // ===========================================================================

  // The copies may differ only in quarter 3 of beat 3 and in its written flag,
  // and only while that beat is free or not yet written.
  logic [2:0]  used;
  logic [1:0]  head;
  logic        beat3_free;
  logic        flag_original;
  logic        flag_mutant;
  logic [63:0] quarter_original;
  logic [63:0] quarter_mutant;

  assign used             = u_original.buffer_used_q;
  assign head             = u_original.head_pointer_q;
  assign beat3_free       = (used == 3'd0) || ({1'b0, 2'd3 - head} >= used);
  assign flag_original    = u_original.beat_written_q[3][3];
  assign flag_mutant      = u_mutant.beat_written_q[3][3];
  assign quarter_original = u_original.g_beat[3].g_quarter[3].quarter_q;
  assign quarter_mutant   = u_mutant.g_beat[3].g_quarter[3].quarter_q;

  // Queue, row reads and rounding
  always_comb begin
    assert (u_original.queue_write_q == u_mutant.queue_write_q);
    assert (u_original.queue_read_q == u_mutant.queue_read_q);
    assert (u_original.queue_count_q == u_mutant.queue_count_q);
    assert (u_original.next_loading_q == u_mutant.next_loading_q);
    assert (u_original.next_valid_q == u_mutant.next_valid_q);
    assert (u_original.next_slot_q == u_mutant.next_slot_q);
    assert (u_original.next_user_q == u_mutant.next_user_q);
    assert (u_original.active_q == u_mutant.active_q);
    assert (u_original.slot_q == u_mutant.slot_q);
    assert (u_original.format_q == u_mutant.format_q);
    assert (u_original.rows_left_q == u_mutant.rows_left_q);
    assert (u_original.entry_q == u_mutant.entry_q);
    assert (u_original.round_valid_q == u_mutant.round_valid_q);
    assert (u_original.round_row_q == u_mutant.round_row_q);
    assert (u_original.round_entry_q == u_mutant.round_entry_q);
    assert (u_original.round_format_q == u_mutant.round_format_q);
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_queue
    always_comb begin
      assert (u_original.g_queue[e].entry_slot_q == u_mutant.g_queue[e].entry_slot_q);
    end
  end

  // Output buffer and output register
  always_comb begin
    assert (u_original.allocate_pointer_q == u_mutant.allocate_pointer_q);
    assert (u_original.head_pointer_q == u_mutant.head_pointer_q);
    assert (u_original.buffer_used_q == u_mutant.buffer_used_q);
    assert (u_original.out_valid_q == u_mutant.out_valid_q);
    assert (u_original.sent_q == u_mutant.sent_q);
    assert (u_original.out_last_q == u_mutant.out_last_q);
    assert (u_original.out_user_q == u_mutant.out_user_q);
    assert (u_original.beat_written_q[3][2:0] == u_mutant.beat_written_q[3][2:0]);
  end

  for (genvar e = 0; e < 4; e++) begin : g_beat
    always_comb begin
      assert (u_original.g_beat[e].entry_user_q == u_mutant.g_beat[e].entry_user_q);
      assert (u_original.g_beat[e].entry_last_q == u_mutant.g_beat[e].entry_last_q);
    end
    if (e < 3) begin : g_written
      always_comb begin
        assert (u_original.beat_written_q[e] == u_mutant.beat_written_q[e]);
      end
    end
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      if (e < 3 || q < 3) begin : g_equal
        always_comb begin
          assert (u_original.g_beat[e].g_quarter[q].quarter_q == u_mutant.g_beat[e].g_quarter[q].quarter_q);
        end
      end
    end
  end

  // Buffer accounting, and the state left by a reset in the middle of a send.
  // A stale rounding row is possible only before the first send after reset,
  // while the buffer is empty or holds the beats of that one send.
  always_comb begin
    assert (used <= 3'd4);
    assert (u_original.allocate_pointer_q == head + used[1:0]);
    if (!u_original.active_q && (u_original.rows_left_q != 4'd0)) begin
      assert ((used == 3'd0) && (head == 2'd0) && (u_original.allocate_pointer_q == 2'd0));
    end
    if (!u_original.round_valid_q && (u_original.round_row_q != 2'd0)) begin
      assert ((head == 2'd0) && (used <= 3'd2));
    end
    if (reset_1_q) begin
      assert ((head == 2'd0) && (used == 3'd0));
    end
    if (flag_original != flag_mutant) begin
      assert (beat3_free);
    end
    if (quarter_original != quarter_mutant) begin
      assert (beat3_free || (!flag_original && !flag_mutant));
    end
  end
`endif

endmodule
