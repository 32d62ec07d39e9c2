// Four-state check that no control output is unknown after the shortest resets.
`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real WORD_PERIOD = 0.888889;
    localparam real RING_PERIOD = 10.0;
    localparam int  CORE_RESET_CYCLES = 8;      // shortest rst_n, clk_word cycles
    localparam int  RING_RESET_CYCLES = 4;      // shortest ring_rst_n, ring_clk cycles
    localparam int  RUN_CYCLES = 4096;          // clk_word cycles after both resets end

    reg         clk_word = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg [127:0] tap_data = '0;
    reg [9:0]   smp_data = '0;
    reg [4:0]   smp_tag = '0;
    reg         smp_strobe = 1'b0;

    wire [10:0] ofs_code;
    wire        trim_clk;
    wire [31:0] trim_delay;
    wire [31:0] trim_gain;
    wire        trim_update;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire [15:0] scan_out;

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
        .ring_in_data   (8'h00),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_clk       (1'b0),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    // CLOCKS
    // The ring clock starts at a random phase, since it is asynchronous.
    always #(WORD_PERIOD / 2) clk_word = ~clk_word;

    initial begin
        #($urandom_range(9999, 0) / 1000.0);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // STIMULUS
    // Random words and samples, with a strobe every other word cycle from a
    // random first cycle.
    int word_cycle = 0;
    int strobe_phase;

    initial strobe_phase = $urandom_range(1, 0);

    always @(posedge clk_word) begin
        word_cycle <= word_cycle + 1;
        tap_data <= {$urandom, $urandom, $urandom, $urandom};
        smp_data <= $urandom;
        smp_tag <= $urandom;
        smp_strobe <= (word_cycle % 2) == strobe_phase;
    end

    // RESETS
    // Both resets are asserted from time 0, while every register is still
    // unknown, for exactly their minimum lengths. Each output is judged from
    // the edge at which its own reset pin rises, so the core's outputs are
    // judged while the ring reset still lasts.
    bit  core_judged = 1'b0;
    bit  ring_judged = 1'b0;
    real core_release;
    real ring_release;

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_word);
        rst_n <= 1'b1;
        core_judged <= 1'b1;
        core_release = $realtime;
    end

    initial begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        ring_judged <= 1'b1;
        ring_release = $realtime;
    end

    // OUTPUTS AT THE FALLING EDGES
    localparam int OUTPUTS = 7;
    localparam int CORE_OUTPUTS = 5;            // the first five follow rst_n, the rest ring_rst_n

    string names [OUTPUTS] = '{"ofs_code", "trim_update", "trim_delay", "trim_gain", "trim_clk", "ring_out_frame", "ring_out_data"};
    int    unknown [OUTPUTS];
    real   first_unknown [OUTPUTS];
    real   last_unknown [OUTPUTS];
    int    samples [OUTPUTS];

    function automatic logic [OUTPUTS - 1:0] unknown_outputs();
        return {^ofs_code === 1'bx, ^trim_update === 1'bx, ^trim_delay === 1'bx, ^trim_gain === 1'bx,
                ^trim_clk === 1'bx, ^ring_out_frame === 1'bx, ^ring_out_data === 1'bx};
    endfunction

    task automatic sample(string clock);
        logic [OUTPUTS - 1:0] flags = unknown_outputs();
        for (int index = 0; index < OUTPUTS; index++) begin
            if (!(index < CORE_OUTPUTS ? core_judged : ring_judged))
                continue;
            samples[index]++;
            if (flags[OUTPUTS - 1 - index]) begin
                if (unknown[index] == 0) begin
                    $display("%0.3f ns: %s is unknown at a %s edge", $realtime, names[index], clock);
                    first_unknown[index] = $realtime;
                end
                last_unknown[index] = $realtime;
                unknown[index]++;
            end
        end
    endtask

    always @(negedge clk_word)
        if (core_judged || ring_judged)
            sample("clk_word");

    always @(negedge ring_clk)
        if (core_judged || ring_judged)
            sample("ring_clk");

    // TRIM PORT AT THE DAC
    // The port is read in the active region of the trim_clk edge, before the
    // trim registers take their next values, which is what the DAC latches.
    // A rise from or to an unknown level counts as an edge.
    localparam int TRIM_OUTPUTS = 3;

    string trim_names [TRIM_OUTPUTS] = '{"trim_update", "trim_delay", "trim_gain"};
    int    trim_edges = 0;
    int    edge_unknown [TRIM_OUTPUTS];
    int    unknown_loads = 0;
    bit    loaded = 1'b0;
    real   first_edge;

    always @(posedge trim_clk)
        if (core_judged)
            trim_edge();

    task automatic trim_edge();
        logic [TRIM_OUTPUTS - 1:0] flags = {^trim_update === 1'bx, ^trim_delay === 1'bx, ^trim_gain === 1'bx};
        if (trim_edges == 0)
            first_edge = $realtime;
        trim_edges++;

        for (int index = 0; index < TRIM_OUTPUTS; index++) begin
            if (flags[TRIM_OUTPUTS - 1 - index]) begin
                if (edge_unknown[index] == 0)
                    $display("%0.3f ns: %s is unknown at trim_clk edge %0d", $realtime, trim_names[index], trim_edges);
                edge_unknown[index]++;
            end
        end

        if (trim_update === 1'b1 && (flags[1] || flags[0])) begin
            if (unknown_loads == 0)
                $display("%0.3f ns: trim_update is high at trim_clk edge %0d with unknown codes (trim_delay %h, trim_gain %h)",
                         $realtime, trim_edges, trim_delay, trim_gain);
            unknown_loads++;
        end else if (trim_update === 1'b1 && !loaded) begin
            $display("%0.3f ns: first load at trim_clk edge %0d, trim_delay %h, trim_gain %h",
                     $realtime, trim_edges, trim_delay, trim_gain);
            loaded = 1'b1;
        end
    endtask

    // RUN
    initial begin
        wait (core_judged && ring_judged);
        repeat (RUN_CYCLES) @(posedge clk_word);
        report();
        $finish;
    end

    task automatic report();
        int failures = 0;
        $display("rst_n rises at %0.3f ns, ring_rst_n at %0.3f ns", core_release, ring_release);
        if (trim_edges > 0)
            $display("first trim_clk edge after rst_n at %0.3f ns", first_edge);

        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] > 0) begin
                $display("%s: %0d unknown samples of %0d, from %0.3f to %0.3f ns", names[index], unknown[index], samples[index],
                         first_unknown[index], last_unknown[index]);
                failures++;
            end else begin
                $display("%s: 0 unknown samples of %0d", names[index], samples[index]);
            end
        end

        for (int index = 0; index < TRIM_OUTPUTS; index++) begin
            $display("%s: unknown at %0d of %0d trim_clk edges", trim_names[index], edge_unknown[index], trim_edges);
            if (edge_unknown[index] > 0)
                failures++;
        end
        $display("trim_update high with unknown codes: %0d trim_clk edges", unknown_loads);
        if (unknown_loads > 0)
            failures++;

        // A port with no trim_clk edge gives the DAC check nothing to judge.
        if (trim_edges == 0) begin
            $display("no trim_clk edge after the core reset");
            failures++;
        end

        if (failures > 0) begin
            $error("%0d faults at the control outputs after reset", failures);
            $display("XCHECK FAIL");
        end else begin
            $display("at %0.3f ns: ofs_code %h, trim_delay %h, trim_gain %h", $realtime, ofs_code, trim_delay, trim_gain);
            $display("XCHECK PASS %0d clk_word cycles after the resets, %0d trim_clk edges", RUN_CYCLES, trim_edges);
        end
    endtask

endmodule
