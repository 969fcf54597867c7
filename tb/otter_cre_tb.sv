// -----------------------------------------------------------------------------
// otter_cre_tb.sv : self-checking top-level testbench of otter_cre
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module otter_cre_tb;

  // ===========================================================================
  // Bench limits
  // ===========================================================================
  localparam int  MAX_BEATS     = 32768;
  localparam int  MODEL_ENTRIES = 256;
  localparam int  MAX_ERRORS    = 10;
  localparam int  CORE_GRACE    = 6;
  localparam int  RING_GRACE    = 4;
  localparam int  RING_TIMEOUT  = 400;
  localparam int  DRAIN_IDLE    = 4000;
  localparam int  HOLD_CYCLES   = 64;
  localparam int  HOLD_LIMIT    = 4000;
  localparam int  CORE_HELD     = 24;
  localparam int  ABORT_PAUSE   = 16;
  localparam real RING_HALF     = 5.0;
  localparam real RING_PHASE    = 3.3;

  // ===========================================================================
  // Ring protocol and register map
  // ===========================================================================
  localparam logic [3:0]  KIND_READ       = 4'h1;
  localparam logic [3:0]  KIND_WRITE      = 4'h2;
  localparam logic [3:0]  STATUS_OK       = 4'h0;
  localparam logic [3:0]  STATUS_RESET    = 4'h1;
  localparam logic [3:0]  STATUS_UNMAPPED = 4'h2;

  localparam logic [15:0] ADDR_CONFIG     = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0001;
  localparam logic [15:0] ADDR_ABORT      = 16'h0002;
  localparam logic [15:0] ADDR_STATUS     = 16'h0003;
  localparam logic [15:0] ADDR_ACCEPTED   = 16'h0004;
  localparam logic [15:0] ADDR_SENT       = 16'h0005;
  localparam logic [15:0] ADDR_DROPPED    = 16'h0006;
  localparam logic [15:0] ADDR_FRAMING    = 16'h0007;
  localparam logic [15:0] ADDR_COLLECTIVE = 16'h0010;
  localparam logic [15:0] ADDR_SLOT       = 16'h0100;

  // reset applied while a ring frame is sent
  localparam int HOOK_NONE       = 0;
  localparam int HOOK_CORE_WORD1 = 1;
  localparam int HOOK_CORE_WORD2 = 2;
  localparam int HOOK_RING_AFTER = 3;
  localparam int HOOK_CORE_HELD  = 4;

  // m_axis_tready patterns
  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_NEVER   = 3;

  // input framing states of the own scoreboard
  localparam int FRAME_FIRST   = 0;
  localparam int FRAME_SECOND  = 1;
  localparam int FRAME_DISCARD = 2;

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

  otter_cre dut (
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

  // ===========================================================================
  // Run state and verdict
  // ===========================================================================
  string       test_name      = "";
  string       case_name      = "setup";
  real         clk_period     = 1.25;
  real         drive_skew     = 0.3125;
  int          seed           = 1;
  logic [31:0] random_state   = 32'h2545_f491;
  longint      cycle          = 0;
  longint      ring_cycle     = 0;
  longint      watchdog_limit = 60000;
  bit          checks_armed   = 1'b0;
  int          slots          = 64;

  // Checks only queue their reason, and one process prints and decides, so
  // that Verilator does not copy the reporting into every call site.
  string       error_q [$];
  int          error_count    = 0;
  int          reported_count = 0;
  string       first_error    = "";
  bit          finish_request = 1'b0;
  bit          verdict_given  = 1'b0;

  function automatic void fail(input string reason);
    error_q.push_back(reason);
    error_count++;
  endfunction

  always begin : reporter
    string text;
    wait ((error_count > reported_count || finish_request) && !verdict_given);
    while (reported_count < error_count) begin
      text = $sformatf("%s, case %s, %0.3f ns, clk cycle %0d: %s", test_name, case_name, $realtime, cycle,
                       error_q[reported_count]);
      if (reported_count == 0)
        first_error = text;
      $display("ERROR %s", text);
      reported_count++;
    end
    if (finish_request || error_count >= MAX_ERRORS) begin
      verdict_given = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
        $finish;
      end
      else begin
        $display("BENCH FAIL %s", first_error);
        $fatal(1, "%0d check(s) failed in run %s", error_count, test_name);
      end
    end
  end

  task automatic stop_run();
    finish_request = 1'b1;
    forever @(posedge clk);
  endtask

  function automatic void note(input string text);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // xorshift32, so both simulators draw the same sequence for one seed
  function automatic int unsigned random_below(input int unsigned bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (bound == 0) ? 0 : random_state % bound;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_limit) begin
      fail($sformatf("watchdog: no verdict after %0d clk cycles", cycle));
      finish_request = 1'b1;
    end
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ===========================================================================
  // Reset observation
  // ===========================================================================
  // A reset reaches the ports through a two-flop synchronizer and one
  // distribution register, so ports are judged in reset only after a grace of
  // CORE_GRACE clk cycles or RING_GRACE ring_clk cycles.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk)
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  always @(posedge ring_clk)
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;

  // ===========================================================================
  // Own scoreboard: slot table, framing and counters
  // ===========================================================================
  logic [4:0]  model_table    [16];
  logic        entry_open     [MODEL_ENTRIES];
  logic [19:0] entry_key      [MODEL_ENTRIES];
  logic [1:0]  entry_format   [MODEL_ENTRIES];
  logic [4:0]  entry_expected [MODEL_ENTRIES];
  logic [4:0]  entry_arrived  [MODEL_ENTRIES];
  int          frame_state      = FRAME_FIRST;
  logic        second_completes = 1'b0;
  logic [21:0] second_tuser     = '0;
  int unsigned model_accepted   = 0;
  int unsigned model_sent       = 0;
  int unsigned model_dropped    = 0;
  int unsigned model_framing    = 0;
  logic [21:0] predicted_q [$];
  bit          enable_maybe     = 1'b0;

  function automatic void model_clear();
    for (int c = 0; c < 16; c++)
      model_table[c] = 5'd0;
    for (int e = 0; e < MODEL_ENTRIES; e++)
      entry_open[e] = 1'b0;
    frame_state      = FRAME_FIRST;
    second_completes = 1'b0;
    model_accepted   = 0;
    model_sent       = 0;
    model_dropped    = 0;
    model_framing    = 0;
    predicted_q.delete();
    enable_maybe     = 1'b0;
  endfunction

  function automatic int model_open_count();
    int count;
    count = 0;
    for (int e = 0; e < MODEL_ENTRIES; e++)
      if (entry_open[e])
        count++;
    return count;
  endfunction

  function automatic void model_abort(input logic [3:0] collective);
    for (int e = 0; e < MODEL_ENTRIES; e++)
      if (entry_open[e] && entry_key[e][3:0] == collective)
        entry_open[e] = 1'b0;
  endfunction

  // lookup and update of one first beat with a tlast that fits its format
  function automatic bit model_lookup(input logic [21:0] tuser);
    int hit;
    int free;
    logic [4:0] expected;
    hit  = -1;
    free = -1;
    for (int e = 0; e < MODEL_ENTRIES; e++) begin
      if (entry_open[e] && entry_key[e] == tuser[19:0])
        hit = e;
      if (!entry_open[e] && free < 0)
        free = e;
    end

    if (hit >= 0) begin
      if (entry_format[hit] != tuser[21:20]) begin
        model_dropped++;
        return 1'b0;
      end
      model_accepted++;
      entry_arrived[hit] = entry_arrived[hit] + 5'd1;
      if (entry_arrived[hit] == entry_expected[hit]) begin
        entry_open[hit] = 1'b0;
        return 1'b1;
      end
      return 1'b0;
    end

    expected = model_table[tuser[3:0]];
    if (expected == 5'd0) begin
      model_dropped++;
      return 1'b0;
    end
    if (free < 0) begin
      fail("own scoreboard table overflow");
      return 1'b0;
    end
    model_accepted++;
    if (expected == 5'd1)
      return 1'b1;
    entry_open[free]     = 1'b1;
    entry_key[free]      = tuser[19:0];
    entry_format[free]   = tuser[21:20];
    entry_expected[free] = expected;
    entry_arrived[free]  = 5'd1;
    return 1'b0;
  endfunction

  function automatic void model_beat(input logic [21:0] tuser, input logic last);
    bit completes;
    case (frame_state)
      FRAME_SECOND: begin
        if (second_completes)
          predicted_q.push_back(second_tuser);
        if (!last)
          model_framing++;
        frame_state = last ? FRAME_FIRST : FRAME_DISCARD;
      end

      FRAME_DISCARD: begin
        if (last)
          frame_state = FRAME_FIRST;
      end

      default: begin
        if (tuser[21:20] == 2'd3) begin
          model_dropped++;
          frame_state = last ? FRAME_FIRST : FRAME_DISCARD;
        end
        else if ((tuser[21:20] == 2'd0) == last) begin
          model_framing++;
          frame_state = last ? FRAME_FIRST : FRAME_DISCARD;
        end
        else begin
          completes = model_lookup(tuser);
          if (tuser[21:20] == 2'd0) begin
            second_completes = completes;
            second_tuser     = tuser;
            frame_state      = FRAME_SECOND;
          end
          else if (completes)
            predicted_q.push_back(tuser);
        end
      end
    endcase
  endfunction

  // ===========================================================================
  // Input monitor and throughput measurement
  // ===========================================================================
  // Input stall, measured over the window from the first to the last accepted
  // chunk: a chunk's first beat stalls for every cycle that it waits after
  // max(its first offer, previous chunk's first acceptance + 4), and a BF16
  // second beat for every cycle after max(its first offer, its first beat's
  // acceptance + 2). Cycles are clk edges, and a beat is taken at the edge
  // where tvalid and tready are both 1.
  logic   in_prev_valid    = 1'b0;
  logic   in_prev_taken    = 1'b0;
  logic   in_next_first    = 1'b1;
  longint in_offer_edge    = 0;
  int     beats_accepted   = 0;
  bit     measure_on       = 1'b0;
  int     measure_chunks   = 0;
  longint measure_first    = 0;
  longint measure_last     = 0;
  longint measure_previous = 0;
  longint measure_stall    = 0;

  // first-beat acceptances while an abort is under way
  bit          abort_log_on = 1'b0;
  longint      abort_log_edge [$];
  logic [21:0] abort_log_user [$];

  function automatic void measure_clear();
    measure_chunks   = 0;
    measure_first    = 0;
    measure_last     = 0;
    measure_previous = 0;
    measure_stall    = 0;
  endfunction

  always @(posedge clk) begin : input_monitor
    logic   taken;
    longint earliest;
    taken = checks_armed && (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);

    if (s_axis_tvalid && !(in_prev_valid && !in_prev_taken))
      in_offer_edge = cycle;

    if (checks_armed && $isunknown(s_axis_tready))
      fail("s_axis_tready is unknown");
    if (core_reset_edges >= CORE_GRACE && s_axis_tready !== 1'b0)
      fail("s_axis_tready is not 0 while the core is in reset");
    if (checks_armed && !enable_maybe && core_reset_edges == 0 && s_axis_tready === 1'b1)
      fail("s_axis_tready is 1 while CONTROL enable is 0");

    if (taken) begin
      beats_accepted++;
      if (measure_on) begin
        if (in_next_first) begin
          if (measure_chunks > 0) begin
            earliest = (in_offer_edge > measure_previous + 4) ? in_offer_edge : measure_previous + 4;
            if (cycle > earliest)
              measure_stall += cycle - earliest;
          end
          else
            measure_first = cycle;
          measure_previous = cycle;
          measure_last     = cycle;
          measure_chunks++;
        end
        else if (measure_chunks > 0) begin
          earliest = (in_offer_edge > measure_previous + 2) ? in_offer_edge : measure_previous + 2;
          if (cycle > earliest)
            measure_stall += cycle - earliest;
        end
      end
      if (abort_log_on && in_next_first) begin
        abort_log_edge.push_back(cycle);
        abort_log_user.push_back(s_axis_tuser);
        near_abort[s_axis_tuser] = 0;
      end
      in_next_first = s_axis_tlast;
      model_beat(s_axis_tuser, s_axis_tlast);
    end

    in_prev_valid = s_axis_tvalid;
    in_prev_taken = taken;
  end

  // ===========================================================================
  // Output monitor
  // ===========================================================================
  logic [287:0] expected_q [$];
  int           out_beats_seen   = 0;
  int           results_seen     = 0;
  int           result_beat      = 0;
  int           result_length    = 1;
  logic [21:0]  result_tuser     = '0;
  logic         out_prev_stalled = 1'b0;
  logic [278:0] out_prev_payload = '0;
  longint       out_last_edge    = 0;

  // Directed result checks, judged against the reference beat before the
  // general comparison, so that their reason is reported first: the keys of
  // chunks accepted while an abort was pending, and one key after its abort.
  int           near_abort [logic [21:0]];
  bit           fresh_armed = 1'b0;
  logic [21:0]  fresh_tuser = '0;
  logic [255:0] fresh_stale = '0;
  int           fresh_seen  = 0;

  function automatic string element_difference(input logic [255:0] expected, input logic [255:0] got,
                                                input logic [1:0] format);
    if (format == 2'd0) begin
      for (int e = 0; e < 16; e++)
        if (expected[16*e +: 16] !== got[16*e +: 16])
          return $sformatf("element %0d: expected %04h, got %04h", e, expected[16*e +: 16], got[16*e +: 16]);
    end
    else begin
      for (int e = 0; e < 32; e++)
        if (expected[8*e +: 8] !== got[8*e +: 8])
          return $sformatf("element %0d: expected %02h, got %02h", e, expected[8*e +: 8], got[8*e +: 8]);
    end
    return "no element differs";
  endfunction

  function automatic void output_beat();
    logic [287:0] expected;
    logic [21:0]  predicted;
    out_beats_seen++;
    out_last_edge = cycle;
    if (core_reset_edges >= CORE_GRACE)
      fail("output beat sent while the core is in reset");
    if ($isunknown({m_axis_tlast, m_axis_tuser, m_axis_tdata}))
      fail($sformatf("output beat %0d has unknown bits", out_beats_seen - 1));

    // against the reference vectors
    if (expected_q.size() == 0)
      fail($sformatf("unexpected output beat, tuser %06h tlast %0d", m_axis_tuser, m_axis_tlast));
    else begin
      expected = expected_q.pop_front();
      if (!$isunknown(m_axis_tuser) && near_abort.exists(m_axis_tuser)) begin
        near_abort[m_axis_tuser]++;
        if (m_axis_tdata !== expected[255:0])
          fail($sformatf("result %06h of a chunk accepted while an abort was pending differs, %s", m_axis_tuser,
                         element_difference(expected[255:0], m_axis_tdata, m_axis_tuser[21:20])));
      end
      if (fresh_armed && m_axis_tuser === fresh_tuser) begin
        fresh_seen++;
        if (m_axis_tdata === fresh_stale)
          fail($sformatf("result %06h after the abort of its collective holds the partial sum from before the abort",
                         m_axis_tuser));
        else if (m_axis_tdata !== expected[255:0])
          fail($sformatf("result %06h after the abort of its collective differs, %s", m_axis_tuser,
                         element_difference(expected[255:0], m_axis_tdata, m_axis_tuser[21:20])));
      end
      if (m_axis_tuser !== expected[277:256] || m_axis_tlast !== expected[278])
        fail($sformatf("output beat %0d: expected tuser %06h tlast %0d, got tuser %06h tlast %0d",
                       out_beats_seen - 1, expected[277:256], expected[278], m_axis_tuser, m_axis_tlast));
      else if (m_axis_tdata !== expected[255:0])
        fail($sformatf("output beat %0d (tuser %06h): %s", out_beats_seen - 1, m_axis_tuser,
                       element_difference(expected[255:0], m_axis_tdata, m_axis_tuser[21:20])));
    end

    // against the own scoreboard
    if (result_beat == 0) begin
      if (predicted_q.size() == 0)
        fail($sformatf("own scoreboard: no result due, got tuser %06h", m_axis_tuser));
      else begin
        predicted = predicted_q.pop_front();
        if (predicted !== m_axis_tuser)
          fail($sformatf("own scoreboard: result for tuser %06h due, got %06h", predicted, m_axis_tuser));
      end
      if (m_axis_tuser[21:20] == 2'd3)
        fail("result with the reserved format");
      result_tuser  = m_axis_tuser;
      result_length = (m_axis_tuser[21:20] == 2'd0) ? 2 : 1;
    end
    else if (m_axis_tuser !== result_tuser)
      fail($sformatf("tuser changed within a result: %06h then %06h", result_tuser, m_axis_tuser));
    result_beat++;
    if (m_axis_tlast !== (result_beat == result_length))
      fail($sformatf("tlast %0d on beat %0d of a %0d-beat result", m_axis_tlast, result_beat - 1, result_length));
    if (result_beat == result_length) begin
      result_beat = 0;
      results_seen++;
      model_sent++;
    end
  endfunction

  always @(posedge clk) begin : output_monitor
    if (checks_armed && $isunknown(m_axis_tvalid))
      fail("m_axis_tvalid is unknown");
    if (core_reset_edges >= CORE_GRACE && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid is not 0 while the core is in reset");

    if (checks_armed && out_prev_stalled && rst_n && core_reset_edges == 0) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_prev_payload)
        fail("output beat changed while m_axis_tready was 0");
    end

    if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tready)
      output_beat();

    out_prev_stalled = (m_axis_tvalid === 1'b1) && !m_axis_tready && rst_n;
    out_prev_payload = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // ===========================================================================
  // Output back-pressure
  // ===========================================================================
  int   ready_mode    = READY_ALWAYS;
  int   ready_stretch = 0;
  logic ready_level   = 1'b1;

  always begin : ready_generator
    @(posedge clk);
    #(drive_skew);
    case (ready_mode)
      READY_ALWAYS: m_axis_tready = 1'b1;
      READY_NEVER:  m_axis_tready = 1'b0;
      READY_RANDOM: m_axis_tready = (random_below(4) != 0);
      default: begin
        if (ready_stretch <= 0) begin
          ready_level   = !ready_level;
          ready_stretch = ready_level ? 4 + random_below(60) : 16 + random_below(240);
        end
        ready_stretch--;
        m_axis_tready = ready_level;
      end
    endcase
  end

  // ===========================================================================
  // Vector files
  // ===========================================================================
  logic [287:0] in_beats    [MAX_BEATS];
  logic [287:0] out_beats   [MAX_BEATS];
  logic [7:0]   cfg_words   [16];
  logic [63:0]  count_words [1];
  int           in_count  = 0;
  int           out_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [287:0] make_beat(input logic [1:0] format, input logic [15:0] offset,
                                             input logic [3:0] collective, input logic last, input logic [7:0] fill);
    return {8'h00, 1'b0, last, format, offset, collective, {32{fill}}};
  endfunction

  // reads cfg, in and out of one case; the expected beats join the queue
  task automatic load_case(input string name);
    string base;
    base      = {"tests/cases/", name};
    case_name = name;
    if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"})) begin
      fail($sformatf("vectors of case %s are missing from tests/cases", name));
      stop_run();
    end

    for (int c = 0; c < 16; c++)
      cfg_words[c] = 8'hFF;
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_beats[i]  = '0;
      out_beats[i] = '0;
    end
    $readmemh({base, ".cfg.hex"}, cfg_words);
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".out.hex"}, out_beats);

    for (int c = 0; c < 16; c++)
      if (cfg_words[c] > 8'd31)
        fail($sformatf("%s.cfg.hex: collective %0d has no valid count", name, c));
    in_count = -1;
    for (int i = 0; i < MAX_BEATS && in_count < 0; i++)
      if (in_beats[i] == {8'hFF, 280'h0})
        in_count = i;
    out_count = -1;
    for (int i = 0; i < MAX_BEATS && out_count < 0; i++)
      if (out_beats[i][287:280] == 8'hFF)
        out_count = i;
    if (in_count < 0 || out_count < 0) begin
      fail($sformatf("case %s has no end marker in its in or out file", name));
      stop_run();
    end

    for (int i = 0; i < out_count; i++)
      expected_q.push_back(out_beats[i]);
    watchdog_limit = cycle + 20000 + 64 * (in_count + out_count);
    note($sformatf("case %s: %0d input beats, %0d output beats", name, in_count, out_count));
  endtask

  function automatic bit case_uses_collective(input logic [3:0] collective);
    for (int i = 0; i < in_count; i++)
      if (in_beats[i][259:256] == collective)
        return 1'b1;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Stream driver
  // ===========================================================================
  // The driver and the ring master are single processes served through
  // request variables, because Verilator copies a task into every call site.
  bit     driver_active   = 1'b0;
  bit     driver_stop     = 1'b0;
  int     driver_count    = 0;
  bit     driver_jitter   = 1'b0;
  int     driver_stretch  = 0;
  int     driver_index    = 0;
  int     driver_longest  = 0;
  int     driver_wait     = 0;
  int     driver_accepted = 0;

  // Beats 0..driver_count-1 of in_beats, each after its gap of idle cycles
  // counted from the previous acceptance, each held until taken. A beat held
  // for HOLD_LIMIT cycles with the input enabled ends the run, so that a lost
  // slot fails fast.
  always begin : stream_driver
    int gap;
    int held;
    bit taken;
    wait (driver_active);
    @(posedge clk);
    #(drive_skew);
    for (int index = 0; index < driver_count && !driver_stop; index++) begin
      gap = int'(in_beats[index][287:280]) + driver_stretch;
      if (driver_jitter && random_below(8) == 0)
        gap += 1 + random_below(6);
      s_axis_tvalid = 1'b0;
      for (int idle = 0; idle < gap && !driver_stop; idle++) begin
        @(posedge clk);
        #(drive_skew);
      end
      if (driver_stop)
        break;

      s_axis_tvalid = 1'b1;
      s_axis_tlast  = in_beats[index][278];
      s_axis_tuser  = in_beats[index][277:256];
      s_axis_tdata  = in_beats[index][255:0];
      driver_index  = index;
      driver_wait   = 0;
      held          = 0;
      taken         = 1'b0;
      while (!taken && !driver_stop) begin
        @(posedge clk);
        taken = (s_axis_tready === 1'b1);
        #(drive_skew);
        if (!taken)
          driver_wait++;
        held = enable_maybe ? held + 1 : 0;
        if (held == HOLD_LIMIT) begin
          fail($sformatf("input beat %0d held for %0d cycles", index, HOLD_LIMIT));
          finish_request = 1'b1;
        end
      end
      if (taken)
        driver_accepted++;
      if (driver_wait > driver_longest)
        driver_longest = driver_wait;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    driver_active = 1'b0;
  end

  task automatic drive_stream(input int count, input bit jitter);
    driver_count    = count;
    driver_jitter   = jitter;
    driver_accepted = 0;
    driver_index    = 0;
    driver_wait     = 0;
    driver_longest  = 0;
    driver_active   = 1'b1;
    wait (!driver_active);
  endtask

  // ===========================================================================
  // Ring receiver
  // ===========================================================================
  logic [15:0] ring_words [3];
  int          ring_word_count = 0;
  logic [47:0] ring_rx_q [$];
  longint      ring_rx_edge    = 0;
  longint      ring_frame_edge = 0;
  longint      ring_sent_edge  = 0;
  int          ring_latency    = 0;
  bit          ring_expect     = 1'b0;
  logic [31:0] abandoned_q [$];
  longint      release_edge    = 0;

  always @(posedge ring_clk) begin : ring_receiver
    if (checks_armed && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (!ring_rst_n) begin
      ring_word_count = 0;
      ring_rx_q.delete();
      if (ring_reset_edges >= RING_GRACE && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not 0 during ring reset");
    end
    else if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data))
        fail("ring_out_data is unknown while ring_out_valid is 1");
      if (ring_word_count == 0)
        ring_frame_edge = ring_cycle;
      ring_words[ring_word_count] = ring_out_data;
      ring_word_count++;
      if (ring_word_count == 3) begin
        foreach (abandoned_q[k])
          if ({ring_words[0][15:12], ring_words[1]} == {abandoned_q[k][31:28], abandoned_q[k][15:0]})
            fail($sformatf("response %04h %04h %04h to an access abandoned at ring reset, %0d ring cycles after the release",
                           ring_words[0], ring_words[1], ring_words[2], ring_cycle - release_edge));
        if (!ring_expect)
          fail($sformatf("unexpected ring frame %04h %04h %04h", ring_words[0], ring_words[1], ring_words[2]));
        ring_rx_q.push_back({ring_words[0], ring_words[1], ring_words[2]});
        ring_rx_edge    = ring_frame_edge;
        ring_word_count = 0;
      end
    end
    else if (ring_word_count != 0) begin
      fail($sformatf("ring frame broken off after %0d words", ring_word_count));
      ring_word_count = 0;
    end
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OK    = 1;
  localparam int CHECK_VALUE = 2;

  int          ring_reset_delay = 1;
  bit          request_busy     = 1'b0;
  bit          request_raw      = 1'b0;
  logic [47:0] request_frame    = '0;
  int          request_hook     = HOOK_NONE;
  int          request_check    = CHECK_NONE;
  logic [15:0] request_mask     = 16'h0000;
  logic [15:0] request_expected = 16'h0000;
  string       request_what     = "";
  logic        reply_got        = 1'b0;
  logic [3:0]  reply_status     = 4'h0;
  logic [15:0] reply_data       = 16'h0000;
  logic [47:0] reply_frame      = '0;

  function automatic void ring_write_sent(input logic [15:0] address, input logic [15:0] data);
    if (address == ADDR_CONTROL && data[0])
      enable_maybe = 1'b1;
    if (address == ADDR_ABORT)
      model_abort(data[3:0]);
  endfunction

  function automatic void ring_write_done(input logic [15:0] address, input logic [15:0] data);
    if (address == ADDR_CONTROL)
      enable_maybe = data[0];
    if (address >= ADDR_COLLECTIVE && address < ADDR_COLLECTIVE + 16)
      model_table[address[3:0]] = data[4:0];
    if (address == ADDR_ACCEPTED)
      model_accepted = 0;
    if (address == ADDR_SENT)
      model_sent = 0;
    if (address == ADDR_DROPPED)
      model_dropped = 0;
    if (address == ADDR_FRAMING)
      model_framing = 0;
  endfunction

  // One frame on consecutive ring_clk cycles, driven on falling edges, then
  // the next frame that comes back. A request hook asserts a reset while the
  // frame is sent: rst_n with word 1 or word 2, so that the core is in reset
  // before the request can reach it, or ring_rst_n ring_reset_delay cycles
  // after the node has sampled word 2. HOOK_CORE_HELD asserts rst_n after
  // CORE_HELD ring cycles without a response, for an access that the core
  // holds. The master abandons the access when the ring is reset, and any
  // later response to it fails.
  always begin : ring_master
    logic [3:0]  kind;
    logic [15:0] address;
    logic [15:0] data;
    bit          enable_before;
    int          waited;
    wait (request_busy);
    kind          = request_frame[47:44];
    address       = request_frame[31:16];
    data          = request_frame[15:0];
    enable_before = enable_maybe;
    reply_got     = 1'b0;
    reply_status  = 4'h0;
    reply_data    = 16'h0000;
    reply_frame   = '0;
    if (ring_rx_q.size() != 0) begin
      fail("ring frame left over before an access");
      ring_rx_q.delete();
    end
    if (!request_raw && kind == KIND_WRITE)
      ring_write_sent(address, data);
    for (int k = abandoned_q.size() - 1; k >= 0; k--)
      if (abandoned_q[k] == {kind | 4'h8, 12'h000, address})
        abandoned_q.delete(k);
    ring_expect = 1'b1;

    @(negedge ring_clk);
    ring_sent_edge = ring_cycle;
    ring_in_valid  = 1'b1;
    ring_in_data   = request_frame[47:32];
    @(negedge ring_clk);
    ring_in_data   = address;
    if (request_hook == HOOK_CORE_WORD1)
      assert_core_reset();
    @(negedge ring_clk);
    ring_in_data   = data;
    if (request_hook == HOOK_CORE_WORD2)
      assert_core_reset();
    if (request_hook == HOOK_RING_AFTER) begin
      @(posedge ring_clk);
      for (int k = 1; k < ring_reset_delay; k++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0000;
        @(posedge ring_clk);
      end
      #1;
      ring_rst_n = 1'b0;
      abandoned_q.push_back({kind | 4'h8, 12'h000, address});
      note($sformatf("ring_rst_n asserted %0d ring cycles after word 2", ring_reset_delay));
    end
    @(negedge ring_clk);
    ring_in_valid  = 1'b0;
    ring_in_data   = 16'h0000;

    waited = 0;
    while (ring_rx_q.size() == 0 && waited < RING_TIMEOUT && ring_rst_n === 1'b1) begin
      @(posedge ring_clk);
      #1;
      waited++;
      if (request_hook == HOOK_CORE_HELD && waited == CORE_HELD && ring_rx_q.size() == 0)
        assert_core_reset();
    end
    ring_expect = 1'b0;
    if (ring_rx_q.size() != 0) begin
      reply_got    = 1'b1;
      reply_frame  = ring_rx_q.pop_front();
      reply_status = reply_frame[43:40];
      reply_data   = reply_frame[15:0];
      ring_latency = int'(ring_rx_edge - ring_sent_edge);
    end

    if (request_raw) begin
      if (!reply_got)
        fail($sformatf("frame %012h was not passed on", request_frame));
    end
    else if (!reply_got) begin
      enable_maybe = enable_before | enable_maybe;
      if (request_check != CHECK_NONE)
        fail($sformatf("no response to kind %0h at %04h", kind, address));
    end
    else begin
      if (reply_frame[47:44] !== (kind | 4'h8) || reply_frame[39:32] !== 8'h00 || reply_frame[31:16] !== address)
        fail($sformatf("response %012h does not answer kind %0h at %04h", reply_frame, kind, address));
      if (kind == KIND_WRITE && reply_status == STATUS_OK && reply_data !== data)
        fail($sformatf("write response at %04h echoes %04h, not %04h", address, reply_data, data));
      if (kind == KIND_WRITE && reply_status == STATUS_OK)
        ring_write_done(address, data);
      else if (kind == KIND_WRITE && address == ADDR_CONTROL)
        enable_maybe = enable_before;
      if (request_check != CHECK_NONE && reply_status != STATUS_OK)
        fail($sformatf("kind %0h at %04h answered with status %0d", kind, address, reply_status));
      else if (request_check == CHECK_VALUE && (reply_data & request_mask) !== (request_expected & request_mask))
        fail($sformatf("%s (%04h) reads %04h, expected %04h under mask %04h", request_what, address, reply_data,
                       request_expected, request_mask));
    end
    request_busy = 1'b0;
  end

  task automatic assert_core_reset();
    driver_stop = 1'b1;
    rst_n       = 1'b0;
    note("rst_n asserted");
  endtask

  task automatic ring_request(input logic [3:0] kind, input logic [15:0] address, input logic [15:0] data,
                              input int hook, input int check);
    request_raw   = 1'b0;
    request_frame = {kind, 4'h0, 8'h00, address, (kind == KIND_WRITE) ? data : 16'h0000};
    request_hook  = hook;
    request_check = check;
    request_busy  = 1'b1;
    wait (!request_busy);
  endtask

  task automatic ring_access(input logic [3:0] kind, input logic [15:0] address, input logic [15:0] data,
                             input int hook, output logic got, output logic [3:0] status, output logic [15:0] rdata);
    ring_request(kind, address, data, hook, CHECK_NONE);
    got    = reply_got;
    status = reply_status;
    rdata  = reply_data;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] value);
    ring_request(KIND_READ, address, 16'h0000, HOOK_NONE, CHECK_OK);
    value = reply_data;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] value);
    ring_request(KIND_WRITE, address, value, HOOK_NONE, CHECK_OK);
  endtask

  task automatic ring_expect_value(input logic [15:0] address, input logic [15:0] mask,
                                   input logic [15:0] expected, input string what);
    request_mask     = mask;
    request_expected = expected;
    request_what     = what;
    ring_request(KIND_READ, address, 16'h0000, HOOK_NONE, CHECK_VALUE);
  endtask

  task automatic ring_pass(input logic [47:0] frame);
    request_raw   = 1'b1;
    request_frame = frame;
    request_hook  = HOOK_NONE;
    request_check = CHECK_NONE;
    request_busy  = 1'b1;
    wait (!request_busy);
  endtask

  // ===========================================================================
  // Run steps
  // ===========================================================================
  task automatic reset_both();
    driver_stop   = 1'b1;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    s_axis_tvalid = 1'b0;
    ring_in_valid = 1'b0;
    repeat (6) @(posedge ring_clk);
    checks_armed  = 1'b1;
    repeat (2) @(posedge ring_clk);
    model_clear();
    expected_q.delete();
    result_beat   = 0;
    in_next_first = 1'b1;
    #1;
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    driver_stop   = 1'b0;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic read_config();
    logic [15:0] value;
    ring_read(ADDR_CONFIG, value);
    if (value[6:0] < 7'd32 || value[6:0] > 7'd64 || value[15:7] != 9'h0)
      fail($sformatf("CONFIG reads %04h, not a SLOTS value of 32 to 64", value));
    else
      slots = int'(value[6:0]);
  endtask

  task automatic configure_case();
    for (int c = 0; c < 16; c++)
      ring_write(ADDR_COLLECTIVE + 16'(c), {8'h00, cfg_words[c]});
  endtask

  task automatic set_enable(input logic enable);
    ring_write(ADDR_CONTROL, {15'h0, enable});
  endtask

  // waits until every expected beat has left; fails after DRAIN_IDLE cycles without output
  task automatic wait_drain();
    longint idle_since;
    idle_since = cycle;
    while ((expected_q.size() != 0 || predicted_q.size() != 0 || result_beat != 0)) begin
      @(posedge clk);
      if (out_last_edge > idle_since)
        idle_since = out_last_edge;
      if (cycle - idle_since > DRAIN_IDLE) begin
        fail($sformatf("%0d expected output beats and %0d predicted results never came (%0d beats seen)",
                       expected_q.size(), predicted_q.size(), out_beats_seen));
        expected_q.delete();
        predicted_q.delete();
        result_beat = 0;
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic check_counters(input bit use_file);
    logic [15:0] value [4];
    logic [63:0] own;
    logic [63:0] read_back;
    string       names [4];
    names = '{"CHUNKS_ACCEPTED", "RESULTS_SENT", "CHUNKS_DROPPED", "FRAMING_ERRORS"};
    for (int k = 0; k < 4; k++)
      ring_read(ADDR_ACCEPTED + 16'(k), value[k]);
    read_back = {value[0], value[1], value[2], value[3]};
    own       = {model_accepted[15:0], model_sent[15:0], model_dropped[15:0], model_framing[15:0]};
    note($sformatf("counters accepted %0d sent %0d dropped %0d framing %0d", value[0], value[1], value[2], value[3]));

    if (use_file) begin
      if (!file_exists({"tests/cases/", case_name, ".counts.hex"})) begin
        fail($sformatf("%s.counts.hex is missing", case_name));
        return;
      end
      count_words[0] = '1;
      $readmemh({"tests/cases/", case_name, ".counts.hex"}, count_words);
      for (int k = 0; k < 4; k++)
        if (read_back[48 - 16*k +: 16] !== count_words[0][48 - 16*k +: 16])
          fail($sformatf("%s reads %0d, counts.hex gives %0d", names[k], read_back[48 - 16*k +: 16],
                         count_words[0][48 - 16*k +: 16]));
      for (int k = 0; k < 4; k++)
        if (own[48 - 16*k +: 16] !== count_words[0][48 - 16*k +: 16])
          note($sformatf("own scoreboard counts %0d for %s, counts.hex %0d", own[48 - 16*k +: 16], names[k],
                         count_words[0][48 - 16*k +: 16]));
    end

    for (int k = 0; k < 4; k++)
      if ((!use_file || k < 2) && read_back[48 - 16*k +: 16] !== own[48 - 16*k +: 16])
        fail($sformatf("%s reads %0d, own scoreboard counts %0d", names[k], read_back[48 - 16*k +: 16],
                       own[48 - 16*k +: 16]));
  endtask

  // one case from reset state: table, enable, stream, results and counters
  task automatic run_case(input string name, input int ready, input bit jitter);
    load_case(name);
    configure_case();
    set_enable(1'b1);
    ready_mode = ready;
    measure_clear();
    measure_on = 1'b1;
    drive_stream(in_count, jitter);
    measure_on = 1'b0;
    note($sformatf("%0d chunks, %0d cycles of input stall beyond the pacing", measure_chunks, measure_stall));
    wait_drain();
    check_counters(1'b1);
  endtask

  function automatic void report_rate(input string what, input bit figures);
    real interval;
    if (measure_chunks < 2) begin
      fail($sformatf("%s: %0d chunks in the window, too few to measure", what, measure_chunks));
      return;
    end
    interval = real'(measure_last - measure_first) / real'(measure_chunks - 1);
    note($sformatf("%s: %0d chunks, %0.3f cycles per chunk, %0d stall cycles", what, measure_chunks, interval,
                   measure_stall));
    if (figures) begin
      $display("FIGURE chunk_interval_cycles %0.3f", interval);
      $display("FIGURE input_stall_cycles %0d", measure_stall);
    end
    if (interval > 4.0)
      fail($sformatf("%s: %0.3f cycles per chunk, above 4", what, interval));
    if (measure_stall > 0)
      fail($sformatf("%s: %0d input stall cycles", what, measure_stall));
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic test_rate(input string name, input bit figures);
    load_case(name);
    configure_case();
    set_enable(1'b1);
    ready_mode = READY_ALWAYS;
    measure_clear();
    measure_on = 1'b1;
    drive_stream(in_count, 1'b0);
    measure_on = 1'b0;
    wait_drain();
    check_counters(1'b1);
    report_rate(name, figures);
  endtask

  // Fill the table, see a new chunk held, abort, then resume. The vectors
  // place the abort of collective 0 between full_table_fill and
  // full_table_after, and the first key of full_table_after is still open
  // before it, so the chunk held here is a key that no vector uses
  // (collective 0, offset 0FFF).
  task automatic test_full_table();
    logic [15:0]  value;
    logic [3:0]   victim;
    int           open_before;
    int           beats_before;
    logic [287:0] first_traffic;
    longint       answer_edge;
    int           answer_beats;
    int           longest;
    int           before_pause;

    load_case("full_table_fill");
    configure_case();
    set_enable(1'b1);
    ready_mode = READY_ALWAYS;
    drive_stream(in_count, 1'b0);
    note($sformatf("longest wait of a full_table_fill beat %0d cycles", driver_longest));
    if (driver_longest <= 4)
      fail("no beat of full_table_fill waited for a free slot");
    wait_drain();
    if (model_open_count() != slots)
      fail($sformatf("full_table_fill leaves %0d chunks open, SLOTS is %0d", model_open_count(), slots));

    in_beats[0] = make_beat(2'd1, 16'h0FFF, 4'd0, 1'b1, 8'h38);
    fork
      drive_stream(1, 1'b0);
      begin
        @(posedge clk);
        while (driver_active && driver_wait < HOLD_CYCLES)
          @(posedge clk);
        if (!driver_active)
          fail("a new chunk was taken while the table was full");
        else begin
          ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0100 | 16'(slots), "STATUS with the table full");
          ring_read(ADDR_SLOT, value);
          if (value[15:14] != 2'b10)
            fail($sformatf("SLOT_STATE[0] reads %04h with the table full", value));
          if (!driver_active || driver_accepted != 0)
            fail("the held chunk was taken before the abort");
          note($sformatf("new chunk held for %0d cycles, abort of collective 0", driver_wait));
          ring_write(ADDR_ABORT, 16'h0000);
          repeat (4) @(posedge clk);
          if (driver_active)
            fail("the held chunk was not taken once the abort was answered");
        end
      end
    join
    repeat (20) @(posedge clk);
    open_before = model_open_count();
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'(open_before), "STATUS after the abort");

    // abort of an idle collective under full-rate traffic
    load_case("full_table_after");
    configure_case();
    victim = 4'd0;
    while (victim != 4'd15 && case_uses_collective(victim))
      victim++;
    if (case_uses_collective(victim) || victim == 4'd0)
      fail("full_table_after leaves no idle collective to abort");
    fork
      drive_stream(in_count, 1'b0);
      begin
        @(posedge clk);
        while (driver_active && driver_accepted < 2)
          @(posedge clk);
        measure_clear();
        measure_on = 1'b1;
        beats_before = driver_accepted;
        note($sformatf("abort of idle collective %0d under traffic", victim));
        ring_write(ADDR_ABORT, {12'h000, victim});
        measure_on = 1'b0;
        note($sformatf("abort answered after %0d more beats, %0d stall cycles", driver_accepted - beats_before,
                       measure_stall));
        // a stall is counted when the waiting beat is taken, so it shows the resume too
        if (measure_stall == 0)
          fail("the input did not pause for the abort");
      end
    join
    wait_drain();
    check_counters(1'b0);

    // Abort of collective 9 with one contribution of 4.0 open at offset 0B0B,
    // while the backpressure traffic runs back to back. Two new contributions
    // of 1.0 must then give 2.0 (4A would be the old partial plus one).
    open_before = model_open_count();
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'(open_before), "STATUS before the abort under traffic");
    load_case("backpressure");
    if (case_uses_collective(4'd9))
      fail("backpressure uses collective 9, which the abort under traffic needs");
    configure_case();
    ring_write(ADDR_COLLECTIVE + 16'd9, 16'h0002);
    first_traffic = in_beats[0];
    in_beats[0]   = make_beat(2'd1, 16'h0B0B, 4'd9, 1'b1, 8'h48);
    drive_stream(1, 1'b0);
    in_beats[0]   = first_traffic;
    repeat (20) @(posedge clk);
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'(open_before + 1), "STATUS with collective 9 open at offset 0B0B");
    for (int i = 0; i < in_count; i++)
      in_beats[i][287:280] = 8'h00;

    abort_log_edge.delete();
    abort_log_user.delete();
    fork
      drive_stream(in_count, 1'b0);
      begin
        @(posedge clk);
        while (driver_active && driver_accepted < 16)
          @(posedge clk);
        abort_log_on = 1'b1;
        ring_write(ADDR_ABORT, 16'h0009);
        abort_log_on = 1'b0;
        answer_edge  = cycle;
        answer_beats = driver_accepted;

        // the longest gap between first beats is the pause for the abort
        longest      = 0;
        before_pause = -1;
        for (int k = 1; k < abort_log_edge.size(); k++)
          if (int'(abort_log_edge[k] - abort_log_edge[k - 1]) > longest) begin
            longest      = int'(abort_log_edge[k] - abort_log_edge[k - 1]);
            before_pause = k - 1;
          end
        note($sformatf("abort of collective 9 answered at cycle %0d, input paused %0d cycles between first beats, %0d chunks taken meanwhile",
                       answer_edge, longest, abort_log_edge.size()));
        if (!driver_active)
          fail("the traffic had ended before the abort of collective 9 was answered");
        if (longest <= 4)
          fail("the input did not pause for the abort of collective 9");
        else if (longest - 4 > ABORT_PAUSE)
          fail($sformatf("the input paused %0d cycles beyond the pacing for the abort of collective 9, limit %0d",
                         longest - 4, ABORT_PAUSE));
        if (before_pause < 0 || answer_edge - abort_log_edge[$] > longest)
          fail("the abort of collective 9 was answered before the input resumed");
        else
          note($sformatf("chunk %06h accepted at cycle %0d, just before the pause", abort_log_user[before_pause],
                         abort_log_edge[before_pause]));
        repeat (ABORT_PAUSE) @(posedge clk);
        if (driver_active && driver_accepted == answer_beats)
          fail("the input stopped after the abort of collective 9 was answered");
      end
    join
    wait_drain();
    if (before_pause >= 0 && near_abort[abort_log_user[before_pause]] == 0)
      fail($sformatf("no result for %06h, the chunk accepted just before the abort", abort_log_user[before_pause]));
    near_abort.delete();
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'(model_open_count()), "STATUS after the abort under traffic");

    in_beats[0] = make_beat(2'd1, 16'h0B0B, 4'd9, 1'b1, 8'h38);
    in_beats[1] = make_beat(2'd1, 16'h0B0B, 4'd9, 1'b1, 8'h38);
    expected_q.push_back(make_beat(2'd1, 16'h0B0B, 4'd9, 1'b1, 8'h40));
    fresh_tuser = in_beats[0][277:256];
    fresh_stale = {32{8'h4A}};
    fresh_seen  = 0;
    fresh_armed = 1'b1;
    drive_stream(2, 1'b0);
    wait_drain();
    if (fresh_seen != 1)
      fail($sformatf("%0d results for collective 9 offset 0B0B after the abort, expected 1", fresh_seen));
    fresh_armed = 1'b0;
    check_counters(1'b0);
  endtask

  // Slot readback against the own scoreboard, with the input paused. A slot
  // may still read closed while the owed second beat of its last BF16
  // contribution is held, so closed slots only count in STATUS.
  task automatic check_open_slots();
    logic [15:0] state;
    logic [15:0] offset;
    logic [15:0] counts;
    int          entry;
    int          open;
    int          used;
    open = 0;
    used = 0;
    for (int s = 0; s < slots; s++) begin
      ring_read(ADDR_SLOT + 16'(4 * s), state);
      if (state[15:14] == 2'b00)
        continue;
      used++;
      if (state[15:14] != 2'b10) begin
        if (state[15:14] != 2'b01)
          fail($sformatf("SLOT_STATE[%0d] reads %04h, open and closed at once", s, state));
        continue;
      end
      ring_read(ADDR_SLOT + 16'(4 * s + 1), offset);
      ring_read(ADDR_SLOT + 16'(4 * s + 2), counts);
      open++;
      entry = -1;
      for (int e = 0; e < MODEL_ENTRIES; e++)
        if (entry_open[e] && entry_key[e] == {offset, state[3:0]})
          entry = e;
      if (entry < 0)
        fail($sformatf("slot %0d holds collective %0d offset %04h, which the own scoreboard has not open", s,
                       state[3:0], offset));
      else if (state[13:12] != entry_format[entry] || counts[12:8] != entry_expected[entry]
               || counts[4:0] != entry_arrived[entry])
        fail($sformatf("slot %0d reads state %04h count %04h, own scoreboard format %0d expected %0d arrived %0d",
                       s, state, counts, entry_format[entry], entry_expected[entry], entry_arrived[entry]));
    end
    if (open != model_open_count())
      fail($sformatf("%0d slots read open, own scoreboard has %0d", open, model_open_count()));
    note($sformatf("%0d open and %0d closed slots read back", open, used - open));
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'(used) | ((used == slots) ? 16'h0100 : 16'h0000),
                      "STATUS with the input paused");
  endtask

  // Deep table: random output stalls with a readback pause, then long stalls
  task automatic test_deep();
    load_case("deep");
    configure_case();
    set_enable(1'b1);
    ready_mode = READY_RANDOM;
    fork
      drive_stream(in_count, 1'b1);
      begin
        @(posedge clk);
        while (driver_active && driver_accepted < in_count / 4)
          @(posedge clk);
        set_enable(1'b0);
        repeat (200) @(posedge clk);
        check_open_slots();
        set_enable(1'b1);
        while (driver_active && driver_accepted < in_count / 2)
          @(posedge clk);
        ready_mode = READY_STRETCH;
      end
    join
    wait_drain();
    check_counters(1'b1);
  endtask

  // rst_n alone: mid-traffic during a read, during a write, and access in reset
  task automatic test_core_reset();
    logic         got;
    logic [3:0]   status;
    logic [15:0]  value;
    int           before_results;
    int           tries;
    logic [287:0] orphan;

    read_config();
    load_case("reset_before");
    configure_case();
    set_enable(1'b1);
    ready_mode = READY_ALWAYS;
    fork
      drive_stream(in_count, 1'b0);
      begin
        @(posedge clk);
        while (driver_active && driver_accepted < in_count / 2)
          @(posedge clk);
        if (!driver_active)
          fail("reset_before ended before the reset");
        ring_access(KIND_READ, ADDR_STATUS, 16'h0000, HOOK_CORE_WORD2, got, status, value);
        if (!got || status != STATUS_RESET)
          fail($sformatf("read during core reset: response %0d, status %0d, expected status 1", got, status));
      end
    join
    while (core_reset_edges < CORE_GRACE)
      @(posedge clk);
    before_results = results_seen;
    note($sformatf("%0d results and %0d input beats before the reset, all matching reset_before",
                   before_results, driver_accepted));
    if (!driver_active && driver_accepted == in_count)
      fail("reset_before was not in mid-traffic at the reset");
    expected_q.delete();
    result_beat   = 0;
    model_clear();
    in_next_first = 1'b1;
    driver_stop   = 1'b0;

    // access that arrives during reset
    ring_access(KIND_WRITE, ADDR_COLLECTIVE + 16'd3, 16'h0007, HOOK_NONE, got, status, value);
    if (!got || status != STATUS_RESET)
      fail($sformatf("write during core reset: response %0d, status %0d, expected status 1", got, status));
    else
      note($sformatf("write during core reset answered with status 1 after %0d ring cycles", ring_latency));
    ring_access(KIND_WRITE, ADDR_CONTROL, 16'h0001, HOOK_NONE, got, status, value);
    if (!got || status != STATUS_RESET)
      fail($sformatf("CONTROL write during core reset: response %0d, status %0d", got, status));

    // access in the first ring cycle after the release
    @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    note("rst_n released");
    tries = 0;
    do begin
      ring_access(KIND_READ, ADDR_CONFIG, 16'h0000, HOOK_NONE, got, status, value);
      tries++;
      if (got && status == STATUS_RESET)
        note("first access after the core reset answered with status 1 while the synchronizer released, retried");
    end while (got && status == STATUS_RESET && tries < 8);
    if (!got || status != STATUS_OK || value[6:0] != 7'(slots))
      fail($sformatf("first read after the core reset: response %0d, status %0d, data %04h", got, status, value));
    ring_expect_value(ADDR_CONTROL, 16'h0001, 16'h0000, "CONTROL after the core reset");
    ring_expect_value(ADDR_COLLECTIVE + 16'd3, 16'h001F, 16'h0000, "COLLECTIVE[3] after a write during reset");
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0000, "STATUS after the core reset");
    ring_expect_value(ADDR_ACCEPTED, 16'hFFFF, 16'h0000, "CHUNKS_ACCEPTED after the core reset");

    // reset during a write, then a write in the first ring cycle after it
    ring_access(KIND_WRITE, ADDR_COLLECTIVE + 16'd5, 16'h0009, HOOK_CORE_WORD1, got, status, value);
    if (!got || status != STATUS_RESET)
      fail($sformatf("write during core reset: response %0d, status %0d, expected status 1", got, status));
    while (core_reset_edges < CORE_GRACE)
      @(posedge clk);
    model_clear();
    driver_stop = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    note("rst_n released");
    tries = 0;
    do begin
      ring_access(KIND_WRITE, ADDR_COLLECTIVE + 16'd6, 16'h000B, HOOK_NONE, got, status, value);
      tries++;
      if (got && status == STATUS_RESET)
        note("first write after the core reset answered with status 1 while the synchronizer released, retried");
    end while (got && status == STATUS_RESET && tries < 8);
    if (!got || status != STATUS_OK)
      fail($sformatf("first write after the core reset: response %0d, status %0d", got, status));
    ring_expect_value(ADDR_COLLECTIVE + 16'd6, 16'h001F, 16'h000B, "COLLECTIVE[6] written first after reset");
    ring_expect_value(ADDR_COLLECTIVE + 16'd5, 16'h001F, 16'h0000, "COLLECTIVE[5] written during reset");

    // Core reset between the two beats of a BF16 chunk. An abort of its
    // collective waits for the owed second beat, so the core still holds the
    // ABORT write when rst_n asserts.
    load_case("reset_after");
    configure_case();
    set_enable(1'b1);
    orphan = in_beats[1];
    if (in_beats[0][277:276] != 2'd0 || in_beats[0][278] || orphan[278] !== 1'b1)
      fail("reset_after does not begin with a BF16 chunk");
    drive_stream(1, 1'b0);
    repeat (20) @(posedge clk);
    ring_expect_value(ADDR_ACCEPTED, 16'hFFFF, 16'h0001, "CHUNKS_ACCEPTED after a BF16 first beat");
    ring_access(KIND_WRITE, ADDR_ABORT, {12'h000, orphan[259:256]}, HOOK_CORE_HELD, got, status, value);
    if (!got)
      fail("no response to the ABORT write held in the core at the core reset");
    else if (rst_n)
      fail($sformatf("ABORT write answered with status %0d before the core reset, while a BF16 second beat was owed",
                     status));
    else if (status != STATUS_RESET || value != 16'h0000)
      fail($sformatf("ABORT write held in the core at the core reset answered with status %0d, data %04h, expected status 1",
                     status, value));
    while (core_reset_edges < CORE_GRACE)
      @(posedge clk);
    expected_q.delete();
    result_beat   = 0;
    model_clear();
    in_next_first = 1'b1;
    driver_stop   = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    note("rst_n released with a BF16 second beat owed");
    tries = 0;
    do begin
      ring_access(KIND_READ, ADDR_CONFIG, 16'h0000, HOOK_NONE, got, status, value);
      tries++;
    end while (got && status == STATUS_RESET && tries < 8);
    if (!got || status != STATUS_OK)
      fail($sformatf("first read after the core reset with an abort pending: response %0d, status %0d", got, status));
    configure_case();
    set_enable(1'b1);

    // the orphan second beat comes first and must be dropped as a framing error
    in_beats[0] = {8'h00, orphan[279:0]};
    drive_stream(1, 1'b0);
    repeat (20) @(posedge clk);
    ring_expect_value(ADDR_FRAMING, 16'hFFFF, 16'h0001, "FRAMING_ERRORS after the orphan second beat");
    ring_expect_value(ADDR_ACCEPTED, 16'hFFFF, 16'h0000, "CHUNKS_ACCEPTED after the orphan second beat");
    ring_expect_value(ADDR_DROPPED, 16'hFFFF, 16'h0000, "CHUNKS_DROPPED after the orphan second beat");
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0000, "STATUS after the orphan second beat");
    check_counters(1'b0);
    for (int k = 0; k < 4; k++)
      ring_write(ADDR_ACCEPTED + 16'(k), 16'h0000);

    // stale slots must not add to new sums, and the input is in step again
    run_case("reset_after", READY_ALWAYS, 1'b0);
  endtask

  // ring_rst_n alone during a read and a write, under traffic
  task automatic test_ring_reset();
    logic        got;
    logic [3:0]  status;
    logic [15:0] value;
    logic [3:0]  spare;
    int          accepted_before;

    load_case("reset_after");
    configure_case();
    set_enable(1'b1);
    ready_mode = READY_RANDOM;
    spare = 4'd15;
    while (spare != 4'd0 && case_uses_collective(spare))
      spare--;
    driver_stretch = 32;
    fork
      drive_stream(in_count, 1'b0);
      begin
        @(posedge clk);
        while (driver_active && driver_accepted < 8)
          @(posedge clk);
        accepted_before = driver_accepted;

        // read and write held in the node, then held while the core answers
        for (int round = 0; round < 4; round++) begin
          ring_reset_delay = (round < 2) ? 1 : 4;
          if (round % 2 == 0)
            ring_access(KIND_READ, ADDR_STATUS, 16'h0000, HOOK_RING_AFTER, got, status, value);
          else
            ring_access(KIND_WRITE, ADDR_COLLECTIVE + 16'(spare), 16'h0011, HOOK_RING_AFTER, got, status, value);
          if (got && round % 2 == 0)
            fail($sformatf("read held at ring reset (%0d cycles after word 2) was answered", ring_reset_delay));
          else if (got)
            fail($sformatf("write held at ring reset (%0d cycles after word 2) was answered", ring_reset_delay));
          repeat (8) @(posedge ring_clk);
          #1;
          ring_rst_n   = 1'b1;
          release_edge = ring_cycle;
          note("ring_rst_n released");
          ring_access(KIND_READ, ADDR_CONTROL, 16'h0000, HOOK_NONE, got, status, value);
          if (!got || status != STATUS_OK || value[0] !== 1'b1)
            fail($sformatf("read in the first ring cycle after ring reset: response %0d, status %0d, data %04h",
                           got, status, value));

          // a late response to the abandoned access would arrive here
          repeat (24) @(posedge ring_clk);
        end
        ring_reset_delay = 1;

        ring_read(ADDR_COLLECTIVE + 16'(spare), value);
        if (value[4:0] != 5'd0 && value[4:0] != 5'h11)
          fail($sformatf("COLLECTIVE[%0d] reads %04h after a write cut by ring reset", spare, value));
        model_table[spare] = value[4:0];
        if (driver_active || driver_accepted > accepted_before)
          note($sformatf("%0d input beats taken while the ring was reset four times", driver_accepted - accepted_before));
        if (driver_accepted == accepted_before && driver_active)
          fail("the input stopped while the ring was in reset");
      end
    join
    driver_stretch = 0;
    ready_mode     = READY_ALWAYS;
    wait_drain();
    check_counters(1'b1);
  endtask

  // register map, pass-through and slot readback
  task automatic test_ring();
    logic        got;
    logic [3:0]  status;
    logic [15:0] value;
    logic [15:0] unmapped [8];
    logic [47:0] passing  [8];
    logic [15:0] passed   [8];
    int          closed;
    int          pass_latency;
    int          first_waiting;

    case_name = "ring";
    read_config();
    ring_expect_value(ADDR_CONTROL, 16'h0001, 16'h0000, "CONTROL after reset");
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0000, "STATUS after reset");
    ring_expect_value(ADDR_ABORT, 16'hFFFF, 16'h0000, "ABORT");
    for (int k = 0; k < 4; k++)
      ring_expect_value(ADDR_ACCEPTED + 16'(k), 16'hFFFF, 16'h0000, "counter after reset");

    // control
    set_enable(1'b1);
    ring_expect_value(ADDR_CONTROL, 16'h0001, 16'h0001, "CONTROL after writing 1");
    set_enable(1'b0);
    ring_expect_value(ADDR_CONTROL, 16'h0001, 16'h0000, "CONTROL after writing 0");

    // collective table
    for (int c = 0; c < 16; c++)
      ring_write(ADDR_COLLECTIVE + 16'(c), 16'((c * 7 + 3) % 31 + 1));
    for (int c = 0; c < 16; c++)
      ring_expect_value(ADDR_COLLECTIVE + 16'(c), 16'h001F, 16'((c * 7 + 3) % 31 + 1), "COLLECTIVE readback");

    // unmapped addresses
    unmapped = '{16'h0008, 16'h000F, 16'h0020, 16'h00FF, 16'h0100 + 16'(4 * slots), 16'h0200, 16'h1000, 16'hFFFF};
    for (int k = 0; k < 8; k++) begin
      ring_access(KIND_READ, unmapped[k], 16'h0000, HOOK_NONE, got, status, value);
      if (!got || status != STATUS_UNMAPPED || value != 16'h0000)
        fail($sformatf("read of unmapped %04h: response %0d, status %0d, data %04h", unmapped[k], got, status, value));
      ring_access(KIND_WRITE, unmapped[k], 16'h0005, HOOK_NONE, got, status, value);
      if (!got || status != STATUS_UNMAPPED)
        fail($sformatf("write of unmapped %04h: response %0d, status %0d", unmapped[k], got, status));
    end
    for (int c = 0; c < 16; c++)
      ring_expect_value(ADDR_COLLECTIVE + 16'(c), 16'h001F, 16'((c * 7 + 3) % 31 + 1), "COLLECTIVE after unmapped writes");
    ring_expect_value(ADDR_CONTROL, 16'h0001, 16'h0000, "CONTROL after unmapped writes");

    // frames for other nodes, responses and unknown kinds
    passing = '{{KIND_READ, 4'h0, 8'h01, 16'h0001, 16'h0000},
                {KIND_WRITE, 4'h0, 8'h05, 16'h0012, 16'h001F},
                {KIND_READ, 4'h0, 8'hFF, 16'h0003, 16'h0000},
                {4'h9, 4'h2, 8'h00, 16'h1234, 16'hBEEF},
                {4'hA, 4'h0, 8'h07, 16'h0010, 16'h0003},
                {4'h5, 4'h0, 8'h00, 16'h0001, 16'h0001},
                {4'h0, 4'h3, 8'h02, 16'h0002, 16'hA5A5},
                {4'hF, 4'hF, 8'hFF, 16'hFFFF, 16'hFFFF}};
    passed  = '{{KIND_READ, 4'h0, 8'h00}, {KIND_WRITE, 4'h0, 8'h04}, {KIND_READ, 4'h0, 8'hFE},
                16'h9200, 16'hA007, 16'h5000, 16'h0302, 16'hFFFF};
    pass_latency = -1;
    for (int k = 0; k < 8; k++) begin
      ring_pass(passing[k]);
      if (reply_got) begin
        if (reply_frame !== {passed[k], passing[k][31:0]})
          fail($sformatf("frame %012h passed on as %012h, expected header %04h", passing[k], reply_frame, passed[k]));
        if (pass_latency < 0)
          pass_latency = ring_latency;
        else if (ring_latency != pass_latency)
          fail($sformatf("pass-through latency %0d ring cycles, earlier %0d", ring_latency, pass_latency));
      end
    end
    note($sformatf("pass-through latency %0d ring cycles", pass_latency));
    ring_expect_value(ADDR_COLLECTIVE + 16'd2, 16'h001F, 16'(2 * 7 + 3 + 1), "COLLECTIVE[2] after a passed write");

    // one open slot
    for (int c = 0; c < 16; c++)
      ring_write(ADDR_COLLECTIVE + 16'(c), 16'h0000);
    ring_write(ADDR_COLLECTIVE + 16'd9, 16'h0003);
    ring_write(ADDR_COLLECTIVE + 16'd10, 16'h0001);
    set_enable(1'b1);
    ready_mode = READY_ALWAYS;
    in_beats[0] = make_beat(2'd1, 16'h0ABC, 4'd9, 1'b1, 8'h38);
    in_beats[1] = make_beat(2'd1, 16'h0ABC, 4'd9, 1'b1, 8'h38);
    drive_stream(2, 1'b0);
    repeat (20) @(posedge clk);
    ring_expect_value(ADDR_SLOT + 16'd0, 16'hF00F, 16'h9009, "SLOT_STATE[0] of an open E4M3 slot");
    ring_expect_value(ADDR_SLOT + 16'd1, 16'hFFFF, 16'h0ABC, "SLOT_OFFSET[0]");
    ring_expect_value(ADDR_SLOT + 16'd2, 16'h1F1F, 16'h0302, "SLOT_COUNT[0]");
    ring_expect_value(ADDR_SLOT + 16'd3, 16'hFFFF, 16'h0000, "reserved word of slot 0");
    ring_expect_value(ADDR_SLOT + 16'd4, 16'hC000, 16'h0000, "SLOT_STATE[1] of a free slot");
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0001, "STATUS with one open slot");

    // closed slots waiting to send while the output is held
    ready_mode = READY_NEVER;
    for (int k = 0; k < 6; k++) begin
      in_beats[k] = make_beat(2'd1, 16'(k + 1), 4'd10, 1'b1, 8'h38);
      expected_q.push_back(make_beat(2'd1, 16'(k + 1), 4'd10, 1'b1, 8'h38));
    end
    drive_stream(6, 1'b0);
    repeat (40) @(posedge clk);
    ring_read(ADDR_STATUS, value);
    closed        = 0;
    first_waiting = 7;
    for (int s = 1; s < 9; s++) begin
      logic [15:0] state;
      logic [15:0] offset;
      ring_read(ADDR_SLOT + 16'(4 * s), state);
      if (state[15:14] == 2'b01) begin
        ring_read(ADDR_SLOT + 16'(4 * s + 1), offset);
        if (state[13:12] != 2'd1 || state[3:0] != 4'd10 || offset == 16'h0 || offset > 16'h6)
          fail($sformatf("closed slot %0d reads state %04h offset %04h", s, state, offset));
        else if (offset < 16'(first_waiting))
          first_waiting = int'(offset);
        closed++;
      end
      else if (state[15:14] != 2'b00)
        fail($sformatf("SLOT_STATE[%0d] reads %04h while results wait", s, state));
    end
    note($sformatf("%0d closed slots wait for the output, STATUS %04h", closed, value));
    if (closed == 0)
      fail("no slot shows closed while six results wait behind m_axis_tready");
    if (value[8] || int'(value[6:0]) != closed + 1)
      fail($sformatf("STATUS reads %04h with %0d closed slots and one open", value, closed));
    if (first_waiting != 7 - closed)
      fail($sformatf("closed slots hold offsets from %0d, expected the last %0d results", first_waiting, closed));
    ready_mode = READY_ALWAYS;
    wait_drain();

    // completion of the open slot: 3 x 1.0 in E4M3
    in_beats[0] = make_beat(2'd1, 16'h0ABC, 4'd9, 1'b1, 8'h38);
    expected_q.push_back(make_beat(2'd1, 16'h0ABC, 4'd9, 1'b1, 8'h44));
    drive_stream(1, 1'b0);
    wait_drain();
    ring_expect_value(ADDR_SLOT + 16'd0, 16'hC000, 16'h0000, "SLOT_STATE[0] after its result");

    // a dropped chunk and a framing error
    in_beats[0] = make_beat(2'd2, 16'h0001, 4'd11, 1'b1, 8'h3C);
    in_beats[1] = make_beat(2'd1, 16'h0002, 4'd10, 1'b0, 8'h38);
    in_beats[2] = make_beat(2'd0, 16'h0003, 4'd10, 1'b1, 8'h38);
    drive_stream(3, 1'b0);
    repeat (40) @(posedge clk);
    check_counters(1'b0);
    for (int k = 0; k < 4; k++)
      ring_write(ADDR_ACCEPTED + 16'(k), 16'hFFFF);
    for (int k = 0; k < 4; k++)
      ring_expect_value(ADDR_ACCEPTED + 16'(k), 16'hFFFF, 16'h0000, "counter after a clearing write");

    // abort of an open slot
    in_beats[0] = make_beat(2'd1, 16'h0DEF, 4'd9, 1'b1, 8'h38);
    drive_stream(1, 1'b0);
    repeat (20) @(posedge clk);
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0001, "STATUS before the abort");
    ring_write(ADDR_ABORT, 16'h0009);
    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0000, "STATUS after the abort");
    ring_expect_value(ADDR_SLOT + 16'd0, 16'hC000, 16'h0000, "SLOT_STATE[0] after the abort");
    drive_stream(1, 1'b0);
    repeat (20) @(posedge clk);
    ring_expect_value(ADDR_SLOT + 16'd2, 16'h1F1F, 16'h0301, "SLOT_COUNT[0] of a key reopened after the abort");
    ring_write(ADDR_ABORT, 16'h0009);
    check_counters(1'b0);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin : main
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    drive_skew   = clk_period / 4.0;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'h0)
      random_state = 32'h1;
    model_clear();

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(RING_PHASE);
        forever #(RING_HALF) ring_clk = ~ring_clk;
      end
    join_none

    note($sformatf("clk period %0.3f ns, seed %0d", clk_period, seed));
    reset_both();
    read_config();

    if (test_name == "workload")
      test_rate("workload", 1'b1);
    else if (test_name == "bf16_single")
      test_rate("bf16_single", 1'b0);
    else if (test_name == "random")
      run_case("random", READY_RANDOM, 1'b1);
    else if (test_name == "distance")
      run_case("distance", READY_ALWAYS, 1'b0);
    else if (test_name == "backpressure")
      run_case("backpressure", READY_STRETCH, 1'b0);
    else if (test_name == "deep")
      test_deep();
    else if (test_name == "framing")
      run_case("framing", READY_ALWAYS, 1'b0);
    else if (test_name == "full_table")
      test_full_table();
    else if (test_name == "ring")
      test_ring();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "ring_reset")
      test_ring_reset();
    else
      fail($sformatf("unknown test '%s'", test_name));

    repeat (20) @(posedge clk);
    if (expected_q.size() != 0 || predicted_q.size() != 0)
      fail($sformatf("%0d expected beats left at the end", expected_q.size()));
    finish_request = 1'b1;
  end

endmodule
