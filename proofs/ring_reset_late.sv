// The ring node, its crossings and the sequencer at a fixed ratio of ring_clk to clk_sol, with ring resets at any time and one synchronizer that may resolve a cycle late.
module ring_reset_late #(
    parameter RING_SHORT = 6,                   // ring_clk periods in steps
    parameter RING_LONG = 7,
    parameter RING_RESETS = 2                   // ring resets after the one at power-up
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
    // One step is half a clk_sol period. clk_sol toggles in every step while
    // it runs, and ring_clk rises every RING_SHORT or RING_LONG steps, as the
    // inputs choose, so a ring_clk edge comes either with a clk_sol edge or
    // between two, and those are all the orders that the edges can take.
    // Periods of 6 or 7 steps give every order that 12 or 13 clk_word cycles
    // of 800 ps give, 10 ns at 80 GBd among them, and 5 or 6 steps every
    // order of 11 or 12 cycles of 888.9 ps, 10 ns at 72 GBd among them.
    reg       sol_stopped = 1'b1;
    reg       clk_sol = 1'b0;
    reg [3:0] ring_count = 4'd0;
    reg       ring_clk = 1'b0;

    wire sol_rises = !sol_stopped && !clk_sol;
    wire ring_rises = (ring_count == RING_SHORT - 1 && !ring_long) || ring_count == RING_LONG - 1;

    always @($global_clock) begin
        clk_sol <= sol_rises;
        ring_count <= ring_rises ? 4'd0 : ring_count + 4'd1;
        ring_clk <= ring_rises;
    end

    // LATE SYNCHRONIZER
    // At most one of the five synchronizers, chosen freely, may resolve a
    // cycle late. The sby script ties each one's late_allowed to a bit here
    // once the design is flat.
    (* anyconst *) reg [2:0] late_select;
    wire [4:0] late_allowed = (late_select < 3'd5) ? (5'd1 << late_select) : 5'd0;

    // RING RESET
    // rst_ring changes at ring_clk edges and is seen by three of them before
    // it falls. Besides the one at power-up, up to RING_RESETS more come at
    // any time.
    reg       rst_ring = 1'b1;
    reg [1:0] ring_reset_edges = 2'd0;
    reg [1:0] ring_resets = 2'd0;

    always @(*) begin
        if (!rst_ring && ring_resets == RING_RESETS)
            assume (!ring_reset);
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            rst_ring <= 1'b1;
            if (!rst_ring) begin
                ring_reset_edges <= 2'd0;
                ring_resets <= ring_resets + 2'd1;
            end
        end else if (rst_ring && ring_reset_edges != 2'd3) begin
            ring_reset_edges <= ring_reset_edges + 2'd1;
        end else if (ring_release) begin
            rst_ring <= 1'b0;
        end
    end

    // CORE RESET
    // One core reset at power-up, with the timing of the clock and reset
    // unit rounded to steps: core_reset is the reset request after its
    // synchronizer, high for four steps at least. clk_sol restarts a step
    // after the request ends at the earliest, rst_sol falls at a clk_sol edge
    // eight steps after it at the earliest, and core_ready rises 31 steps
    // after it (63 clk_word cycles).
    reg       reset_held = 1'b1;
    reg [2:0] reset_steps = 3'd0;
    reg [4:0] steps_out = 5'd0;
    reg       rst_sol = 1'b1;
    reg       core_ready = 1'b0;
    reg       core_clean = 1'b0;                // the sequencer has seen a reset edge

    always @(*) begin
        if (reset_held && reset_steps != 3'd4)
            assume (core_reset);
        if (!reset_held)
            assume (!core_reset);
    end

    always @($global_clock) begin
        reset_held <= core_reset;
        if (core_reset) begin
            if (reset_steps != 3'd4)
                reset_steps <= reset_steps + 3'd1;
        end else begin
            if (steps_out != 5'd31)
                steps_out <= steps_out + 5'd1;
            if (sol_stopped && steps_out >= 5'd1 && sol_restart)
                sol_stopped <= 1'b0;
            if (sol_rises && rst_sol) begin
                core_clean <= 1'b1;
                if (steps_out >= 5'd8 && core_release)
                    rst_sol <= 1'b0;
            end
            if (!rst_sol && steps_out == 5'd31)
                core_ready <= 1'b1;
        end
    end

`include "ring_core.vh"

endmodule
