// -----------------------------------------------------------------------------
// cre_lane.sv : upcast, operand select and FP32 add of one lane
// -----------------------------------------------------------------------------

module cre_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        issue_en,
  input  logic [15:0] issue_element,
  input  logic [1:0]  issue_format,
  input  logic [4:0]  issue_select,
  input  logic        op_en,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  input  logic [2:0]  add_en,
  input  logic        wb_en,
  output logic [31:0] sum
);

  localparam int SELECT_BANK0 = 0;
  localparam int SELECT_BANK1 = 1;
  localparam int SELECT_A3    = 2;
  localparam int SELECT_WB    = 3;
  localparam int SELECT_ZERO  = 4;

  // ===========================================================================
  // RA: element, format and operand select
  // ===========================================================================

  logic        issue_clk;
  logic [15:0] element;
  logic [1:0]  format;
  logic [4:0]  select;

  cre_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_en),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    element <= issue_element;
    format  <= issue_format;
    select  <= issue_select;
  end

  // ===========================================================================
  // OP: upcast element and partial sum
  // ===========================================================================

  logic [15:0] upcast_high;
  logic [31:0] writeback_copy;
  logic [31:0] partial;

  cre_upcast u_upcast (
    .element    (element),
    .format     (format),
    .value_high (upcast_high)
  );

  // One-hot AND-OR, the zero select supplies -0.0
  assign partial = ({32{select[SELECT_BANK0]}} & bank0_data)
                 | ({32{select[SELECT_BANK1]}} & bank1_data)
                 | ({32{select[SELECT_A3]}}    & sum)
                 | ({32{select[SELECT_WB]}}    & writeback_copy)
                 | {select[SELECT_ZERO], 31'h0};

  logic        operand_clk;
  logic [15:0] operand_a_high;
  logic [31:0] operand_b;

  cre_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (op_en),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a_high <= upcast_high;
    operand_b      <= partial;
  end

  // ===========================================================================
  // A1 to A3
  // ===========================================================================

  cre_fp32_add u_add (
    .clk      (clk),
    .scan_en  (scan_en),
    .stage_en (add_en),
    .a        ({operand_a_high, 16'h0}),
    .b        (operand_b),
    .sum      (sum)
  );

  // ===========================================================================
  // WB copy
  // ===========================================================================

  logic writeback_clk;

  cre_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (wb_en),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_copy <= sum;
  end

endmodule
