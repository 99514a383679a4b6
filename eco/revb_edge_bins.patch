--- a/rtl/amt_hist.sv
+++ b/rtl/amt_hist.sv
@@ -4,8 +4,18 @@
 // range is read from its bank, incremented with saturation and written back two cycles after the
 // read, through one shared pipeline. Software reads take any bank cycle that the pipeline leaves
 // free, and software writes are a read and a write two cycles apart in free cycles of their own.
+// A bin outside the range is counted in the lane's overflow register, and with EDGE_BINS
+// (revision B of the overflow rule) also in bin 0 or bin 127.
 
-module amt_hist (
+module amt_hist #(
+  // Revision B is built with AMT_REVISION_B defined, because the hardened partition takes no
+  // parameter override from the top.
+`ifdef AMT_REVISION_B
+  parameter bit EDGE_BINS = 1'b1
+`else
+  parameter bit EDGE_BINS = 1'b0
+`endif
+) (
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
@@ -187,6 +197,21 @@
   assign in_range = (&shifted[16:6]) || !(|shifted[16:6]);
   assign bin = {!shifted[6], shifted[5:0]};
 
+  // Bank bin
+  // Revision B clamps a bin below the range to 0 and one above it to 127. Every bit of either
+  // equals the inverted sign, so the clamp is one mux level behind in_range.
+  logic       bank_counted;
+  logic [6:0] bank_bin;
+
+  if (EDGE_BINS) begin : g_edge_bins
+    assign bank_counted = 1'b1;
+    assign bank_bin = in_range ? bin : {7{!shifted[16]}};
+  end
+  else begin : g_dropped
+    assign bank_counted = in_range;
+    assign bank_bin = bin;
+  end
+
   // Overflow counters
   // One shared incrementer serves all lanes, one cycle after the bin stage. Samples of a lane
   // are 20 cycles apart, so no two increments of one counter overlap.
@@ -273,15 +298,15 @@
       read_valid <= 1'b0;
     end
     else begin
-      read_valid <= difference_valid && in_range;
+      read_valid <= difference_valid && bank_counted;
     end
   end
 
   always_ff @(posedge read_clk) begin
     read_lane <= difference_lane;
     read_bank <= difference_bank;
-    read_address <= {difference_row, bin[6:1]};
-    read_half <= bin[0];
+    read_address <= {difference_row, bank_bin[6:1]};
+    read_half <= bank_bin[0];
   end
 
   // Hold stage, while the word comes out of its bank
