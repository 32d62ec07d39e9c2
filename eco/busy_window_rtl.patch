--- a/rtl/control_ring.v
+++ b/rtl/control_ring.v
@@ -498,7 +498,11 @@
             start_pulse <= 1'b0;
             abort_pulse <= 1'b0;
             rd_go <= 1'b0;
-            if (cfg_ack && !cfg_req_sync) begin
+            // After a core reset the acknowledge stays high until core_ready
+            // is set. The node has seen core_ready low and withdrawn any
+            // request by then, so a request raised as the reset began is
+            // never taken from the synchronizer.
+            if (cfg_ack && !cfg_req_sync && core_ready) begin
                 cfg_ack <= 1'b0;
             end else if (!cfg_ack && cfg_req_sync) begin
                 cfg_ack <= 1'b1;
@@ -537,6 +541,12 @@
     end
 
     // SNAPSHOT
+    // The sequencer sets busy one clk_sol cycle after the transfer that
+    // starts a run, and transfer_parity toggles with the transfer itself. A
+    // snapshot in between would show the new parity with busy clear, and the
+    // node would take a write during the run, so start_pulse counts as busy.
+    wire run_busy = busy | start_pulse;
+
     wire [SNAPSHOT_BITS-1:0] live = {
         transfer_parity,
         samples,
@@ -565,7 +575,7 @@
         status_saturated,
         status_pivot,
         status_done,
-        busy
+        run_busy
     };
 
     always @(posedge clk_sol) begin
