// Result of the solver's result shifter against a copy with a changed width bit.
module round_shift_width (
    input [65:0] value,
    input [6:0]  shift
);

    wire [31:0] original;
    wire [31:0] changed;

    round_shift #(.WIDTH(66), .LEFT(0)) u_original (
        .value  (value),
        .shift  (shift),
        .result (original)
    );

    round_shift_changed #(.WIDTH(66), .LEFT(0)) u_changed (
        .value  (value),
        .shift  (shift),
        .result (changed)
    );

    always @(*)
        assert (changed == original);

endmodule
