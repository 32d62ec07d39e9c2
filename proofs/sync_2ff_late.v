// Two-flop synchronizer whose first stage may keep its old value for one more edge after its input changes.
module sync_2ff (
    input  clk,
    input  d,
    output q
);

    // The proof's top drives late_allowed after flattening, for one
    // instance at a time, and late is free in every step.
    wire late_allowed;
    (* anyseq *) wire late;

    reg stage_1;
    reg stage_2;
    reg held = 1'b0;                            // the last edge kept the old value

    always @(posedge clk) begin
        if (late_allowed && late && !held && d != stage_1) begin
            held <= 1'b1;
        end else begin
            stage_1 <= d;
            held <= 1'b0;
        end
        stage_2 <= stage_1;
    end

    assign q = stage_2;

endmodule
