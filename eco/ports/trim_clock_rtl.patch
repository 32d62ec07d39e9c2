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
@@ -72,14 +73,19 @@
 
     // The divider also clears on the synchronizer output, one cycle ahead of
     // rst_word, so that no divided edge falls in the first rst_word cycle.
-    // The held cycle closes both gates. Its enables would otherwise pass two
-    // clk_word edges in a row, a divided period of one clk_word cycle.
+    // Once rst_sol is asserted, clk_sol passes every clk_word pulse while the
+    // synchronizer output lasts, so that the sol registers, the trim port
+    // among them, are reset before rst_n rises. Its last edge comes while
+    // rst_word is still asserted, and the first divided edge after the reset
+    // comes when it did without these edges. The held cycle closes both
+    // gates. Its enables would otherwise pass two clk_word edges in a row, a
+    // divided period of one clk_word cycle.
     always @(posedge clk_word_root) begin
         if (reset_request || rst_word) begin
             phase <= 2'd0;
             aligned <= 1'b0;
             acc_enable <= 1'b0;
-            sol_enable <= 1'b0;
+            sol_enable <= reset_request & rst_word & rst_sol;
         end else begin
             phase <= phase_next;
             aligned <= aligned | strobe_q;
@@ -110,6 +116,17 @@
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
--- a/rtl/control_ring.v
+++ b/rtl/control_ring.v
@@ -4,6 +4,7 @@
     input             clk_sol,
     input             rst_ring,
     input             rst_sol,
+    input             rst_word,
 
     // ring ports
     input      [7:0]  ring_in_data,
@@ -494,6 +495,12 @@
     // CORE SIDE
     // ==================================================================
 
+    // clk_sol runs at the word rate while rst_word lasts. The core side holds
+    // its state through those edges and takes its reset at the clk_sol edges
+    // after rst_word, so that the acknowledge rises no sooner after
+    // core_ready falls than the node's withdrawal of a request allows.
+    wire core_reset = rst_sol & ~rst_word;
+
     // CONFIGURATION COPY
     reg [4:0] dwell_exp;                        // DWELL as written, up to 31
     reg       transfer_parity;
@@ -501,7 +508,7 @@
     assign cfg_dwell = (dwell_exp > cfg_depth) ? cfg_depth : dwell_exp;
 
     always @(posedge clk_sol) begin
-        if (rst_sol) begin
+        if (core_reset) begin
             cfg_ack <= 1'b1;
             transfer_parity <= 1'b0;
             cfg_depth <= 5'd4;
@@ -517,7 +524,7 @@
             start_pulse <= 1'b0;
             abort_pulse <= 1'b0;
             rd_go <= 1'b0;
-        end else begin
+        end else if (!rst_word) begin
             start_pulse <= 1'b0;
             abort_pulse <= 1'b0;
             rd_go <= 1'b0;
@@ -608,8 +615,10 @@
     wire snap_load = ~snap_req & ~snap_ack_sync & core_ready;
 
     always @(posedge clk_sol) begin
-        if (rst_sol)
+        if (core_reset)
             snap_req <= 1'b0;
+        else if (rst_word)
+            snap_req <= snap_req;
         else if (snap_load)
             snap_req <= 1'b1;
         else if (snap_req && snap_ack_sync)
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
@@ -381,6 +379,7 @@
         .clk_sol            (clk_sol),
         .rst_ring           (rst_ring),
         .rst_sol            (rst_sol),
+        .rst_word           (rst_word),
         .ring_in_data       (ring_in_data),
         .ring_in_frame      (ring_in_frame),
         .ring_out_data      (ring_out_data),
