// The ring node, its crossings and the sequencer at any ratio of ring_clk to clk_sol, with ring resets at any time: no write of a configuration register, start or readback is accepted or acts while a run is busy.
module ring_reset #(
    parameter RING_RESETS = 2,                  // ring resets after the one at power-up
    parameter RING_EDGES = 0                    // ring_clk edges per clk_sol cycle at most, 0 for any
) (
    input         ring_tick,
    input         sol_tick,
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
    // The inputs toggle the clocks at any step, so every ratio and phase of
    // the two is covered unless RING_EDGES bounds it. clk_sol makes no edge
    // while the core reset stops it.
    reg ring_clk = 1'b0;
    reg clk_sol = 1'b0;
    reg sol_stopped = 1'b1;

    wire ring_rises = ring_tick && !ring_clk;
    wire sol_rises = sol_tick && !clk_sol;

    always @(*) begin
        if (sol_rises)
            assume (!sol_stopped);
    end

    always @($global_clock) begin
        if (ring_tick)
            ring_clk <= !ring_clk;
        if (sol_tick)
            clk_sol <= !clk_sol;
    end

    // RATIO BOUND
    reg [3:0] ring_edges_sol = 4'd0;            // ring_clk edges since the last clk_sol edge

    always @(*) begin
        if (RING_EDGES != 0 && ring_rises && !sol_rises && !sol_stopped)
            assume (ring_edges_sol < RING_EDGES);
    end

    always @($global_clock) begin
        if (sol_rises)
            ring_edges_sol <= ring_rises;
        else if (ring_rises && ring_edges_sol != 4'd15)
            ring_edges_sol <= ring_edges_sol + 4'd1;
    end

    // LATE SYNCHRONIZER
    // With the synchronizer model of the late tasks, at most one of the five,
    // chosen freely, may resolve a cycle late. The sby script ties each one's
    // late_allowed to a bit here once the design is flat.
    (* anyconst *) reg [2:0] late_select;
    wire [4:0] late_allowed = (late_select < 3'd5) ? (5'd1 << late_select) : 5'd0;

    // RING RESET
    // rst_ring changes at ring_clk edges and is seen by three of them before
    // it falls. Besides the one at power-up, up to RING_RESETS more come at
    // any time. The count is bounded only to keep the check tractable, and
    // one reset after power-up is enough to cut a start's transfer.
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
    // One core reset at power-up. core_ready is low and clk_sol stopped until
    // the inputs restart it. rst_sol falls at a clk_sol edge once three edges
    // have seen it, and core_ready rises four clk_sol edges and five ring_clk
    // edges later at the earliest. A core reset in operation is safe only
    // through how long it lasts in real time, which this model does not
    // measure: reset_race.sv has core resets at any time.
    reg       rst_sol = 1'b1;
    reg [1:0] sol_reset_edges = 2'd0;
    reg [2:0] sol_edges_out = 3'd0;
    reg [2:0] ring_edges_reset = 3'd0;
    reg       core_ready = 1'b0;
    reg       core_clean = 1'b0;                // the sequencer has seen a reset edge

    always @(*) begin
        if (core_clean)
            assume (!core_reset);
    end

    always @($global_clock) begin
        if (core_reset) begin
            rst_sol <= 1'b1;
            sol_stopped <= 1'b1;
            sol_reset_edges <= 2'd0;
            sol_edges_out <= 3'd0;
            ring_edges_reset <= 3'd0;
            core_ready <= 1'b0;
        end else begin
            if (sol_stopped && sol_restart)
                sol_stopped <= 1'b0;
            if (ring_rises && ring_edges_reset != 3'd5)
                ring_edges_reset <= ring_edges_reset + 3'd1;
            if (sol_rises) begin
                if (rst_sol) begin
                    core_clean <= 1'b1;
                    if (sol_reset_edges != 2'd3)
                        sol_reset_edges <= sol_reset_edges + 2'd1;
                    else if (core_release)
                        rst_sol <= 1'b0;
                end else if (sol_edges_out != 3'd4) begin
                    sol_edges_out <= sol_edges_out + 3'd1;
                end
            end
            if (!rst_sol && sol_edges_out == 3'd4 && ring_edges_reset == 3'd5)
                core_ready <= 1'b1;
        end
    end

`include "ring_core.vh"

endmodule
