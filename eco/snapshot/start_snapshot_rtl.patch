--- a/rtl/calibration_sequencer.v
+++ b/rtl/calibration_sequencer.v
@@ -28,6 +28,7 @@
     input             update_done,
     input             saturated,
     output reg        est_clear,
+    output            start_settling,
 
     // readback
     output reg        bank_rb_go,
@@ -51,7 +52,7 @@
     output reg [7:0]  runs,
     output reg [15:0] build_cycles,
     output reg [15:0] solve_cycles,
-    output     [7:0]  read_tag,
+    output reg [7:0]  read_tag,
     output reg [6:0]  read_row,
     output reg [63:0] read_data
 );
@@ -80,11 +81,15 @@
     reg [3:0]  iteration;
     reg [15:0] step_cycles;                     // clk_sol cycles of the current build or solve
     reg [5:0]  request_space;                   // {bank, space} of the readback in progress
-    reg [7:0]  held_tag;                        // READ_TAG of the row in read_data
 
     wire read_idle = (read_state == READ_IDLE);
     wire [15:0] step_cycles_next = (step_cycles == 16'hffff) ? step_cycles : step_cycles + 16'd1;
 
+    // A start is still at work from the cycle after the sequencer takes it
+    // until the estimates and SAMPLES have been set, which is the edge after
+    // est_clear. The ring node loads no snapshot meanwhile.
+    assign start_settling = start_pending | est_clear;
+
     // RUN SEQUENCE
     always @(posedge clk_sol) begin
         if (rst_sol) begin
@@ -290,11 +295,6 @@
         endcase
     end
 
-    // The transfer parity toggles in the cycle in which rd_go rises, one
-    // cycle before held_tag[7] clears. Bit 7 is masked while rd_go is high,
-    // so no snapshot carries the new parity with the old row valid.
-    assign read_tag = {held_tag[7] & ~rd_go, held_tag[6:0]};
-
     always @(posedge clk_sol) begin
         if (rst_sol) begin
             read_state <= READ_IDLE;
@@ -304,7 +304,7 @@
             bank_rb_go <= 1'b0;
             spectrum_rb_go <= 1'b0;
             normal_rb_go <= 1'b0;
-            held_tag <= 8'd0;
+            read_tag <= 8'd0;
             read_row <= 7'd0;
             read_data <= 64'd0;
         end else begin
@@ -314,7 +314,7 @@
                         request_space <= {rd_bank, rd_space};
                         rb_bank <= rd_bank[2:0];
                         rb_row <= rd_row;
-                        held_tag[7] <= 1'b0;
+                        read_tag[7] <= 1'b0;
                         if (bank_request || store_request) begin
                             bank_rb_go <= bank_request;
                             spectrum_rb_go <= store_request & (rd_space == 2'd1);
@@ -322,7 +322,7 @@
                             read_state <= READ_WAIT;
                         end else begin
                             read_data <= 64'd0;
-                            held_tag <= {2'b10, rd_bank, rd_space};
+                            read_tag <= {2'b10, rd_bank, rd_space};
                             read_row <= rd_row;
                         end
                     end
@@ -333,7 +333,7 @@
                         spectrum_rb_go <= 1'b0;
                         normal_rb_go <= 1'b0;
                         read_data <= selected_data;
-                        held_tag <= {2'b10, request_space};
+                        read_tag <= {2'b10, request_space};
                         read_row <= rb_row;
                         read_state <= READ_END;
                     end
--- a/rtl/control_ring.v
+++ b/rtl/control_ring.v
@@ -13,6 +13,7 @@
     output reg        ring_out_frame,
 
     input             core_ready,
+    input             start_settling,
 
     // configuration in clk_sol
     output reg [4:0]  cfg_depth,
@@ -571,12 +572,6 @@
     end
 
     // SNAPSHOT
-    // The sequencer sets busy one clk_sol cycle after the transfer that
-    // starts a run, and transfer_parity toggles with the transfer itself. A
-    // snapshot in between would show the new parity with busy clear, and the
-    // node would take a write during the run, so start_pulse counts as busy.
-    wire run_busy = busy | start_pulse;
-
     wire [SNAPSHOT_BITS-1:0] live = {
         transfer_parity,
         samples,
@@ -605,14 +600,21 @@
         status_saturated,
         status_pivot,
         status_done,
-        run_busy
+        busy
     };
 
     // The snapshot holds through a core reset, and the first request follows
     // core_ready. A copy that the node takes as the reset begins is then the
     // last snapshot, never a cleared or half-loaded one, and the node has
     // withdrawn its old acknowledge before the new request.
-    wire snap_load = ~snap_req & ~snap_ack_sync & core_ready;
+    //
+    // transfer_parity toggles in the cycle in which the core takes a
+    // transfer, but a start sets busy, clears the end bits, sets the
+    // estimates and clears SAMPLES over the next clk_sol edges, and a
+    // readback clears READ_TAG bit 7 at the next edge. No snapshot is loaded
+    // until they have, so every copy with the new parity shows them all.
+    wire transfer_acting = start_pulse | rd_go | start_settling;
+    wire snap_load = ~snap_req & ~snap_ack_sync & core_ready & ~transfer_acting;
 
     always @(posedge clk_sol) begin
         if (core_reset)
--- a/rtl/fulnek_txcal.v
+++ b/rtl/fulnek_txcal.v
@@ -84,6 +84,7 @@
     wire        update_done;
     wire        saturated;
     wire        est_clear;
+    wire        start_settling;
     wire [63:0] est_d;
     wire [63:0] est_a;
     wire        ne_wen;
@@ -350,6 +351,7 @@
         .update_done      (update_done),
         .saturated        (saturated),
         .est_clear        (est_clear),
+        .start_settling   (start_settling),
         .bank_rb_go       (bank_rb_go),
         .bank_rb_done     (bank_rb_done),
         .bank_rb_data     (bank_rb_data),
@@ -385,6 +387,7 @@
         .ring_out_data      (ring_out_data),
         .ring_out_frame     (ring_out_frame),
         .core_ready         (core_ready),
+        .start_settling     (start_settling),
         .cfg_depth          (cfg_depth),
         .cfg_iterations     (cfg_iterations),
         .cfg_latency        (cfg_latency),
