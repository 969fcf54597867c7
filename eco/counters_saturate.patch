diff -ruN a/rtl/cre_regs.sv b/rtl/cre_regs.sv
--- a/rtl/cre_regs.sv
+++ b/rtl/cre_regs.sv
@@ -53,6 +53,10 @@
 
   localparam logic [6:0] SLOT_COUNT = 7'(SLOTS);
 
+  // Metal revision of the part, read in CONFIG[15:12]: 0 up to release 1.2,
+  // 1 from release 1.3, which is a metal-only change of release 1.2.
+  localparam logic [3:0] METAL_REVISION = 4'h1;
+
   typedef enum logic [2:0] {
     IDLE,
     LOOKUP,
@@ -263,6 +267,8 @@
   // ===========================================================================
 
   // An event in the cycle of a clearing write is counted after the clear.
+  // A counter at 16'hFFFF saturates: its clock gate takes no event, so it
+  // holds 16'hFFFF until a clearing write or a core reset.
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
   logic [15:0]         counter_value [COUNTERS];
@@ -271,13 +277,15 @@
 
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
@@ -339,7 +347,7 @@
   always_comb begin
     read_data = 16'd0;
     if (select_q[SELECT_CONFIG]) begin
-      read_data = {9'd0, SLOT_COUNT};
+      read_data = {METAL_REVISION, 5'd0, SLOT_COUNT};
     end
     if (select_q[SELECT_CONTROL]) begin
       read_data = {15'd0, enable_q};
