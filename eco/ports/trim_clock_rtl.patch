--- a/rtl/clock_reset.v
+++ b/rtl/clock_reset.v
@@ -11,6 +11,7 @@
     output     clk_word_root,
     output     clk_acc,
     output     clk_sol,
+    output     trim_clk,
     output     ring_clk_root,
     output reg rst_word,
     output reg rst_acc,
@@ -72,14 +73,17 @@
 
     // The divider also clears on the synchronizer output, one cycle ahead of
     // rst_word, so that no divided edge falls in the first rst_word cycle.
-    // The held cycle closes both gates. Its enables would otherwise pass two
-    // clk_word edges in a row, a divided period of one clk_word cycle.
+    // Once rst_sol is asserted, clk_sol passes every clk_word pulse until
+    // rst_word ends, so that the sol registers, the trim port among them, are
+    // reset before rst_n rises. The held cycle closes both gates. Its enables
+    // would otherwise pass two clk_word edges in a row, a divided period of
+    // one clk_word cycle.
     always @(posedge clk_word_root) begin
         if (reset_request || rst_word) begin
             phase <= 2'd0;
             aligned <= 1'b0;
             acc_enable <= 1'b0;
-            sol_enable <= 1'b0;
+            sol_enable <= rst_word & rst_sol;
         end else begin
             phase <= phase_next;
             aligned <= aligned | strobe_q;
@@ -110,6 +114,17 @@
         .gclk    (clk_sol)
     );
 
+    // FORWARDED TRIM CLOCK
+    // trim_clk is held low while rst_sol is asserted, so that the DAC sees no
+    // edge of the fast clk_sol of a core reset, and every trim_clk edge after
+    // the reset finds the trim registers reset.
+    clock_gate u_trim_gate (
+        .clk     (clk_sol),
+        .en      (~rst_sol),
+        .test_en (scan_en),
+        .gclk    (trim_clk)
+    );
+
     // RESET SEQUENCE
     reg [5:0] settle_count;                     // clk_word cycles since alignment
     reg [5:0] ready_count;                      // clk_word cycles since rst_word
--- a/rtl/fulnek_txcal.v
+++ b/rtl/fulnek_txcal.v
@@ -143,9 +143,6 @@
 
     assign scan_out = 16'd0;
 
-    // TRIM CLOCK
-    assign trim_clk = clk_sol;
-
     clock_reset u_clock_reset (
         .clk_word           (clk_word),
         .scan_clk           (scan_clk),
@@ -158,6 +155,7 @@
         .clk_word_root      (clk_word_root),
         .clk_acc            (clk_acc),
         .clk_sol            (clk_sol),
+        .trim_clk           (trim_clk),
         .ring_clk_root      (ring_clk_root),
         .rst_word           (rst_word),
         .rst_acc            (rst_acc),
