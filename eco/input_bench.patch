--- a/tb/otter_cre_tb.sv
+++ b/tb/otter_cre_tb.sv
@@ -24,6 +24,10 @@
   localparam int  ALIGN_LIMIT   = 4000;
   localparam int  SWEEP_EARLY   = 6;
   localparam int  SWEEP_LATE    = 2;
+  localparam int  COUNT_SWEEP_EARLY = 8;
+  localparam int  COUNT_SWEEP_LATE  = 3;
+  localparam int  ENABLE_SWEEP      = 1;
+  localparam int  SECOND_BEAT_DELAY = 400;
 
   // ===========================================================================
   // Ring protocol and register map
@@ -266,6 +270,7 @@
   int unsigned model_framing    = 0;
   logic [21:0] predicted_q [$];
   bit          enable_maybe     = 1'b0;
+  bit          abort_maybe      = 1'b0;
 
   function automatic void model_clear();
     for (int c = 0; c < 16; c++)
@@ -280,6 +285,7 @@
     model_framing    = 0;
     predicted_q.delete();
     enable_maybe     = 1'b0;
+    abort_maybe      = 1'b0;
   endfunction
 
   function automatic int model_open_count();
@@ -431,8 +437,8 @@
       fail("s_axis_tready is unknown");
     if (core_reset_edges >= CORE_GRACE && s_axis_tready !== 1'b0)
       fail("s_axis_tready is not 0 while the core is in reset");
-    if (checks_armed && !enable_maybe && core_reset_edges == 0 && s_axis_tready === 1'b1)
-      fail("s_axis_tready is 1 while CONTROL enable is 0");
+    if (checks_armed && !enable_maybe && !abort_maybe && core_reset_edges == 0 && s_axis_tready === 1'b1)
+      fail("s_axis_tready is 1 while CONTROL enable is 0 and no abort is pending");
 
     if (taken) begin
       beats_accepted++;
@@ -891,8 +897,10 @@
   function automatic void ring_write_sent(input logic [15:0] address, input logic [15:0] data);
     if (address == ADDR_CONTROL && data[0])
       enable_maybe = 1'b1;
-    if (address == ADDR_ABORT)
+    if (address == ADDR_ABORT) begin
       model_abort(data[3:0]);
+      abort_maybe = 1'b1;
+    end
   endfunction
 
   function automatic void ring_write_done(input logic [15:0] address, input logic [15:0] data);
@@ -999,6 +1007,8 @@
       reply_status = reply_frame[43:40];
       reply_data   = reply_frame[15:0];
       ring_latency = int'(ring_rx_edge - ring_sent_edge);
+      if (!request_raw)
+        abort_maybe = 1'b0;
     end
 
     if (request_raw) begin
@@ -1554,6 +1564,330 @@
       fail($sformatf("%0d results for collective 9 offset 0B0B after the abort, expected 1", fresh_seen));
     fresh_armed = 1'b0;
     check_counters(1'b0);
+
+    test_table_probes();
+  endtask
+
+  // ===========================================================================
+  // Held first beats, probes and enable
+  // ===========================================================================
+  // The spare key fills the top slot of a probe table, so that an abort of
+  // its collective frees one slot and leaves the chunks of collective 1 open.
+  localparam logic [3:0]  SPARE_COLLECTIVE = 4'd3;
+  localparam logic [15:0] SPARE_OFFSET     = 16'h0300;
+
+  function automatic bit collective_open(input logic [3:0] collective);
+    for (int e = 0; e < MODEL_ENTRIES; e++)
+      if (entry_open[e] && entry_key[e][3:0] == collective)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic put_spare_chunk();
+    in_beats[0] = make_beat(2'd1, SPARE_OFFSET, SPARE_COLLECTIVE, 1'b1, 8'h38);
+    drive_stream(1, 1'b0);
+    repeat (20) @(posedge clk);
+  endtask
+
+  task automatic expect_table_full(input string what);
+    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0100 | 16'(slots), what);
+  endtask
+
+  task automatic abort_open_collectives(input string what);
+    for (int c = 0; c < 16; c++)
+      if (collective_open(4'(c)))
+        ring_write(ADDR_ABORT, 16'(c));
+    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0000, what);
+  endtask
+
+  // chunks of collective 1 from offset 100 on, each 1.0 of three, then the spare key
+  task automatic fill_probe_table();
+    for (int c = 0; c < 16; c++)
+      ring_write(ADDR_COLLECTIVE + 16'(c), (c == 1 || c == SPARE_COLLECTIVE) ? 16'h0003 : 16'h0000);
+    set_enable(1'b1);
+    ready_mode = READY_ALWAYS;
+    for (int k = 0; k < slots - 1; k++)
+      in_beats[k] = make_beat(2'd1, 16'd100 + 16'(k), 4'd1, 1'b1, 8'h38);
+    drive_stream(slots - 1, 1'b0);
+    put_spare_chunk();
+    if (model_open_count() != slots)
+      fail($sformatf("the probe table holds %0d open chunks, SLOTS is %0d", model_open_count(), slots));
+    expect_table_full("STATUS with the probe table full");
+  endtask
+
+  // A first beat of collective 2 offered around a write of COLLECTIVE[2]
+  // from 0 to 1, one clk cycle later at each step, counted from the cycle
+  // in which the write was sent. A probe that runs before the write lets the
+  // beat in for a drop, and its lookup must drop it even when the write has
+  // landed since. A probe after the write must hold the beat until a slot
+  // is freed, and the beat then takes it with a count of 1.
+  task automatic sweep_count_write(input longint latency);
+    longint      launch_cycle;
+    logic [15:0] offset;
+    int          dropped;
+    int          held;
+    int          last_dropped;
+    int          first_held;
+    bit          step_held;
+
+    dropped      = 0;
+    held         = 0;
+    last_dropped = -COUNT_SWEEP_EARLY - 1;
+    first_held   = COUNT_SWEEP_LATE + 1;
+    ring_write(ADDR_COLLECTIVE + 16'd2, 16'h0000);
+    for (int step = -COUNT_SWEEP_EARLY; step <= COUNT_SWEEP_LATE; step++) begin
+      offset           = 16'h0200 + 16'(step + COUNT_SWEEP_EARLY);
+      in_beats[0]      = make_beat(2'd1, offset, 4'd2, 1'b1, 8'h40);
+      step_held        = 1'b0;
+      request_launched = 1'b0;
+      fork
+        ring_write(ADDR_COLLECTIVE + 16'd2, 16'h0001);
+        begin
+          wait (request_launched);
+          launch_cycle = (ring_launch_ps - clk_origin_ps) / clk_step_ps;
+          driver_start = launch_cycle + latency + step;
+          drive_stream(1, 1'b0);
+          driver_start = -1;
+        end
+        begin
+          wait (request_launched);
+          wait (!request_busy);
+          repeat (HOLD_CYCLES) @(posedge clk);
+          if (!driver_active) begin
+            dropped++;
+            last_dropped = step;
+            note($sformatf("step %0d: first beat of collective 2 offset %04h taken %0d cycles after the write was sent",
+                           step, offset, first_beat_edge - launch_cycle));
+          end
+          else begin
+            held++;
+            step_held = 1'b1;
+            if (step < first_held)
+              first_held = step;
+            note($sformatf("step %0d: first beat of collective 2 offset %04h held", step, offset));
+            expect_table_full("STATUS with a first beat of collective 2 held");
+            expect_result(2'd1, offset, 4'd2, 16'h0040);
+            ring_write(ADDR_ABORT, {12'h000, SPARE_COLLECTIVE});
+          end
+        end
+      join
+      if (step_held) begin
+        wait_drain();
+        put_spare_chunk();
+      end
+      ring_write(ADDR_COLLECTIVE + 16'd2, 16'h0000);
+      expect_table_full("STATUS after a first beat offered around a write of COLLECTIVE[2]");
+      ring_expect_value(ADDR_DROPPED, 16'hFFFF, saturated(model_dropped), "CHUNKS_DROPPED after a write of COLLECTIVE[2]");
+    end
+    note($sformatf("COLLECTIVE[2] write swept from %0d to %0d cycles: %0d steps dropped, %0d held", -COUNT_SWEEP_EARLY,
+                   COUNT_SWEEP_LATE, dropped, held));
+    if (dropped == 0 || held == 0)
+      fail($sformatf("the sweep over the COLLECTIVE[2] write saw %0d drops and %0d held beats, both must occur",
+                     dropped, held));
+    else if (first_held <= last_dropped)
+      fail($sformatf("a first beat was held at step %0d and dropped at the later step %0d", first_held, last_dropped));
+  endtask
+
+  // A miss of collective 1 offered with enable at 0 and the table full,
+  // after the idle sender has left a format-3 sideband on the bus. When
+  // enable returns to 1, the probe must search the offered beat and hold it.
+  task automatic check_sideband_after_enable();
+    int unsigned accepted_before;
+
+    @(posedge clk);
+    #(drive_skew);
+    s_axis_tuser = {2'd3, 16'd77, 4'd1};
+    s_axis_tlast = 1'b1;
+    repeat (8) @(posedge clk);
+    set_enable(1'b0);
+    repeat (8) @(posedge clk);
+
+    in_beats[0]     = make_beat(2'd1, 16'd5001, 4'd1, 1'b1, 8'h48);
+    accepted_before = model_accepted;
+    fork
+      drive_stream(1, 1'b0);
+      begin
+        wait (s_axis_tvalid === 1'b1);
+        repeat (40) @(posedge clk);
+        set_enable(1'b1);
+        repeat (HOLD_CYCLES) @(posedge clk);
+        if (!driver_active)
+          fail("a miss offered with enable at 0 was taken with the table full once enable returned to 1");
+        else
+          note($sformatf("miss of collective 1 offset %04h held for %0d cycles after enable returned to 1", 16'd5001,
+                         HOLD_CYCLES));
+        expect_table_full("STATUS with a miss held after enable returned to 1");
+        ring_expect_value(ADDR_ACCEPTED, 16'hFFFF, saturated(accepted_before),
+                          "CHUNKS_ACCEPTED with a miss held after enable returned to 1");
+        ring_write(ADDR_ABORT, {12'h000, SPARE_COLLECTIVE});
+      end
+    join
+    repeat (20) @(posedge clk);
+    expect_table_full("STATUS after the held miss took the spare slot");
+
+    // chunk {1, 100} completes with 3.0
+    in_beats[0] = make_beat(2'd1, 16'd100, 4'd1, 1'b1, 8'h38);
+    in_beats[1] = make_beat(2'd1, 16'd100, 4'd1, 1'b1, 8'h38);
+    expect_result(2'd1, 16'd100, 4'd1, 16'h0044);
+    drive_stream(2, 1'b0);
+    wait_drain();
+    ring_expect_value(ADDR_STATUS, 16'h017F, 16'(slots - 1), "STATUS after the result of collective 1 offset 0064");
+    put_spare_chunk();
+    expect_table_full("STATUS with the spare key open again");
+  endtask
+
+  // A hit on the spare key offered so that its probe hit is registered in
+  // the cycle in which a write of CONTROL to 0 takes effect, with a step of
+  // one cycle to each side. The ABORT of the spare collective that follows
+  // must take the held beat and be answered, although enable is 0.
+  task automatic sweep_enable_probe();
+    longint enable_cycle;
+    longint abort_sent;
+    longint abort_answered;
+    int     taken_before;
+    int     taken_during;
+    int     taken_after;
+
+    taken_before = 0;
+    taken_during = 0;
+    taken_after  = 0;
+    for (int step = -ENABLE_SWEEP; step <= ENABLE_SWEEP; step++) begin
+      in_beats[0]      = make_beat(2'd1, SPARE_OFFSET, SPARE_COLLECTIVE, 1'b1, 8'h38);
+      abort_sent       = -1;
+      abort_answered   = -1;
+      request_launched = 1'b0;
+      request_phase    = write_phase;
+      fork
+        ring_write(ADDR_CONTROL, 16'h0000);
+        begin
+          wait (request_launched);
+          request_phase = -1;
+          enable_cycle  = write_cycle + (ring_launch_ps - write_launch_ps) / clk_step_ps;
+          driver_start  = enable_cycle - 1 + step;
+          drive_stream(1, 1'b0);
+          driver_start  = -1;
+        end
+        begin
+          wait (request_launched);
+          wait (!request_busy);
+          repeat (HOLD_CYCLES) @(posedge clk);
+          abort_sent = cycle;
+          ring_request(KIND_WRITE, ADDR_ABORT, {12'h000, SPARE_COLLECTIVE}, HOOK_NONE, CHECK_OK);
+          abort_answered = cycle;
+          if (!reply_got) begin
+            fail($sformatf("ABORT of collective %0d with enable at 0 not answered within %0d ring cycles, step %0d",
+                           SPARE_COLLECTIVE, RING_TIMEOUT, step));
+            stop_run();
+          end
+          ring_expect_value(ADDR_STATUS, 16'h017F, 16'(slots - 1), "STATUS after the abort of the spare key");
+          set_enable(1'b1);
+        end
+      join
+
+      // A beat taken during the abort hit the slot that the abort then
+      // freed, but the own scoreboard freed it when the write was sent.
+      if (first_beat_edge < abort_sent) begin
+        taken_before++;
+        note($sformatf("step %0d: hit taken in cycle %0d, before the abort (CONTROL write in cycle %0d)", step,
+                       first_beat_edge, enable_cycle));
+      end
+      else if (first_beat_edge <= abort_answered) begin
+        taken_during++;
+        model_abort(SPARE_COLLECTIVE);
+        note($sformatf("step %0d: hit taken in cycle %0d during the abort with enable at 0 (CONTROL write in cycle %0d)",
+                       step, first_beat_edge, enable_cycle));
+      end
+      else begin
+        taken_after++;
+        note($sformatf("step %0d: beat taken in cycle %0d, after enable returned to 1 (CONTROL write in cycle %0d)",
+                       step, first_beat_edge, enable_cycle));
+      end
+      repeat (20) @(posedge clk);
+      if (model_open_count() < slots)
+        put_spare_chunk();
+      expect_table_full("STATUS after a step of the enable sweep");
+    end
+    note($sformatf("hit on a full table around a CONTROL write of 0: %0d taken before the abort, %0d during it, %0d after it",
+                   taken_before, taken_during, taken_after));
+    if (taken_during == 0)
+      fail("no step of the enable sweep left a probed hit held for the abort");
+  endtask
+
+  // Cases on a table of open chunks: a count written around a probe, a stale
+  // sideband after enable returns to 1, and an abort with a probed hit held.
+  // +probe_case=N runs case N alone, so that a part which fails one case
+  // still shows the others.
+  int probe_case = 0;
+
+  task automatic test_table_probes();
+    case_name      = "full_table, probes";
+    watchdog_limit = cycle + 200000;
+    abort_open_collectives("STATUS before the probe table is filled");
+    find_write_cycle();
+    fill_probe_table();
+    if (probe_case == 0 || probe_case == 1)
+      sweep_count_write(write_cycle - (write_launch_ps - clk_origin_ps) / clk_step_ps);
+    if (probe_case == 0 || probe_case == 2)
+      check_sideband_after_enable();
+    if (probe_case == 0 || probe_case == 3)
+      sweep_enable_probe();
+    check_counters(1'b0);
+    abort_open_collectives("STATUS after the probe cases");
+    check_counters(1'b0);
+  endtask
+
+  // An abort with CONTROL.enable at 0 and a BF16 second beat owed, which
+  // the abort must take, or it never completes.
+  task automatic abort_with_enable_low();
+    logic [287:0] second;
+    longint       first_edge;
+    longint       second_edge;
+
+    case_name      = "ring, abort with enable at 0";
+    watchdog_limit = cycle + 20000;
+    ring_write(ADDR_COLLECTIVE + 16'd1, 16'h0002);
+    void'(put_chunk(0, 2'd0, 16'd33, 4'd1, 16'h3F80));
+    second = in_beats[1];
+    drive_stream(1, 1'b0);
+    first_edge = first_beat_edge;
+    repeat (20) @(posedge clk);
+    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0001, "STATUS with a BF16 second beat owed");
+    set_enable(1'b0);
+
+    in_beats[0]  = second;
+    driver_start = first_edge + SECOND_BEAT_DELAY;
+    second_edge  = -1;
+    fork
+      drive_stream(1, 1'b0);
+      begin
+        wait (s_axis_tvalid === 1'b1);
+        wait (s_axis_tvalid === 1'b0);
+        second_edge = cycle;
+      end
+      begin
+        wait (s_axis_tvalid === 1'b1);
+        repeat (HOLD_CYCLES) @(posedge clk);
+        if (!driver_active)
+          fail("owed BF16 second beat taken with enable at 0 and no abort pending");
+        ring_request(KIND_WRITE, ADDR_ABORT, 16'h0001, HOOK_NONE, CHECK_OK);
+        if (!reply_got) begin
+          fail($sformatf("ABORT of collective 1 with enable at 0 and a second beat owed not answered within %0d ring cycles",
+                         RING_TIMEOUT));
+          stop_run();
+        end
+        if (driver_active)
+          fail("ABORT answered with the owed BF16 second beat still held");
+        else
+          note($sformatf("owed second beat taken in cycle %0d during the abort, %0d cycles after its first beat",
+                         second_edge, second_edge - first_edge));
+      end
+    join
+    driver_start = -1;
+    repeat (20) @(posedge clk);
+    ring_expect_value(ADDR_STATUS, 16'h017F, 16'h0000, "STATUS after the abort with enable at 0");
+    check_counters(1'b0);
+    set_enable(1'b1);
+    ring_write(ADDR_COLLECTIVE + 16'd1, 16'h0000);
   endtask
 
   // Slot readback against the own scoreboard, with the input paused. A slot
@@ -2011,6 +2345,8 @@
     ring_expect_value(ADDR_SLOT + 16'd2, 16'h1F1F, 16'h0301, "SLOT_COUNT[0] of a key reopened after the abort");
     ring_write(ADDR_ABORT, 16'h0009);
     check_counters(1'b0);
+
+    abort_with_enable_low();
   endtask
 
   // one contribution at in_beats[index], every element equal; returns the next index
@@ -2174,6 +2510,8 @@
       seed = 1;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    if (!$value$plusargs("probe_case=%d", probe_case))
+      probe_case = 0;
     if (!$value$plusargs("cases=%s", cases_dir))
       cases_dir = "tests/cases";
     drive_skew   = clk_period / 4.0;
