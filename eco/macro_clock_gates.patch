--- a/rtl/cre_sram_1r1w.sv
+++ b/rtl/cre_sram_1r1w.sv
@@ -20,9 +20,38 @@
   assign macro_read_en  = read_en & ~scan_en;
   assign macro_write_en = write_en & ~scan_en;
 
+  // ===========================================================================
+  // Macro clock gates
+  // ===========================================================================
+
+  // The macro's clock pins draw their energy on every edge, accessed or not,
+  // so each port's clock runs only in the cycles of its access. The gates'
+  // test enables are tied low, because the macro is never accessed in shift.
+  logic read_gate_en;
+  logic write_gate_en;
+  logic read_clk;
+  logic write_clk;
+
+  assign read_gate_en  = macro_read_en;
+  assign write_gate_en = macro_write_en;
+
+  cre_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_gate_en),
+    .scan_en   (1'b0),
+    .gated_clk (read_clk)
+  );
+
+  cre_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_gate_en),
+    .scan_en   (1'b0),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (macro_read_en),
     .raddr_in  (read_addr),
     .rdata_out (read_data),
@@ -32,4 +61,15 @@
     .wmask_in  ({64{1'b1}})
   );
 
+  // ===========================================================================
+  // Assertions
+  // ===========================================================================
+
+  // A port enabled while its clock is gated off would miss its access.
+  assert property (@(posedge clk) macro_read_en |-> read_gate_en)
+    else $error("cre_sram_1r1w: read enable high with the read clock gated off");
+
+  assert property (@(posedge clk) macro_write_en |-> write_gate_en)
+    else $error("cre_sram_1r1w: write enable high with the write clock gated off");
+
 endmodule
