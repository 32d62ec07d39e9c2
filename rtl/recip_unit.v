// Reciprocal of one gain estimate by restoring division, two quotient bits a cycle.
module recip_unit (
    input             clk_sol,
    input             start,
    input      [15:0] gain,
    output reg [15:0] reciprocal    // floor(2^28 / gain), final eight cycles after start
);

    // DIVISOR CLAMP
    // The gain is held within 0.5 and just under 2.0, so a corrupt estimate
    // cannot divide by zero and the quotient fits 16 bits.
    wire [14:0] divisor = gain[15] ? 15'h7fff : (gain[14:13] == 2'b00) ? 15'h2000 : gain[14:0];

    // DIVISION STEPS
    reg [14:0] divisor_held;
    reg [15:0] remainder;
    reg [3:0]  steps_left;

    reg [15:0] next_remainder;
    reg [15:0] next_quotient;
    reg [16:0] doubled;
    integer    bit_index;

    always @(*) begin
        next_remainder = remainder;
        next_quotient = reciprocal;
        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin
            doubled = {next_remainder, 1'b0};
            if (doubled >= {2'b00, divisor_held}) begin
                doubled = doubled - {2'b00, divisor_held};
                next_quotient = {next_quotient[14:0], 1'b1};
            end else begin
                next_quotient = {next_quotient[14:0], 1'b0};
            end
            next_remainder = doubled[15:0];
        end
    end

    // The dividend 2^28 has no bits below the quotient, so the remainder starts
    // at 2^28 / 2^16 and only zeros are shifted in.
    always @(posedge clk_sol) begin
        if (start) begin
            divisor_held <= divisor;
            remainder <= 16'd4096;
            reciprocal <= 16'd0;
            steps_left <= 4'd8;
        end else if (steps_left != 4'd0) begin
            remainder <= next_remainder;
            reciprocal <= next_quotient;
            steps_left <= steps_left - 4'd1;
        end
    end

endmodule
