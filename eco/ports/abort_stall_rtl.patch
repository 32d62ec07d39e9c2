--- a/rtl/calibration_sequencer.v
+++ b/rtl/calibration_sequencer.v
@@ -139,7 +139,11 @@
                 end
 
                 // passes 0 to 3
+                // An abort drops pass_go at once. The sweep still ends a pass
+                // that gets pairs, and stops one that has stalled.
                 RUN_PASS: begin
+                    if (abort_pending)
+                        pass_go <= 1'b0;
                     if (pass_done) begin
                         pass_go <= 1'b0;
                         run_state <= RUN_PASS_END;
--- a/rtl/sweep_control.v
+++ b/rtl/sweep_control.v
@@ -29,10 +29,17 @@
     // that is still being written.
     localparam DRAIN_CYCLES = 3'd4;
 
+    // A sampler that changed parity or stopped strobing gives no more pairs.
+    // A pass whose pass_go has dropped (an abort) stops after 32 clk_acc
+    // cycles without one. A pass that still gets pairs runs to its end.
+    localparam STALL_CYCLES = 6'd32;
+
     reg [1:0]  state;
     reg [21:0] strobe_count;                    // pairs seen in this pass, flush included
     reg [2:0]  drain_count;
     reg [4:0]  fine;
+    reg [5:0]  gap_count;                       // clk_acc cycles since the last pair, up to 32
+    reg        done_held;                       // DONE has lasted one clk_acc cycle
 
     // PASS LENGTH
     // 32 flushed samples, then 32 x 2^depth accumulated ones.
@@ -40,6 +47,8 @@
     wire        counting = (state == SWEEP) & pair_valid;
     wire        flushed = (strobe_count[21:5] != 17'd0);
     wire        last_sample = counting & (strobe_count == last_index);
+    wire        stalled = (gap_count == STALL_CYCLES);
+    wire        stop = ~pass_go & stalled;
 
     assign take = counting & flushed;
 
@@ -59,6 +68,7 @@
             slot <= 6'd0;
             pass_start <= 1'b0;
             pass_done <= 1'b0;
+            done_held <= 1'b0;
         end else begin
             pass_start <= 1'b0;
             case (state)
@@ -76,7 +86,7 @@
                         strobe_count <= count_next;
                         fine <= fine_next;
                     end
-                    if (last_sample) begin
+                    if (last_sample || stop) begin
                         state <= DRAIN;
                         drain_count <= 3'd0;
                     end
@@ -86,10 +96,14 @@
                     if (drain_count == DRAIN_CYCLES - 3'd1) begin
                         state <= DONE;
                         pass_done <= 1'b1;
+                        done_held <= 1'b0;
                     end
                 end
+                // pass_done lasts two clk_acc cycles at least, so the
+                // sequencer sees it also when an abort dropped pass_go first.
                 default: begin
-                    if (!pass_go) begin
+                    done_held <= 1'b1;
+                    if (!pass_go && done_held) begin
                         state <= IDLE;
                         pass_done <= 1'b0;
                     end
@@ -98,6 +112,14 @@
         end
     end
 
+    // STALL COUNT
+    always @(posedge clk_acc) begin
+        if (rst_acc || state != SWEEP || pair_valid)
+            gap_count <= 6'd0;
+        else if (!stalled)
+            gap_count <= gap_count + 6'd1;
+    end
+
     // SAMPLE COUNT
     always @(posedge clk_acc) begin
         if (rst_acc || run_start)
