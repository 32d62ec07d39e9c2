`timescale 1ns/1ps

module fulnek_txcal_tb;

    // CLOCKS
    logic    clk_word = 1'b0;
    logic    ring_clk = 1'b0;
    logic    scan_clk = 1'b0;
    logic    node_clk = 1'b0;            // clocks the ring master: ring_clk, or scan_clk in the capture state
    bit      capture_state = 1'b0;
    bit      word_stopped = 1'b0;        // clk_word and ring_clk stop high once set
    bit      ring_stopped = 1'b0;
    real     word_period = 0.888889;
    real     ring_period = 10.0;
    realtime ring_drive = 1.0;           // master drive and read point after a ring_clk rising edge
    int      word_cycle = 0;
    int      word_falls = 0;
    realtime word_rise_time = 0.0;
    realtime word_fall_time = 0.0;
    int      seed = 1;

    initial begin
        realtime high;
        realtime low;
        void'($value$plusargs("period_ns=%f", word_period));
        high = $rtoi(word_period * 500.0 + 0.5) / 1000.0;
        low = $rtoi(word_period * 1000.0 + 0.5) / 1000.0 - high;
        forever begin
            #(low);
            word_cycle++;
            word_rise_time = $realtime;
            clk_word = 1'b1;
            #(high);
            while (word_stopped)
                #(high);
            word_falls++;
            word_fall_time = $realtime;
            clk_word = 1'b0;
        end
    end

    // ring_clk starts at a phase set by the seed, so crossings are not always hit alike.
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("ring_ns=%f", ring_period));
        ring_drive = ring_period / 10.0;
        void'($urandom(seed));
        #(($urandom % 1000) / 100.0);
        forever begin
            #(ring_period / 2.0);
            if (!(ring_stopped && ring_clk)) begin
                ring_clk = ~ring_clk;
                if (!capture_state)
                    node_clk = ring_clk;
            end
        end
    end

    initial begin
        forever begin
            #5.0;
            scan_clk = ~scan_clk;
            if (capture_state)
                node_clk = scan_clk;
        end
    end

    // DESIGN
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [127:0] tap_data;
    logic [9:0]   smp_data;
    logic [4:0]   smp_tag;
    logic         smp_strobe;
    logic [10:0]  ofs_code;
    logic         trim_clk;
    logic [31:0]  trim_delay;
    logic [31:0]  trim_gain;
    logic         trim_update;
    logic [7:0]   ring_in_data = 8'h00;
    logic         ring_in_frame = 1'b0;
    logic [7:0]   ring_out_data;
    logic         ring_out_frame;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 16'h0000;
    logic [15:0]  scan_out;

    fulnek_txcal dut (
        .clk_word       (clk_word),
        .rst_n          (rst_n),
        .tap_data       (tap_data),
        .smp_data       (smp_data),
        .smp_tag        (smp_tag),
        .smp_strobe     (smp_strobe),
        .ofs_code       (ofs_code),
        .trim_clk       (trim_clk),
        .trim_delay     (trim_delay),
        .trim_gain      (trim_gain),
        .trim_update    (trim_update),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    int lane_errors;
    int monitor_errors;
    bit phase_check = 1'b1;

    lane_model lane (
        .clk_word    (clk_word),
        .word_cycle  (word_cycle),
        .rst_n       (rst_n),
        .ofs_code    (ofs_code),
        .trim_clk    (trim_clk),
        .trim_delay  (trim_delay),
        .trim_gain   (trim_gain),
        .trim_update (trim_update),
        .tap_data    (tap_data),
        .smp_data    (smp_data),
        .smp_tag     (smp_tag),
        .smp_strobe  (smp_strobe),
        .errors      (lane_errors)
    );

    port_monitor monitor (
        .clk_word       (clk_word),
        .word_cycle     (word_cycle),
        .word_falls     (word_falls),
        .word_rise_time (word_rise_time),
        .word_fall_time (word_fall_time),
        .rst_n          (rst_n),
        .phase_check    (phase_check),
        .capture        (capture_state),
        .smp_strobe     (smp_strobe),
        .trim_clk       (trim_clk),
        .trim_delay     (trim_delay),
        .trim_gain      (trim_gain),
        .trim_update    (trim_update),
        .ring_clk       (node_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .errors         (monitor_errors)
    );

    // RESULT ACCOUNTING
    int    errors = 0;
    string test_name = "";

    function automatic void fail(string message);
        $display("BENCH ERROR %s: %s (at %0t)", test_name, message, $realtime);
        errors++;
    endfunction

    task automatic finish_run();
        int total;
        total = errors + lane_errors + monitor_errors;
        if (total == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors (bench %0d, lane %0d, monitor %0d)", total, errors, lane_errors, monitor_errors);
            $display("BENCH FAIL");
        end
        $finish;
        // $finish takes effect at the end of this time step, so hold the caller here.
        #1;
    endtask

    // Ends a run that stops making progress.
    realtime watchdog_ns = 200000.0;

    initial begin
        #1;
        while ($realtime < watchdog_ns)
            #(watchdog_ns - $realtime + 1.0);
        fail("watchdog expired");
        finish_run();
    end

    // RING MASTER
    // Bytes are driven a tenth of a ring_clk period after a rising edge of node_clk and read at the
    // same point.
    logic [7:0] tx_bytes [256];
    logic [7:0] rx_bytes [256];
    int         rx_count = 0;
    logic [7:0] register_value [128];

    task automatic ring_cycles(int count);
        repeat (count) @(posedge node_clk);
        #(ring_drive);
    endtask

    task automatic ring_frame(int count);
        bit seen;
        int waited;
        rx_count = 0;
        seen = 1'b0;
        waited = 0;
        fork
            begin
                for (int i = 0; i < count; i++) begin
                    @(posedge node_clk);
                    #(ring_drive);
                    ring_in_data = tx_bytes[i];
                    ring_in_frame = 1'b1;
                end
                @(posedge node_clk);
                #(ring_drive);
                ring_in_data = 8'h00;
                ring_in_frame = 1'b0;
            end
            begin
                while (waited < count + 12) begin
                    @(posedge node_clk);
                    #(ring_drive);
                    waited++;
                    if (ring_out_frame === 1'b1) begin
                        seen = 1'b1;
                        if (rx_count < 256)
                            rx_bytes[rx_count] = ring_out_data;
                        rx_count++;
                    end else if (seen)
                        break;
                end
            end
        join
    endtask

    // Two write frames with one idle cycle between, so the second meets the first's transfer.
    task automatic write_pair(int address, int count, logic [7:0] first [8], logic [7:0] second [8],
                              output logic [7:0] first_status, output logic [7:0] second_status);
        int length;
        int seen;
        bit previous_frame;
        length = count + 3;
        first_status = 8'h00;
        second_status = 8'h00;
        fork
            begin
                for (int frame = 0; frame < 2; frame++) begin
                    for (int i = 0; i < length; i++) begin
                        @(posedge node_clk);
                        #(ring_drive);
                        ring_in_frame = 1'b1;
                        if (i == 0)
                            ring_in_data = 8'h00;
                        else if (i == 1)
                            ring_in_data = 8'h80 | 8'(address);
                        else if (i == length - 1)
                            ring_in_data = 8'h00;
                        else
                            ring_in_data = (frame == 0) ? first[i - 2] : second[i - 2];
                    end
                    @(posedge node_clk);
                    #(ring_drive);
                    ring_in_data = 8'h00;
                    ring_in_frame = 1'b0;
                end
            end
            begin
                seen = 0;
                previous_frame = 1'b0;
                repeat (2 * length + 12) begin
                    @(posedge node_clk);
                    #(ring_drive);
                    if (previous_frame && ring_out_frame !== 1'b1) begin
                        if (seen == 0)
                            first_status = rx_bytes[0];
                        else
                            second_status = rx_bytes[0];
                        seen++;
                    end
                    if (ring_out_frame === 1'b1)
                        rx_bytes[0] = ring_out_data;
                    previous_frame = (ring_out_frame === 1'b1);
                end
            end
        join
    endtask

    // One frame to this lane's node. The status byte comes back, or 0 when nothing came back.
    task automatic node_frame(int count, output logic [7:0] status);
        ring_frame(count);
        status = 8'h00;
        if (rx_count != count) begin
            fail($sformatf("frame of %0d bytes came back with %0d", count, rx_count));
            return;
        end
        if (rx_bytes[0] !== tx_bytes[0] - 8'd1)
            fail($sformatf("hop %h came back as %h", tx_bytes[0], rx_bytes[0]));
        if (rx_bytes[1] !== tx_bytes[1])
            fail($sformatf("command %h came back as %h", tx_bytes[1], rx_bytes[1]));
        status = rx_bytes[count - 1];
    endtask

    task automatic write_raw(int address, int count, output logic [7:0] status);
        logic [7:0] data [256];
        for (int i = 0; i < count; i++)
            data[i] = tx_bytes[2 + i];
        tx_bytes[0] = 8'h00;
        tx_bytes[1] = 8'h80 | 8'(address);
        for (int i = 0; i < count; i++)
            tx_bytes[2 + i] = data[i];
        tx_bytes[2 + count] = 8'h00;
        node_frame(count + 3, status);
    endtask

    // Writes the values already in tx_bytes[2..], again while a transfer is still in flight
    localparam realtime RETRY_NS = 8000.0;

    task automatic write_registers(int address, int count, logic [7:0] expected = 8'h01);
        logic [7:0] status;
        logic [7:0] data [256];
        realtime    deadline;
        for (int i = 0; i < count; i++)
            data[i] = tx_bytes[2 + i];
        deadline = $realtime + RETRY_NS;
        forever begin
            for (int i = 0; i < count; i++)
                tx_bytes[2 + i] = data[i];
            write_raw(address, count, status);
            if (status != 8'h08 || $realtime > deadline)
                break;
            ring_cycles(3);
        end
        if (status !== expected)
            fail($sformatf("write of %0d bytes at %h gave status %h, expected %h", count, address, status, expected));
    endtask

    task automatic write_register(int address, logic [7:0] value, logic [7:0] expected = 8'h01);
        tx_bytes[2] = value;
        write_registers(address, 1, expected);
    endtask

    task automatic read_registers(int address, int count, output logic [7:0] status);
        tx_bytes[0] = 8'h00;
        tx_bytes[1] = 8'(address);
        for (int i = 0; i < count + 1; i++)
            tx_bytes[2 + i] = 8'($urandom);
        node_frame(count + 3, status);
        for (int i = 0; i < count; i++)
            if (address + i < 128)
                register_value[address + i] = rx_bytes[2 + i];
    endtask

    task automatic read_checked(int address, int count);
        logic [7:0] status;
        read_registers(address, count, status);
        if (status !== 8'h01)
            fail($sformatf("read of %0d bytes at %h gave status %h", count, address, status));
    endtask

    function automatic logic [63:0] register_word(int address, int bytes);
        logic [63:0] value;
        value = '0;
        for (int i = 0; i < bytes; i++)
            value[8*i +: 8] = register_value[address + i];
        return value;
    endfunction

    // CORE CONTROL
    localparam int STATUS = 'h10;
    localparam int BUSY = 0;
    localparam int DONE = 1;
    localparam int PIVOT = 2;
    localparam int SATURATED = 3;
    localparam int STROBE_PHASE = 4;
    localparam int ABORTED = 5;
    localparam int CORE_READY = 6;
    localparam int WRITE_LOST = 7;

    task automatic read_status(output logic [7:0] value);
        read_checked(STATUS, 1);
        value = register_value[STATUS];
    endtask

    task automatic wait_core_ready(realtime limit_ns = 20000.0);
        logic [7:0] value;
        realtime    deadline;
        deadline = $realtime + limit_ns;
        value = 8'h00;
        while (!value[CORE_READY] && $realtime < deadline)
            read_status(value);
        if (!value[CORE_READY])
            fail("CORE_READY did not rise");
        else if (monitor.updates_since_reset != 1)
            fail($sformatf("%0d trim updates between the core reset and CORE_READY, expected 1",
                           monitor.updates_since_reset));
    endtask

    task automatic wait_status_bit(int bit_index, bit level, realtime limit_ns, string what);
        logic [7:0] value;
        realtime    deadline;
        deadline = $realtime + limit_ns;
        read_status(value);
        while (value[bit_index] !== level && $realtime < deadline) begin
            ring_cycles(20);
            read_status(value);
        end
        if (value[bit_index] !== level)
            fail($sformatf("%s: STATUS %h", what, value));
    endtask

    // Strobes restart at a random parity, as a sampler would after its own reset.
    task automatic strobes_on();
        @(posedge clk_word);
        lane.strobe_parity = 1'($urandom);
        lane.strobe_on = 1'b1;
    endtask

    // Both resets are driven with nonblocking assignments. Some runs move them a set time after a
    // ring_clk edge, which can fall exactly on a clk_word or ring_clk edge, and there the
    // synchronizers, the lane model and the monitors must all see the level from before that edge.
    task automatic core_reset(int cycles);
        @(posedge clk_word);
        #0.1;
        rst_n <= 1'b0;
        repeat (cycles) @(posedge clk_word);
        #0.1;
        rst_n <= 1'b1;
    endtask

    task automatic ring_reset(int cycles);
        @(posedge ring_clk);
        #(ring_drive);
        ring_rst_n <= 1'b0;
        repeat (cycles) @(posedge ring_clk);
        #(ring_drive);
        ring_rst_n <= 1'b1;
    endtask

    task automatic power_up();
        rst_n <= 1'b0;
        ring_rst_n <= 1'b0;
        strobes_on();
        repeat (4) @(posedge ring_clk);
        #(ring_drive);
        ring_rst_n <= 1'b1;
        repeat (8) @(posedge clk_word);
        #0.1;
        rst_n <= 1'b1;
        ring_cycles(6);
        wait_core_ready();
    endtask

    // CASE FILES
    logic [63:0] case_words [0:1231];
    string       case_name;

    task automatic load_case(string name);
        int handle;
        string path;
        case_name = name;
        path = {"tests/cases/", name, ".hex"};
        for (int i = 0; i < 1232; i++)
            case_words[i] = '0;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail({"case file ", path, " cannot be read"});
            finish_run();
        end
        $fclose(handle);
        $readmemh(path, case_words);
    endtask

    function automatic void require_setup(int depth, int dwell, int iterations, int latency, int slot_base,
                                          int delay_step, int gain_step);
        int wanted [7];
        wanted = '{depth, dwell, iterations, latency, slot_base, delay_step, gain_step};
        for (int i = 0; i < 7; i++)
            if (case_words[i] != 64'(wanted[i]))
                fail($sformatf("%s: setup word %0d is %0d, this run needs %0d", case_name, i, case_words[i], wanted[i]));
        if (case_words[7] < 1 || case_words[7] > 4)
            fail($sformatf("%s: %0d runs", case_name, case_words[7]));
    endfunction

    // CALIBRATION RUNS
    int          depth_set = 4;
    int          dwell_set = 0;
    int          iterations_set = 2;
    int          latency_set = 8;
    int          slot_base_set = 0;
    int          delay_step_set = 8;
    int          gain_step_set = 8;
    logic [63:0] codes_before = {8{8'h80}};
    logic [63:0] codes_after = {8{8'h80}};
    logic [7:0]  status_after = 8'h00;
    longint      samples_total = 0;
    longint      strobes_total = 0;
    longint      passes_total = 0;
    int          build_cycles = 0;
    int          lanes = 0;
    int          end_readback_select = -1;   // calibrate() writes this readback through its run
    int          end_readback_row = 0;
    logic [63:0] end_readback_data = '0;
    logic [7:0]  held_tag = '0;              // READ_TAG, READ_TAG_ROW and READ_DATA before that run
    logic [7:0]  held_row = '0;
    logic [63:0] held_data = '0;

    task automatic configure(int depth, int dwell, int iterations, int latency, int slot_base,
                             int delay_step, int gain_step);
        tx_bytes[2] = 8'(depth);
        tx_bytes[3] = 8'(iterations);
        tx_bytes[4] = 8'(latency);
        tx_bytes[5] = 8'(slot_base);
        tx_bytes[6] = 8'(dwell);
        tx_bytes[7] = 8'(delay_step);
        tx_bytes[8] = 8'(gain_step);
        write_registers('h01, 7);
        depth_set = depth;
        dwell_set = dwell;
        iterations_set = iterations;
        latency_set = latency;
        slot_base_set = slot_base;
        delay_step_set = delay_step;
        gain_step_set = gain_step;
        lane.configure(depth, dwell, latency);
    endtask

    task automatic configure_from_case();
        configure(int'(case_words[0]), int'(case_words[1]), int'(case_words[2]), int'(case_words[3]),
                  int'(case_words[4]), int'(case_words[5]), int'(case_words[6]));
    endtask

    function automatic void dac_from_case(int run);
        longint delays [4];
        longint gains [4];
        int     base;
        base = 16 + 16 * run;
        for (int q = 0; q < 4; q++) begin
            delays[q] = longint'(case_words[base + q]);
            gains[q] = longint'(case_words[base + 4 + q]);
        end
        lane.set_dac(delays, gains, longint'(case_words[base + 8]), longint'(case_words[base + 9]),
                     longint'(case_words[base + 10]));
    endfunction

    // Starts a run and waits for its end. With abort_pass above 0 the run is aborted once pass
    // abort_pass - 1 shows on ofs_code.
    task automatic calibrate(int abort_pass, realtime limit_ns);
        logic [7:0] value;
        realtime    deadline;
        logic [7:0] runs_before;
        int         solve_cycles;
        read_checked('h10, 24);
        runs_before = register_value['h11];
        codes_before = register_word('h20, 8);
        lane.arm();
        write_register('h00, 8'h01);
        if (end_readback_select >= 0) begin
            readback_through_run(8'(end_readback_select), end_readback_row, limit_ns);
        end else begin
            wait_status_bit(BUSY, 1'b1, 5000.0, "run did not start");
            if (abort_pass > 0) begin
                deadline = $realtime + limit_ns;
                while (lane.passes_seen < abort_pass && $realtime < deadline)
                    ring_cycles(10);
                write_register('h00, 8'h02);
            end
            wait_status_bit(BUSY, 1'b0, limit_ns, "run did not end");
        end
        lane.close_pass();
        lane.armed = 1'b0;
        read_checked('h10, 51);
        status_after = register_value[STATUS];
        codes_after = register_word('h20, 8);
        passes_total += lane.passes_seen;
        strobes_total += lane.strobes_in_passes;
        samples_total += longint'(register_word('h40, 3));
        build_cycles = int'(register_word('h1C, 2));
        lanes = register_value['h1B];
        check_configuration_copies();
        if (!status_after[ABORTED] && !status_after[PIVOT] && lane.passes_seen != 4)
            fail($sformatf("%0d passes seen on ofs_code, expected 4", lane.passes_seen));

        // RUNS counts completed runs only
        if (register_value['h11] !== runs_before + 8'(status_after[DONE]))
            fail($sformatf("RUNS went from %0d to %0d in a run ending with STATUS %h", runs_before,
                           register_value['h11], status_after));

        // A solve that passes every pivot ends in cycle 316, inside its budget of about 400
        solve_cycles = int'(register_word('h1E, 2));
        if (status_after[DONE] && (solve_cycles < 316 || solve_cycles > 400))
            fail($sformatf("SOLVE_CYCLES reads %0d after a completed run", solve_cycles));
    endtask

    // Copies of DEPTH, ITERATIONS, LATENCY, SLOT_BASE, DWELL and the step limits, as written
    function automatic void check_configuration_copies();
        int written [7];
        written = '{depth_set, iterations_set == 0 ? -1 : iterations_set, latency_set, slot_base_set,
                    dwell_set > depth_set ? -1 : dwell_set, delay_step_set, gain_step_set};
        for (int i = 0; i < 7; i++)
            if (written[i] >= 0 && register_value['h12 + i] != 8'(written[i]))
                fail($sformatf("CONFIG copy %h reads %h, written %h", 'h12 + i, register_value['h12 + i],
                               written[i]));
    endfunction

    // Compare one run's results with run `run` of the case file.
    function automatic void check_run(int run);
        int          base;
        logic [63:0] expected;
        base = 16 + 16 * run;
        if (codes_after !== case_words[base + 11])
            fail($sformatf("%s run %0d: codes %h, expected %h", case_name, run, codes_after, case_words[base + 11]));
        expected = register_word('h30, 8);
        if (expected !== case_words[base + 12])
            fail($sformatf("%s run %0d: delay estimates %h, expected %h", case_name, run, expected,
                           case_words[base + 12]));
        expected = register_word('h38, 8);
        if (expected !== case_words[base + 13])
            fail($sformatf("%s run %0d: gain estimates %h, expected %h", case_name, run, expected,
                           case_words[base + 13]));
        if ((status_after & 8'h2E) !== case_words[base + 14][7:0])
            fail($sformatf("%s run %0d: STATUS %h, expected flags %h", case_name, run, status_after,
                           case_words[base + 14]));
        if (register_word('h40, 3) !== case_words[base + 15])
            fail($sformatf("%s run %0d: SAMPLES %0d, expected %0d", case_name, run, register_word('h40, 3),
                           case_words[base + 15]));
        check_trim_ports();
    endfunction

    // The DAC must hold the codes that the registers report.
    function automatic void check_trim_ports();
        for (int q = 0; q < 4; q++)
            if (lane.delay_code[q] !== codes_after[8*q +: 8] || lane.gain_code[q] !== codes_after[32 + 8*q +: 8])
                fail($sformatf("DAC holds codes %h/%h for phase %0d, registers read %h/%h", lane.delay_code[q],
                               lane.gain_code[q], q, codes_after[8*q +: 8], codes_after[32 + 8*q +: 8]));
    endfunction

    // READBACK
    logic [7:0] readback_space = 8'hFF;
    logic [7:0] readback_row = 8'hFF;

    // Writes READ_SPACE and READ_ROW and waits for READ_TAG to show that row.
    task automatic request_row(logic [7:0] select, int row);
        tx_bytes[2] = select;
        tx_bytes[3] = 8'(row);
        write_registers('h08, 2);
        await_row(select, row);
    endtask

    task automatic await_row(logic [7:0] select, int row);
        logic [7:0] status;
        realtime    deadline;
        readback_space = select;
        readback_row = 8'(row);
        deadline = $realtime + 5000.0;
        do begin
            read_registers('h19, 23, status);
        end while (!(register_value['h19] == (8'h80 | select) && register_value['h1A] == 8'(row))
                   && $realtime < deadline);
        if (register_value['h19] != (8'h80 | select) || register_value['h1A] != 8'(row))
            fail($sformatf("readback of select %h row %0d never arrived (tag %h row %h)", select, row,
                           register_value['h19], register_value['h1A]));
    endtask

    // Readback writes from the start of a run to its end. While the run is busy each is refused,
    // with 0x08 while the start is still in transfer and 0x02 after that. The first one taken must
    // find the run ended, and its row must arrive.
    task automatic readback_through_run(logic [7:0] select, int row, realtime limit_ns);
        logic [7:0] status;
        logic [7:0] value;
        int         refused;
        realtime    deadline;
        deadline = $realtime + limit_ns;
        refused = 0;
        do begin
            tx_bytes[2] = select;
            tx_bytes[3] = 8'(row);
            write_raw('h08, 2, status);
            if (status == 8'h02)
                refused++;
            else if (status != 8'h01 && status != 8'h08)
                fail($sformatf("readback write during a run gave status %h", status));

            // A refused readback leaves the previous one in place
            if (status == 8'h02 && refused % 64 == 1) begin
                read_checked('h19, 23);
                if (register_value['h19] != held_tag || register_value['h1A] != held_row
                    || register_word('h28, 8) !== held_data)
                    fail($sformatf("readback registers %h %h %h during a run, %h %h %h before it",
                                   register_value['h19], register_value['h1A], register_word('h28, 8), held_tag,
                                   held_row, held_data));
            end
        end while (status != 8'h01 && $realtime < deadline);
        if (status != 8'h01)
            fail("no readback write was taken after the run");
        if (refused == 0)
            fail("no readback write met the run busy");
        read_status(value);
        if (value[BUSY])
            fail($sformatf("readback write taken while the run was busy (STATUS %h)", value));
        await_row(select, row);
        end_readback_data = register_word('h28, 8);
    endtask

    // Whole frames on ring_in, driven from stream_data and stream_frame, with ring_out recorded in
    // seen_data and seen_frame until eight cycles after the last.
    logic [7:0] stream_data [64];
    bit         stream_frame [64];
    logic [7:0] seen_data [72];
    bit         seen_frame [72];

    task automatic send_stream(int length);
        fork
            begin
                for (int i = 0; i < length; i++) begin
                    @(posedge node_clk);
                    #(ring_drive);
                    ring_in_data = stream_data[i];
                    ring_in_frame = stream_frame[i];
                end
                @(posedge node_clk);
                #(ring_drive);
                ring_in_data = 8'h00;
                ring_in_frame = 1'b0;
            end
            begin
                for (int i = 0; i < length + 8; i++) begin
                    @(posedge node_clk);
                    #(ring_drive);
                    seen_data[i] = ring_out_data;
                    seen_frame[i] = (ring_out_frame === 1'b1);
                end
            end
        join
    endtask

    function automatic void stream_byte(inout int length, input logic [7:0] data, input bit frame);
        stream_data[length] = data;
        stream_frame[length] = frame;
        length++;
    endfunction

    // Readback requests, each with a read of READ_TAG to READ_DATA close behind it, until one read has
    // caught its request pending. There READ_TAG bit 7 must be clear and the three registers must
    // still show the previous readback. The requests alternate between the row and its neighbour.
    task automatic watch_pending(logic [7:0] select, int row);
        bit caught;
        caught = 1'b0;
        for (int attempt = 0; attempt < 24 && !caught; attempt++) begin
            logic [7:0]  old_tag;
            logic [7:0]  old_row;
            logic [63:0] old_data;
            logic [7:0]  answer [32];
            logic [63:0] data;
            int          target;
            int          length;
            int          frame;
            int          count;
            logic [7:0]  write_status;
            old_tag = register_value['h19];
            old_row = register_value['h1A];
            old_data = register_word('h28, 8);
            target = (attempt % 2 == 0) ? (row ^ 1) : row;

            // write frame, 2 to 7 idle cycles, read frame
            length = 0;
            stream_byte(length, 8'h00, 1'b1);
            stream_byte(length, 8'h88, 1'b1);
            stream_byte(length, select, 1'b1);
            stream_byte(length, 8'(target), 1'b1);
            stream_byte(length, 8'h00, 1'b1);
            for (int i = 0; i < 2 + attempt % 6; i++)
                stream_byte(length, 8'h00, 1'b0);
            stream_byte(length, 8'h00, 1'b1);
            stream_byte(length, 8'h19, 1'b1);
            for (int i = 0; i < 24; i++)
                stream_byte(length, 8'($urandom), 1'b1);
            send_stream(length);

            frame = 0;
            count = 0;
            write_status = 8'h00;
            for (int i = 0; i < length + 8; i++) begin
                if (seen_frame[i] && frame == 0)
                    write_status = seen_data[i];
                else if (seen_frame[i] && frame == 1 && count < 32)
                    answer[count++] = seen_data[i];
                if (i > 0 && seen_frame[i - 1] && !seen_frame[i])
                    frame++;
            end
            if (write_status != 8'h01 || count != 26 || answer[25] != 8'h01)
                fail($sformatf("readback write and read gave status %h, %0d bytes, status %h", write_status,
                               count, answer[25]));
            for (int i = 0; i < 8; i++)
                data[8*i +: 8] = answer[2 + 15 + i];
            if (!answer[2][7]) begin
                caught = 1'b1;
                if (answer[2] != (old_tag & 8'h7F) || answer[3] != old_row || data !== old_data)
                    fail($sformatf("while a readback was pending: tag %h row %h data %h, previous %h %h %h",
                                   answer[2], answer[3], data, old_tag, old_row, old_data));
            end
            await_row(select, target);
        end
        if (!caught)
            fail("no read caught a readback pending");
    endtask

    task automatic readback(int space, int bank, int row, output logic [63:0] data);
        logic [7:0] select;
        select = 8'((bank << 2) | space);
        // A repeated request would be answered by the old tag at once, so step off it first.
        if (select == readback_space && 8'(row) == readback_row)
            request_row(select, row ^ 1);
        request_row(select, row);
        data = register_word('h28, 8);
    endtask

    task automatic compare_bank_row(int bank, int row);
        logic [63:0] data;
        readback(0, bank, row, data);
        if (data !== case_words[80 + 128 * bank + row])
            fail($sformatf("%s bank %0d row %0d: %h, expected %h", case_name, bank, row, data,
                           case_words[80 + 128 * bank + row]));
    endtask

    task automatic compare_spectrum();
        logic [63:0] data;
        for (int row = 0; row < 64; row++) begin
            readback(1, 0, row, data);
            if (data !== case_words[1104 + row])
                fail($sformatf("%s spectrum row %0d: %h, expected %h", case_name, row, data, case_words[1104 + row]));
        end
    endtask

    task automatic compare_normal();
        logic [63:0] data;
        int          compared;
        compared = 0;
        for (int row = 0; row < 64; row++) begin
            if (case_words[9][row]) begin
                readback(2, 0, row, data);
                compared++;
                if (data !== case_words[1168 + row])
                    fail($sformatf("%s normal row %0d: %h, expected %h", case_name, row, data,
                                   case_words[1168 + row]));
            end
        end
        if (compared == 0)
            fail($sformatf("%s: no normal-store row to compare", case_name));
    endtask

    // Eight rows spread over the phases and offsets, in every bank
    task automatic compare_bank_sample(int phases);
        for (int i = 0; i < 8; i++) begin
            int row;
            row = ((i % phases) << 5) | ((i * 11 + 3) % 32);
            for (int bank = 0; bank < 8; bank++)
                compare_bank_row(bank, row);
        end
    endtask

    // Runs every calibration run of the loaded case and compares each.
    task automatic run_case(realtime limit_ns);
        int runs;
        int abort_pass;
        runs = int'(case_words[7]);
        abort_pass = int'(case_words[8]);
        configure_from_case();
        for (int run = 0; run < runs; run++) begin
            dac_from_case(run);
            calibrate(abort_pass, limit_ns);
            check_run(run);
            if (status_after[PIVOT])
                fail($sformatf("%s run %0d: PIVOT set", case_name, run));
        end
    endtask

    // CLOSED-LOOP RULES
    // Deviation of each code from its target, relative to the phase means.
    function automatic void deviations(logic [63:0] codes, int run, output real delay_dev [4],
                                       output real gain_dev [4]);
        real delay_target [4];
        real gain_target [4];
        real delay_mean;
        real gain_mean;
        real delay_target_mean;
        real gain_target_mean;
        int  base;
        base = 16 + 16 * run;
        delay_mean = 0.0;
        gain_mean = 0.0;
        delay_target_mean = 0.0;
        gain_target_mean = 0.0;
        for (int q = 0; q < 4; q++) begin
            delay_target[q] = 128.0 - real'(longint'(case_words[base + q])) / 2.0;
            gain_target[q] = 128.0 - real'(longint'(case_words[base + 4 + q])) / 128.0;
            delay_mean += real'(codes[8*q +: 8]) / 4.0;
            gain_mean += real'(codes[32 + 8*q +: 8]) / 4.0;
            delay_target_mean += delay_target[q] / 4.0;
            gain_target_mean += gain_target[q] / 4.0;
        end
        for (int q = 0; q < 4; q++) begin
            delay_dev[q] = (real'(codes[8*q +: 8]) - delay_mean) - (delay_target[q] - delay_target_mean);
            gain_dev[q] = (real'(codes[32 + 8*q +: 8]) - gain_mean) - (gain_target[q] - gain_target_mean);
        end
    endfunction

    function automatic void check_convergence(int run);
        real before_delay [4];
        real before_gain [4];
        real after_delay [4];
        real after_gain [4];
        real delay_mean;
        real gain_mean;
        deviations(codes_before, run, before_delay, before_gain);
        deviations(codes_after, run, after_delay, after_gain);
        delay_mean = 0.0;
        gain_mean = 0.0;
        for (int q = 0; q < 4; q++) begin
            delay_mean += real'(codes_after[8*q +: 8]) / 4.0;
            gain_mean += real'(codes_after[32 + 8*q +: 8]) / 4.0;
            check_deviation("delay", q, run, before_delay[q], after_delay[q]);
            check_deviation("gain", q, run, before_gain[q], after_gain[q]);
        end
        if (delay_mean < 127.0 || delay_mean > 129.0 || gain_mean < 127.0 || gain_mean > 129.0)
            fail($sformatf("run %0d: mean codes %.2f and %.2f, not within 1 of 128", run, delay_mean, gain_mean));
    endfunction

    function automatic void check_deviation(string kind, int phase, int run, real start, real finish);
        if ((start > 2.0 || start < -2.0) &&
            (finish * start < 0.0 ? (finish > 2.0 || finish < -2.0) : (finish * finish >= start * start)))
            fail($sformatf("run %0d: %s code of phase %0d went from deviation %.2f to %.2f", run, kind, phase,
                           start, finish));
        if (run >= 2 && (finish > 2.0 || finish < -2.0))
            fail($sformatf("run %0d: %s code of phase %0d still %.2f from its target", run, kind, phase, finish));
    endfunction

    // RUNS
    task automatic test_workload();
        watchdog_ns = 2000000.0;
        load_case("workload");
        require_setup(5, 0, 2, 8, 1, 8, 8);
        power_up();
        configure_from_case();
        for (int run = 0; run < int'(case_words[7]); run++) begin
            dac_from_case(run);
            calibrate(0, 400000.0);
            check_run(run);
            check_convergence(run);
        end
        compare_spectrum();
        compare_normal();
        compare_bank_sample(4);
        $display("FIGURE samples_accumulated %0d", samples_total);
        $display("FIGURE samples_dropped %0d", strobes_total - 32 * passes_total - samples_total);
        $display("FIGURE normal_build_cycles %0d", build_cycles);
        $display("FIGURE cmac_lanes %0d", lanes);
        if (lanes < 1 || lanes > 3)
            fail($sformatf("LANES reads %0d", lanes));
    endtask

    task automatic test_common();
        logic [63:0] reference [4];
        int          runs;
        watchdog_ns = 2000000.0;
        load_case("workload");
        for (int run = 0; run < 4; run++)
            reference[run] = case_words[16 + 16 * run + 11];
        load_case("common");
        require_setup(5, 0, 2, 8, 1, 8, 8);
        power_up();
        runs = int'(case_words[7]);
        configure_from_case();
        for (int run = 0; run < runs; run++) begin
            real delay_mean;
            real gain_mean;
            dac_from_case(run);
            calibrate(0, 400000.0);
            check_run(run);
            if (status_after[PIVOT])
                fail($sformatf("run %0d: PIVOT with a common sampler error", run));
            delay_mean = 0.0;
            gain_mean = 0.0;
            for (int i = 0; i < 8; i++) begin
                int difference;
                difference = int'(codes_after[8*i +: 8]) - int'(reference[run][8*i +: 8]);
                if (difference > 1 || difference < -1)
                    fail($sformatf("run %0d: code %0d is %0d, %0d without the sampler error", run, i,
                                   codes_after[8*i +: 8], reference[run][8*i +: 8]));
                if (i < 4)
                    delay_mean += real'(codes_after[8*i +: 8]) / 4.0;
                else
                    gain_mean += real'(codes_after[8*i +: 8]) / 4.0;
            end
            if (delay_mean < 127.0 || delay_mean > 129.0 || gain_mean < 127.0 || gain_mean > 129.0)
                fail($sformatf("run %0d: mean codes %.2f and %.2f moved", run, delay_mean, gain_mean));
        end
    endtask

    // The pulse peaks at 2.05 UI, so the largest bin of offsets 0 to 7 is at lag 2.
    task automatic check_pulse_peak(int phase, int fine);
        logic [63:0] rows [8];
        int          best;
        longint      best_value;
        for (int bank = 0; bank < 8; bank++)
            readback(0, bank, (phase << 5) | fine, rows[bank]);
        best = 0;
        best_value = longint'($signed(rows[0][31:0]));
        for (int lag = 1; lag < 16; lag++) begin
            longint value;
            value = longint'($signed(rows[lag / 2][32 * (lag % 2) +: 32]));
            if (value > best_value) begin
                best_value = value;
                best = lag;
            end
        end
        if (best != 2)
            fail($sformatf("%s row {%0d, %0d}: pulse peak at lag %0d, expected 2", case_name, phase, fine, best));
    endtask

    task automatic test_latency();
        string names [2];
        int    latencies [2];
        int    slot_bases [2];
        watchdog_ns = 1000000.0;
        names = '{"latency4", "latency19"};
        latencies = '{4, 19};
        slot_bases = '{15, 1};
        power_up();
        for (int i = 0; i < 2; i++) begin
            load_case(names[i]);
            require_setup(5, 0, 2, latencies[i], slot_bases[i], 8, 8);
            run_case(200000.0);
            compare_bank_sample(4);
            for (int phase = 0; phase < 4; phase++)
                check_pulse_peak(phase, 4 * i + phase);
        end
    endtask

    task automatic test_rows();
        watchdog_ns = 1000000.0;
        power_up();
        load_case("rows_dwell");
        require_setup(3, 2, 2, 8, 1, 8, 8);
        run_case(200000.0);
        compare_bank_sample(4);
        load_case("rows_depth0");
        require_setup(0, 5, 2, 8, 1, 8, 8);
        run_case(200000.0);
        compare_bank_sample(4);

        // Samples to one row two apart: DWELL 1 with every seventh strobe missing
        lane.constant_words = 1'b1;
        lane.check_sweep = 1'b0;
        lane.gap_period = 7;
        configure(2, 1, 1, 8, 2, 8, 8);
        calibrate(1, 200000.0);
        if (!status_after[ABORTED])
            fail("pass with missing strobes was not aborted after pass 0");
        check_constant_rows(0, 2);
    endtask

    // With every tap word equal, each sample of a row has one value s, so each bin is n x s x level
    // for the row's sample count n. Strobes are dropped on purpose, so n may differ by one between
    // rows, but it must be common to the sixteen lags and the counts of a pass must add up.
    task automatic check_constant_rows(int phase, int depth);
        logic [127:0] word;
        logic [63:0]  rows [8];
        longint       total;
        word = lane.SCRAMBLE;
        total = 0;
        for (int fine = 0; fine < 32; fine++) begin
            int     slot;
            longint sample;
            longint count;
            slot = 4 * slot_base_set + phase;
            sample = longint'($signed(lane.sample_of(word, word, word, slot, fine)));
            for (int bank = 0; bank < 8; bank++)
                readback(0, bank, (phase << 5) | fine, rows[bank]);
            count = -1;
            for (int lag = 0; lag < 16; lag++) begin
                longint bin;
                longint weight;
                int     symbol;
                bin = longint'($signed(rows[lag / 2][32 * (lag % 2) +: 32]));
                symbol = (slot - lag) & 63;
                weight = sample * lane.level(word[2 * symbol +: 2]);
                if (weight == 0) begin
                    if (bin != 0)
                        fail($sformatf("row {%0d, %0d} lag %0d: %0d where the sample is 0", phase, fine, lag, bin));
                end else if (count < 0) begin
                    count = bin / weight;
                    if (count * weight != bin || count < (1 << depth) - 1 || count > (1 << depth) + 1)
                        fail($sformatf("row {%0d, %0d} lag %0d: bin %0d is not about %0d samples of %0d", phase,
                                       fine, lag, bin, 1 << depth, weight));
                end else if (bin != count * weight)
                    fail($sformatf("row {%0d, %0d} lag %0d: bin %0d, expected %0d x %0d", phase, fine, lag, bin,
                                   count, weight));
            end
            total += (count < 0) ? (longint'(1) << depth) : count;
        end
        if (total != 32 * (longint'(1) << depth))
            fail($sformatf("phase %0d rows hold %0d samples, expected %0d", phase, total, 32 << depth));
    endtask

    task automatic test_deep();
        watchdog_ns = 6000000.0;
        load_case("deep");
        require_setup(16, 0, 2, 8, 1, 8, 8);
        power_up();
        run_case(5000000.0);
        if (!status_after[ABORTED])
            fail("deep run was not aborted");
        for (int row = 0; row < 32; row++)
            for (int bank = 0; bank < 8; bank++)
                compare_bank_row(bank, row);
    endtask

    task automatic test_saturate();
        bit seen_low;
        bit seen_high;
        bit seen_saturated;
        int runs;
        watchdog_ns = 2000000.0;
        load_case("saturate");
        require_setup(5, 0, 2, 8, 1, 64, 64);
        power_up();
        runs = int'(case_words[7]);
        configure_from_case();
        seen_low = 1'b0;
        seen_high = 1'b0;
        seen_saturated = 1'b0;
        for (int run = 0; run < runs; run++) begin
            dac_from_case(run);
            calibrate(0, 400000.0);
            check_run(run);
            for (int i = 0; i < 8; i++) begin
                int change;
                int limit;
                change = int'(codes_after[8*i +: 8]) - int'(codes_before[8*i +: 8]);
                limit = (i < 4) ? delay_step_set : gain_step_set;
                if (change > limit || change < -limit)
                    fail($sformatf("run %0d: code %0d moved by %0d, beyond its step limit", run, i, change));
                if (codes_after[8*i +: 8] == 8'd0)
                    seen_low = 1'b1;
                if (codes_after[8*i +: 8] == 8'd255)
                    seen_high = 1'b1;
            end
            if (status_after[SATURATED])
                seen_saturated = 1'b1;
        end
        if (!(seen_low && seen_high && seen_saturated))
            fail($sformatf("codes never reached both 0 and 255 with SATURATED (%b %b %b)", seen_low, seen_high,
                           seen_saturated));
    endtask

    // RESETS
    localparam int CORE_RESET_CYCLES = 8;
    localparam int RING_RESET_CYCLES = 4;

    // Two configurations that differ in every bit that the registers use
    logic [7:0] pattern_low [7] = '{8'd5, 8'd5, 8'd5, 8'd5, 8'd5, 8'h55, 8'h55};
    logic [7:0] pattern_high [7] = '{8'd10, 8'd10, 8'd10, 8'd10, 8'd10, 8'hAA, 8'hAA};
    logic [7:0] reset_copies [7] = '{8'd4, 8'd2, 8'd8, 8'd0, 8'd0, 8'd8, 8'd8};

    task automatic write_pattern(bit high, logic [7:0] expected = 8'h01);
        for (int i = 0; i < 7; i++)
            tx_bytes[2 + i] = high ? pattern_high[i] : pattern_low[i];
        write_registers('h01, 7, expected);
    endtask

    // Like write_pattern, but returns the status instead of checking it
    task automatic send_pattern(bit high, output logic [7:0] status);
        realtime deadline;
        deadline = $realtime + RETRY_NS;
        forever begin
            for (int i = 0; i < 7; i++)
                tx_bytes[2 + i] = high ? pattern_high[i] : pattern_low[i];
            write_raw('h01, 7, status);
            if (status != 8'h08 || $realtime > deadline)
                break;
            ring_cycles(3);
        end
    endtask

    // 0 for the reset values, 1 and 2 for the two patterns, -1 for a mixture
    function automatic int copies_match();
        bit low;
        bit high;
        bit initial_values;
        low = 1'b1;
        high = 1'b1;
        initial_values = 1'b1;
        for (int i = 0; i < 7; i++) begin
            low &= (register_value['h12 + i] == pattern_low[i]);
            high &= (register_value['h12 + i] == pattern_high[i]);
            initial_values &= (register_value['h12 + i] == reset_copies[i]);
        end
        return initial_values ? 0 : (low ? 1 : (high ? 2 : -1));
    endfunction

    task automatic wait_copies(int wanted, realtime limit_ns, string what);
        realtime deadline;
        deadline = $realtime + limit_ns;
        read_checked('h12, 7);
        while (copies_match() != wanted && $realtime < deadline) begin
            ring_cycles(10);
            read_checked('h12, 7);
        end
        if (copies_match() != wanted)
            fail($sformatf("%s: CONFIG copies %h %h %h %h %h %h %h", what, register_value['h12],
                           register_value['h13], register_value['h14], register_value['h15], register_value['h16],
                           register_value['h17], register_value['h18]));
    endtask

    task automatic wait_copy_values(logic [7:0] wanted [3], realtime limit_ns, string what);
        realtime deadline;
        deadline = $realtime + limit_ns;
        read_checked('h12, 3);
        while ({register_value['h12], register_value['h13], register_value['h14]}
               != {wanted[0], wanted[1], wanted[2]} && $realtime < deadline) begin
            ring_cycles(10);
            read_checked('h12, 3);
        end
        if ({register_value['h12], register_value['h13], register_value['h14]} != {wanted[0], wanted[1], wanted[2]})
            fail($sformatf("%s: copies read %0d %0d %0d", what, register_value['h12], register_value['h13],
                           register_value['h14]));
    endtask

    // The first shadow with CORE_READY set must already show the state after the reset.
    task automatic check_after_core_reset(string what);
        wait_core_ready();
        read_checked('h10, 24);
        if (register_value['h10] & 8'h2F)
            fail($sformatf("%s: STATUS %h after a core reset", what, register_value['h10]));
        if (register_value['h11] != 8'h00)
            fail($sformatf("%s: RUNS %0d after a core reset", what, register_value['h11]));
        if (copies_match() != 0)
            fail($sformatf("%s: CONFIG copies not at their reset values", what));
        if (register_word('h20, 8) !== {8{8'h80}})
            fail($sformatf("%s: codes %h after a core reset", what, register_word('h20, 8)));
    endtask

    task automatic wait_word_cycles(int count);
        repeat (count) @(posedge clk_word);
        #0.1;
    endtask

    task automatic test_core_reset();
        logic [7:0] status;
        watchdog_ns = 1500000.0;
        power_up();

        // A completed run, so RUNS and the codes leave their reset values
        configure(0, 0, 1, 8, 2, 8, 8);
        lane.set_dac('{20, -20, 10, -10}, '{1000, -1000, 500, -500}, 0, 65536, 0);
        calibrate(0, 200000.0);
        if (!status_after[DONE] || register_value['h11] != 8'd1)
            fail("first run did not complete");

        // Core reset swept in clk_word steps across a configuration handshake
        for (int step = 0; step < 112; step++) begin
            send_pattern(step[0], status);
            if (status != 8'h01)
                fail($sformatf("step %0d: write before the reset gave %h", step, status));
            wait_word_cycles(step);
            core_reset(CORE_RESET_CYCLES);
            check_after_core_reset($sformatf("handshake step %0d", step));
            write_pattern(!step[0]);
            wait_copies(step[0] ? 1 : 2, 3000.0, $sformatf("handshake step %0d, next write", step));
        end

        // Core reset swept across the snapshot, from a ring_clk edge
        for (int step = 0; step < 120; step += 2) begin
            write_pattern(step[1]);
            wait_copies(step[1] ? 2 : 1, 3000.0, "snapshot sweep");
            @(posedge ring_clk);
            wait_word_cycles(step);
            core_reset(CORE_RESET_CYCLES);
            check_after_core_reset($sformatf("snapshot step %0d", step));
        end

        // A start taken just before a core reset must never run after it
        for (int step = 0; step < 48; step += 3) begin
            tx_bytes[2] = 8'h01;
            write_raw('h00, 1, status);
            if (status != 8'h01)
                fail($sformatf("start before the reset gave %h", status));
            wait_word_cycles(step);
            core_reset(CORE_RESET_CYCLES);
            check_after_core_reset($sformatf("start step %0d", step));
            repeat (8) begin
                read_status(status);
                if (status[BUSY] || status[DONE])
                    fail($sformatf("start step %0d: the start ran after the core reset (STATUS %h)", step, status));
                ring_cycles(20);
            end
        end

        // Writes while the core is held in reset are refused and never act later
        @(posedge clk_word);
        #0.1;
        rst_n <= 1'b0;
        ring_cycles(4);
        write_pattern(1'b1, 8'h04);
        tx_bytes[2] = 8'h01;
        write_raw('h00, 1, status);
        if (status != 8'h04)
            fail($sformatf("start during a core reset gave %h", status));
        read_status(status);
        if (status[CORE_READY])
            fail("CORE_READY set during a core reset");
        wait_word_cycles(20);
        rst_n <= 1'b1;
        check_after_core_reset("writes during reset");
        repeat (8) begin
            read_status(status);
            if (status[BUSY])
                fail("a start refused during the core reset ran later");
            ring_cycles(20);
        end

        // A strobe and a ring frame in the first cycle after the reset ends, in both strobe phases.
        // A short frame is used, so its status byte comes before CORE_READY can rise.
        for (int step = 0; step < 4; step++) begin
            @(posedge clk_word);
            #0.1;
            rst_n <= 1'b0;
            wait_word_cycles(CORE_RESET_CYCLES - 1);
            if ((word_cycle & 1) != (int'(lane.strobe_parity) ^ step[0]))
                wait_word_cycles(1);
            rst_n <= 1'b1;
            if (step[1]) begin
                read_registers('h10, 1, status);
                if (status != 8'h01)
                    fail($sformatf("read in the first ring cycle after a core reset gave status %h", status));
            end else begin
                tx_bytes[2] = 8'd9;
                write_raw('h01, 1, status);
                if (status != 8'h04)
                    fail($sformatf("write in the first ring cycle after a core reset gave status %h", status));
            end
            check_after_core_reset($sformatf("first cycle, step %0d", step));
        end

        // Strobes that resume only after the reset, at every value of the divider counter and in
        // both parities. The first one may hold the counter, which must never give a short pulse.
        for (int delay = 0; delay < 8; delay++) begin
            lane.strobe_on = 1'b0;
            core_reset(CORE_RESET_CYCLES);
            wait_word_cycles(12 + delay);
            lane.strobe_parity = 1'(word_cycle);
            lane.strobe_on = 1'b1;
            check_after_core_reset($sformatf("strobes %0d cycles after the reset", 12 + delay));
        end

        // The holding registers keep the last pattern through a core reset, so a write of one
        // register must leave every other copy at its reset value.
        write_pattern(1'b1);
        wait_copies(2, 3000.0, "pattern before the single writes");
        for (int address = 1; address <= 7; address++) begin
            logic [7:0] value;
            realtime    deadline;
            value = (address == 5) ? 8'd3 : pattern_low[address - 1];
            core_reset(CORE_RESET_CYCLES);
            check_after_core_reset($sformatf("single write of %h", address));
            write_register(address, value);
            deadline = $realtime + 3000.0;
            do
                read_checked('h12, 7);
            while (register_value['h11 + address] != value && $realtime < deadline);
            for (int i = 0; i < 7; i++)
                if (register_value['h12 + i] != ((i == address - 1) ? value : reset_copies[i]))
                    fail($sformatf("single write of %h: CONFIG copy %h reads %h", address, 'h12 + i,
                                   register_value['h12 + i]));
        end

        // The core still calibrates after all of that
        configure(0, 0, 1, 8, 3, 8, 8);
        calibrate(0, 200000.0);
        if (!status_after[DONE] || register_value['h11] != 8'd1)
            fail("run after the core resets did not complete");
    endtask

    task automatic test_ring_reset();
        logic [7:0] status;
        int         previous;
        int         copies;
        watchdog_ns = 1500000.0;
        power_up();
        write_pattern(1'b0);
        wait_copies(1, 3000.0, "first write");

        // Ring reset swept in 1 ns steps across a configuration handshake
        for (int step = 0; step < 100; step++) begin
            previous = copies_match();
            send_pattern(previous == 1, status);
            if (status != 8'h01)
                fail($sformatf("step %0d: write before the ring reset gave %h", step, status));
            #(step * 1.0);
            ring_rst_n <= 1'b0;
            repeat (RING_RESET_CYCLES) @(posedge ring_clk);
            #0.3;
            ring_rst_n <= 1'b1;
            ring_cycles(100);
            read_checked('h12, 7);
            copies = copies_match();
            if (copies != 1 && copies != 2)
                fail($sformatf("step %0d: torn configuration after a ring reset", step));
            ring_cycles(100);
            read_checked('h12, 7);
            if (copies_match() != copies)
                fail($sformatf("step %0d: configuration changed after a ring reset", step));
        end

        // Ring resets during a run, swept across the snapshot
        configure(4, 0, 1, 8, 1, 8, 8);
        lane.set_dac('{20, -20, 10, -10}, '{1000, -1000, 500, -500}, 0, 65536, 0);
        read_checked('h20, 8);
        codes_before = register_word('h20, 8);
        write_register('h00, 8'h01);
        wait_status_bit(BUSY, 1'b1, 5000.0, "run did not start");
        for (int step = 0; step < 120; step += 3) begin
            @(posedge ring_clk);
            #(step * 1.0);
            ring_rst_n <= 1'b0;
            repeat (RING_RESET_CYCLES) @(posedge ring_clk);
            #0.3;
            ring_rst_n <= 1'b1;
            ring_cycles(30);
            read_checked('h10, 9);
            if (!register_value['h10][BUSY] && !register_value['h10][DONE])
                fail($sformatf("snapshot step %0d: STATUS %h during a run", step, register_value['h10]));
            if (register_value['h12] != 8'd4 || register_value['h15] != 8'd1)
                fail($sformatf("snapshot step %0d: CONFIG copies %h %h during a run", step, register_value['h12],
                               register_value['h15]));
        end
        wait_status_bit(BUSY, 1'b0, 200000.0, "run did not end");
        read_checked('h10, 24);
        if (!register_value['h10][DONE] || register_value['h11] != 8'd1)
            fail($sformatf("run under ring resets: STATUS %h RUNS %0d", register_value['h10], register_value['h11]));
        codes_after = register_word('h20, 8);
        check_trim_ports();

        // A frame that starts in the first ring_clk cycle after a ring reset is still running when
        // the synchronized reset ends, so it is dropped to its end with the output idle. One that
        // starts two cycles after the reset is answered.
        for (int kind = 0; kind < 2; kind++) begin
            read_checked('h12, 7);
            previous = copies_match();
            ring_reset(RING_RESET_CYCLES);
            tx_bytes[0] = 8'h00;
            if (kind == 0) begin
                tx_bytes[1] = 8'h10;
                tx_bytes[2] = 8'h00;
                tx_bytes[3] = 8'h00;
            end else begin
                tx_bytes[1] = 8'h81;
                for (int i = 0; i < 7; i++)
                    tx_bytes[2 + i] = (previous == 1) ? pattern_high[i] : pattern_low[i];
                tx_bytes[9] = 8'h00;
            end
            ring_frame(kind == 0 ? 4 : 10);
            if (rx_count != 0)
                fail($sformatf("frame in the first cycle after a ring reset came back with %0d bytes", rx_count));
            ring_cycles(100);
            read_checked('h12, 7);
            if (copies_match() != previous)
                fail("write in the first cycle after a ring reset was taken");
        end
        ring_reset(RING_RESET_CYCLES);
        ring_cycles(1);
        read_registers('h10, 1, status);
        if (status != 8'h01)
            fail($sformatf("read two cycles after a ring reset gave status %h", status));
    endtask

    task automatic test_both_resets();
        logic [7:0] status;
        int         updates;
        watchdog_ns = 1500000.0;
        load_case("workload");

        // From the random start, both resets together and no strobe yet
        rst_n <= 1'b0;
        ring_rst_n <= 1'b0;
        lane.strobe_on = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1;
        ring_rst_n <= 1'b1;
        rst_n <= 1'b1;
        ring_cycles(6);
        write_pattern(1'b1, 8'h04);
        tx_bytes[2] = 8'h01;
        write_raw('h00, 1, status);
        if (status != 8'h04)
            fail($sformatf("start before the first strobe gave %h", status));
        tx_bytes[2] = 8'd1;
        write_registers('h0A, 1, 8'h10);
        write_raw('h01, 0, status);
        if (status != 8'h01)
            fail($sformatf("empty write before the first strobe gave status %h", status));
        repeat (10) begin
            read_status(status);
            if (status[CORE_READY])
                fail("CORE_READY set before the first strobe");
            ring_cycles(30);
        end
        if (ofs_code !== 11'd0)
            fail($sformatf("ofs_code %h before the first strobe", ofs_code));
        if (monitor.updates_since_reset != 0)
            fail("trim_update before the first strobe");
        strobes_on();
        check_after_core_reset("first strobe");

        // A core reset that starts between three ring cycles before a write's status byte and one
        // cycle after it leaves the core no clock to take the write, and CORE_READY cannot return
        // before that byte. The write is refused, or answered done and then withdrawn with
        // WRITE_LOST, reported once.
        begin
            bit         withdrawn;
            logic [7:0] answer;
            withdrawn = 1'b0;
            for (int lead = -1; lead <= 3; lead++) begin
                fork
                    send_pattern(lead[0], answer);
                    begin
                        repeat (10 - lead) @(posedge ring_clk);
                        #2;
                        rst_n <= 1'b0;
                        wait_word_cycles(CORE_RESET_CYCLES);
                        rst_n <= 1'b1;
                    end
                join
                read_status(status);
                if (answer == 8'h01) begin
                    withdrawn = 1'b1;
                    if (!status[WRITE_LOST])
                        fail($sformatf("write taken %0d ring cycles after a core reset began: no WRITE_LOST", lead + 1));
                    read_status(status);
                    if (status[WRITE_LOST])
                        fail("WRITE_LOST still set after STATUS was read");
                end else if (answer != 8'h04)
                    fail($sformatf("write cut by a core reset gave status %h", answer));
                check_after_core_reset("write cut by a core reset");
            end
            if (!withdrawn)
                fail("no write was taken and then withdrawn by a core reset, so WRITE_LOST went untested");
        end

        // A slipped strobe sets STROBE_PHASE, which only a core reset clears
        wait_word_cycles(1);
        phase_check = 1'b0;
        lane.strobe_on = 1'b0;
        wait_word_cycles(1);
        lane.strobe_parity = !lane.strobe_parity;
        lane.strobe_on = 1'b1;
        wait_status_bit(STROBE_PHASE, 1'b1, 3000.0, "STROBE_PHASE not set by a slipped strobe");
        ring_reset(RING_RESET_CYCLES);
        ring_cycles(6);
        read_status(status);
        if (!status[STROBE_PHASE])
            fail("STROBE_PHASE cleared by a ring reset");
        @(posedge clk_word);
        #0.1;
        rst_n <= 1'b0;
        phase_check = 1'b1;
        wait_word_cycles(CORE_RESET_CYCLES);
        rst_n <= 1'b1;
        check_after_core_reset("strobe slip");
        read_status(status);
        if (status[STROBE_PHASE])
            fail("STROBE_PHASE still set after a core reset");

        // Both resets together in the middle of a run
        configure_from_case();
        dac_from_case(0);
        write_register('h00, 8'h01);
        wait_status_bit(BUSY, 1'b1, 5000.0, "run did not start");
        #20000.0;
        @(posedge ring_clk);
        #1;
        ring_rst_n <= 1'b0;
        rst_n <= 1'b0;
        wait_word_cycles(CORE_RESET_CYCLES);
        rst_n <= 1'b1;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1;
        ring_rst_n <= 1'b1;
        ring_cycles(6);
        check_after_core_reset("both resets in a run");
        updates = monitor.updates_since_reset;

        // Then the first workload run again, which must match the model exactly
        configure_from_case();
        calibrate(0, 400000.0);
        check_run(0);
        if (monitor.updates_since_reset != updates + 1)
            fail("run after both resets did not update the trim codes once");
    endtask

    // RING PROTOCOL
    task automatic test_ring();
        logic [7:0] status;
        int         length;
        int         updates;
        watchdog_ns = 1000000.0;
        power_up();

        // Frames for other nodes pass with the hop decremented and nothing else changed
        for (int i = 0; i < 12; i++) begin
            length = 1 + (i % 9);
            tx_bytes[0] = (i % 3 == 0) ? 8'hFF : 8'(1 + $urandom % 254);
            for (int j = 1; j < length; j++)
                tx_bytes[j] = 8'($urandom);
            ring_frame(length);
            if (rx_count != length)
                fail($sformatf("frame for hop %h: %0d bytes sent, %0d came back", tx_bytes[0], length, rx_count));
            else begin
                if (rx_bytes[0] != tx_bytes[0] - 8'd1)
                    fail($sformatf("hop %h forwarded as %h", tx_bytes[0], rx_bytes[0]));
                for (int j = 1; j < length; j++)
                    if (rx_bytes[j] != tx_bytes[j])
                        fail($sformatf("frame for hop %h: byte %0d changed", tx_bytes[0], j));
            end
        end

        // Frames of one and two bytes are ignored
        write_pattern(1'b0);
        wait_copies(1, 3000.0, "first write");
        tx_bytes[0] = 8'h00;
        ring_frame(1);
        tx_bytes[0] = 8'h00;
        tx_bytes[1] = 8'h81;
        ring_frame(2);
        if (rx_count != 2 || rx_bytes[0] != 8'hFF || rx_bytes[1] != 8'h81)
            fail("two-byte frame not forwarded as it came");
        ring_cycles(100);
        wait_copies(1, 0.0, "short frames");

        // Registers outside the map
        tx_bytes[2] = 8'd7;
        write_registers('h0A, 1, 8'h10);
        for (int i = 0; i < 4; i++)
            tx_bytes[2 + i] = 8'h33;
        write_registers('h07, 4, 8'h10);
        tx_bytes[2] = 8'd1;
        write_registers('h60, 1, 8'h10);
        ring_cycles(100);
        wait_copies(1, 0.0, "writes outside the map");
        read_checked('h43, 13);
        read_checked('h0A, 6);
        read_checked('h00, 1);
        for (int address = 'h43; address <= 'h4F; address++)
            if (register_value[address] != 8'h00)
                fail($sformatf("unused address %h reads %h", address, register_value[address]));
        for (int address = 'h0A; address <= 'h0F; address++)
            if (register_value[address] != 8'h00)
                fail($sformatf("unused address %h reads %h", address, register_value[address]));
        if (register_value['h00] != 8'h00)
            fail("CONTROL does not read as 0");
        read_registers('h4F, 2, status);
        if (status != 8'h10)
            fail($sformatf("read across 0x4F gave status %h", status));
        read_registers('h7E, 1, status);
        if (status != 8'h10)
            fail($sformatf("read of 0x7E gave status %h", status));

        // A write while the previous transfer is in flight is refused whole
        begin
            logic [7:0] first [8];
            logic [7:0] second [8];
            logic [7:0] first_status;
            logic [7:0] second_status;
            for (int i = 0; i < 7; i++) begin
                first[i] = pattern_high[i];
                second[i] = pattern_low[i];
            end
            write_pair('h01, 7, first, second, first_status, second_status);
            if (first_status != 8'h01 || second_status != 8'h08)
                fail($sformatf("writes back to back gave status %h and %h, expected 01 and 08", first_status,
                               second_status));
        end
        wait_copies(2, 3000.0, "write during a transfer");
        ring_cycles(100);
        wait_copies(2, 0.0, "write during a transfer, later");

        // While a run is busy, configuration and start are refused and abort is taken
        configure(4, 0, 1, 8, 1, 8, 8);
        updates = monitor.updates_since_reset;
        read_checked('h20, 8);
        codes_before = register_word('h20, 8);
        lane.arm();
        write_register('h00, 8'h01);
        wait_status_bit(BUSY, 1'b1, 5000.0, "run did not start");
        for (int address = 1; address <= 9; address++) begin
            tx_bytes[2] = 8'd1;
            write_registers(address, 1, 8'h02);
        end
        write_register('h00, 8'h01, 8'h02);
        read_checked('h12, 7);
        check_configuration_copies();

        // Status priority: a bad address comes before busy, and an empty write is done
        tx_bytes[2] = 8'd1;
        write_registers('h0A, 1, 8'h10);
        write_raw('h01, 0, status);
        if (status != 8'h01)
            fail($sformatf("empty write while busy gave status %h", status));
        write_register('h00, 8'h02);
        wait_status_bit(BUSY, 1'b0, 200000.0, "aborted run did not end");
        read_checked('h10, 24);
        if (!register_value['h10][ABORTED] || register_value['h10][DONE])
            fail($sformatf("STATUS %h after an abort", register_value['h10]));
        if (register_word('h20, 8) !== codes_before || monitor.updates_since_reset != updates)
            fail("an aborted run changed the trim codes");

        // Readback of rows outside the stores completes with data 0
        begin
            logic [63:0] data;
            readback(3, 0, 5, data);
            if (data !== 64'h0)
                fail($sformatf("readback of space 3 gave %h", data));
            readback(2, 0, 70, data);
            if (data !== 64'h0)
                fail($sformatf("readback of normal-store row 70 gave %h", data));
            readback(0, 9, 3, data);
            if (data !== 64'h0)
                fail($sformatf("readback of bank 9 gave %h", data));
        end

        // Start and abort in one frame while idle: the run starts and completes
        lane.set_dac('{20, -20, 10, -10}, '{1000, -1000, 500, -500}, 0, 65536, 0);
        read_checked('h20, 8);
        codes_before = register_word('h20, 8);
        lane.arm();
        write_register('h00, 8'h03);
        wait_status_bit(BUSY, 1'b1, 5000.0, "start with abort did not start");
        wait_status_bit(BUSY, 1'b0, 200000.0, "start with abort did not end");
        read_checked('h10, 51);
        status_after = register_value['h10];
        if (!status_after[DONE] || status_after[ABORTED] || register_value['h11] != 8'd1)
            fail($sformatf("run after an abort: STATUS %h RUNS %0d", status_after, register_value['h11]));
        codes_after = register_word('h20, 8);
        check_trim_ports();

        // Abort while idle is taken and changes nothing
        write_register('h00, 8'h02);
        ring_cycles(100);
        read_checked('h10, 2);
        if (register_value['h10] !== status_after || register_value['h11] != 8'd1)
            fail($sformatf("abort while idle changed STATUS to %h", register_value['h10]));

        // Values outside their ranges are taken as the nearest in range
        tx_bytes[2] = 8'd20;
        tx_bytes[3] = 8'd0;
        tx_bytes[4] = 8'd2;
        write_registers('h01, 3);
        wait_copy_values('{8'd16, 8'd1, 8'd4}, 3000.0, "DEPTH 20, ITERATIONS 0, LATENCY 2");
        tx_bytes[2] = 8'd25;
        write_registers('h03, 1);
        wait_copy_values('{8'd16, 8'd1, 8'd19}, 3000.0, "LATENCY 25");

        // Abort during the transform and during the iterations: no code update either way
        configure(0, 0, 15, 8, 1, 8, 8);
        for (int wait_us = 20; wait_us <= 70; wait_us += 50) begin
            updates = monitor.updates_since_reset;
            read_checked('h20, 8);
            codes_before = register_word('h20, 8);
            write_register('h00, 8'h01);
            wait_status_bit(BUSY, 1'b1, 5000.0, "run did not start");
            #(wait_us * 1000.0);
            write_register('h00, 8'h02);
            wait_status_bit(BUSY, 1'b0, 50000.0, "aborted run did not end");
            read_checked('h10, 24);
            if (!register_value['h10][ABORTED] || register_value['h10][DONE])
                fail($sformatf("STATUS %h after an abort %0d us into a run", register_value['h10], wait_us));
            if (register_word('h20, 8) !== codes_before || monitor.updates_since_reset != updates)
                fail($sformatf("an abort %0d us into a run changed the trim codes", wait_us));
        end

        // With no signal every pivot is below the floor: PIVOT, no code update, estimates from before
        lane.set_dac('{0, 0, 0, 0}, '{0, 0, 0, 0}, 0, 0, 0);
        configure(0, 0, 1, 8, 2, 8, 8);
        updates = monitor.updates_since_reset;
        read_checked('h20, 8);
        codes_before = register_word('h20, 8);
        write_register('h00, 8'h01);
        wait_status_bit(BUSY, 1'b1, 5000.0, "run did not start");
        wait_status_bit(BUSY, 1'b0, 200000.0, "run without signal did not end");
        read_checked('h10, 51);
        if (!register_value['h10][PIVOT] || register_value['h10][DONE])
            fail($sformatf("STATUS %h after a run without signal", register_value['h10]));
        if (register_word('h20, 8) !== codes_before || monitor.updates_since_reset != updates)
            fail("a run that ended on PIVOT changed the trim codes");
        if (register_word('h30, 8) !== 64'h0 || register_word('h38, 8) !== {4{16'd16384}})
            fail($sformatf("estimates %h %h after PIVOT, expected the start values", register_word('h30, 8),
                           register_word('h38, 8)));

        // Addresses 0x01..0x07 read the core's copies
        begin
            logic [7:0] direct [7];
            read_checked('h01, 7);
            for (int i = 0; i < 7; i++)
                direct[i] = register_value['h01 + i];
            read_checked('h12, 7);
            for (int i = 0; i < 7; i++)
                if (direct[i] != register_value['h12 + i])
                    fail($sformatf("address %h reads %h, its copy %h", 1 + i, direct[i], register_value['h12 + i]));
        end
    endtask

    // FAST RING
    // ring_clk is set faster than clk_sol by +ring_ns, so a request lasting one ring_clk cycle can
    // fall between two clk_sol edges.
    task automatic test_crossing();
        logic [7:0]  status;
        logic [7:0]  model [7];
        logic [7:0]  runs_before;
        logic [63:0] codes_seen [$];
        logic [7:0]  status_seen [$];
        logic [7:0]  runs_seen [$];
        realtime     deadline;
        bit          old_after_busy;
        watchdog_ns = 600000.0;
        power_up();

        // Every accepted write reaches the core's copies, and only the registers that it wrote
        for (int i = 0; i < 7; i++)
            model[i] = reset_copies[i];
        for (int write = 0; write < 40; write++) begin
            int first;
            int count;
            if (write % 4 == 3) begin
                first = 1;
                count = 7;
            end else begin
                first = 1 + $urandom % 7;
                count = 1;
            end
            for (int address = first; address < first + count; address++) begin
                case (address)
                    1:       model[0] = 8'(5 + $urandom % 12);
                    2:       model[1] = 8'(1 + $urandom % 15);
                    3:       model[2] = 8'(4 + $urandom % 16);
                    4:       model[3] = 8'($urandom % 16);
                    5:       model[4] = 8'($urandom % 5);
                    default: model[address - 1] = 8'($urandom);
                endcase
                tx_bytes[2 + address - first] = model[address - 1];
            end
            write_registers(first, count);
            deadline = $realtime + 3000.0;
            do
                read_checked('h12, 7);
            while ({register_value['h12], register_value['h13], register_value['h14], register_value['h15],
                    register_value['h16], register_value['h17], register_value['h18]}
                   != {model[0], model[1], model[2], model[3], model[4], model[5], model[6]}
                   && $realtime < deadline);
            for (int i = 0; i < 7; i++)
                if (register_value['h12 + i] != model[i])
                    fail($sformatf("write %0d: CONFIG copy %h reads %h, expected %h", write, 'h12 + i,
                                   register_value['h12 + i], model[i]));
        end

        // Reads of STATUS through the codes, back to back across a run's code update. Each frame
        // must return one snapshot: all old codes or all new, and new codes with RUNS, DONE and BUSY
        // of the finished run.
        configure(2, 0, 1, 8, 2, 8, 8);
        lane.set_dac('{40, -40, 20, -20}, '{2000, -2000, 1000, -1000}, 0, 65536, 0);
        read_checked('h10, 24);
        runs_before = register_value['h11];
        codes_before = register_word('h20, 8);
        lane.arm();
        write_register('h00, 8'h01);
        deadline = $realtime + 200000.0;
        do begin
            read_checked('h10, 24);
            codes_seen.push_back(register_word('h20, 8));
            status_seen.push_back(register_value['h10]);
            runs_seen.push_back(register_value['h11]);
        end while (register_value['h11] == runs_before && $realtime < deadline);
        repeat (20) begin
            read_checked('h10, 24);
            codes_seen.push_back(register_word('h20, 8));
            status_seen.push_back(register_value['h10]);
            runs_seen.push_back(register_value['h11]);
        end
        lane.close_pass();
        lane.armed = 1'b0;
        codes_after = register_word('h20, 8);
        if (!register_value['h10][DONE] || register_value['h11] != runs_before + 8'd1)
            fail($sformatf("run under back-to-back reads: STATUS %h RUNS %0d", register_value['h10],
                           register_value['h11]));
        if (codes_after == codes_before)
            fail("the run did not change the codes, so reads during the update went untested");
        check_trim_ports();
        old_after_busy = 1'b0;
        for (int i = 0; i < codes_seen.size(); i++) begin
            bit finished;
            finished = (runs_seen[i] == runs_before + 8'd1);
            if (codes_seen[i] !== codes_before && codes_seen[i] !== codes_after)
                fail($sformatf("read %0d during the code update returned codes %h, neither %h nor %h", i,
                               codes_seen[i], codes_before, codes_after));
            if (runs_seen[i] != runs_before && !finished)
                fail($sformatf("read %0d: RUNS %0d during a run", i, runs_seen[i]));
            if (finished && (!status_seen[i][DONE] || status_seen[i][BUSY] || codes_seen[i] !== codes_after))
                fail($sformatf("read %0d: RUNS of the finished run with STATUS %h and codes %h", i, status_seen[i],
                               codes_seen[i]));
            if (!finished && status_seen[i][DONE])
                fail($sformatf("read %0d: DONE with RUNS of the run before", i));
            if (status_seen[i][BUSY] && codes_seen[i] === codes_before)
                old_after_busy = 1'b1;
        end
        if (!old_after_busy)
            fail("no read showed the run busy with the old codes");

        // A start accepted just before a core reset never runs after it
        for (int lead = 0; lead < 24; lead += 2) begin
            tx_bytes[2] = 8'h01;
            write_raw('h00, 1, status);
            if (status != 8'h01)
                fail($sformatf("start %0d ns before a core reset gave status %h", lead, status));
            #(lead * 1.0);
            core_reset(CORE_RESET_CYCLES);
            check_after_core_reset($sformatf("start %0d ns before a core reset", lead));
            repeat (8) begin
                read_status(status);
                if (status[BUSY] || status[DONE])
                    fail($sformatf("start %0d ns before a core reset ran after it (STATUS %h)", lead, status));
                ring_cycles(20);
            end
        end
    endtask

    // CAPTURE STATE
    // Scan patterns capture with scan_mode high and scan_en low, every register clocked from
    // scan_clk. clk_word and ring_clk stop high, so a clock select that let either through would hold
    // its root high. scan_mode rises while scan_clk is low, so the roots only fall there.
    task automatic enter_capture();
        wait_word_cycles(1);
        lane.strobe_on = 1'b0;
        wait_word_cycles(8);
        word_stopped = 1'b1;
        ring_stopped = 1'b1;
        wait (clk_word === 1'b1 && ring_clk === 1'b1);
        @(negedge scan_clk);
        #1.0;
        capture_state = 1'b1;
        node_clk = scan_clk;
        scan_mode = 1'b1;
        ring_cycles(4);
    endtask

    // Readback `index` of the case file, compared with the READ_DATA that the model gives it
    task automatic scripted_readback(int index);
        logic [7:0]  select;
        int          row;
        logic [63:0] data;
        select = case_words[10][16 * index +: 8];
        row = int'(case_words[10][16 * index + 8 +: 8]);
        readback(int'(select[1:0]), int'(select[5:2]), row, data);
        if (data !== case_words[12 + index])
            fail($sformatf("%s readback %0d (select %h row %0d): %h, expected %h", case_name, index, select, row,
                           data, case_words[12 + index]));
    endtask

    task automatic test_capture();
        logic [7:0] value;
        int         updates;
        realtime    deadline;
        watchdog_ns = 600000.0;
        load_case("capture");
        require_setup(2, 0, 1, 8, 2, 8, 8);
        if (case_words[11][3:0] == 4'h0 || case_words[11][3:0] == 4'hF)
            fail("capture: the case file needs readbacks in both states");
        power_up();

        // The readback registers read 0 after a core reset. A readback written through the run,
        // bank 3 row 37, must leave them so until the run ends.
        read_checked('h19, 23);
        held_tag = register_value['h19];
        held_row = register_value['h1A];
        held_data = register_word('h28, 8);
        if (held_tag != 8'h00 || held_row != 8'h00 || held_data !== 64'h0)
            fail($sformatf("readback registers %h %h %h after a core reset", held_tag, held_row, held_data));
        end_readback_select = 'h0C;
        end_readback_row = 37;
        run_case(200000.0);
        end_readback_select = -1;
        if (end_readback_data !== case_words[80 + 128 * 3 + 37])
            fail($sformatf("readback at the end of the run: %h, expected %h", end_readback_data,
                           case_words[80 + 128 * 3 + 37]));

        // Readbacks in functional mode, each after the first watched while pending
        for (int i = 0; i < 4; i++) begin
            if (!case_words[11][i]) begin
                if (i > 0)
                    watch_pending(case_words[10][16 * i +: 8], int'(case_words[10][16 * i + 8 +: 8]));
                scripted_readback(i);
            end
        end

        enter_capture();
        updates = monitor.updates_since_reset;

        // The ring node, its crossings and the core, all on scan_clk
        read_checked('h10, 24);
        value = register_value[STATUS];
        if (value[BUSY] || !value[DONE] || !value[CORE_READY] || register_value['h11] != 8'd1)
            fail($sformatf("capture state: STATUS %h RUNS %0d", value, register_value['h11]));
        if (register_word('h20, 8) !== codes_after)
            fail($sformatf("capture state: codes %h, %h before it", register_word('h20, 8), codes_after));
        write_register('h07, 8'd9);
        deadline = $realtime + 5000.0;
        do
            read_checked('h18, 1);
        while (register_value['h18] != 8'd9 && $realtime < deadline);
        if (register_value['h18] != 8'd9)
            fail($sformatf("capture state: GAIN_STEP copy %0d after a write of 9", register_value['h18]));

        // Both stores hold their read enables off, so a readback returns the row that the store's
        // read port gave last.
        for (int i = 0; i < 4; i++)
            if (case_words[11][i])
                scripted_readback(i);
        check_trim_ports();
        if (monitor.updates_since_reset != updates)
            fail("trim_update in the capture state");
    endtask

    // RUN SELECTION
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s, seed %0d", test_name, seed);
        case (test_name)
            "workload":    test_workload();
            "common":      test_common();
            "latency":     test_latency();
            "rows":        test_rows();
            "deep":        test_deep();
            "saturate":    test_saturate();
            "core_reset":  test_core_reset();
            "ring_reset":  test_ring_reset();
            "both_resets": test_both_resets();
            "ring":        test_ring();
            "crossing":    test_crossing();
            "capture":     test_capture();
            default:       fail({"unknown run ", test_name});
        endcase
        finish_run();
    end

endmodule
