// -----------------------------------------------------------------------------
// xcheck_tb.sv : unknown control outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// A derivative's top is named on the command line.
`ifndef DUT_TOP
`define DUT_TOP otter_cre
`endif

module xcheck_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam real CLK_HALF      = 0.625;
  localparam real RING_HALF     = 5.0;
  localparam real RING_PHASE    = 3.3;
  localparam real DRIVE_SKEW    = 0.2;
  localparam int  RESET_CYCLES  = 6;
  localparam int  RESET_ACTED   = 4;
  localparam int  RING_TIMEOUT  = 200;
  localparam int  TRAFFIC_BEATS = 48;
  localparam int  DRAIN_CYCLES  = 400;
  localparam int  MAX_REPORTED  = 8;

  localparam logic [3:0]  KIND_WRITE      = 4'h2;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0001;
  localparam logic [15:0] ADDR_COLLECTIVE = 16'h0010;

  localparam logic [1:0]  FORMAT_BF16 = 2'd0;
  localparam logic [1:0]  FORMAT_E4M3 = 2'd1;
  localparam logic [1:0]  FORMAT_E5M2 = 2'd2;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         clk           = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         scan_en       = 1'b0;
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

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================
  int unknown_count = 0;
  int error_count   = 0;

  function automatic void fail(input string reason);
    error_count++;
    if (error_count <= MAX_REPORTED)
      $display("%t: %s", $realtime, reason);
  endfunction

  // ===========================================================================
  // Unknown checks
  // ===========================================================================
  // Outputs change only after rising edges, so each is sampled once per cycle at
  // the falling edge of its own clock.
  bit checks_armed = 1'b0;
  int core_cycles  = 0;
  int ring_cycles  = 0;

  always @(negedge clk) begin
    if (checks_armed) begin
      core_cycles++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        unknown_count++;
        fail($sformatf("s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checks_armed) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) begin
        unknown_count++;
        fail($sformatf("ring_out_valid %b", ring_out_valid));
      end
    end
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================
  logic [15:0] response [3];
  int          response_words = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && response_words < 3) begin
      response[response_words] = ring_out_data;
      response_words++;
    end
  end

  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    int waited;
    response_words = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {KIND_WRITE, 4'h0, 8'h00};
    @(negedge ring_clk);
    ring_in_data  = address;
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0000;

    waited = 0;
    while (response_words < 3 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    #(RING_HALF);
    if (response_words < 3)
      fail($sformatf("no response to the write of %04h to %04h", data, address));
    else if (response[0] !== {KIND_WRITE | 4'h8, 4'h0, 8'h00} || response[1] !== address || response[2] !== data)
      fail($sformatf("write of %04h to %04h answered %04h %04h %04h",
                     data, address, response[0], response[1], response[2]));
  endtask

  // ===========================================================================
  // Stream traffic
  // ===========================================================================
  // Collective 0 expects two contributions per chunk, collective 1 one. FP8
  // chunks alternate between both, and every fourth chunk is BF16 on collective 1.
  logic [31:0] random_state = 32'h1d87_2b41;
  int          beats_sent   = 0;
  int          chunks_sent  = 0;
  int          results_due  = 0;
  int          results_seen = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int w = 0; w < 8; w++)
      beat[32*w +: 32] = random_word();
    return beat;
  endfunction

  task automatic send_beat(input logic [1:0] format, input logic [15:0] offset, input logic [3:0] collective,
                           input logic last);
    bit taken;
    repeat (random_word() % 4) @(posedge clk);
    #(DRIVE_SKEW);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = random_beat();
    s_axis_tlast  = last;
    s_axis_tuser  = {format, offset, collective};
    taken         = 1'b0;
    while (!taken) begin
      @(negedge clk);
      taken = (s_axis_tready === 1'b1);
      @(posedge clk);
      #(DRIVE_SKEW);
    end
    s_axis_tvalid = 1'b0;
    beats_sent++;
  endtask

  task automatic send_traffic();
    for (int chunk = 0; beats_sent < TRAFFIC_BEATS; chunk++) begin
      if (chunk % 4 == 3) begin
        send_beat(FORMAT_BF16, 16'(chunk), 4'd1, 1'b0);
        send_beat(FORMAT_BF16, 16'(chunk), 4'd1, 1'b1);
        results_due += 2;
      end
      else if (chunk % 2 == 0) begin
        send_beat(FORMAT_E4M3, 16'(chunk), 4'd0, 1'b1);
        send_beat(FORMAT_E4M3, 16'(chunk), 4'd0, 1'b1);
        results_due += 1;
      end
      else begin
        send_beat(FORMAT_E5M2, 16'(chunk), 4'd1, 1'b1);
        results_due += 1;
      end
      chunks_sent++;
    end
  endtask

  always @(posedge clk) begin
    #(DRIVE_SKEW);
    m_axis_tready = (random_word() % 4) != 0;
  end

  always @(negedge clk) begin
    if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      results_seen++;
  end

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin : run
    int idle;

    // power-up with both resets asserted and every register unknown
    repeat (RESET_ACTED) @(posedge ring_clk);
    checks_armed = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTED) @(posedge ring_clk);
    #1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // configuration
    ring_write(ADDR_COLLECTIVE + 16'd0, 16'd2);
    ring_write(ADDR_COLLECTIVE + 16'd1, 16'd1);
    ring_write(ADDR_CONTROL, 16'd1);

    // traffic, then drain
    send_traffic();
    idle = 0;
    while (results_seen < results_due && idle < DRAIN_CYCLES) begin
      @(posedge clk);
      idle++;
    end
    repeat (16) @(posedge clk);

    $display("xcheck: %0d core cycles and %0d ring cycles checked, %0d beats in %0d chunks, %0d of %0d result beats",
             core_cycles, ring_cycles, beats_sent, chunks_sent, results_seen, results_due);
    if (results_seen != results_due)
      fail($sformatf("%0d result beats left the block, %0d expected", results_seen, results_due));
    if (unknown_count != 0)
      $display("%0d samples with an unknown control output", unknown_count);
    if (error_count != 0)
      $fatal(1, "XCHECK FAIL: %0d errors", error_count);
    $display("XCHECK PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
