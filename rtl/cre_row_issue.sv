// -----------------------------------------------------------------------------
// cre_row_issue.sv : row issue, forwarding match and bank ports
// -----------------------------------------------------------------------------

module cre_row_issue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       row_valid,
  input  logic [1:0] row_index,
  input  logic [5:0] chunk_slot,
  input  logic       chunk_first,
  input  logic       chunk_last,
  input  logic       chunk_drop,

  output logic       issue_valid,
  output logic       issue_group,
  output logic [4:0] lane_select,
  output logic       lane_op_en,
  output logic [2:0] lane_add_en,
  output logic       lane_wb_en,

  input  logic [1:0] send_read_en,
  input  logic [6:0] send_read_addr,
  output logic [1:0] read_en,
  output logic [6:0] read_addr [2],
  output logic [1:0] write_en,
  output logic [6:0] write_addr,

  output logic       complete_valid,
  output logic [5:0] complete_slot,
  output logic       busy
);

  localparam int SELECT_BANK0 = 0;
  localparam int SELECT_BANK1 = 1;
  localparam int SELECT_A3    = 2;
  localparam int SELECT_WB    = 3;
  localparam int SELECT_ZERO  = 4;

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  // Row address {slot, row} and the completion flag travel with each row. The A3
  // stage holds the write enable per group and the write address for the WB edge.
  logic       ra_valid_q;
  logic       op_valid_q;
  logic       a1_valid_q;
  logic       a2_valid_q;
  logic [1:0] write_en_q;
  logic [7:0] ra_row_q;
  logic [7:0] op_row_q;
  logic [7:0] a1_row_q;
  logic [7:0] a2_row_q;
  logic [7:0] a3_row_q;
  logic       ra_done_q;
  logic       op_done_q;
  logic       a1_done_q;
  logic       a2_done_q;
  logic       a3_done_q;
  logic       a3_valid;
  logic [7:0] issue_row;
  logic       issue_done;

  assign issue_valid = row_valid & ~chunk_drop;
  assign issue_group = row_index[0];
  assign issue_row   = {chunk_slot, row_index};
  assign issue_done  = chunk_last & (row_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ra_valid_q <= 1'b0;
      op_valid_q <= 1'b0;
      a1_valid_q <= 1'b0;
      a2_valid_q <= 1'b0;
      write_en_q <= 2'b00;
    end
    else begin
      ra_valid_q <= issue_valid;
      op_valid_q <= ra_valid_q;
      a1_valid_q <= op_valid_q;
      a2_valid_q <= a1_valid_q;
      write_en_q <= {a2_valid_q & a2_row_q[0], a2_valid_q & ~a2_row_q[0]};
    end
  end

  always_ff @(posedge clk) begin
    ra_row_q  <= issue_row;
    op_row_q  <= ra_row_q;
    a1_row_q  <= op_row_q;
    a2_row_q  <= a1_row_q;
    a3_row_q  <= a2_row_q;
    ra_done_q <= issue_done;
    op_done_q <= ra_done_q;
    a1_done_q <= op_done_q;
    a2_done_q <= a1_done_q;
    a3_done_q <= a2_done_q;
  end

  assign a3_valid    = |write_en_q;
  assign lane_op_en  = ra_valid_q;
  assign lane_add_en = {a2_valid_q, a1_valid_q, op_valid_q};
  assign lane_wb_en  = a3_valid;
  assign busy        = ra_valid_q | op_valid_q | a1_valid_q | a2_valid_q | a3_valid;

  // ===========================================================================
  // Forwarding match
  // ===========================================================================

  // The rows now in A2 and A3 are in A3 and the WB copy during the issued row's OP
  // cycle, which covers same-row distances of 4 and 5. Each lane registers the select.
  logic match_a2;
  logic match_a3;
  logic issue_read;

  assign match_a2   = a2_valid_q & (a2_row_q == issue_row);
  assign match_a3   = a3_valid & (a3_row_q == issue_row);
  assign issue_read = issue_valid & ~chunk_first & ~match_a2 & ~match_a3;

  always_comb begin
    lane_select = 5'd0;
    if (chunk_first) begin
      lane_select[SELECT_ZERO] = 1'b1;
    end
    else if (match_a2) begin
      lane_select[SELECT_A3] = 1'b1;
    end
    else if (match_a3) begin
      lane_select[SELECT_WB] = 1'b1;
    end
    else if (issue_group) begin
      lane_select[SELECT_BANK1] = 1'b1;
    end
    else begin
      lane_select[SELECT_BANK0] = 1'b1;
    end
  end

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  // The send path only asks for the group that the issued row does not use
  for (genvar g = 0; g < 2; g++) begin : g_read
    logic issue_here;

    assign issue_here   = issue_valid & (issue_group == g[0]);
    assign read_en[g]   = (issue_read & issue_here) | send_read_en[g];
    assign read_addr[g] = issue_here ? {chunk_slot, row_index[1]} : send_read_addr;
  end

  assign write_en       = write_en_q;
  assign write_addr     = {a3_row_q[7:2], a3_row_q[1]};
  assign complete_valid = a3_valid & a3_done_q;
  assign complete_slot  = a3_row_q[7:2];

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_valid && (send_read_en[issue_group])))
        else $error("cre_row_issue: send read in the group of the issued row");
    end
  end

endmodule
