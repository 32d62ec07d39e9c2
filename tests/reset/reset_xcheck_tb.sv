// Four-state check that no control output is unknown after the shortest resets.
`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real WORD_PERIOD = 0.888889;
    localparam real RING_PERIOD = 10.0;
    localparam int  CORE_RESET_CYCLES = 8;      // shortest rst_n, clk_word cycles
    localparam int  RING_RESET_CYCLES = 4;      // shortest ring_rst_n, ring_clk cycles
    localparam int  SETTLE_CYCLES = 128;        // clk_word cycles from rst_n release to the first check
    localparam int  RUN_CYCLES = 4096;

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
    // unknown, for exactly their minimum lengths.
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_word);
        rst_n <= 1'b1;
    end

    initial begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
    end

    // CHECK
    string names [7] = '{"ofs_code", "trim_update", "trim_delay", "trim_gain", "trim_clk", "ring_out_frame", "ring_out_data"};
    int unknown [7];
    bit checking = 1'b0;

    function automatic logic [6:0] unknown_outputs();
        return {^ofs_code === 1'bx, ^trim_update === 1'bx, ^trim_delay === 1'bx, ^trim_gain === 1'bx,
                ^trim_clk === 1'bx, ^ring_out_frame === 1'bx, ^ring_out_data === 1'bx};
    endfunction

    task automatic sample(string clock);
        logic [6:0] flags = unknown_outputs();
        for (int index = 0; index < 7; index++) begin
            if (flags[6 - index]) begin
                if (unknown[index] == 0)
                    $display("%t: %s is unknown at a %s edge", $realtime, names[index], clock);
                unknown[index]++;
            end
        end
    endtask

    always @(negedge clk_word)
        if (checking)
            sample("clk_word");

    always @(negedge ring_clk)
        if (checking)
            sample("ring_clk");

    initial begin
        wait (rst_n && ring_rst_n);
        repeat (SETTLE_CYCLES) @(posedge clk_word);
        checking = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk_word);
        checking = 1'b0;
        report();
        $finish;
    end

    task automatic report();
        int failures = 0;
        for (int index = 0; index < 7; index++) begin
            $display("%s: %0d unknown samples", names[index], unknown[index]);
            if (unknown[index] > 0)
                failures++;
        end
        if (failures > 0) begin
            $error("%0d control outputs unknown after reset", failures);
            $display("XCHECK FAIL");
        end else begin
            $display("at %t: ofs_code %h, trim_delay %h, trim_gain %h", $realtime, ofs_code, trim_delay, trim_gain);
            $display("XCHECK PASS %0d clk_word cycles from %0d after the resets", RUN_CYCLES, SETTLE_CYCLES);
        end
    endtask

endmodule
