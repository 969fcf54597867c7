// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// A derivative's top is named on the command line.
`ifndef DUT_TOP
`define DUT_TOP otter_cre
`endif

module scan_shift_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam int  CHAINS       = 9;
  localparam real SHIFT_HALF   = 5.0;
  localparam int  EXTRA_BITS   = 64;
  localparam int  MAX_REPORTED = 8;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         clk           = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         scan_en       = 1'b1;
  logic [8:0]   scan_in       = 9'h000;
  wire  [8:0]   scan_out;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [21:0]  s_axis_tuser  = '0;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tlast;
  wire  [21:0]  m_axis_tuser;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = 16'h0000;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  `DUT_TOP dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Both domains shift on one 100 MHz clock, as in the shift mode's constraints.
  always #(SHIFT_HALF) clk = ~clk;
  always @(clk) ring_clk = clk;

  // ===========================================================================
  // Chain lengths
  // ===========================================================================
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;

  // Every SDFH flop drives the next stage from QN, so a chain inverts once per
  // flop unless the runner names another count of inversions.
  task automatic read_lengths();
    int given;
    if (!$value$plusargs("scan_chains=%d", given) || given != CHAINS)
      $fatal(1, "SCAN FAIL: the chain report holds %0d chains, the design %0d", given, CHAINS);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", k), length[k]))
        $fatal(1, "SCAN FAIL: no length given for chain %0d (+scan_length_%0d)", k, k);
      if (length[k] < 1)
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", k, length[k]);
      if (!$value$plusargs($sformatf("scan_inversions_%0d=%%d", k), inversions[k]))
        inversions[k] = length[k];
      if (length[k] > longest)
        longest = length[k];
    end
  endtask

  // ===========================================================================
  // Patterns
  // ===========================================================================
  // Each chain gets its own sequence, so that two chains crossed over or tied
  // together differ from the prediction. The sequence opens with runs of ones
  // and zeros, then follows a 31-bit LFSR seeded by the chain number.
  bit pattern [CHAINS][$];

  function automatic bit lfsr_step(ref logic [30:0] state);
    bit feedback;
    feedback = state[30] ^ state[27];
    state    = {state[29:0], feedback};
    return feedback;
  endfunction

  task automatic make_patterns(input int bits);
    logic [30:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 31'h1234_5678 ^ (31'(k + 1) * 31'h0004_2B61);
      pattern[k].delete();
      for (int i = 0; i < bits; i++) begin
        if (i < 8)
          pattern[k].push_back(1'b1);
        else if (i < 16)
          pattern[k].push_back(1'b0);
        else if (i < 16 + 2 * CHAINS)
          pattern[k].push_back(((i - 16) >> 1) == k);
        else
          pattern[k].push_back(lfsr_step(state));
      end
    end
  endtask

  // ===========================================================================
  // Shift and compare
  // ===========================================================================
  // Inputs change and outputs are sampled while the clock is low. The bit driven
  // in cycle c reaches scan_out[k] in cycle c + length[k], inverted once per
  // inversion.
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin : shift
    int  edges;
    int  source;
    bit  expected;

    read_lengths();
    edges = 2 * longest + EXTRA_BITS;
    make_patterns(edges);
    for (int k = 0; k < CHAINS; k++) begin
      compared[k]   = 0;
      mismatches[k] = 0;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, edges);

    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        source = edge_count - length[k];
        if (source >= 0) begin
          expected = pattern[k][source] ^ inversions[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= MAX_REPORTED)
              $display("chain %0d: cycle %0d scan_out is %b, expected %b", k, edge_count, scan_out[k], expected);
          end
        end
        scan_in[k] = pattern[k][edge_count];
      end
    end

    @(negedge clk);
    begin : verdict
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d mismatches",
                 k, length[k], inversions[k], compared[k], mismatches[k]);
        if (mismatches[k] != 0 || compared[k] < length[k] + EXTRA_BITS)
          failed++;
      end
      if (failed != 0)
        $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $display("SCAN PASS");
      $finish;
    end
  end

endmodule
