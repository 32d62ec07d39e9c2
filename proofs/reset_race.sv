// The ring node, its crossings and the sequencer against core resets at any time, with the clocks and the reset sequence in clk_word cycles.
module reset_race #(
    parameter RING_SHORT = 11,                  // ring_clk periods in steps
    parameter RING_LONG = 12
) (
    input         ring_long,
    input         ring_reset,
    input         ring_release,
    input         core_reset,
    input         sol_restart,
    input         core_release,
    input  [7:0]  ring_in_data,
    input         ring_in_frame,
    input         pass_done,
    input         tf_done,
    input         build_done,
    input         solve_done,
    input         pivot_error,
    input         update_done,
    input         saturated,
    input         bank_rb_done,
    input         spectrum_rb_done,
    input         normal_rb_done
);

    // CLOCKS
    // One step is one clk_word cycle. clk_sol rises every fourth step while
    // it runs, and ring_clk every RING_SHORT or RING_LONG steps, as the
    // inputs choose, so its phase to clk_sol wanders. The default of 11 or 12
    // steps is 9.8 to 10.7 ns at 888.9 ps. At 800 ps, 10 ns is 12.5 steps, so
    // the 80 GBd check takes 12 or 13 (9.6 to 10.4 ns).
    reg [1:0] sol_count = 2'd0;
    reg       sol_stopped = 1'b1;
    reg       clk_sol = 1'b0;
    reg [3:0] ring_count = 4'd0;
    reg       ring_clk = 1'b0;

    wire sol_rises = !sol_stopped && (sol_count == 2'd3);
    wire ring_rises = (ring_count == RING_SHORT - 1 && !ring_long) || ring_count == RING_LONG - 1;

    always @($global_clock) begin
        sol_count <= sol_count + 2'd1;
        clk_sol <= sol_rises;
        ring_count <= ring_rises ? 4'd0 : ring_count + 4'd1;
        ring_clk <= ring_rises;
    end

    // RING RESET
    // rst_ring changes at ring_clk edges and is seen by three of them before
    // it falls. It may come at any time.
    reg       rst_ring = 1'b1;
    reg [1:0] ring_reset_edges = 2'd0;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            rst_ring <= 1'b1;
            if (!rst_ring)
                ring_reset_edges <= 2'd0;
        end else if (rst_ring && ring_reset_edges != 2'd3) begin
            ring_reset_edges <= ring_reset_edges + 2'd1;
        end else if (ring_release) begin
            rst_ring <= 1'b0;
        end
    end

    // CORE RESET
    // core_reset is the reset request after its synchronizer, high for eight
    // steps at least. core_ready falls with its first step, and a step later
    // rst_sol rises and clk_sol stops. clk_sol restarts three steps after the
    // request ends at the earliest, rst_sol falls at a clk_sol edge 16 steps
    // after it at the earliest, and core_ready rises 63 steps after it, as
    // the clock and reset unit counts them.
    reg       reset_held = 1'b1;
    reg [2:0] reset_steps = 3'd0;
    reg [5:0] steps_out = 6'd0;
    reg       rst_sol = 1'b1;
    reg       core_ready = 1'b0;
    reg       core_clean = 1'b0;                // the sequencer has seen a reset edge

    always @(*) begin
        if (reset_held && reset_steps != 3'd7)
            assume (core_reset);
    end

    always @($global_clock) begin
        reset_held <= core_reset;
        if (core_reset) begin
            if (!reset_held)
                reset_steps <= 3'd0;
            else if (reset_steps != 3'd7)
                reset_steps <= reset_steps + 3'd1;
            steps_out <= 6'd0;
            core_ready <= 1'b0;
            if (reset_held) begin
                sol_stopped <= 1'b1;
                rst_sol <= 1'b1;
            end
        end else begin
            if (steps_out != 6'd63)
                steps_out <= steps_out + 6'd1;
            if (sol_stopped && steps_out >= 6'd3 && sol_restart)
                sol_stopped <= 1'b0;
            if (sol_rises && rst_sol) begin
                core_clean <= 1'b1;
                if (steps_out >= 6'd16 && core_release)
                    rst_sol <= 1'b0;
            end
            if (!rst_sol && steps_out == 6'd63)
                core_ready <= 1'b1;
        end
    end

`include "ring_core.vh"

endmodule
