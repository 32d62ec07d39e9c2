diff --git a/design.json b/design.json
index 1c26331..d98f7e9 100644
--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=both_resets +seed=13",
       "+test=ring",
       "+test=crossing +ring_ns=2 +seed=14",
-      "+test=capture"
+      "+test=capture",
+      "+test=ring_races +ring_ns=2 +seed=15"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/fulnek_txcal_tb.sv b/tb/fulnek_txcal_tb.sv
index e2d233c..9d385bf 100644
--- a/tb/fulnek_txcal_tb.sv
+++ b/tb/fulnek_txcal_tb.sv
@@ -2032,6 +2032,470 @@ module fulnek_txcal_tb;
             fail("trim_update in the capture state");
     endtask
 
+    // BUSY WINDOW
+    // Each attempt writes a start and then write frames back to back, one idle cycle apart, so that a
+    // frame covers every cycle in which the node may first judge BUSY from a shadow taken after the
+    // start. The start moves by one ring_clk cycle from one attempt to the next, and one to five idle
+    // cycles follow it. The run needs ring_clk faster than two clk_sol cycles (+ring_ns). At 10 ns
+    // two ring_clk edges are always two or more clk_sol edges apart, so no snapshot is loaded in the
+    // cycle after the core takes a start, although a synchronizer that resolves a cycle late could.
+    localparam int BUSY_ATTEMPTS = 300;
+    localparam int BUSY_SHIFTS = 23;            // start positions, in ring_clk cycles
+
+    realtime trim_rise_time = 0.0;
+    realtime ring_first_rise = -1.0;
+
+    always @(posedge trim_clk)
+        trim_rise_time = $realtime;
+
+    always @(posedge ring_clk)
+        if (ring_first_rise < 0.0)
+            ring_first_rise = $realtime;
+
+    // Frame kinds: 0 DELAY_STEP, 1 GAIN_STEP, 2 READ_SPACE and READ_ROW, 3 start
+    function automatic int burst_kind(int attempt, int frame);
+        case (attempt % 4)
+            0: return 0;
+            1: return 1;
+            2: return ((frame + attempt / 4) % 2 == 0) ? 2 : 0;
+            default: return ((frame + attempt / 4) % 2 == 0) ? 3 : 1;
+        endcase
+    endfunction
+
+    function automatic string kind_name(int kind);
+        case (kind)
+            0: return "DELAY_STEP";
+            1: return "GAIN_STEP";
+            2: return "READ_SPACE/READ_ROW";
+            default: return "start";
+        endcase
+    endfunction
+
+    task automatic test_busy_window();
+        logic [7:0] previous [19];
+        logic [7:0] status;
+        logic [7:0] statuses [16];
+        int         kinds [16];
+        int         first_byte [16];
+        int         frames;
+        int         length;
+        int         taken_attempts;
+        int         open_counts [16];
+        realtime    start_ring_edge;
+        realtime    start_trim_rise;
+        watchdog_ns = 3000000.0;
+        power_up();
+        configure(2, 0, 1, 8, 1, 8, 8);
+        wait_copy_values('{8'd2, 8'd1, 8'd8}, 3000.0, "configuration before the attempts");
+        lane.set_dac('{20, -20, 10, -10}, '{1000, -1000, 500, -500}, 0, 65536, 0);
+        $display("busy_window: ring_clk first rose at %.3f ns", ring_first_rise);
+        taken_attempts = 0;
+        for (int i = 0; i < 16; i++)
+            open_counts[i] = 0;
+
+        for (int attempt = 0; attempt < BUSY_ATTEMPTS; attempt++) begin
+            string status_list;
+            string message;
+            bit    taken;
+            bit    refused_busy;
+            bit    out_of_order;
+            int    open_frames;
+            int    frame;
+
+            // state before the start: readback copies, STATUS, RUNS, CONFIG, READ_TAG and its row
+            read_checked('h08, 19);
+            for (int i = 0; i < 19; i++)
+                previous[i] = register_value['h08 + i];
+            if (previous['h10 - 'h08][BUSY])
+                fail($sformatf("attempt %0d: BUSY set before the start", attempt));
+            ring_cycles(20 + attempt % BUSY_SHIFTS);
+
+            // start, 1 to 5 idle cycles, then frames back to back with one idle cycle between
+            length = 0;
+            first_byte[0] = length;
+            stream_byte(length, 8'h00, 1'b1);
+            stream_byte(length, 8'h80, 1'b1);
+            stream_byte(length, 8'h01, 1'b1);
+            stream_byte(length, 8'h00, 1'b1);
+            for (int i = 0; i <= attempt % 5; i++)
+                stream_byte(length, 8'h00, 1'b0);
+            frames = 0;
+            while (length + 6 <= 64) begin
+                int kind;
+                kind = burst_kind(attempt, frames);
+                kinds[frames] = kind;
+                first_byte[frames + 1] = length;
+                stream_byte(length, 8'h00, 1'b1);
+                case (kind)
+                    0: begin
+                        stream_byte(length, 8'h86, 1'b1);
+                        stream_byte(length, 8'(9 + (attempt + frames) % 240), 1'b1);
+                    end
+                    1: begin
+                        stream_byte(length, 8'h87, 1'b1);
+                        stream_byte(length, 8'(9 + (attempt + frames) % 240), 1'b1);
+                    end
+                    2: begin
+                        stream_byte(length, 8'h88, 1'b1);
+                        stream_byte(length, 8'((1 + (attempt + frames) % 7) << 2), 1'b1);
+                        stream_byte(length, 8'(1 + (attempt * 3 + frames) % 126), 1'b1);
+                    end
+                    default: begin
+                        stream_byte(length, 8'h80, 1'b1);
+                        stream_byte(length, 8'h01, 1'b1);
+                    end
+                endcase
+                stream_byte(length, 8'h00, 1'b1);
+                stream_byte(length, 8'h00, 1'b0);
+                frames++;
+            end
+            lane.arm();
+            fork
+                begin
+                    @(posedge node_clk);
+                    start_ring_edge = $realtime;
+                    start_trim_rise = trim_rise_time;
+                end
+            join_none
+            send_stream(length);
+
+            // status of each frame: its last byte on ring_out
+            frame = 0;
+            for (int i = 1; i < length + 8 && frame <= frames; i++) begin
+                if (seen_frame[i - 1] && !seen_frame[i]) begin
+                    if (frame == 0)
+                        status = seen_data[i - 1];
+                    else
+                        statuses[frame - 1] = seen_data[i - 1];
+                    frame++;
+                end
+            end
+            if (frame != frames + 1) begin
+                fail($sformatf("attempt %0d: %0d frames came back, %0d sent", attempt, frame, frames + 1));
+                continue;
+            end
+            if (status != 8'h01)
+                fail($sformatf("attempt %0d: start gave status %h", attempt, status));
+
+            // 0x08 while the start's transfer is open, then 0x02 to the end of the burst
+            status_list = "";
+            taken = 1'b0;
+            refused_busy = 1'b0;
+            out_of_order = 1'b0;
+            open_frames = 0;
+            for (int i = 0; i < frames; i++) begin
+                status_list = {status_list, $sformatf(" %h", statuses[i])};
+                case (statuses[i])
+                    8'h01: taken = 1'b1;
+                    8'h02: refused_busy = 1'b1;
+                    8'h08: begin
+                        if (!taken && refused_busy)
+                            out_of_order = 1'b1;
+                        else if (!taken)
+                            open_frames++;
+                    end
+                    default: out_of_order = 1'b1;
+                endcase
+            end
+
+            // BUSY must still be set, and nothing that the frames wrote may have reached the core
+            read_checked('h08, 19);
+            if (!register_value[STATUS][BUSY])
+                fail($sformatf("attempt %0d: the run ended during the burst (STATUS %h)", attempt,
+                               register_value[STATUS]));
+            if (taken) begin
+                int first_taken;
+                taken_attempts++;
+                first_taken = 0;
+                while (statuses[first_taken] != 8'h01)
+                    first_taken++;
+                message = $sformatf("attempt %0d: write taken while the run was busy, frame %0d (%s), statuses%s",
+                                    attempt, first_taken + 1, kind_name(kinds[first_taken]), status_list);
+                message = {message, $sformatf("; ring_clk edge %.3f ns, trim_clk rose at %.3f ns", start_ring_edge,
+                                              start_trim_rise)};
+                message = {message, $sformatf(", start driven from %.3f ns, taken frame from %.3f ns",
+                                              start_ring_edge + ring_drive,
+                                              start_ring_edge + ring_drive + first_byte[first_taken + 1] * ring_period)};
+                fail(message);
+            end else if (out_of_order || !refused_busy)
+                fail($sformatf("attempt %0d: statuses%s after a start, expected 08 then 02", attempt, status_list));
+            else if (open_frames < 16)
+                open_counts[open_frames]++;
+            if (register_value['h08] != previous[0] || register_value['h09] != previous[1])
+                fail($sformatf("attempt %0d: READ_SPACE and READ_ROW copies changed from %h %h to %h %h during the run",
+                               attempt, previous[0], previous[1], register_value['h08],
+                               register_value['h09]));
+            for (int address = 'h11; address <= 'h1A; address++)
+                if (register_value[address] != previous[address - 'h08])
+                    fail($sformatf("attempt %0d: register %h changed from %h to %h during the run", attempt,
+                                   address, previous[address - 'h08], register_value[address]));
+
+            // end the run and put back any copy that a taken write changed
+            write_register('h00, 8'h02);
+            wait_status_bit(BUSY, 1'b0, 50000.0, "aborted run did not end");
+            lane.close_pass();
+            lane.armed = 1'b0;
+            read_checked('h17, 2);
+            if (register_value['h17] != 8'(delay_step_set) || register_value['h18] != 8'(gain_step_set)) begin
+                realtime deadline;
+                tx_bytes[2] = 8'(delay_step_set);
+                tx_bytes[3] = 8'(gain_step_set);
+                write_registers('h06, 2);
+                deadline = $realtime + 3000.0;
+                do
+                    read_checked('h17, 2);
+                while ((register_value['h17] != 8'(delay_step_set) || register_value['h18] != 8'(gain_step_set))
+                       && $realtime < deadline);
+            end
+        end
+
+        begin
+            string summary;
+            summary = "";
+            for (int i = 0; i < 16; i++)
+                if (open_counts[i] > 0)
+                    summary = {summary, $sformatf(" %0dx%0d", open_counts[i], i)};
+            $display("busy_window: %0d attempts, %0d with a write taken while busy; others by frames of 08 before 02:%s",
+                     BUSY_ATTEMPTS, taken_attempts, summary);
+        end
+    endtask
+
+    // RESET RACE
+    // The node still sees core_ready high at the two ring_clk edges after it falls, so a start judged
+    // there is accepted and withdrawn one edge later. The core must not take it from the request's
+    // synchronizer when it leaves reset. Each attempt places a core reset of the minimum length
+    // against the ring_clk edge that judges the start's status byte, first in clk_word steps from
+    // two ring_clk periods after that edge to three before it, then in 1/32 of a clk_word cycle over
+    // the last accepted starts. The strobes move during each reset, so both strobe phases meet every
+    // position. With ring_clk a little over 10 ns (+ring_ns) the withdrawn request can reach the
+    // synchronizer just before the first clk_sol edge out of reset, but only in a window much
+    // shorter than a clk_word cycle, hence the fine steps.
+    localparam int      RACE_PERIODS_AFTER = 2;         // ring_clk periods, reset after the status byte
+    localparam int      RACE_PERIODS_BEFORE = 3;
+    localparam int      RACE_FINE_STEPS = 32;           // per clk_word cycle
+    localparam int      RACE_FINE_CYCLES = 5;           // four accepted positions and the first refused
+    localparam realtime RACE_WRITE_NS = 3000.0;
+
+    realtime race_word_step = 0.0;                      // clk_word period as generated
+    int      race_attempts = 0;
+    int      race_accepted = 0;
+    int      race_accepted_in_reset = 0;
+    int      race_withdrawn = 0;
+    int      race_refused = 0;
+    int      race_open = 0;                             // starts refused with 0x08
+    int      race_failed = 0;
+
+    // DEPTH 2, ITERATIONS 1, LATENCY 8, SLOT_BASE 1, DWELL 0, then DELAY_STEP and GAIN_STEP
+    task automatic race_configure(int delay_step, output logic [7:0] values [7]);
+        values = '{8'd2, 8'd1, 8'd8, 8'd1, 8'd0, 8'(delay_step), 8'd8};
+        for (int i = 0; i < 7; i++)
+            tx_bytes[2 + i] = values[i];
+    endtask
+
+    // One start and one core reset of the minimum length. rst_n falls as near to `offset` ns before the
+    // ring_clk edge that judges the start's status byte as the two clocks allow within 64 ring_clk
+    // cycles. That edge comes six ring_clk periods after the one that drives the frame's first byte.
+    task automatic race_attempt(realtime offset, int phase, output logic [7:0] start_status, output realtime reached);
+        logic [7:0] values [7];
+        logic [7:0] value;
+        logic [7:0] write_status;
+        realtime    edge_time;
+        realtime    word_edge;
+        realtime    fall_edge;
+        realtime    status_edge;
+        realtime    reset_time;
+        realtime    deadline;
+        realtime    best_distance;
+        int         wait_cycles;
+        int         reset_cycle;
+        int         open_writes;
+        bit         lost;
+        bit         run_seen;
+        bit         copies_arrived;
+        string      problems;
+        string      what;
+        string      lost_text;
+
+        // the ring_clk edge and clk_word edge that come closest to the offset
+        ring_cycles(1);
+        edge_time = $realtime - ring_drive;
+        word_edge = word_rise_time;
+        best_distance = race_word_step;
+        wait_cycles = 1;
+        for (int n = 1; n <= 64; n++) begin
+            realtime distance;
+            distance = edge_time + (n + 6) * ring_period - offset - 0.1 - word_edge;
+            distance -= $floor(distance / race_word_step + 0.5) * race_word_step;
+            if (distance < 0.0)
+                distance = -distance;
+            if (distance < best_distance - 0.001) begin
+                best_distance = distance;
+                wait_cycles = n;
+            end
+        end
+        fall_edge = edge_time + (wait_cycles + 6) * ring_period - offset - 0.1;
+        fall_edge = word_edge + $floor((fall_edge - word_edge) / race_word_step + 0.5) * race_word_step;
+        ring_cycles(wait_cycles - 1);
+
+        // start frame and core reset, the strobes moved to the phase asked for while rst_n is low
+        tx_bytes[2] = 8'h01;
+        fork
+            write_raw('h00, 1, start_status);
+            begin
+                @(posedge node_clk);
+                status_edge = $realtime + 6.0 * ring_period;
+                #(fall_edge - race_word_step / 2.0 - $realtime);
+                @(posedge clk_word);
+                #0.1;
+                rst_n <= 1'b0;
+                reset_time = $realtime;
+                reset_cycle = word_cycle;
+                wait_word_cycles(CORE_RESET_CYCLES / 2);
+                lane.strobe_parity = 1'(reset_cycle + phase);
+                wait_word_cycles(CORE_RESET_CYCLES - CORE_RESET_CYCLES / 2);
+                rst_n <= 1'b1;
+            end
+        join
+        race_attempts++;
+        reached = status_edge - reset_time;
+        what = $sformatf("attempt %0d (strobe phase %0d): start judged at %.3f ns, %.3f ns after rst_n fell at %.3f ns",
+                         race_attempts, phase, status_edge, reached, reset_time);
+        if (start_status == 8'h01) begin
+            race_accepted++;
+            if (reached > 0.0)
+                race_accepted_in_reset++;
+        end else if (start_status == 8'h04)
+            race_refused++;
+        else if (start_status == 8'h08)      // a refusal too, which the node can give as the reset begins
+            race_open++;
+        else
+            fail($sformatf("%s: start gave status %h", what, start_status));
+
+        // WRITE_LOST is cleared by the read that shows it, so it is collected on the way to ready
+        lost = 1'b0;
+        deadline = $realtime + 20000.0;
+        do begin
+            read_status(value);
+            lost |= value[WRITE_LOST];
+        end while (!value[CORE_READY] && $realtime < deadline);
+        check_after_core_reset(what);
+        lost |= register_value[STATUS][WRITE_LOST];
+        if (lost)
+            race_withdrawn++;
+
+        // The next write must be taken and reach the copies, with no run seen on the way
+        problems = "";
+        run_seen = register_value[STATUS][BUSY] | register_value[STATUS][DONE];
+        open_writes = 0;
+        deadline = $realtime + RACE_WRITE_NS;
+        forever begin
+            race_configure(16 + race_attempts % 200, values);
+            write_raw('h01, 7, write_status);
+            if (write_status != 8'h08 || $realtime > deadline)
+                break;
+            open_writes++;
+            read_status(value);
+            run_seen |= value[BUSY] | value[DONE];
+            ring_cycles(3);
+        end
+        if (write_status == 8'h08)
+            problems = {problems, $sformatf(", the next write refused with 08 %0d times over %.0f ns", open_writes,
+                                            RACE_WRITE_NS)};
+        else if (write_status != 8'h01)
+            problems = {problems, $sformatf(", the next write gave status %h", write_status)};
+        copies_arrived = 1'b0;
+        deadline = $realtime + RACE_WRITE_NS;
+        do begin
+            read_checked('h10, 9);
+            run_seen |= register_value[STATUS][BUSY] | register_value[STATUS][DONE] | (register_value['h11] != 8'h00);
+            copies_arrived = 1'b1;
+            for (int i = 0; i < 7; i++)
+                copies_arrived &= (register_value['h12 + i] == values[i]);
+        end while (!copies_arrived && write_status == 8'h01 && $realtime < deadline);
+        if (write_status == 8'h01 && !copies_arrived)
+            problems = {problems, $sformatf(", DELAY_STEP copy reads %0d, written %0d", register_value['h17], values[5])};
+        if (run_seen)
+            problems = {problems, $sformatf(", a run started after the reset (STATUS %h, RUNS %0d)",
+                                            register_value[STATUS], register_value['h11])};
+        if (monitor.updates_since_reset != 1)
+            problems = {problems, $sformatf(", %0d trim updates since the reset", monitor.updates_since_reset)};
+        if (problems == "")
+            return;
+
+        // Report, then a clean core reset so that the next attempt starts from idle
+        race_failed++;
+        lost_text = "not seen";
+        if (lost)
+            lost_text = "seen";
+        fail($sformatf("%s, status %h, WRITE_LOST %s%s", what, start_status, lost_text, problems));
+        core_reset(CORE_RESET_CYCLES);
+        check_after_core_reset($sformatf("reset after attempt %0d", race_attempts));
+        race_configure(8, values);
+        write_registers('h01, 7);
+        wait_copy_values('{8'd2, 8'd1, 8'd8}, 3000.0, $sformatf("configuration after attempt %0d", race_attempts));
+    endtask
+
+    task automatic test_reset_race();
+        logic [7:0] values [7];
+        logic [7:0] status;
+        realtime    reached;
+        realtime    first_refused;
+        realtime    time_mark;
+        int         steps;
+        int         coarse_attempts;
+        watchdog_ns = 2000000.0;
+        power_up();
+        @(posedge clk_word);
+        time_mark = $realtime;
+        @(posedge clk_word);
+        race_word_step = $realtime - time_mark;
+        race_configure(8, values);
+        write_registers('h01, 7);
+        wait_copy_values('{8'd2, 8'd1, 8'd8}, 3000.0, "configuration before the attempts");
+
+        // clk_word steps over the whole window
+        steps = $rtoi($ceil((RACE_PERIODS_AFTER + RACE_PERIODS_BEFORE) * ring_period / race_word_step)) + 1;
+        first_refused = 1.0e9;
+        for (int phase = 0; phase < 2; phase++)
+            for (int step = 0; step < steps; step++) begin
+                race_attempt(-RACE_PERIODS_AFTER * ring_period + step * race_word_step, phase, status, reached);
+                if (status == 8'h04 && reached < first_refused)
+                    first_refused = reached;
+            end
+        coarse_attempts = race_attempts;
+
+        // fine steps over the last accepted starts
+        if (first_refused > 1.0e8)
+            fail("no start was refused, so the sweep did not reach the end of acceptance");
+        else
+            for (int phase = 0; phase < 2; phase++)
+                for (int step = 0; step < RACE_FINE_CYCLES * RACE_FINE_STEPS; step++)
+                    race_attempt(first_refused - (RACE_FINE_CYCLES - 1) * race_word_step
+                                 + step * race_word_step / RACE_FINE_STEPS, phase, status, reached);
+
+        $display("reset_race: ring_clk %.3f ns, clk_word %.3f ns; %0d attempts with rst_n falling in clk_word steps from %.1f ns after to %.1f ns before the start's status edge, %0d in 1/%0d cycle steps from %.3f ns to %.3f ns before it, each in both strobe phases",
+                 ring_period, race_word_step, coarse_attempts, RACE_PERIODS_AFTER * ring_period,
+                 -RACE_PERIODS_AFTER * ring_period + (steps - 1) * race_word_step, race_attempts - coarse_attempts,
+                 RACE_FINE_STEPS, first_refused - (RACE_FINE_CYCLES - 1) * race_word_step,
+                 first_refused + race_word_step - race_word_step / RACE_FINE_STEPS);
+        $display("reset_race: %0d starts accepted (%0d after rst_n fell), %0d withdrawn with WRITE_LOST, %0d refused with 04, %0d with 08; %0d attempts with a run or a refused write after the reset",
+                 race_accepted, race_accepted_in_reset, race_withdrawn, race_refused, race_open, race_failed);
+    endtask
+
+    // RING RACES
+    // Both races of the ring node in one run: the busy window with ring_clk at
+    // +ring_ns (2 ns), then the core reset race with ring_clk a few percent
+    // over 10 ns, where it can be reached. The ring clock takes the new period
+    // from its next half cycle, and each part starts with power_up().
+    localparam real RACE_RING_NS = 10.7;
+
+    task automatic test_ring_races();
+        test_busy_window();
+        ring_period = RACE_RING_NS;
+        ring_drive = ring_period / 10.0;
+        test_reset_race();
+    endtask
+
     // RUN SELECTION
     initial begin
         if (!$value$plusargs("test=%s", test_name))
@@ -2050,6 +2514,9 @@ module fulnek_txcal_tb;
             "ring":        test_ring();
             "crossing":    test_crossing();
             "capture":     test_capture();
+            "busy_window": test_busy_window();
+            "reset_race":  test_reset_race();
+            "ring_races":  test_ring_races();
             default:       fail({"unknown run ", test_name});
         endcase
         finish_run();
