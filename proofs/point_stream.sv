// Rules of the point stream that the normal-equation lanes rely on.
module point_stream #(
    parameter CHECK = 0     // 1 asserts the rules, 0 assumes them
) (
    input       clk_sol,
    input       rst_sol,
    input       clear,
    input       point_valid,
    input       point_last,
    input [5:0] point_pass,
    output reg  previous_open   // a point other than the last came in the cycle before
);

    reg started = 1'b0;

    always @(posedge clk_sol) begin
        started <= 1'b1;
        previous_open <= point_valid && !point_last && !rst_sol && !clear;
    end

    // A build's points come back to back, and every pass has an entry for each lane.
    wire unbroken = !started || !previous_open || point_valid || rst_sol || clear;
    wire in_range = !point_valid || point_pass < 6'd22;

    generate
        if (CHECK) begin : g_check
            always @(*) begin
                if (started && !rst_sol) begin
                    assert (unbroken);
                    assert (in_range);
                end
            end
        end else begin : g_assume
            always @(*) begin
                if (started && !rst_sol) begin
                    assume (unbroken);
                    assume (in_range);
                end
            end
        end
    endgenerate

endmodule
