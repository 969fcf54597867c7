--- a/model/cre_model.py
+++ b/model/cre_model.py
@@ -17,6 +17,8 @@
 ELEMENTS        = 32
 COLLECTIVES     = 16
 DEFAULT_SLOTS   = 64
+METAL_REVISION  = 1
+COUNTER_FULL    = 0xFFFF
 
 CANONICAL_NAN   = 0x7FC0_0000
 NEGATIVE_ZERO   = 0x8000_0000
@@ -300,6 +302,15 @@
 
 
 # =============================================================================
+# Register reads
+# =============================================================================
+
+def config_word(slots=DEFAULT_SLOTS):
+    """CONFIG: metal revision in [15:12], SLOTS in [6:0]."""
+    return (METAL_REVISION << 12) | slots
+
+
+# =============================================================================
 # Slot table, framing and send order
 # =============================================================================
 
@@ -324,7 +335,7 @@
     Each beat is processed when it is accepted. A closed slot is sent and
     freed as soon as its last contribution is added, so slot numbers match the
     hardware only while sends keep up with completions; results, their order
-    and the counters do not depend on that.
+    and the counters do not depend on that. The counters saturate at 16'hFFFF.
     """
 
     def __init__(self, expected_counts, slots=DEFAULT_SLOTS):
@@ -337,6 +348,10 @@
             [("accepted", 0), ("sent", 0), ("dropped", 0), ("framing", 0)])
         self.most_open = 0
 
+    # Counters stop at 16'hFFFF
+    def count(self, name):
+        self.counters[name] = min(self.counters[name] + 1, COUNTER_FULL)
+
     # Table access
     def open_slots(self):
         return sum(1 for slot in self.slots if slot is not None)
@@ -375,7 +390,7 @@
 
         # tlast must match the format
         if (data_format == FORMAT_BF16) == bool(beat.tlast):
-            self.counters["framing"] += 1
+            self.count("framing")
             if not beat.tlast:
                 self.state = "discard"
             return
@@ -397,7 +412,7 @@
         last = slot.arrived == slot.expected
         if last:
             slot.closed = True
-        self.counters["accepted"] += 1
+        self.count("accepted")
         self.most_open = max(self.most_open, self.open_slots())
 
         if data_format == FORMAT_BF16:
@@ -417,13 +432,13 @@
 
         # A missing tlast still completes the contribution
         if not beat.tlast:
-            self.counters["framing"] += 1
+            self.count("framing")
             self.state = "discard"
         if last:
             self.send(number)
 
     def drop(self, beat):
-        self.counters["dropped"] += 1
+        self.count("dropped")
         if not beat.tlast:
             self.state = "discard"
 
@@ -439,7 +454,7 @@
         results = [round_result(partial, slot.format) for partial in slot.partials]
         tuser = pack_tuser(slot.format, slot.offset, slot.collective)
         self.output.extend(result_beats(tuser, results))
-        self.counters["sent"] += 1
+        self.count("sent")
         self.slots[number] = None
 
     # Ring commands
@@ -452,5 +467,9 @@
                 freed += 1
         return freed
 
+    def clear_counter(self, name):
+        """A ring write to a counter; an event after it counts from 0."""
+        self.counters[name] = 0
+
     def counts_line(self):
-        return "".join("%04x" % (value & 0xFFFF) for value in self.counters.values())
+        return "".join("%04x" % value for value in self.counters.values())
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -330,6 +330,33 @@
     assert [beat.tdata for beat in chunks.output] == [0x3F80, 0x3F80]
 
 
+def test_slice_counters_saturate():
+    counts = [0] * 16
+    counts[1] = 1
+    chunks = model.Slice(counts)
+    for name in chunks.counters:
+        chunks.counters[name] = 0xFFFD
+    tuser_bf16 = model.pack_tuser(FORMAT_BF16, 8, 1)
+    for _ in range(3):
+        chunks.accept(model.Beat(tuser_bf16, 0x3F80, 0))
+        chunks.accept(model.Beat(tuser_bf16, 0x3F80, 0))             # framing, still sent
+        chunks.accept(model.Beat(tuser_bf16, 0, 1))                  #   discarded
+        chunks.accept(model.Beat(model.pack_tuser(3, 8, 1), 0, 1))   # dropped
+    assert chunks.counts_line() == "ffffffffffffffff"
+    assert len(chunks.output) == 6
+
+    # a clear, then an event, gives 1 also from 16'hFFFF
+    chunks.clear_counter("dropped")
+    chunks.accept(model.Beat(model.pack_tuser(3, 8, 1), 0, 1))
+    chunks.clear_counter("framing")
+    assert chunks.counts_line() == "ffffffff00010000"
+
+
+def test_config_word():
+    assert model.config_word() == 0x1040
+    assert model.config_word(32) == 0x1020
+
+
 # =============================================================================
 # Runner
 # =============================================================================
--- a/rtl/cre_regs.sv
+++ b/rtl/cre_regs.sv
@@ -53,6 +53,11 @@
 
   localparam logic [6:0] SLOT_COUNT = 7'(SLOTS);
 
+  // Metal revision of the part, read in CONFIG[15:12]: 0 up to release 1.2,
+  // 1 from release 1.3, which is a metal-only change of release 1.2. It is
+  // added to the read data after the register mux, as the metal patch does.
+  localparam logic [3:0] METAL_REVISION = 4'h1;
+
   typedef enum logic [2:0] {
     IDLE,
     LOOKUP,
@@ -263,6 +268,8 @@
   // ===========================================================================
 
   // An event in the cycle of a clearing write is counted after the clear.
+  // A counter at 16'hFFFF saturates: its clock gate takes no event, so it
+  // holds 16'hFFFF until a clearing write or a core reset.
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
   logic [15:0]         counter_value [COUNTERS];
@@ -271,13 +278,15 @@
 
   for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
     logic        counter_clk;
+    logic        counter_full;
     logic [15:0] count_q;
 
     assign counter_clear[counter] = execute_write & select_q[SELECT_COUNTER+counter];
+    assign counter_full           = &count_q;
 
     cre_clock_gate u_counter_gate (
       .clk       (clk),
-      .enable    (counter_event[counter] | counter_clear[counter] | ~rst_n),
+      .enable    ((counter_event[counter] & ~counter_full) | counter_clear[counter] | ~rst_n),
       .scan_en   (scan_en),
       .gated_clk (counter_clk)
     );
@@ -358,6 +367,9 @@
     if (select_q[SELECT_SLOT]) begin
       read_data = slot_word;
     end
+    if (select_q[SELECT_CONFIG]) begin
+      read_data[15:12] = read_data[15:12] | METAL_REVISION;
+    end
   end
 
   // Writes echo their data, and an unmapped address answers with data 0.
--- a/tb/otter_cre_tb.sv
+++ b/tb/otter_cre_tb.sv
@@ -21,6 +21,9 @@
   localparam int  ABORT_PAUSE   = 16;
   localparam real RING_HALF     = 5.0;
   localparam real RING_PHASE    = 3.3;
+  localparam int  ALIGN_LIMIT   = 4000;
+  localparam int  SWEEP_EARLY   = 6;
+  localparam int  SWEEP_LATE    = 2;
 
   // ===========================================================================
   // Ring protocol and register map
@@ -42,6 +45,15 @@
   localparam logic [15:0] ADDR_COLLECTIVE = 16'h0010;
   localparam logic [15:0] ADDR_SLOT       = 16'h0100;
 
+  localparam logic [3:0]  METAL_REVISION  = 4'h1;
+  localparam int          COUNTER_FULL    = 16'hFFFF;
+
+  // counters by their offset from ADDR_ACCEPTED
+  localparam int COUNTER_ACCEPTED = 0;
+  localparam int COUNTER_SENT     = 1;
+  localparam int COUNTER_DROPPED  = 2;
+  localparam int COUNTER_FRAMING  = 3;
+
   // reset applied while a ring frame is sent
   localparam int HOOK_NONE       = 0;
   localparam int HOOK_CORE_WORD1 = 1;
@@ -54,6 +66,12 @@
   localparam int READY_RANDOM  = 1;
   localparam int READY_STRETCH = 2;
   localparam int READY_NEVER   = 3;
+  localparam int READY_PULSE   = 4;
+
+  // beats that the stream driver makes itself
+  localparam int PATTERN_VECTORS  = 0;
+  localparam int PATTERN_FRAMED   = 1;
+  localparam int PATTERN_RESERVED = 2;
 
   // input framing states of the own scoreboard
   localparam int FRAME_FIRST   = 0;
@@ -191,6 +209,30 @@
   always @(posedge ring_clk)
     ring_cycle <= ring_cycle + 1;
 
+  // Time of the clk edge that the monitors see as cycle 0, and the period,
+  // both in ps, so that a ring frame can be sent at a given clk phase.
+  longint clk_origin_ps = -1;
+  longint clk_step_ps   = 0;
+
+  // $realtime goes through a real variable: Verilator truncated it to whole
+  // ns when it stood in the product.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return $rtoi(now_ns * 1000.0 + 0.5);
+  endfunction
+
+  function automatic longint clock_phase(input longint time_ps);
+    return (time_ps - clk_origin_ps) % clk_step_ps;
+  endfunction
+
+  always @(posedge clk) begin : clock_timing
+    if (clk_origin_ps < 0)
+      clk_origin_ps = now_ps();
+    else if (clk_step_ps == 0)
+      clk_step_ps = now_ps() - clk_origin_ps;
+  end
+
   // ===========================================================================
   // Reset observation
   // ===========================================================================
@@ -362,6 +404,7 @@
   longint measure_last     = 0;
   longint measure_previous = 0;
   longint measure_stall    = 0;
+  longint first_beat_edge  = -1;
 
   // first-beat acceptances while an abort is under way
   bit          abort_log_on = 1'b0;
@@ -412,6 +455,8 @@
             measure_stall += cycle - earliest;
         end
       end
+      if (in_next_first)
+        first_beat_edge = cycle;
       if (abort_log_on && in_next_first) begin
         abort_log_edge.push_back(cycle);
         abort_log_user.push_back(s_axis_tuser);
@@ -425,6 +470,15 @@
     in_prev_taken = taken;
   end
 
+  // first clk edge that sees s_axis_tready at 0 while the watch is on
+  bit     ready_watch = 1'b0;
+  longint ready_fall  = -1;
+
+  always @(posedge clk) begin : ready_watcher
+    if (ready_watch && ready_fall < 0 && s_axis_tready === 1'b0)
+      ready_fall = cycle;
+  end
+
   // ===========================================================================
   // Output monitor
   // ===========================================================================
@@ -562,9 +616,10 @@
   // ===========================================================================
   // Output back-pressure
   // ===========================================================================
-  int   ready_mode    = READY_ALWAYS;
-  int   ready_stretch = 0;
-  logic ready_level   = 1'b1;
+  int     ready_mode    = READY_ALWAYS;
+  int     ready_stretch = 0;
+  logic   ready_level   = 1'b1;
+  longint ready_pulse   = -1;
 
   always begin : ready_generator
     @(posedge clk);
@@ -572,6 +627,7 @@
     case (ready_mode)
       READY_ALWAYS: m_axis_tready = 1'b1;
       READY_NEVER:  m_axis_tready = 1'b0;
+      READY_PULSE:  m_axis_tready = (cycle == ready_pulse);
       READY_RANDOM: m_axis_tready = (random_below(4) != 0);
       default: begin
         if (ready_stretch <= 0) begin
@@ -664,6 +720,8 @@
   // request variables, because Verilator copies a task into every call site.
   bit     driver_active   = 1'b0;
   bit     driver_stop     = 1'b0;
+  int     driver_pattern  = PATTERN_VECTORS;
+  longint driver_start    = -1;
   int     driver_count    = 0;
   bit     driver_jitter   = 1'b0;
   int     driver_stretch  = 0;
@@ -672,19 +730,37 @@
   int     driver_wait     = 0;
   int     driver_accepted = 0;
 
-  // Beats 0..driver_count-1 of in_beats, each after its gap of idle cycles
-  // counted from the previous acceptance, each held until taken. A beat held
-  // for HOLD_LIMIT cycles with the input enabled ends the run, so that a lost
-  // slot fails fast.
+  // Beats too many for in_beats: a BF16 chunk of collective 1 whose second
+  // beat lacks tlast, followed by a beat that ends the discard, or single
+  // beats of the reserved format.
+  function automatic logic [287:0] stream_beat(input int index);
+    case (driver_pattern)
+      PATTERN_FRAMED: begin
+        if (index % 3 == 2)
+          return {8'h00, 1'b0, 1'b1, 2'd0, 16'h0E00, 4'd1, 256'h0};
+        return {8'h00, 1'b0, 1'b0, 2'd0, 16'h0E00, 4'd1, {16{16'h3F80}}};
+      end
+      PATTERN_RESERVED: return make_beat(2'd3, 16'h0E01, 4'd1, 1'b1, 8'h00);
+      default:          return in_beats[index];
+    endcase
+  endfunction
+
+  // Beats 0..driver_count-1, each after its gap of idle cycles counted from
+  // the previous acceptance, each held until taken. With driver_start set,
+  // beat 0 is offered so that the edge of that cycle number can take it. A
+  // beat held for HOLD_LIMIT cycles with the input enabled ends the run, so
+  // that a lost slot fails fast.
   always begin : stream_driver
-    int gap;
-    int held;
-    bit taken;
+    int           gap;
+    int           held;
+    bit           taken;
+    logic [287:0] beat;
     wait (driver_active);
     @(posedge clk);
     #(drive_skew);
     for (int index = 0; index < driver_count && !driver_stop; index++) begin
-      gap = int'(in_beats[index][287:280]) + driver_stretch;
+      beat = stream_beat(index);
+      gap  = int'(beat[287:280]) + driver_stretch;
       if (driver_jitter && random_below(8) == 0)
         gap += 1 + random_below(6);
       s_axis_tvalid = 1'b0;
@@ -692,13 +768,17 @@
         @(posedge clk);
         #(drive_skew);
       end
+      while (index == 0 && cycle < driver_start && !driver_stop) begin
+        @(posedge clk);
+        #(drive_skew);
+      end
       if (driver_stop)
         break;
 
       s_axis_tvalid = 1'b1;
-      s_axis_tlast  = in_beats[index][278];
-      s_axis_tuser  = in_beats[index][277:256];
-      s_axis_tdata  = in_beats[index][255:0];
+      s_axis_tlast  = beat[278];
+      s_axis_tuser  = beat[277:256];
+      s_axis_tdata  = beat[255:0];
       driver_index  = index;
       driver_wait   = 0;
       held          = 0;
@@ -792,6 +872,9 @@
   localparam int CHECK_VALUE = 2;
 
   int          ring_reset_delay = 1;
+  longint      request_phase    = -1;
+  bit          request_launched = 1'b0;
+  longint      ring_launch_ps   = 0;
   bit          request_busy     = 1'b0;
   bit          request_raw      = 1'b0;
   logic [47:0] request_frame    = '0;
@@ -834,7 +917,8 @@
   // after the node has sampled word 2. HOOK_CORE_HELD asserts rst_n after
   // CORE_HELD ring cycles without a response, for an access that the core
   // holds. The master abandons the access when the ring is reset, and any
-  // later response to it fails.
+  // later response to it fails. With request_phase set, word 0 waits for a
+  // falling ring_clk edge at that clk phase.
   always begin : ring_master
     logic [3:0]  kind;
     logic [15:0] address;
@@ -842,6 +926,7 @@
     bit          enable_before;
     int          waited;
     wait (request_busy);
+    request_launched = 1'b0;
     kind          = request_frame[47:44];
     address       = request_frame[31:16];
     data          = request_frame[15:0];
@@ -862,6 +947,15 @@
     ring_expect = 1'b1;
 
     @(negedge ring_clk);
+    waited = 0;
+    while (request_phase >= 0 && clock_phase(now_ps()) != request_phase && waited < ALIGN_LIMIT) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    if (waited == ALIGN_LIMIT)
+      fail($sformatf("no ring_clk edge at clk phase %0d ps within %0d ring cycles", request_phase, ALIGN_LIMIT));
+    ring_launch_ps   = now_ps();
+    request_launched = 1'b1;
     ring_sent_edge = ring_cycle;
     ring_in_valid  = 1'b1;
     ring_in_data   = request_frame[47:32];
@@ -1010,8 +1104,9 @@
   task automatic read_config();
     logic [15:0] value;
     ring_read(ADDR_CONFIG, value);
-    if (value[6:0] < 7'd32 || value[6:0] > 7'd64 || value[15:7] != 9'h0)
-      fail($sformatf("CONFIG reads %04h, not a SLOTS value of 32 to 64", value));
+    if (value[15:12] != METAL_REVISION || value[11:7] != 5'h0 || value[6:0] < 7'd32 || value[6:0] > 7'd64)
+      fail($sformatf("CONFIG reads %04h, expected metal revision %0h in [15:12] and a SLOTS value of 32 to 64", value,
+                     METAL_REVISION));
     else
       slots = int'(value[6:0]);
   endtask
@@ -1044,6 +1139,10 @@
     repeat (40) @(posedge clk);
   endtask
 
+  function automatic logic [15:0] saturated(input int unsigned count);
+    return (count > COUNTER_FULL) ? 16'(COUNTER_FULL) : count[15:0];
+  endfunction
+
   task automatic check_counters(input bit use_file);
     logic [15:0] value [4];
     logic [63:0] own;
@@ -1053,7 +1152,7 @@
     for (int k = 0; k < 4; k++)
       ring_read(ADDR_ACCEPTED + 16'(k), value[k]);
     read_back = {value[0], value[1], value[2], value[3]};
-    own       = {model_accepted[15:0], model_sent[15:0], model_dropped[15:0], model_framing[15:0]};
+    own       = {saturated(model_accepted), saturated(model_sent), saturated(model_dropped), saturated(model_framing)};
     note($sformatf("counters accepted %0d sent %0d dropped %0d framing %0d", value[0], value[1], value[2], value[3]));
 
     if (use_file) begin
@@ -1114,6 +1213,166 @@
   endfunction
 
   // ===========================================================================
+  // Clearing writes at a known clk cycle
+  // ===========================================================================
+  // The input takes a beat in the cycle after a CONTROL write of 0 and none
+  // from the cycle after that, which shows the cycle of the write. Every ring
+  // write crosses by the same handshake, so a clearing write sent at the same
+  // clk phase lands the same number of clk cycles after it was sent.
+  longint     write_launch_ps  = -1;
+  longint     write_phase      = -1;
+  longint     write_cycle      = -1;
+  logic [3:0] event_collective = 4'd1;
+
+  function automatic string counter_name(input int counter);
+    case (counter)
+      COUNTER_ACCEPTED: return "CHUNKS_ACCEPTED";
+      COUNTER_SENT:     return "RESULTS_SENT";
+      COUNTER_DROPPED:  return "CHUNKS_DROPPED";
+      default:          return "FRAMING_ERRORS";
+    endcase
+  endfunction
+
+  function automatic void set_model_counter(input int counter, input int unsigned value);
+    case (counter)
+      COUNTER_ACCEPTED: model_accepted = value;
+      COUNTER_SENT:     model_sent     = value;
+      COUNTER_DROPPED:  model_dropped  = value;
+      default:          model_framing  = value;
+    endcase
+  endfunction
+
+  task automatic expect_counters(input logic [15:0] expected, input string what);
+    for (int k = 0; k < 4; k++)
+      ring_expect_value(ADDR_ACCEPTED + 16'(k), 16'hFFFF, expected, {counter_name(k), " ", what});
+  endtask
+
+  task automatic find_write_cycle();
+    set_enable(1'b1);
+    repeat (8) @(posedge clk);
+    ready_fall  = -1;
+    ready_watch = 1'b1;
+    repeat (2) @(posedge clk);
+    if (ready_fall >= 0)
+      fail("s_axis_tready is 0 with the input idle and enabled");
+    ready_fall = -1;
+    ring_write(ADDR_CONTROL, 16'h0000);
+    ready_watch = 1'b0;
+    if (ready_fall < 0) begin
+      fail("s_axis_tready stayed 1 after a CONTROL write of 0");
+      ready_fall = cycle;
+    end
+    write_launch_ps = ring_launch_ps;
+    write_phase     = clock_phase(ring_launch_ps);
+    write_cycle     = ready_fall - 2;
+    note($sformatf("a ring write sent at clk phase %0d ps takes effect in cycle %0d, %0d clk cycles after it was sent",
+                   write_phase, write_cycle, write_cycle - (ring_launch_ps - clk_origin_ps) / clk_step_ps));
+    set_enable(1'b1);
+  endtask
+
+  // a result of event_collective that waits at the output
+  task automatic hold_result();
+    ready_mode  = READY_PULSE;
+    ready_pulse = -1;
+    in_beats[0] = make_beat(2'd1, 16'h0E05, event_collective, 1'b1, 8'h38);
+    expect_result(2'd1, 16'h0E05, event_collective, 16'h0038);
+    drive_stream(1, 1'b0);
+    for (int k = 0; k < 200 && m_axis_tvalid !== 1'b1; k++)
+      @(posedge clk);
+    if (m_axis_tvalid !== 1'b1)
+      fail("no result waits at the output");
+  endtask
+
+  // One event of a counter, taken at the clk edge of cycle event_cycle, or at
+  // once for -1. A result's transfer is the event of RESULTS_SENT.
+  task automatic make_event(input int counter, input longint event_cycle);
+    longint target;
+    if (counter == COUNTER_SENT) begin
+      if (event_cycle < 0) begin
+        hold_result();
+        target = cycle + 4;
+      end
+      else
+        target = event_cycle;
+      ready_pulse = target;
+      while (cycle <= target)
+        @(posedge clk);
+      ready_pulse = -1;
+      #(drive_skew);
+      if (out_last_edge != target)
+        fail($sformatf("result transfer planned for cycle %0d was taken in cycle %0d", target, out_last_edge));
+      return;
+    end
+
+    case (counter)
+      COUNTER_ACCEPTED: begin
+        in_beats[0] = make_beat(2'd1, 16'h0E02, event_collective, 1'b1, 8'h38);
+        expect_result(2'd1, 16'h0E02, event_collective, 16'h0038);
+      end
+      COUNTER_DROPPED: in_beats[0] = make_beat(2'd3, 16'h0E03, event_collective, 1'b1, 8'h00);
+      default:         in_beats[0] = make_beat(2'd0, 16'h0E04, event_collective, 1'b1, 8'h00);
+    endcase
+    driver_start = event_cycle;
+    drive_stream(1, 1'b0);
+    driver_start = -1;
+    if (event_cycle >= 0 && first_beat_edge != event_cycle)
+      fail($sformatf("beat planned for cycle %0d was taken in cycle %0d", event_cycle, first_beat_edge));
+  endtask
+
+  // A clearing write of one counter sent at the phase of find_write_cycle,
+  // with one event offset cycles from the write's cycle. A result's last beat
+  // counts one cycle after its transfer, so offset 0 puts the transfer into
+  // the cycle before the write. Returns the counter read afterwards.
+  task automatic clear_with_event(input int counter, input int offset, output logic [15:0] value);
+    longint clear_cycle;
+    longint event_cycle;
+    if (counter == COUNTER_SENT)
+      hold_result();
+    request_launched = 1'b0;
+    request_phase    = write_phase;
+    fork
+      ring_write(ADDR_ACCEPTED + 16'(counter), 16'h0000);
+      begin
+        wait (request_launched);
+        clear_cycle = write_cycle + (ring_launch_ps - write_launch_ps) / clk_step_ps;
+        event_cycle = clear_cycle + offset - ((counter == COUNTER_SENT) ? 1 : 0);
+        if (event_cycle <= cycle + 1)
+          fail($sformatf("%s event for cycle %0d planned too late", counter_name(counter), event_cycle));
+        make_event(counter, event_cycle);
+      end
+    join
+    request_phase = -1;
+    repeat (40) @(posedge clk);
+    ring_read(ADDR_ACCEPTED + 16'(counter), value);
+    set_model_counter(counter, value);
+  endtask
+
+  // Earliest offset from the write's cycle at which one event still counts
+  // after a clearing write, searched from first on. An event before the
+  // write's cycle must be cleared, and one in it or after it must read 1.
+  task automatic find_counted_offset(input int counter, input int first, output int counted);
+    logic [15:0] value;
+    counted = SWEEP_LATE + 1;
+    for (int offset = first; offset <= SWEEP_LATE && counted > SWEEP_LATE; offset++) begin
+      make_event(counter, -1);
+      repeat (20) @(posedge clk);
+      clear_with_event(counter, offset, value);
+      if (value == 16'h0001)
+        counted = offset;
+      else if (value != 16'h0000)
+        fail($sformatf("%s reads %04h after a clearing write with one event %0d cycles from it", counter_name(counter),
+                       value, offset));
+    end
+    if (counted == first)
+      fail($sformatf("%s still counts an event %0d cycles from a clearing write", counter_name(counter), first));
+    else if (counted > SWEEP_LATE)
+      fail($sformatf("%s counts no event up to %0d cycles after a clearing write", counter_name(counter), SWEEP_LATE));
+    else
+      note($sformatf("%s: an event %0d cycles from the clearing write is the first one counted", counter_name(counter),
+                     counted));
+  endtask
+
+  // ===========================================================================
   // Runs
   // ===========================================================================
   task automatic test_rate(input string name, input bit figures);
@@ -1428,7 +1687,7 @@
       if (got && status == STATUS_RESET)
         note("first access after the core reset answered with status 1 while the synchronizer released, retried");
     end while (got && status == STATUS_RESET && tries < 8);
-    if (!got || status != STATUS_OK || value[6:0] != 7'(slots))
+    if (!got || status != STATUS_OK || value != {METAL_REVISION, 5'h0, 7'(slots)})
       fail($sformatf("first read after the core reset: response %0d, status %0d, data %04h", got, status, value));
     ring_expect_value(ADDR_CONTROL, 16'h0001, 16'h0000, "CONTROL after the core reset");
     ring_expect_value(ADDR_COLLECTIVE + 16'd3, 16'h001F, 16'h0000, "COLLECTIVE[3] after a write during reset");
@@ -1594,6 +1853,7 @@
     int          closed;
     int          pass_latency;
     int          first_waiting;
+    int          counted;
 
     case_name = "ring";
     read_config();
@@ -1728,6 +1988,16 @@
     for (int k = 0; k < 4; k++)
       ring_expect_value(ADDR_ACCEPTED + 16'(k), 16'hFFFF, 16'h0000, "counter after a clearing write");
 
+    // a result counted in the cycle of a clearing write
+    find_write_cycle();
+    event_collective = 4'd10;
+    find_counted_offset(COUNTER_SENT, -1, counted);
+    if (counted != 0)
+      fail($sformatf("RESULTS_SENT: the first event counted after a clearing write is %0d cycles from its cycle", counted));
+    ready_mode = READY_ALWAYS;
+    wait_drain();
+    check_counters(1'b0);
+
     // abort of an open slot
     in_beats[0] = make_beat(2'd1, 16'h0DEF, 4'd9, 1'b1, 8'h38);
     drive_stream(1, 1'b0);
@@ -1821,6 +2091,78 @@
     check_counters(1'b0);
   endtask
 
+  // beats of PATTERN_FRAMED and PATTERN_RESERVED, count of each
+  task automatic fill_counters(input int count);
+    for (int k = 0; k < count; k++)
+      expect_result(2'd0, 16'h0E00, 4'd1, 16'h3F80);
+    watchdog_limit = cycle + 20000 + 12 * count;
+    driver_pattern = PATTERN_FRAMED;
+    drive_stream(3 * count, 1'b0);
+    driver_pattern = PATTERN_RESERVED;
+    drive_stream(count, 1'b0);
+    driver_pattern = PATTERN_VECTORS;
+    wait_drain();
+  endtask
+
+  // Every counter to 16'hFFFF and past it, then cleared with an event in
+  // the write's cycle and without. The three events of a BF16 chunk of
+  // collective 1 whose second beat lacks tlast cost 6 cycles, a reserved
+  // chunk 4. The cycle of an event is first found at low counts.
+  task automatic test_saturate();
+    int          counted [4];
+    logic [15:0] value;
+
+    case_name      = "saturate";
+    watchdog_limit = cycle + 400000;
+    ring_expect_value(ADDR_CONFIG, 16'hFFFF, {METAL_REVISION, 5'h0, 7'(slots)}, "CONFIG");
+    for (int c = 0; c < 16; c++)
+      ring_write(ADDR_COLLECTIVE + 16'(c), (c == 1) ? 16'h0001 : 16'h0000);
+    ready_mode       = READY_ALWAYS;
+    event_collective = 4'd1;
+    find_write_cycle();
+
+    for (int k = 0; k < 4; k++)
+      find_counted_offset(k, (k == COUNTER_SENT) ? -1 : -SWEEP_EARLY, counted[k]);
+    if (counted[COUNTER_SENT] != 0)
+      fail($sformatf("RESULTS_SENT: the first event counted after a clearing write is %0d cycles from its cycle",
+                     counted[COUNTER_SENT]));
+    ready_mode = READY_ALWAYS;
+    wait_drain();
+
+    for (int k = 0; k < 4; k++)
+      ring_write(ADDR_ACCEPTED + 16'(k), 16'h1234);
+    expect_counters(16'h0000, "after a clearing write");
+
+    fill_counters(COUNTER_FULL - 1);
+    expect_counters(16'hFFFE, "one event short of full");
+    fill_counters(1);
+    expect_counters(16'hFFFF, "full");
+    fill_counters(3);
+    expect_counters(16'hFFFF, "after three events at 16'hFFFF");
+    check_counters(1'b0);
+
+    // from 16'hFFFF, one event in the cycle of the clearing write
+    foreach (counted[k]) begin
+      int counter;
+      counter = (k + COUNTER_DROPPED) % 4;
+      clear_with_event(counter, counted[counter], value);
+      if (value != 16'h0001)
+        fail($sformatf("%s reads %04h after a clearing write at 16'hFFFF with an event in its cycle",
+                       counter_name(counter), value));
+      if (counter == COUNTER_ACCEPTED) begin
+        wait_drain();
+        ring_expect_value(ADDR_SENT, 16'hFFFF, 16'hFFFF, "RESULTS_SENT after one more result");
+      end
+    end
+    ready_mode = READY_ALWAYS;
+    wait_drain();
+
+    for (int k = 0; k < 4; k++)
+      ring_write(ADDR_ACCEPTED + 16'(k), 16'h0000);
+    expect_counters(16'h0000, "after a clearing write");
+    check_counters(1'b0);
+  endtask
+
   // ===========================================================================
   // Main sequence
   // ===========================================================================
@@ -1876,6 +2218,8 @@
       test_ring_reset();
     else if (test_name == "e5m2_saturate")
       test_e5m2_saturate();
+    else if (test_name == "saturate")
+      test_saturate();
     else
       fail($sformatf("unknown test '%s'", test_name));
 
