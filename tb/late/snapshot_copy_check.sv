`timescale 1ns/1ps

module snapshot_copy_check (
    input logic ring_clk,
    input logic snap_req,               // core side: rises with each snapshot load
    input logic snap_ack                // node side: rises with each shadow copy
);

    // A request passes two ring_clk flops before the node copies on it, so the load that a copy
    // answers comes before the ring_clk edge two edges ahead of the copy. A copy after a later load
    // was taken on an older request while the core loaded the next set, which at the gates gives a
    // torn copy.
    realtime edge_times [3] = '{-1.0, -1.0, -1.0};
    realtime load_time = -1.0;
    int      copies = 0;
    int      near_copies = 0;
    realtime near_time = 0.0;               // the last such copy, and its time after the load
    realtime near_delay = 0.0;

    always @(posedge ring_clk) begin
        edge_times[2] = edge_times[1];
        edge_times[1] = edge_times[0];
        edge_times[0] = $realtime;
    end

    always @(posedge snap_req)
        load_time = $realtime;

    always @(posedge snap_ack) begin
        copies++;
        if (edge_times[2] >= 0.0 && load_time >= edge_times[2]) begin
            near_copies++;
            near_time = $realtime;
            near_delay = $realtime - load_time;
        end
    end

endmodule

bind control_ring snapshot_copy_check u_copy_check (
    .ring_clk (ring_clk),
    .snap_req (snap_req),
    .snap_ack (snap_ack)
);
