--- a/rtl/cre_in.sv
+++ b/rtl/cre_in.sv
@@ -45,26 +45,15 @@
   logic         ready_q;
   logic         taken_q;
   logic         offer_q;
-  logic         sideband_clk;
   logic [21:0]  user_q;
   logic         last_q;
 
+  // The sideband loads in every cycle with the offer, so that the probe, which can run
+  // in the first cycle of enable at 1, always searches the offered beat's tuser.
   always_ff @(posedge clk) begin
     offer_q <= s_axis_tvalid;
-  end
-
-  // The sideband must also load in the one cycle in which ready is still high after
-  // enable has fallen, or a beat accepted then keeps the previous tuser and tlast.
-  cre_clock_gate u_sideband_gate (
-    .clk       (clk),
-    .enable    (enable | ready_q),
-    .scan_en   (scan_en),
-    .gated_clk (sideband_clk)
-  );
-
-  always_ff @(posedge sideband_clk) begin
-    user_q <= s_axis_tuser;
-    last_q <= s_axis_tlast;
+    user_q  <= s_axis_tuser;
+    last_q  <= s_axis_tlast;
   end
 
   assign s_axis_tready = ready_q;
@@ -233,7 +222,9 @@
 
   // With no free slot the offered first beat is searched without update. A hit, or a
   // beat that will be dropped anyway, lets it in. The result stands until acceptance,
-  // because nothing else is accepted meanwhile and an abort waits for it.
+  // because nothing else is accepted meanwhile and an abort takes the beat. A miss let
+  // in for a count of 0 is dropped at its lookup even if the count has changed since,
+  // because the slot table drops a miss that finds no free slot.
   logic probe_valid;
   logic probe_hit_q;
 
@@ -260,6 +251,8 @@
   // through one gate, the only input that is not registered first, so that ready falls
   // right after an acceptance; the acceptance itself is seen one cycle later. A first
   // beat follows the previous one by 4 cycles at least, and any beat with rows by 2.
+  // Enable at 0 blocks every beat but while an abort is pending, which takes an owed
+  // second beat and a first beat that its probe has let in, so that it can complete.
   logic first_hold_q;
   logic first_allowed;
   logic ready_next;
@@ -277,7 +270,7 @@
                        & (~abort_request | probe_hit_q);
 
   always_comb begin
-    if ((ready_q & s_axis_tvalid) | ~enable) begin
+    if ((ready_q & s_axis_tvalid) | ~(enable | abort_request)) begin
       ready_next = 1'b0;
     end
     else if (second_due_next) begin
--- a/rtl/cre_slot_table.sv
+++ b/rtl/cre_slot_table.sv
@@ -148,6 +148,9 @@
   // Update
   // ===========================================================================
 
+  // A lookup that misses with no free slot is a drop. Only a first beat that its probe
+  // let in for a count of 0 reaches it, and the count may have been written since.
+  logic             lookup_drop;
   logic             allocate;
   logic             update;
   logic [SLOTS-1:0] allocate_here;
@@ -155,8 +158,9 @@
   logic [SLOTS-1:0] free_here;
   logic [SLOTS-1:0] abort_here;
 
-  assign allocate = lookup_valid & ~hit & ~drop;
-  assign update   = lookup_valid & hit & ~drop;
+  assign lookup_drop = drop | (~hit & ~any_free_q);
+  assign allocate    = lookup_valid & ~hit & ~lookup_drop;
+  assign update      = lookup_valid & hit & ~drop;
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_entry
     logic        fields_clk;
@@ -243,7 +247,7 @@
     chunk_slot  <= hit ? hit_slot : allocate_slot_q;
     chunk_first <= ~hit;
     chunk_last  <= hit ? hit_last : (new_expected == 5'd1);
-    chunk_drop  <= drop;
+    chunk_drop  <= lookup_drop;
   end
 
   always_ff @(posedge clk) begin
@@ -252,8 +256,8 @@
       count_dropped  <= 1'b0;
     end
     else begin
-      count_accepted <= lookup_valid & ~drop;
-      count_dropped  <= lookup_valid & drop;
+      count_accepted <= lookup_valid & ~lookup_drop;
+      count_dropped  <= lookup_valid & lookup_drop;
     end
   end
 
