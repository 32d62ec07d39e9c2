// Pivot check and Newton-Raphson reciprocal of one LDL pivot.
module reciprocal (
    input             clk_sol,
    input             rst_sol,
    input             flush,
    input             pivot_load,     // result stage holds a pivot D_j
    input      [31:0] pivot_value,
    input      [9:0]  pivot_floor,
    input      [63:0] product,
    input             update,         // product holds r e; take the new r
    output            check,          // pivot is checked in this cycle
    output            pivot_fail,
    output     [31:0] pivot_held,
    output     [31:0] mantissa,       // n_j
    output reg [4:0]  exponent,       // p_j
    output     [31:0] r_operand,
    output     [31:0] e_operand
);

    // SEED TABLE
    function [8:0] seed_table;
        input [4:0] index;
        begin
            case (index)
            5'd0: seed_table = 9'd504;
            5'd1: seed_table = 9'd489;
            5'd2: seed_table = 9'd475;
            5'd3: seed_table = 9'd462;
            5'd4: seed_table = 9'd449;
            5'd5: seed_table = 9'd437;
            5'd6: seed_table = 9'd426;
            5'd7: seed_table = 9'd415;
            5'd8: seed_table = 9'd405;
            5'd9: seed_table = 9'd395;
            5'd10: seed_table = 9'd386;
            5'd11: seed_table = 9'd377;
            5'd12: seed_table = 9'd368;
            5'd13: seed_table = 9'd360;
            5'd14: seed_table = 9'd352;
            5'd15: seed_table = 9'd345;
            5'd16: seed_table = 9'd338;
            5'd17: seed_table = 9'd331;
            5'd18: seed_table = 9'd324;
            5'd19: seed_table = 9'd318;
            5'd20: seed_table = 9'd312;
            5'd21: seed_table = 9'd306;
            5'd22: seed_table = 9'd301;
            5'd23: seed_table = 9'd295;
            5'd24: seed_table = 9'd290;
            5'd25: seed_table = 9'd285;
            5'd26: seed_table = 9'd280;
            5'd27: seed_table = 9'd275;
            5'd28: seed_table = 9'd271;
            5'd29: seed_table = 9'd266;
            5'd30: seed_table = 9'd262;
            5'd31: seed_table = 9'd258;
            default: seed_table = 9'd258;
            endcase
        end
    endfunction

    // LEADING ONE
    function [4:0] leading_one;
        input [31:0] value;
        integer bit_index;
        begin
            leading_one = 5'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                if (value[bit_index])
                    leading_one = bit_index[4:0];
        end
    endfunction

    // PIVOT REGISTER
    reg        check_pending;
    reg [31:0] pivot_q;

    always @(posedge clk_sol) begin
        if (rst_sol || flush)
            check_pending <= 1'b0;
        else
            check_pending <= pivot_load;
    end

    always @(posedge clk_sol) begin
        if (pivot_load)
            pivot_q <= pivot_value;
    end

    assign check = check_pending;
    assign pivot_held = pivot_q;

    // CHECK AND NORMALIZE
    wire pivot_low = pivot_q[31] || (pivot_q == 32'd0) || (pivot_q < {22'd0, pivot_floor});

    assign pivot_fail = check_pending && pivot_low;

    wire [4:0]  lead = leading_one(pivot_q);
    wire [4:0]  left_amount = 5'd30 - lead;
    wire [30:0] normalized = pivot_q[30:0] << left_amount;

    reg [30:0] n_q;

    always @(posedge clk_sol) begin
        if (check_pending) begin
            n_q <= normalized[30:0];
            exponent <= lead;
        end
    end

    assign mantissa = {1'b0, n_q};

    // NEWTON-RAPHSON
    // e = sat32(rnd(2^61 - n r, 29)) is taken straight from the product
    // register into the operand, and r + rnd(r e, 32) is bypassed to the
    // operand in the cycle it is formed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [64:0] error_sum = {1'b0, 64'h2000_0000_1000_0000} - {product[63], product};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [35:0] error_shifted = error_sum[64:29];
    wire error_fits = (&error_shifted[35:31]) || (~|error_shifted[35:31]);

    assign e_operand = error_fits ? error_shifted[31:0] : (error_shifted[35] ? 32'h8000_0000 : 32'h7fff_ffff);

    reg [31:0] r_q;

    wire signed [32:0] correction_rounded = {product[63], product[63:32]} + {32'd0, product[31]};
    wire signed [33:0] r_sum = {{2{r_q[31]}}, r_q} + {correction_rounded[32], correction_rounded};
    wire r_fits = (r_sum[33:31] == 3'b000) || (r_sum[33:31] == 3'b111);
    wire [31:0] r_next = r_fits ? r_sum[31:0] : (r_sum[33] ? 32'h8000_0000 : 32'h7fff_ffff);

    always @(posedge clk_sol) begin
        if (check_pending)
            r_q <= {1'b0, seed_table(normalized[29:25]), 22'd0};
        else if (update)
            r_q <= r_next;
    end

    assign r_operand = update ? r_next : r_q;

endmodule
