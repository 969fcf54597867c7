// -----------------------------------------------------------------------------
// otter_cre.sv : collective reduction engine top level
// -----------------------------------------------------------------------------

module otter_cre #(
  parameter int SLOTS = 64
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [21:0]  s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [21:0]  m_axis_tuser,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  localparam logic [1:0] FORMAT_BF16 = 2'd0;

  // chains are stitched after synthesis
  assign scan_out = 9'd0;

  // ===========================================================================
  // Reset distribution
  // ===========================================================================

  // One register per region after the synchronizer. The ring domain's
  // synchronizer sits in the ring node.
  logic core_reset_n;
  logic in_reset_n_q;
  logic table_reset_n_q;
  logic issue_reset_n_q;
  logic send_reset_n_q;
  logic regs_reset_n_q;

  cre_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_n)
  );

  always_ff @(posedge clk) begin
    in_reset_n_q    <= core_reset_n;
    table_reset_n_q <= core_reset_n;
    issue_reset_n_q <= core_reset_n;
    send_reset_n_q  <= core_reset_n;
    regs_reset_n_q  <= core_reset_n;
  end

  // ===========================================================================
  // Register ring
  // ===========================================================================

  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [15:0] req_wdata;
  logic        ack;
  logic [15:0] ack_rdata;
  logic [1:0]  ack_status;

  logic        enable;
  logic [79:0] expected_counts;
  logic        abort_request;
  logic [3:0]  abort_collective;
  logic [5:0]  slot_select;
  logic        abort_done;
  logic        count_accepted;
  logic        count_sent;
  logic        count_dropped;
  logic        count_framing;
  logic [6:0]  open_slots;
  logic        table_full;
  logic [47:0] slot_info;

  cre_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (regs_reset_n_q),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_status     (ack_status)
  );

  cre_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (regs_reset_n_q),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_status       (ack_status),
    .enable           (enable),
    .expected_counts  (expected_counts),
    .abort_request    (abort_request),
    .abort_collective (abort_collective),
    .slot_select      (slot_select),
    .abort_done       (abort_done),
    .count_accepted   (count_accepted),
    .count_sent       (count_sent),
    .count_dropped    (count_dropped),
    .count_framing    (count_framing),
    .open_slots       (open_slots),
    .table_full       (table_full),
    .slot_info        (slot_info)
  );

  // ===========================================================================
  // Input and slot table
  // ===========================================================================

  logic         abort_free;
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

  cre_in u_in (
    .clk           (clk),
    .scan_en       (scan_en),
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
  logic        free_valid;
  logic [5:0]  free_slot;
  logic [5:0]  next_slot;
  logic [21:0] next_user;

  cre_slot_table #(
    .SLOTS (SLOTS)
  ) u_slot_table (
    .clk              (clk),
    .scan_en          (scan_en),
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
    .send_slot        (next_slot),
    .send_user        (next_user),
    .slot_select      (slot_select),
    .slot_info        (slot_info),
    .open_slots       (open_slots),
    .table_full       (table_full)
  );

  // ===========================================================================
  // Row issue
  // ===========================================================================

  logic       issue_valid;
  logic       issue_group;
  logic [4:0] lane_select;
  logic       lane_op_en;
  logic [2:0] lane_add_en;
  logic       lane_wb_en;
  logic [1:0] send_read_en;
  logic [6:0] send_read_addr;
  logic [1:0] read_en;
  logic [6:0] read_addr [2];
  logic [1:0] write_en;
  logic [6:0] write_addr;
  logic       complete_valid;
  logic [5:0] complete_slot;

  cre_row_issue u_row_issue (
    .clk            (clk),
    .rst_n          (issue_reset_n_q),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .chunk_slot     (chunk_slot),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .chunk_drop     (chunk_drop),
    .issue_valid    (issue_valid),
    .issue_group    (issue_group),
    .lane_select    (lane_select),
    .lane_op_en     (lane_op_en),
    .lane_add_en    (lane_add_en),
    .lane_wb_en     (lane_wb_en),
    .send_read_en   (send_read_en),
    .send_read_addr (send_read_addr),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .busy           (pipeline_busy)
  );

  // ===========================================================================
  // Lanes and banks
  // ===========================================================================

  // Macro j of a group holds lanes 2j and 2j + 1
  logic [31:0]  sum [8];
  logic [255:0] bank_data [2];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    cre_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .issue_en      (issue_valid),
      .issue_element (row_elements[16*i +: 16]),
      .issue_format  (row_format),
      .issue_select  (lane_select),
      .op_en         (lane_op_en),
      .bank0_data    (bank_data[0][32*i +: 32]),
      .bank1_data    (bank_data[1][32*i +: 32]),
      .add_en        (lane_add_en),
      .wb_en         (lane_wb_en),
      .sum           (sum[i])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar j = 0; j < 4; j++) begin : g_macro
      cre_sram_1r1w u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .read_en    (read_en[g]),
        .read_addr  (read_addr[g]),
        .read_data  (bank_data[g][64*j +: 64]),
        .write_en   (write_en[g]),
        .write_addr (write_addr),
        .write_data ({sum[2*j+1], sum[2*j]})
      );
    end
  end

  // ===========================================================================
  // Send
  // ===========================================================================

  cre_send #(
    .SLOTS (SLOTS)
  ) u_send (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (send_reset_n_q),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .issue_valid    (issue_valid),
    .issue_group    (issue_group),
    .read_en        (send_read_en),
    .read_addr      (send_read_addr),
    .bank0_data     (bank_data[0]),
    .bank1_data     (bank_data[1]),
    .next_slot      (next_slot),
    .next_user      (next_user),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .count_sent     (count_sent),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // No bank read of a row that is written at the same or the next edge
  for (genvar g = 0; g < 2; g++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n || !issue_reset_n_q || scan_en)
      read_en[g] |-> !(write_en[g] && (write_addr == read_addr[g])))
      else $error("otter_cre: group %0d read of a row written at the same edge", g);

    assert property (@(posedge clk) disable iff (!rst_n || !issue_reset_n_q || scan_en)
      read_en[g] |=> !(write_en[g] && (write_addr == $past(read_addr[g]))))
      else $error("otter_cre: group %0d read of a row written at the next edge", g);
  end

  // No row is written more than 10 cycles after its beat's acceptance. Row k of a
  // beat (k = row for FP8, row[0] for BF16) must have been accepted 7 + k edges
  // before its write, which is 10 at most.
  logic       written;
  logic [1:0] written_row;

  assign written     = |write_en;
  assign written_row = {write_addr[0], write_en[1]};

  assert property (@(posedge clk) disable iff (!rst_n || !issue_reset_n_q || scan_en)
    (written && (written_row == 2'd0)) |-> $past(accept_event, 6))
    else $error("otter_cre: row 0 written late");

  assert property (@(posedge clk) disable iff (!rst_n || !issue_reset_n_q || scan_en)
    (written && (written_row == 2'd1)) |-> $past(accept_event, 7))
    else $error("otter_cre: row 1 written late");

  assert property (@(posedge clk) disable iff (!rst_n || !issue_reset_n_q || scan_en)
    (written && (written_row == 2'd2))
      |-> (($past(row_format, 5) == FORMAT_BF16) ? $past(accept_event, 6) : $past(accept_event, 8)))
    else $error("otter_cre: row 2 written late");

  assert property (@(posedge clk) disable iff (!rst_n || !issue_reset_n_q || scan_en)
    (written && (written_row == 2'd3))
      |-> (($past(row_format, 5) == FORMAT_BF16) ? $past(accept_event, 7) : $past(accept_event, 9)))
    else $error("otter_cre: row 3 written late");

endmodule
