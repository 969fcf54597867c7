// -----------------------------------------------------------------------------
// busy_model.sv : row issue busy term against its mutant, for formal proof
// -----------------------------------------------------------------------------

module busy_model (
  input  logic         clk,
  input  logic         core_reset_n,

  input  logic         s_axis_tvalid,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [21:0]  s_axis_tuser,

  input  logic         enable,
  input  logic         abort_request,
  input  logic [79:0]  expected_counts,
  input  logic [3:0]   abort_collective,
  input  logic [5:0]   slot_select,

  input  logic         free_valid,
  input  logic [5:0]   free_slot,
  input  logic [5:0]   send_slot,
  input  logic [1:0]   send_read_en,
  input  logic [6:0]   send_read_addr
);

  // ===========================================================================
  // Region resets
  // ===========================================================================

  // As in the top, one register per region loads the synchronized core reset,
  // which is left free here. Every run starts with the regions in reset.
  logic in_reset_n_q    = 1'b0;
  logic table_reset_n_q = 1'b0;
  logic issue_reset_n_q = 1'b0;

  always_ff @(posedge clk) begin
    in_reset_n_q    <= core_reset_n;
    table_reset_n_q <= core_reset_n;
    issue_reset_n_q <= core_reset_n;
  end

  // ===========================================================================
  // Input and slot table
  // ===========================================================================

  logic         s_axis_tready;
  logic         abort_free;
  logic         abort_done;
  logic         pipeline_busy;
  logic         lookup_valid;
  logic [21:0]  lookup_user;
  logic         any_free;
  logic         probe_ok;
  logic         accept_event;
  logic         row_valid;
  logic [1:0]   row_index;
  logic [1:0]   row_format;
  logic [127:0] row_elements;
  logic         count_framing;

  // Functional mode only. Clock gates are folded into enables, which is exact
  // while their test pin is 0, and in scan shift the chains own every flop.
  cre_in u_in (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_n         (in_reset_n_q),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .enable        (enable),
    .abort_request (abort_request),
    .abort_free    (abort_free),
    .abort_done    (abort_done),
    .pipeline_busy (pipeline_busy),
    .lookup_valid  (lookup_valid),
    .lookup_user   (lookup_user),
    .any_free      (any_free),
    .probe_ok      (probe_ok),
    .accept_event  (accept_event),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_format    (row_format),
    .row_elements  (row_elements),
    .count_framing (count_framing)
  );

  logic [5:0]  chunk_slot;
  logic        chunk_first;
  logic        chunk_last;
  logic        chunk_drop;
  logic        count_accepted;
  logic        count_dropped;
  logic [21:0] send_user;
  logic [47:0] slot_info;
  logic [6:0]  open_slots;
  logic        table_full;

  cre_slot_table u_slot_table (
    .clk              (clk),
    .scan_en          (1'b0),
    .rst_n            (table_reset_n_q),
    .lookup_valid     (lookup_valid),
    .lookup_user      (lookup_user),
    .expected_counts  (expected_counts),
    .probe_ok         (probe_ok),
    .any_free         (any_free),
    .chunk_slot       (chunk_slot),
    .chunk_first      (chunk_first),
    .chunk_last       (chunk_last),
    .chunk_drop       (chunk_drop),
    .count_accepted   (count_accepted),
    .count_dropped    (count_dropped),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .abort_free       (abort_free),
    .abort_collective (abort_collective),
    .send_slot        (send_slot),
    .send_user        (send_user),
    .slot_select      (slot_select),
    .slot_info        (slot_info),
    .open_slots       (open_slots),
    .table_full       (table_full)
  );

  // ===========================================================================
  // Row issue and its mutant
  // ===========================================================================

  // The design's instance drives pipeline_busy. The mutant sees the same inputs
  // and drives nothing, so the proof covers the mutated design as long as every
  // output of the two stays equal. Row issue is elaborated before this model,
  // so its two read addresses arrive as one 14-bit port.
  logic        original_issue_valid,    mutant_issue_valid;
  logic        original_issue_group,    mutant_issue_group;
  logic [4:0]  original_lane_select,    mutant_lane_select;
  logic        original_lane_op_en,     mutant_lane_op_en;
  logic [2:0]  original_lane_add_en,    mutant_lane_add_en;
  logic        original_lane_wb_en,     mutant_lane_wb_en;
  logic [1:0]  original_read_en,        mutant_read_en;
  logic [13:0] original_read_addr,      mutant_read_addr;
  logic [1:0]  original_write_en,       mutant_write_en;
  logic [6:0]  original_write_addr,     mutant_write_addr;
  logic        original_complete_valid, mutant_complete_valid;
  logic [5:0]  original_complete_slot,  mutant_complete_slot;
  logic        mutant_busy;

  cre_row_issue u_row_issue (
    .clk            (clk),
    .rst_n          (issue_reset_n_q),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .chunk_slot     (chunk_slot),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .chunk_drop     (chunk_drop),
    .issue_valid    (original_issue_valid),
    .issue_group    (original_issue_group),
    .lane_select    (original_lane_select),
    .lane_op_en     (original_lane_op_en),
    .lane_add_en    (original_lane_add_en),
    .lane_wb_en     (original_lane_wb_en),
    .send_read_en   (send_read_en),
    .send_read_addr (send_read_addr),
    .read_en        (original_read_en),
    .read_addr      (original_read_addr),
    .write_en       (original_write_en),
    .write_addr     (original_write_addr),
    .complete_valid (original_complete_valid),
    .complete_slot  (original_complete_slot),
    .busy           (pipeline_busy)
  );

  cre_row_issue_mutant u_mutant (
    .clk            (clk),
    .rst_n          (issue_reset_n_q),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .chunk_slot     (chunk_slot),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .chunk_drop     (chunk_drop),
    .issue_valid    (mutant_issue_valid),
    .issue_group    (mutant_issue_group),
    .lane_select    (mutant_lane_select),
    .lane_op_en     (mutant_lane_op_en),
    .lane_add_en    (mutant_lane_add_en),
    .lane_wb_en     (mutant_lane_wb_en),
    .send_read_en   (send_read_en),
    .send_read_addr (send_read_addr),
    .read_en        (mutant_read_en),
    .read_addr      (mutant_read_addr),
    .write_en       (mutant_write_en),
    .write_addr     (mutant_write_addr),
    .complete_valid (mutant_complete_valid),
    .complete_slot  (mutant_complete_slot),
    .busy           (mutant_busy)
  );

  // ===========================================================================
  // Comparison
  // ===========================================================================

  logic outputs_equal;

  assign outputs_equal = (original_issue_valid == mutant_issue_valid)
                       & (original_issue_group == mutant_issue_group)
                       & (original_lane_select == mutant_lane_select)
                       & (original_lane_op_en == mutant_lane_op_en)
                       & (original_lane_add_en == mutant_lane_add_en)
                       & (original_lane_wb_en == mutant_lane_wb_en)
                       & (original_read_en == mutant_read_en)
                       & (original_read_addr == mutant_read_addr)
                       & (original_write_en == mutant_write_en)
                       & (original_write_addr == mutant_write_addr)
                       & (original_complete_valid == mutant_complete_valid)
                       & (original_complete_slot == mutant_complete_slot)
                       & (pipeline_busy == mutant_busy);

  // ===========================================================================
  // Properties
  // ===========================================================================

  // The adder enables are the A2, A1 and OP valids, and the write-back enable
  // is the A3 valid.
  logic a2_valid;
  logic a1_valid;
  logic a3_valid;

  assign a2_valid = original_lane_add_en[2];
  assign a1_valid = original_lane_add_en[1];
  assign a3_valid = original_lane_wb_en;

  always_comb begin
    assert (!a2_valid || a1_valid || a3_valid);
    assert (outputs_equal);
  end

endmodule
