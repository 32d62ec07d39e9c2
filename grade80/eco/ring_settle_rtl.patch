--- a/rtl/control_ring.v
+++ b/rtl/control_ring.v
@@ -219,9 +219,12 @@
 
     // TRANSFER STATE
     wire handshake_idle = ~cfg_req & ~cfg_ack_sync;
-    wire transfer_busy = ~handshake_idle | (settle_copies != 2'd2) | (shadow_parity != commit_parity);
+    wire transfer_busy = ~handshake_idle | (settle_copies != 2'd3) | (shadow_parity != commit_parity);
     wire transfer_open = transfer_busy | frame_blocked;
-    wire holding_write = write_byte & handshake_idle & (address <= 8'h09);
+    // A request that a ring reset cut off can still reach the core through
+    // its synchronizer, so the holding registers take no write until the
+    // node has settled, by which time the core has taken or dropped it.
+    wire holding_write = write_byte & handshake_idle & (address <= 8'h09) & (settle_copies == 2'd3);
     wire shadow_frozen = body_byte & ~is_write;
 
     // READ MAP
@@ -405,8 +408,10 @@
     // snapshot carries it. A write counts as finished once the shadow shows
     // the parity of the last accepted write, so BUSY in the shadow is never
     // older than a start. A ring reset loses that count, so the node takes
-    // the parity of the second shadow copy after the reset, which the core
-    // loaded after any request that the reset cut off.
+    // the parity of the third shadow copy after the reset. The core can load
+    // the first two in the clk_sol cycle in which it takes a request that the
+    // reset cut off, but it loads the third only after it has seen an
+    // acknowledge that the node raised after the reset.
     always @(posedge ring_clk) begin
         if (rst_ring) begin
             commit_parity <= 1'b0;
@@ -416,10 +421,10 @@
                 commit_parity <= 1'b0;
             else if (commit)
                 commit_parity <= ~commit_parity;
-            else if (shadow_copy && settle_copies != 2'd2)
+            else if (shadow_copy && settle_copies != 2'd3)
                 commit_parity <= snapshot[SNAPSHOT_BITS-1];
 
-            if (shadow_copy && handshake_idle && settle_copies != 2'd2)
+            if (shadow_copy && handshake_idle && settle_copies != 2'd3)
                 settle_copies <= settle_copies + 2'd1;
         end
     end
