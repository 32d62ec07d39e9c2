--- a/tb/fulnek_txcal_tb.sv
+++ b/tb/fulnek_txcal_tb.sv
@@ -707,10 +707,10 @@
 
     // Whole frames on ring_in, driven from stream_data and stream_frame, with ring_out recorded in
     // seen_data and seen_frame until eight cycles after the last.
-    logic [7:0] stream_data [64];
-    bit         stream_frame [64];
-    logic [7:0] seen_data [72];
-    bit         seen_frame [72];
+    logic [7:0] stream_data [160];
+    bit         stream_frame [160];
+    logic [7:0] seen_data [168];
+    bit         seen_frame [168];
 
     task automatic send_stream(int length);
         fork
@@ -1516,6 +1516,11 @@
         strobes_on();
         check_after_core_reset("first strobe");
 
+        // The node settles on its third shadow copy after the ring reset, one snapshot round trip
+        // after CORE_READY can return, so the cut writes below wait until it has: a write that
+        // got 0x08 would be sent again and meet the core reset at another byte.
+        ring_cycles(20);
+
         // A core reset that starts between three ring cycles before a write's status byte and one
         // cycle after it leaves the core no clock to take the write, and CORE_READY cannot return
         // before that byte. The write is refused, or answered done and then withdrawn with
@@ -2482,11 +2487,306 @@
                  race_accepted, race_accepted_in_reset, race_withdrawn, race_refused, race_open, race_failed);
     endtask
 
+    // RING RESET RACE
+    // After a ring reset the node takes the transfer parity of a set shadow copy, which must have been
+    // loaded after the core took any start that the reset cut off. Each attempt writes a start, with
+    // ITERATIONS in the same frame, and a ring reset of the minimum length that takes effect from the
+    // edge that judges the start's status byte to two snapshot handshakes after it, past the core's
+    // take and acknowledge and the copy that ends the transfer. Write frames follow back to back from
+    // the first cycle that the node answers after the reset, and none may be accepted while the start
+    // runs. ITERATIONS alternates between 1 and 2, so its copy shows whether the core took the start.
+    // A read frame ends a set number of cycles before the start. The node copies no snapshot during a
+    // read, so the gap sets the phase of the snapshot handshake, and the gaps cover one handshake (at
+    // most five clk_sol and five ring_clk periods). ring_clk is stretched once before each start to
+    // put the status edge at a set phase after a clk_sol edge. At 2 ns and 6 ns the order of ring_clk
+    // and clk_sol edges changes only at multiples of half a clk_word cycle, so the phases are half a
+    // cycle apart and a quarter cycle off the clk_word edges.
+    // With RTL synchronizers the reset's drop of snap_ack reaches the core at least one clk_sol edge
+    // after the last sample of the cut request, so the snapshot that it lets through is never older
+    // than the take. A node that settles on its first copy fails here at both periods.
+    localparam real CUT_RING_NS [2] = '{2.0, 6.0};
+    localparam int  CUT_PHASES = 8;                     // per clk_sol period
+    localparam int  CUT_STATUS_INDEX = 5;               // hop, command, CONTROL, DEPTH, ITERATIONS, status
+
+    int cut_attempts = 0;
+    int cut_unanswered = 0;                             // start cut before its status came back
+    int cut_ran = 0;                                    // start accepted and taken by the core
+    int cut_lost = 0;                                   // start accepted and lost to the reset
+    int cut_refused = 0;
+    int cut_failed = 0;
+    int cut_failed_at [int];                            // failed attempts by reset position
+
+    // One write frame of a burst kind
+    function automatic void stream_write(inout int length, input int kind, input logic [7:0] value);
+        stream_byte(length, 8'h00, 1'b1);
+        case (kind)
+            0: begin
+                stream_byte(length, 8'h86, 1'b1);
+                stream_byte(length, value, 1'b1);
+            end
+            1: begin
+                stream_byte(length, 8'h87, 1'b1);
+                stream_byte(length, value, 1'b1);
+            end
+            2: begin
+                stream_byte(length, 8'h88, 1'b1);
+                stream_byte(length, 8'((1 + value % 7) << 2), 1'b1);
+                stream_byte(length, 8'(1 + value % 126), 1'b1);
+            end
+            default: begin
+                stream_byte(length, 8'h80, 1'b1);
+                stream_byte(length, 8'h01, 1'b1);
+            end
+        endcase
+        stream_byte(length, 8'h00, 1'b1);
+    endfunction
+
+    // The start's status edge lands `phase` after a clk_sol edge, and the ring reset takes effect
+    // `position` ring_clk cycles after it.
+    task automatic cut_attempt(int read_length, int gap, int position, realtime phase, realtime word_step,
+                               int burst_cycles);
+        logic [7:0] previous [19];
+        logic [7:0] statuses [32];
+        logic [7:0] start_status;
+        logic [7:0] status;
+        int         kinds [32];
+        int         status_index [32];
+        int         frames;
+        int         length;
+        int         burst_start;
+        int         status_edge_index;
+        int         marker;
+        logic [7:0] value;
+        int         accepted;
+        int         first_accepted;
+        int         run_from;
+        bit         answered;
+        bit         taken;
+        bit         burst_started;
+        bit         unexpected;
+        bit         changed;
+        realtime    base_period;
+        realtime    sol_period;
+        realtime    edge_time;
+        realtime    stretch;
+        realtime    status_edge;
+        realtime    deadline;
+        string      status_list;
+        string      what;
+        string      message;
+
+        // state before the start
+        read_checked('h08, 19);
+        for (int i = 0; i < 19; i++)
+            previous[i] = register_value['h08 + i];
+        marker = (previous['h13 - 'h08] == 8'd1) ? 2 : 1;
+
+        // A read of STATUS holds the node's next shadow copy until its end, which sets the phase of
+        // the snapshot handshake. Then the start, idle through the reset, and write frames one idle
+        // cycle apart.
+        length = 0;
+        stream_byte(length, 8'h00, 1'b1);
+        stream_byte(length, 8'h10, 1'b1);
+        while (length < read_length - 1)
+            stream_byte(length, 8'h00, 1'b1);
+        stream_byte(length, 8'h00, 1'b1);
+        while (length < read_length + gap)
+            stream_byte(length, 8'h00, 1'b0);
+        status_edge_index = length + CUT_STATUS_INDEX + 3;
+        stream_byte(length, 8'h00, 1'b1);
+        stream_byte(length, 8'h80, 1'b1);
+        stream_byte(length, 8'h01, 1'b1);
+        stream_byte(length, 8'd2, 1'b1);
+        stream_byte(length, 8'(marker), 1'b1);
+        stream_byte(length, 8'h00, 1'b1);
+        burst_start = status_edge_index + 2 + position;
+        while (length < burst_start)
+            stream_byte(length, 8'h00, 1'b0);
+        frames = 0;
+        while (length + 6 <= burst_start + burst_cycles) begin
+            kinds[frames] = burst_kind(cut_attempts, frames);
+            value = (kinds[frames] == 1) ? previous['h18 - 'h08] : previous['h17 - 'h08];
+            stream_write(length, kinds[frames], value + 8'(1 + frames));
+            status_index[frames] = length - 1;
+            stream_byte(length, 8'h00, 1'b0);
+            frames++;
+        end
+
+        // stretch one low phase of ring_clk, so the status edge lands at the phase
+        base_period = ring_period;
+        sol_period = 4.0 * word_step;
+        @(posedge ring_clk);
+        edge_time = $realtime;
+        #(ring_drive);
+        stretch = phase - (edge_time + (status_edge_index + 1) * base_period - trim_rise_time);
+        stretch -= $floor(stretch / sol_period) * sol_period;
+        ring_period = base_period + 2.0 * stretch;
+        @(negedge ring_clk);
+        #(ring_drive);
+        ring_period = base_period;
+        status_edge = edge_time + stretch + (status_edge_index + 1) * base_period;
+
+        lane.arm();
+        fork
+            send_stream(length);
+            begin
+                repeat (status_edge_index - 3 + position) @(posedge ring_clk);
+                #(ring_drive);
+                ring_rst_n <= 1'b0;
+                repeat (RING_RESET_CYCLES) @(posedge ring_clk);
+                #(ring_drive);
+                ring_rst_n <= 1'b1;
+            end
+        join
+        cut_attempts++;
+        what = $sformatf("ring_clk %.1f ns, read %0d cycles before the start, reset %0d cycles after its status edge at %.3f ns (%.1f ns after clk_sol)",
+                         ring_period, gap, position, status_edge, phase);
+
+        // statuses: the start's, then each write frame's
+        answered = seen_frame[status_edge_index] && !seen_frame[status_edge_index + 1];
+        start_status = seen_data[status_edge_index];
+        unexpected = 1'b0;
+        for (int i = 0; i < frames; i++) begin
+            statuses[i] = seen_data[status_index[i] + 3];
+            if (!seen_frame[status_index[i] + 3] || seen_frame[status_index[i] + 4]) begin
+                statuses[i] = 8'hxx;
+                unexpected = 1'b1;
+            end
+        end
+
+        // after the frames: STATUS, the copies and READ_TAG
+        read_checked('h08, 19);
+        taken = (register_value['h13] == 8'(marker));
+        if (!answered)
+            cut_unanswered++;
+        else if (start_status == 8'h01 && taken)
+            cut_ran++;
+        else if (start_status == 8'h01)
+            cut_lost++;
+        else if (start_status == 8'h08)
+            cut_refused++;
+        else
+            fail($sformatf("%s: start gave status %h", what, start_status));
+        if (taken && (!answered || start_status != 8'h01))
+            fail($sformatf("%s: the core took a start that the node did not accept", what));
+
+        // A taken start runs from before the reset ends. Otherwise a run starts with a start frame.
+        status_list = "";
+        run_from = taken ? 0 : frames;
+        burst_started = 1'b0;
+        accepted = 0;
+        first_accepted = -1;
+        for (int i = 0; i < frames; i++) begin
+            status_list = {status_list, $sformatf(" %h", statuses[i])};
+            if (statuses[i] == 8'h01 && i >= run_from) begin
+                accepted++;
+                if (first_accepted < 0)
+                    first_accepted = i;
+            end else if (statuses[i] == 8'h01 && kinds[i] == 3) begin
+                run_from = i + 1;
+                burst_started = 1'b1;
+            end else if (statuses[i] !== 8'h01 && statuses[i] !== 8'h02 && statuses[i] !== 8'h08)
+                unexpected = 1'b1;
+        end
+        if (unexpected)
+            fail($sformatf("%s: write frames came back with statuses%s", what, status_list));
+
+        // A start accepted in the last frames may reach the shadow only after the first read
+        deadline = $realtime + 1000.0;
+        while (register_value[STATUS][BUSY] != (taken || burst_started) && $realtime < deadline)
+            read_checked('h08, 19);
+        if (accepted > 0) begin
+            message = $sformatf("%s: write accepted during the run, frame %0d (%s) of %0d, %0d cycles after the reset ended",
+                                what, first_accepted + 1, kind_name(kinds[first_accepted]), frames,
+                                status_index[first_accepted] - burst_start + 3);
+            fail({message, $sformatf(", start status %h, statuses%s", start_status, status_list)});
+        end
+        if (register_value[STATUS][BUSY] != (taken || burst_started))
+            fail($sformatf("%s: STATUS %h after the frames, start %s, statuses%s", what, register_value[STATUS],
+                           taken ? "taken" : "not taken", status_list));
+        changed = 1'b0;
+        if (taken)
+            for (int address = 'h08; address <= 'h1A; address++)
+                if (address != STATUS && address != 'h13 && register_value[address] != previous[address - 'h08]) begin
+                    fail($sformatf("%s: register %02h changed from %h to %h during the run", what, address,
+                                   previous[address - 'h08], register_value[address]));
+                    changed = 1'b1;
+                end
+        if (accepted > 0 || changed) begin
+            cut_failed++;
+            if (cut_failed_at.exists(position))
+                cut_failed_at[position]++;
+            else
+                cut_failed_at[position] = 1;
+        end
+
+        // end any run; the node must take the abort
+        deadline = $realtime + RETRY_NS;
+        do begin
+            tx_bytes[2] = 8'h02;
+            write_raw('h00, 1, status);
+            if (status == 8'h08)
+                ring_cycles(3);
+        end while (status == 8'h08 && $realtime < deadline);
+        if (status != 8'h01) begin
+            fail($sformatf("%s: abort after the frames gave status %h", what, status));
+            ring_reset(RING_RESET_CYCLES);
+            ring_cycles(1);
+            write_register('h00, 8'h02);
+        end
+        wait_status_bit(BUSY, 1'b0, 50000.0, "aborted run did not end");
+        lane.close_pass();
+        lane.armed = 1'b0;
+    endtask
+
+    task automatic test_ring_reset_race();
+        realtime time_mark;
+        realtime word_step;
+        int      handshake;                             // ring_clk cycles of one snapshot handshake
+        int      positions;
+        watchdog_ns = $realtime + 20000000.0;
+        for (int period = 0; period < $size(CUT_RING_NS); period++) begin
+            string failed_list;
+            ring_period = CUT_RING_NS[period];
+            ring_drive = ring_period / 10.0;
+            power_up();
+            @(posedge clk_word);
+            time_mark = $realtime;
+            @(posedge clk_word);
+            word_step = $realtime - time_mark;
+            configure(2, 0, 1, 8, 1, 8, 8);
+            wait_copy_values('{8'd2, 8'd1, 8'd8}, 3000.0, "configuration before the attempts");
+            lane.set_dac('{20, -20, 10, -10}, '{1000, -1000, 500, -500}, 0, 65536, 0);
+            cut_attempts = 0;
+            cut_unanswered = 0;
+            cut_ran = 0;
+            cut_lost = 0;
+            cut_refused = 0;
+            cut_failed = 0;
+            cut_failed_at.delete();
+            handshake = $rtoi($ceil(5.0 * (4.0 * word_step + ring_period) / ring_period - 0.01));
+            positions = 2 * handshake + 1;
+            for (int position = 0; position < positions; position++)
+                for (int gap = 1; gap <= handshake; gap++)
+                    for (int phase = 0; phase < CUT_PHASES; phase++)
+                        cut_attempt(handshake + 4, gap, position, (phase + 0.5) * 4.0 * word_step / CUT_PHASES,
+                                    word_step, 4 * handshake);
+            failed_list = "";
+            foreach (cut_failed_at[position])
+                failed_list = {failed_list, $sformatf(" %0d:%0d", position, cut_failed_at[position])};
+            $display("ring_reset_race: ring_clk %.1f ns, clk_word %.3f ns; %0d attempts, ring reset 0 to %0d cycles after the start's status edge, %0d snapshot phases, %0d clk_sol phases",
+                     ring_period, word_step, cut_attempts, positions - 1, handshake, CUT_PHASES);
+            $display("ring_reset_race: %0d starts cut before their status, %0d accepted and run, %0d accepted and lost, %0d refused with 08; %0d attempts with a write accepted or taken during the run (position:count%s)",
+                     cut_unanswered, cut_ran, cut_lost, cut_refused, cut_failed, failed_list);
+        end
+    endtask
+
     // RING RACES
-    // Both races of the ring node in one run: the busy window with ring_clk at
+    // The races of the ring node in one run: the busy window with ring_clk at
     // +ring_ns (2 ns), then the core reset race with ring_clk a few percent
-    // over 10 ns, where it can be reached. The ring clock takes the new period
-    // from its next half cycle, and each part starts with power_up().
+    // over 10 ns, where it can be reached, then the ring reset race at 2 ns and
+    // 6 ns. The ring clock takes the new period from its next half cycle, and
+    // each part starts with power_up().
     localparam real RACE_RING_NS = 10.7;
 
     task automatic test_ring_races();
@@ -2494,6 +2794,7 @@
         ring_period = RACE_RING_NS;
         ring_drive = ring_period / 10.0;
         test_reset_race();
+        test_ring_reset_race();
     endtask
 
     // RUN SELECTION
@@ -2517,6 +2818,7 @@
             "busy_window": test_busy_window();
             "reset_race":  test_reset_race();
             "ring_races":  test_ring_races();
+            "ring_reset_race": test_ring_reset_race();
             default:       fail({"unknown run ", test_name});
         endcase
         finish_run();
