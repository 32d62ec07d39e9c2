--- a/rtl/control_ring.v
+++ b/rtl/control_ring.v
@@ -376,7 +376,11 @@
     end
 
     // REQUEST AND LOSS
-    wire shadow_copy = snap_req_sync & ~snap_ack & ~shadow_frozen;
+    // A core reset cuts the snapshot handshake on the core side only. The
+    // node therefore takes the request as low while core_ready is low, which
+    // withdraws its acknowledge before the core raises the next request.
+    wire snap_req_seen = snap_req_sync & core_ready_sync;
+    wire shadow_copy = snap_req_seen & ~snap_ack & ~shadow_frozen;
     wire request_lost = cfg_req & ~core_ready_sync;
     wire status_read = read_byte & (address == 8'h10);
 
@@ -424,7 +428,9 @@
             else if (shadow_copy && settle_copies != 2'd3)
                 commit_parity <= snapshot[SNAPSHOT_BITS-1];
 
-            if (shadow_copy && handshake_idle && settle_copies != 2'd3)
+            if (!core_ready_sync)
+                settle_copies <= 2'd0;
+            else if (shadow_copy && handshake_idle && settle_copies != 2'd3)
                 settle_copies <= settle_copies + 2'd1;
         end
     end
@@ -442,11 +448,13 @@
             if (shadow_copy) begin
                 snap_ack <= 1'b1;
                 shadow <= snapshot;
-            end else if (!snap_req_sync) begin
+            end else if (!snap_req_seen) begin
                 snap_ack <= 1'b0;
             end
+            // CORE_READY waits for the node to settle, so a read that shows
+            // it never returns a shadow from before a reset of either side.
             if (command_byte) begin
-                frozen_core_ready <= core_ready_sync;
+                frozen_core_ready <= core_ready_sync & (settle_copies == 2'd3);
                 frozen_write_lost <= write_lost;
             end
         end
@@ -583,16 +591,24 @@
         run_busy
     };
 
+    // The snapshot holds through a core reset, and the first request follows
+    // core_ready. A copy that the node takes as the reset begins is then the
+    // last snapshot, never a cleared or half-loaded one, and the node has
+    // withdrawn its old acknowledge before the new request.
+    wire snap_load = ~snap_req & ~snap_ack_sync & core_ready;
+
     always @(posedge clk_sol) begin
-        if (rst_sol) begin
+        if (rst_sol)
             snap_req <= 1'b0;
-            snapshot <= {SNAPSHOT_BITS{1'b0}};
-        end else if (!snap_req && !snap_ack_sync) begin
+        else if (snap_load)
             snap_req <= 1'b1;
-            snapshot <= live;
-        end else if (snap_req && snap_ack_sync) begin
+        else if (snap_req && snap_ack_sync)
             snap_req <= 1'b0;
-        end
+    end
+
+    always @(posedge clk_sol) begin
+        if (snap_load && !rst_sol)
+            snapshot <= live;
     end
 
 endmodule
