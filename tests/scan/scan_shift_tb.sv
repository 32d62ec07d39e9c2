// Shifts a random pattern through every scan chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "chains.svh"                   // CHAIN_COUNT, CHAIN_LENGTH
    `include "clock_pins.svh"               // FLOP_COUNT, FLOP_CHAIN, FLOP_POSITION, FLOP_NAME, flop_clock

    localparam real SCAN_PERIOD = 10.0;
    localparam int EXTRA = 64;

    reg        scan_clk = 1'b0;
    reg [15:0] scan_in = 'x;               // X until the pattern starts, so early bits stay unknown
    wire [15:0] scan_out;

    fulnek_txcal dut (
        .clk_word       (1'b0),
        .rst_n          (1'b1),
        .tap_data       ('0),
        .smp_data       ('0),
        .smp_tag        ('0),
        .smp_strobe     (1'b0),
        .ofs_code       (),
        .trim_clk       (),
        .trim_delay     (),
        .trim_gain      (),
        .trim_update    (),
        .ring_clk       (1'b0),
        .ring_rst_n     (1'b1),
        .ring_in_data   ('0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (),
        .ring_out_frame (),
        .scan_clk       (scan_clk),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    // SHIFT AND SAMPLE
    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from the shift edge on either side.
    int longest;
    int cycles;
    bit    pattern [CHAIN_COUNT][];
    logic  observed [CHAIN_COUNT][];

    initial begin
        longest = 0;
        foreach (CHAIN_LENGTH[chain])
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        cycles = longest + EXTRA;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            pattern[chain] = new[cycles];
            observed[chain] = new[cycles];
            for (int index = 0; index < cycles; index++)
                pattern[chain][index] = $urandom_range(1, 0);
        end

        @(negedge scan_clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                scan_in[chain] = pattern[chain][cycle];
            @(posedge scan_clk);
            #(SCAN_PERIOD / 4) check_clock_pins("high");
            @(negedge scan_clk);
            check_clock_pins("low");
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                observed[chain][cycle] = scan_out[chain];
        end
        check_chains();
        $finish;
    end

    // CLOCK PINS
    // Every scan flop's clock pin must be known in both phases of scan_clk.
    // The simulator takes a rise from 0 to unknown as an edge, so a chain
    // behind a clock gate with an unknown enable would still shift.
    localparam int LISTED_CLOCKS = 20;
    bit clock_unknown [FLOP_COUNT];
    int unknown_clocks = 0;

    task automatic check_clock_pins(string phase);
        if (!$isunknown(flop_clock))
            return;
        for (int flop = 0; flop < FLOP_COUNT; flop++) begin
            if (!$isunknown(flop_clock[flop]) || clock_unknown[flop])
                continue;
            clock_unknown[flop] = 1;
            if (unknown_clocks < LISTED_CLOCKS)
                $display("chain %0d position %0d (%s): clock pin unknown (%b) in the %s phase at %0.1f ns",
                         FLOP_CHAIN[flop], FLOP_POSITION[flop], FLOP_NAME[flop], flop_clock[flop], phase, $realtime);
            unknown_clocks++;
        end
    endtask

    // CHECK
    // After the shift edge of cycle k the last flop holds the bit shifted in
    // at cycle k - L + 1. Every flop has QN alone, so an odd chain inverts.
    // Before that the chain still holds its unknown start state.
    task automatic check_chains();
        int failures = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int length = CHAIN_LENGTH[chain];
            bit invert = length % 2;
            int wrong = 0;
            int early = 0;
            for (int cycle = 0; cycle < cycles; cycle++) begin
                if (cycle < length - 1) begin
                    if (observed[chain][cycle] !== 1'bx) begin
                        if (early == 0)
                            $display("chain %0d: scan_out first known (%b) after %0d shifts", chain, observed[chain][cycle], cycle + 1);
                        early++;
                    end
                end else if (observed[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ invert)) begin
                    wrong++;
                end
            end
            if (wrong > 0 || early > 0) begin
                $error("chain %0d: length %0d, %0d wrong bits after it and %0d known bits before it (observed lag %0d)",
                       chain, length, wrong, early, find_lag(chain));
                failures++;
            end else begin
                $display("chain %0d: %0d flops, %0d bits arrived after exactly %0d shifts%s", chain, length,
                         cycles - length + 1, length, invert ? ", inverted" : "");
            end
        end
        if (unknown_clocks > 0)
            $error("%0d of %0d scan flops had an unknown clock pin during shift", unknown_clocks, FLOP_COUNT);
        if (failures > 0 || unknown_clocks > 0)
            $display("SCAN FAIL %0d of %0d chains, %0d unknown clock pins", failures, CHAIN_COUNT, unknown_clocks);
        else
            $display("SCAN PASS %0d chains, no unknown clock pin", CHAIN_COUNT);
    endtask

    // The shortest lag at which scan_out matches the pattern, either polarity.
    function automatic int find_lag(int chain);
        for (int lag = 1; lag <= cycles - EXTRA / 2; lag++) begin
            bit same = 1;
            bit inverse = 1;
            for (int cycle = lag - 1; cycle < cycles; cycle++) begin
                if (observed[chain][cycle] !== pattern[chain][cycle - lag + 1])
                    same = 0;
                if (observed[chain][cycle] !== !pattern[chain][cycle - lag + 1])
                    inverse = 0;
            end
            if (same || inverse)
                return lag;
        end
        return -1;
    endfunction

endmodule
