--- a/rtl/calibration_sequencer.v
+++ b/rtl/calibration_sequencer.v
@@ -51,7 +51,7 @@
     output reg [7:0]  runs,
     output reg [15:0] build_cycles,
     output reg [15:0] solve_cycles,
-    output reg [7:0]  read_tag,
+    output     [7:0]  read_tag,
     output reg [6:0]  read_row,
     output reg [63:0] read_data
 );
@@ -80,6 +80,7 @@
     reg [3:0]  iteration;
     reg [15:0] step_cycles;                     // clk_sol cycles of the current build or solve
     reg [5:0]  request_space;                   // {bank, space} of the readback in progress
+    reg [7:0]  held_tag;                        // READ_TAG of the row in read_data
 
     wire read_idle = (read_state == READ_IDLE);
     wire [15:0] step_cycles_next = (step_cycles == 16'hffff) ? step_cycles : step_cycles + 16'd1;
@@ -289,6 +290,11 @@
         endcase
     end
 
+    // The transfer parity toggles in the cycle in which rd_go rises, one
+    // cycle before held_tag[7] clears. Bit 7 is masked while rd_go is high,
+    // so no snapshot carries the new parity with the old row valid.
+    assign read_tag = {held_tag[7] & ~rd_go, held_tag[6:0]};
+
     always @(posedge clk_sol) begin
         if (rst_sol) begin
             read_state <= READ_IDLE;
@@ -298,7 +304,7 @@
             bank_rb_go <= 1'b0;
             spectrum_rb_go <= 1'b0;
             normal_rb_go <= 1'b0;
-            read_tag <= 8'd0;
+            held_tag <= 8'd0;
             read_row <= 7'd0;
             read_data <= 64'd0;
         end else begin
@@ -308,7 +314,7 @@
                         request_space <= {rd_bank, rd_space};
                         rb_bank <= rd_bank[2:0];
                         rb_row <= rd_row;
-                        read_tag[7] <= 1'b0;
+                        held_tag[7] <= 1'b0;
                         if (bank_request || store_request) begin
                             bank_rb_go <= bank_request;
                             spectrum_rb_go <= store_request & (rd_space == 2'd1);
@@ -316,7 +322,7 @@
                             read_state <= READ_WAIT;
                         end else begin
                             read_data <= 64'd0;
-                            read_tag <= {2'b10, rd_bank, rd_space};
+                            held_tag <= {2'b10, rd_bank, rd_space};
                             read_row <= rd_row;
                         end
                     end
@@ -327,7 +333,7 @@
                         spectrum_rb_go <= 1'b0;
                         normal_rb_go <= 1'b0;
                         read_data <= selected_data;
-                        read_tag <= {2'b10, request_space};
+                        held_tag <= {2'b10, request_space};
                         read_row <= rb_row;
                         read_state <= READ_END;
                     end
--- a/rtl/control_ring.v
+++ b/rtl/control_ring.v
@@ -217,6 +217,16 @@
 
     wire [7:0] status_value = {frozen_write_lost, frozen_core_ready, shadow_status};
 
+    // READBACK PENDING
+    // A readback is pending from the status byte that accepts its write
+    // until the shadow shows that write's transfer parity, and READ_TAG bit 7
+    // reads 0 meanwhile. Every later snapshot has bit 7 clear until the new
+    // row is in it. While the node is not settled with the core ready, the
+    // commit parity is not the core's, and READ_TAG shows the shadow as is.
+    wire readback_pending = (hold_written[8] | hold_written[9]) & core_ready_sync & (settle_copies == 2'd3)
+                          & (shadow_parity != commit_parity);
+    wire [7:0] read_tag_value = {shadow_read_tag[7] & ~readback_pending, shadow_read_tag[6:0]};
+
     // TRANSFER STATE
     wire handshake_idle = ~cfg_req & ~cfg_ack_sync;
     wire transfer_busy = ~handshake_idle | (settle_copies != 2'd3) | (shadow_parity != commit_parity);
@@ -251,7 +261,7 @@
                 case (address[3:0])
                     4'h0: read_value = status_value;
                     4'h1: read_value = shadow_runs;
-                    4'h9: read_value = shadow_read_tag;
+                    4'h9: read_value = read_tag_value;
                     4'ha: read_value = {1'b0, shadow_read_row};
                     4'hb: read_value = lanes;
                     4'hc: read_value = shadow_cycles[7:0];
