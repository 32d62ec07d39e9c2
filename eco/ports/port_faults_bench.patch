--- a/tb/fulnek_txcal_tb.sv
+++ b/tb/fulnek_txcal_tb.sv
@@ -2797,6 +2797,479 @@
         test_ring_reset_race();
     endtask
 
+    // POWER-UP WITH SET RESET LENGTHS
+    // rst_n and ring_rst_n are low from time 0, before the first clk_word edge.
+    task automatic power_up_with(int word_cycles, int ring_cycles_low);
+        rst_n <= 1'b0;
+        ring_rst_n <= 1'b0;
+        fork
+            strobes_on();
+            begin
+                repeat (ring_cycles_low) @(posedge ring_clk);
+                #(ring_drive);
+                ring_rst_n <= 1'b1;
+            end
+            begin
+                repeat (word_cycles) @(posedge clk_word);
+                #0.1;
+                rst_n <= 1'b1;
+            end
+        join
+        ring_cycles(6);
+        wait_core_ready();
+    endtask
+
+    // STALLED PASSES
+    // A pass that gets no more samples never reaches its last one. An abort must still end the run,
+    // with ABORTED, DONE clear and the codes as they were.
+    localparam realtime ABORT_BOUND_NS = 20000.0;
+
+    task automatic wait_into_pass(int cycles);
+        realtime deadline;
+        deadline = $realtime + 5000.0;
+        while (lane.passes_seen == 0 && $realtime < deadline)
+            @(posedge clk_word);
+        if (lane.passes_seen == 0)
+            fail("the first pass never showed on ofs_code");
+        while (word_cycle < lane.pass_start + cycles)
+            @(posedge clk_word);
+        #0.1;
+    endtask
+
+    // DEPTH as given, DWELL 0, ITERATIONS 1, LATENCY 8, SLOT_BASE 15, then the start and 60 cycles of
+    // pass 0
+    task automatic start_slot60_run(int depth, output logic [63:0] codes, output int updates,
+                                    output logic [7:0] runs);
+        configure(depth, 0, 1, 8, 15, 8, 8);
+        lane.set_dac('{20, -20, 10, -10}, '{1000, -1000, 500, -500}, 0, 65536, 0);
+        read_checked('h10, 24);
+        runs = register_value['h11];
+        codes = register_word('h20, 8);
+        updates = monitor.updates_since_reset;
+        lane.arm();
+        write_register('h00, 8'h01);
+        wait_into_pass(60);
+        if (ofs_code[10:5] !== 6'd60)
+            fail($sformatf("pass 0 runs at slot %0d, expected 60", ofs_code[10:5]));
+    endtask
+
+    task automatic abort_and_check(string what, logic [63:0] codes, int updates, logic [7:0] runs);
+        logic [7:0] value;
+        realtime    accepted;
+        realtime    took;
+        write_register('h00, 8'h02);
+        accepted = $realtime;
+        do begin
+            ring_cycles(10);
+            read_status(value);
+        end while (value[BUSY] && $realtime < accepted + ABORT_BOUND_NS);
+        took = $realtime - accepted;
+        lane.close_pass();
+        lane.armed = 1'b0;
+        if (value[BUSY]) begin
+            $display("abort_stall: %s: BUSY still set %.2f us after the abort", what, took / 1000.0);
+            fail($sformatf("%s: BUSY still set %.1f us after the abort was accepted (STATUS %h)", what,
+                           took / 1000.0, value));
+            return;
+        end
+        $display("abort_stall: %s: BUSY clear %.2f us after the abort", what, took / 1000.0);
+        read_checked('h10, 24);
+        value = register_value[STATUS];
+        if (!value[ABORTED] || value[DONE])
+            fail($sformatf("%s: STATUS %h after the abort, expected ABORTED with DONE clear", what, value));
+        if (register_value['h11] != runs)
+            fail($sformatf("%s: RUNS went from %0d to %0d", what, runs, register_value['h11]));
+        if (register_word('h20, 8) !== codes || monitor.updates_since_reset != updates)
+            fail($sformatf("%s: codes %h after %0d trim updates, %h before the run", what, register_word('h20, 8),
+                           monitor.updates_since_reset - updates, codes));
+        codes_after = codes;
+        check_trim_ports();
+    endtask
+
+    task automatic realign(string what);
+        @(posedge clk_word);
+        #0.1;
+        rst_n <= 1'b0;
+        phase_check = 1'b1;
+        wait_word_cycles(CORE_RESET_CYCLES);
+        rst_n <= 1'b1;
+        check_after_core_reset(what);
+    endtask
+
+    task automatic test_abort_stall();
+        logic [63:0] codes;
+        logic [7:0]  runs;
+        int          updates;
+        watchdog_ns = $realtime + 600000.0;
+        power_up_with(10, 5);
+
+        // Strobes move to the other parity 60 cycles into pass 0
+        lane.check_sweep = 1'b0;
+        start_slot60_run(1, codes, updates, runs);
+        phase_check = 1'b0;
+        lane.strobe_parity = !lane.strobe_parity;
+        wait_status_bit(STROBE_PHASE, 1'b1, 3000.0, "STROBE_PHASE not set by the moved strobes");
+        #5000.0;
+        abort_and_check("strobes moved to the other parity", codes, updates, runs);
+        realign("after the moved strobes");
+
+        // Strobes stop 60 cycles into pass 0
+        start_slot60_run(1, codes, updates, runs);
+        lane.strobe_on = 1'b0;
+        #5000.0;
+        abort_and_check("strobes stopped", codes, updates, runs);
+        lane.strobe_on = 1'b1;
+        realign("after the stopped strobes");
+
+        // Abort in a pass that completes: the run ends after pass 0
+        lane.check_sweep = 1'b1;
+        start_slot60_run(5, codes, updates, runs);
+        abort_and_check("abort in pass 0 with strobes running", codes, updates, runs);
+        if (lane.passes_seen != 1)
+            fail($sformatf("%0d passes on ofs_code after an abort in pass 0, expected 1", lane.passes_seen));
+    endtask
+
+    // READBACK PENDING
+    // A readback is pending from the status byte that accepts its write. A read whose command byte
+    // comes after that byte shows READ_TAG bit 7 clear with the previous readback, or the new row
+    // whole.
+    localparam int  PENDING_PHASES = 8;                 // per clk_sol period
+    localparam real PENDING_FAST_RING_NS = 2.0;
+
+    realtime pending_sol_period = 0.0;
+
+    // A read of READ_TAG to READ_DATA, `lead_gap` idle cycles, a write frame, `gap` idle cycles and a
+    // second such read. The first read holds the node's next shadow copy to its end, so lead_gap sets
+    // the phase of the snapshot handshake at the write. The second read's command byte reaches the
+    // node gap + 2 ring_clk cycles after the write's status byte. Both gaps must be 1 or more, or the
+    // frames join. A lead_gap of 0 leaves the first read out. Index 0 of the results is the first
+    // read, index 1 the second.
+    task automatic readback_stream(int lead_gap, int address, int count, logic [7:0] values [2], int gap,
+                                   realtime phase, output logic [7:0] write_status,
+                                   output logic [7:0] read_tags [2], output logic [7:0] read_rows [2],
+                                   output logic [63:0] read_words [2]);
+        logic [7:0] answer [2][32];
+        int         received [2];
+        int         length;
+        int         frame;
+        int         write_frame;
+        int         status_index;
+        realtime    base_period;
+        realtime    edge_time;
+        realtime    stretch;
+        length = 0;
+        if (lead_gap > 0) begin
+            stream_byte(length, 8'h00, 1'b1);
+            stream_byte(length, 8'h19, 1'b1);
+            for (int i = 0; i < 24; i++)
+                stream_byte(length, 8'($urandom), 1'b1);
+            for (int i = 0; i < lead_gap; i++)
+                stream_byte(length, 8'h00, 1'b0);
+        end
+        stream_byte(length, 8'h00, 1'b1);
+        stream_byte(length, 8'h80 | 8'(address), 1'b1);
+        for (int i = 0; i < count; i++)
+            stream_byte(length, values[i], 1'b1);
+        status_index = length;
+        stream_byte(length, 8'h00, 1'b1);
+        for (int i = 0; i < gap; i++)
+            stream_byte(length, 8'h00, 1'b0);
+        stream_byte(length, 8'h00, 1'b1);
+        stream_byte(length, 8'h19, 1'b1);
+        for (int i = 0; i < 24; i++)
+            stream_byte(length, 8'($urandom), 1'b1);
+
+        // stretch one low phase of ring_clk, so the status byte lands at a set phase of clk_sol
+        if (phase >= 0.0) begin
+            base_period = ring_period;
+            @(posedge ring_clk);
+            edge_time = $realtime;
+            #(ring_drive);
+            stretch = phase - (edge_time + (status_index + 3) * base_period - trim_rise_time);
+            stretch -= $floor(stretch / pending_sol_period) * pending_sol_period;
+            ring_period = base_period + 2.0 * stretch;
+            @(negedge ring_clk);
+            #(ring_drive);
+            ring_period = base_period;
+        end
+        send_stream(length);
+
+        // frames as they came back: the first read, the write, the second read
+        frame = (lead_gap > 0) ? 0 : 1;
+        write_frame = 1;
+        received = '{0, 0};
+        write_status = 8'h00;
+        for (int i = 0; i < length + 8; i++) begin
+            if (seen_frame[i] && frame == write_frame)
+                write_status = seen_data[i];
+            else if (seen_frame[i] && frame != write_frame && frame < 3) begin
+                if (received[frame / 2] < 32)
+                    answer[frame / 2][received[frame / 2]] = seen_data[i];
+                received[frame / 2]++;
+            end
+            if (i > 0 && seen_frame[i - 1] && !seen_frame[i])
+                frame++;
+        end
+        for (int k = 0; k < 2; k++) begin
+            read_tags[k] = 8'hxx;
+            read_rows[k] = 8'hxx;
+            read_words[k] = 'x;
+            if (k == 0 && lead_gap == 0)
+                continue;
+            if (received[k] != 26 || answer[k][25] != 8'h01) begin
+                fail($sformatf("read around a readback write came back with %0d bytes, status %h", received[k],
+                               answer[k][25]));
+                continue;
+            end
+            read_tags[k] = answer[k][2];
+            read_rows[k] = answer[k][3];
+            for (int i = 0; i < 8; i++)
+                read_words[k][8*i +: 8] = answer[k][17 + i];
+        end
+    endtask
+
+    function automatic void check_pending_read(string what, logic [7:0] tag, logic [7:0] row, logic [63:0] data,
+                                               logic [7:0] old_tag, logic [7:0] old_row, logic [63:0] old_data,
+                                               logic [7:0] new_tag, logic [7:0] new_row, logic [63:0] new_data,
+                                               inout int shown_new, inout int shown_pending);
+        if (tag[7] === 1'b1) begin
+            shown_new++;
+            if (tag !== new_tag || row !== new_row || data !== new_data)
+                fail($sformatf("%s: READ_TAG %h READ_TAG_ROW %h READ_DATA %h shown as valid, the new row is %h %h %h",
+                               what, tag, row, data, new_tag, new_row, new_data));
+        end else begin
+            shown_pending++;
+            if (tag !== (old_tag & 8'h7F) || row !== old_row || data !== old_data)
+                fail($sformatf("%s: pending readback shows %h %h %h, the previous one was %h %h %h", what, tag, row,
+                               data, old_tag, old_row, old_data));
+        end
+    endfunction
+
+    // Bank 0 row 5, then spectrum row 2F written between two reads
+    task automatic pending_attempt(int attempt, int lead_gap, int gap, int phase, logic [63:0] previous_data,
+                                   logic [63:0] new_data, inout int shown_new, inout int shown_pending);
+        logic [7:0]  values [2];
+        logic [7:0]  write_status;
+        logic [7:0]  read_tags [2];
+        logic [7:0]  read_rows [2];
+        logic [63:0] read_words [2];
+        string       what;
+        tx_bytes[2] = 8'h00;
+        tx_bytes[3] = 8'h05;
+        write_registers('h08, 2);
+        #1000.0;
+        values = '{8'h01, 8'h2F};
+        readback_stream(lead_gap, 'h08, 2, values, gap, (phase + 0.5) * pending_sol_period / PENDING_PHASES,
+                        write_status, read_tags, read_rows, read_words);
+        what = $sformatf("ring_clk %.0f ns, attempt %0d, read %0d cycles after the write's status, which came %0d after the first read's, phase %0d/%0d",
+                         ring_period, attempt, gap + 2, lead_gap + 5, phase, PENDING_PHASES);
+        if (read_tags[0] !== 8'h80 || read_rows[0] !== 8'h05 || read_words[0] !== previous_data)
+            fail($sformatf("%s: readback registers %h %h %h a microsecond after the write, expected 80 05 %h", what,
+                           read_tags[0], read_rows[0], read_words[0], previous_data));
+        if (write_status != 8'h01)
+            fail($sformatf("%s: readback write gave status %h", what, write_status));
+        else
+            check_pending_read(what, read_tags[1], read_rows[1], read_words[1], 8'h80, 8'h05, previous_data, 8'h81,
+                               8'h2F, new_data, shown_new, shown_pending);
+        await_row(8'h01, 'h2F);
+        if (register_word('h28, 8) !== new_data)
+            fail($sformatf("%s: spectrum row 2F reads %h, earlier %h", what, register_word('h28, 8), new_data));
+    endtask
+
+    task automatic pending_rows(output logic [63:0] previous_data, output logic [63:0] new_data);
+        readback(1, 0, 'h2F, new_data);
+        readback(0, 0, 5, previous_data);
+        if (previous_data === new_data)
+            fail($sformatf("bank 0 row 5 and spectrum row 2F both read %h, so READ_DATA cannot tell them apart",
+                           new_data));
+    endtask
+
+    task automatic test_readback_pending();
+        logic [63:0] previous_data;
+        logic [63:0] new_data;
+        logic [63:0] before_run;
+        logic [63:0] after_run;
+        logic [7:0]  values [2];
+        logic [7:0]  value;
+        logic [7:0]  write_status;
+        logic [7:0]  read_tags [2];
+        logic [7:0]  read_rows [2];
+        logic [63:0] read_words [2];
+        int          attempt;
+        int          shown_new;
+        int          shown_pending;
+        realtime     time_mark;
+        realtime     deadline;
+        watchdog_ns = $realtime + 2000000.0;
+        power_up();
+        @(posedge clk_word);
+        time_mark = $realtime;
+        @(posedge clk_word);
+        pending_sol_period = 4.0 * ($realtime - time_mark);
+
+        // A run, so that bank 0 row 5 and spectrum row 2F hold data
+        configure(0, 0, 1, 8, 1, 8, 8);
+        lane.set_dac('{20, -20, 10, -10}, '{1000, -1000, 500, -500}, 0, 65536, 0);
+        calibrate(0, 200000.0);
+        pending_rows(previous_data, new_data);
+
+        // The read's command byte 3 to 9 cycles after the write's status, each four times
+        shown_new = 0;
+        shown_pending = 0;
+        for (attempt = 0; attempt < 28; attempt++)
+            pending_attempt(attempt, 1 + 2 * (attempt / 7), 1 + attempt % 7, attempt % PENDING_PHASES,
+                            previous_data, new_data, shown_new, shown_pending);
+        $display("readback_pending: ring_clk %.0f ns, %0d reads after the write's status, %0d with READ_TAG bit 7 clear, %0d with it set",
+                 ring_period, attempt, shown_pending, shown_new);
+
+        // A host re-reads one row after a run: BUSY clear, READ_ROW written again, a read at once
+        readback(0, 0, 5, before_run);
+        configure(1, 0, 1, 8, 1, 8, 8);
+        lane.arm();
+        write_register('h00, 8'h01);
+        wait_status_bit(BUSY, 1'b1, 5000.0, "run did not start");
+        deadline = $realtime + 200000.0;
+        do
+            read_status(value);
+        while (value[BUSY] && $realtime < deadline);
+        lane.close_pass();
+        lane.armed = 1'b0;
+        if (value[BUSY])
+            fail("run did not end");
+        values = '{8'h05, 8'h00};
+        readback_stream(0, 'h09, 1, values, 2, -1.0, write_status, read_tags, read_rows, read_words);
+        #2000.0;
+        read_checked('h19, 23);
+        after_run = register_word('h28, 8);
+        if (register_value['h19] != 8'h80 || register_value['h1A] != 8'h05)
+            fail($sformatf("row 5 after a run: readback registers %h %h", register_value['h19], register_value['h1A]));
+        if (after_run === before_run)
+            fail($sformatf("the run left row 5 at %h, so a read cannot tell it from the row before", after_run));
+        if (write_status != 8'h01)
+            fail($sformatf("READ_ROW written after a run gave status %h", write_status));
+        else
+            check_pending_read("row 5 written again after a run, read 4 cycles after its status", read_tags[1],
+                               read_rows[1], read_words[1], 8'h80, 8'h05, before_run, 8'h80, 8'h05, after_run,
+                               shown_new, shown_pending);
+
+        // At 2 ns the core can load a snapshot in the clk_sol cycle after it takes the write, while
+        // READ_TAG still shows the previous row valid. The node sees that snapshot with the new
+        // transfer parity.
+        ring_period = PENDING_FAST_RING_NS;
+        ring_drive = ring_period / 10.0;
+        power_up();
+        pending_rows(previous_data, new_data);
+        shown_new = 0;
+        shown_pending = 0;
+        attempt = 0;
+        for (int lead_gap = 1; lead_gap <= 3; lead_gap++)
+            for (int phase = 0; phase < PENDING_PHASES; phase++)
+                for (int gap = 6; gap <= 12; gap += 2) begin
+                    pending_attempt(attempt, lead_gap, gap, phase, previous_data, new_data, shown_new, shown_pending);
+                    attempt++;
+                end
+        $display("readback_pending: ring_clk %.0f ns, %0d reads after the write's status, %0d with READ_TAG bit 7 clear, %0d with it set",
+                 ring_period, attempt, shown_pending, shown_new);
+    endtask
+
+    // TRIM PORT AFTER A CORE RESET
+    // From the end of a core reset, trim_update must be low at every trim_clk rise until the reset's
+    // own pulse, which carries codes 128 and comes once before CORE_READY.
+    bit      trim_watch = 1'b0;
+    int      rises_after_reset = 0;
+    int      pulses_after_reset = 0;
+    int      pulse_rise = 0;
+    realtime reset_end_time = 0.0;
+    realtime first_rise_time = 0.0;
+
+    always @(posedge rst_n)
+        reset_end_time = $realtime;
+
+    always @(negedge rst_n) begin
+        rises_after_reset = 0;
+        pulses_after_reset = 0;
+    end
+
+    always @(posedge trim_clk) begin
+        if (trim_watch && rst_n === 1'b1) begin
+            rises_after_reset++;
+            if (rises_after_reset == 1)
+                first_rise_time = $realtime;
+            if (trim_update === 1'b1) begin
+                pulses_after_reset++;
+                if (pulses_after_reset == 1)
+                    pulse_rise = rises_after_reset;
+                if (pulses_after_reset > 1)
+                    fail($sformatf("trim_update high again at trim_clk rise %0d after the core reset, after a pulse at rise %0d",
+                                   rises_after_reset, pulse_rise));
+                else if ({trim_gain, trim_delay} !== {8{8'h80}})
+                    fail($sformatf("trim_update high at trim_clk rise %0d after the core reset with codes %h/%h, not 128",
+                                   rises_after_reset, trim_delay, trim_gain));
+            end else if (trim_update !== 1'b0)
+                fail($sformatf("trim_update is %b at trim_clk rise %0d after the core reset", trim_update,
+                               rises_after_reset));
+        end
+    end
+
+    task automatic end_trim_watch(string what);
+        trim_watch = 1'b0;
+        $display("trim_power_up: %s: first trim_clk rise %.3f ns after rst_n rose, trim_update pulse at rise %0d of %0d",
+                 what, first_rise_time - reset_end_time, pulse_rise, rises_after_reset);
+        if (pulses_after_reset != 1)
+            fail($sformatf("%s: %0d trim_update pulses from the end of the core reset to CORE_READY, expected 1", what,
+                           pulses_after_reset));
+        codes_after = {8{8'h80}};
+        check_trim_ports();
+    endtask
+
+    task automatic wait_trim_update(realtime limit_ns, string what);
+        realtime deadline;
+        deadline = $realtime + limit_ns;
+        while (trim_update !== 1'b1 && $realtime < deadline)
+            @(trim_update or posedge clk_word);
+        if (trim_update !== 1'b1)
+            fail($sformatf("no trim_update from %s", what));
+    endtask
+
+    // rst_n falls just after the clk_word edge that raised trim_update, before the DAC has sampled the
+    // pulse. trim_clk must stop within three cycles, so a trim port that only clk_sol edges reset still
+    // holds the pulse at the first trim_clk edge after the reset, whatever the start state.
+    task automatic reset_in_update_pulse(string what);
+        wait_trim_update(200000.0, what);
+        trim_watch = 1'b1;
+        #0.1;
+        rst_n <= 1'b0;
+        wait_word_cycles(CORE_RESET_CYCLES);
+        rst_n <= 1'b1;
+        check_after_core_reset({"core reset in the trim_update pulse of ", what});
+        end_trim_watch({"core reset in the trim_update pulse of ", what});
+    endtask
+
+    task automatic test_trim_power_up();
+        watchdog_ns = $realtime + 600000.0;
+
+        // rst_n low for 12 clk_word cycles from before the first edge, ring_rst_n for 4 ring_clk cycles.
+        // Four-state simulation starts trim_update unknown, which this part catches. A two-state start
+        // at 0 passes it, so the two parts after it raise trim_update just before a reset.
+        trim_watch = 1'b1;
+        power_up_with(12, 4);
+        end_trim_watch("power-up");
+
+        // A core reset that begins in the reset pulse of the one before
+        core_reset(CORE_RESET_CYCLES);
+        reset_in_update_pulse("a core reset");
+
+        // A core reset that begins in the pulse of a run's code update
+        configure(0, 0, 1, 8, 1, 8, 8);
+        lane.set_dac('{20, -20, 10, -10}, '{1000, -1000, 500, -500}, 0, 65536, 0);
+        write_register('h00, 8'h01);
+        wait_status_bit(BUSY, 1'b1, 5000.0, "run did not start");
+        wait_trim_update(200000.0, "the run's code update");
+        if ({trim_gain, trim_delay} === {8{8'h80}})
+            fail("the run left every code at 128, so its update pulse shows nothing");
+        reset_in_update_pulse("a code update");
+    endtask
+
     // RUN SELECTION
     initial begin
         if (!$value$plusargs("test=%s", test_name))
@@ -2806,13 +3279,24 @@
             "workload":    test_workload();
             "common":      test_common();
             "latency":     test_latency();
-            "rows":        test_rows();
+            "rows":        begin
+                test_abort_stall();
+                test_rows();
+            end
             "deep":        test_deep();
             "saturate":    test_saturate();
-            "core_reset":  test_core_reset();
+            "core_reset":  begin
+                // The trim port from power-up comes first, while every register still
+                // holds its start value.
+                test_trim_power_up();
+                test_core_reset();
+            end
             "ring_reset":  test_ring_reset();
             "both_resets": test_both_resets();
-            "ring":        test_ring();
+            "ring":        begin
+                test_ring();
+                test_readback_pending();
+            end
             "crossing":    test_crossing();
             "capture":     test_capture();
             "busy_window": test_busy_window();
