// Complex multiply-accumulate lane that sums one normal-equation entry per pass.
module cmac_lane #(
    parameter LANE = 0,
    parameter LANES = 2
) (
    input              clk_sol,
    input              rst_sol,
    input              clear,
    input              point_valid,
    input              point_first,
    input              point_last,
    input      [5:0]   point_pass,
    input      [183:0] point_delay,
    input      [143:0] point_gain,
    input      [51:0]  point_residual,
    output reg         result_ready,      // the result registers were loaded at the last edge
    output reg         result_valid,      // they hold an entry to write
    output reg         result_final,      // the last hand-off of the build
    output reg [5:0]   result_row,
    output reg [63:0]  result
);

    localparam [31:0] LANE_WORD = LANE;
    localparam [31:0] LANES_WORD = LANES;
    localparam [5:0]  LANE_INDEX = LANE_WORD[5:0];
    localparam [5:0]  LANE_COUNT = LANES_WORD[5:0];
    localparam [63:0] PENALTY = 64'd16777216;

    // ENTRY DECODE
    // Entry e of pass s is e = s * LANES + LANE. Rows 0 to 35 are A_ij with
    // i <= j in row-major order, rows 36 to 43 are b_i (column 8 is r).
    wire [5:0] entry = point_pass * LANE_COUNT + LANE_INDEX;

    reg [2:0] column_a;
    reg [3:0] column_b;

    always @(*) begin
        if (entry >= 6'd36) begin
            column_a = entry[2:0] - 3'd4;
            column_b = 4'd8;
        end else if (entry >= 6'd35) begin
            column_a = 3'd7;
            column_b = 4'd7;
        end else if (entry >= 6'd33) begin
            column_a = 3'd6;
            column_b = entry[3:0] - 4'd11;
        end else if (entry >= 6'd30) begin
            column_a = 3'd5;
            column_b = entry[3:0] - 4'd9;
        end else if (entry >= 6'd26) begin
            column_a = 3'd4;
            column_b = entry[3:0] - 4'd6;
        end else if (entry >= 6'd21) begin
            column_a = 3'd3;
            column_b = entry[3:0] - 4'd2;
        end else if (entry >= 6'd15) begin
            column_a = 3'd2;
            column_b = entry[3:0] + 4'd3;
        end else if (entry >= 6'd8) begin
            column_a = 3'd1;
            column_b = entry[3:0] - 4'd7;
        end else begin
            column_a = 3'd0;
            column_b = entry[3:0];
        end
    end

    wire entry_exists = (entry < 6'd44);
    wire entry_penalty = (column_b != 4'd8) && (column_a[2] == column_b[2]);
    wire entry_rhs = (column_b == 4'd8);

    // OPERAND SELECT
    wire [45:0] delay_a = point_delay[46 * column_a[1:0] +: 46];
    wire [35:0] gain_a = point_gain[36 * column_a[1:0] +: 36];
    wire [45:0] delay_b = point_delay[46 * column_b[1:0] +: 46];
    wire [35:0] gain_b = point_gain[36 * column_b[1:0] +: 36];

    wire [22:0] operand_a_real = column_a[2] ? {{5{gain_a[17]}}, gain_a[17:0]} : delay_a[22:0];
    wire [22:0] operand_a_imag = column_a[2] ? {{5{gain_a[35]}}, gain_a[35:18]} : delay_a[45:23];

    reg [25:0] operand_b_real;
    reg [25:0] operand_b_imag;

    always @(*) begin
        if (column_b[3]) begin
            operand_b_real = point_residual[25:0];
            operand_b_imag = point_residual[51:26];
        end else if (column_b[2]) begin
            operand_b_real = {{8{gain_b[17]}}, gain_b[17:0]};
            operand_b_imag = {{8{gain_b[35]}}, gain_b[35:18]};
        end else begin
            operand_b_real = {{3{delay_b[22]}}, delay_b[22:0]};
            operand_b_imag = {{3{delay_b[45]}}, delay_b[45:23]};
        end
    end

    reg        select_valid;       // this lane has an entry in the point's pass
    reg        select_start;       // the point starts a pass
    reg        select_last;
    reg [5:0]  select_entry;
    reg        select_penalty;
    reg        select_rhs;
    reg [22:0] select_a_real;
    reg [22:0] select_a_imag;
    reg [25:0] select_b_real;
    reg [25:0] select_b_imag;

    always @(posedge clk_sol) begin
        if (rst_sol || clear) begin
            select_valid <= 1'b0;
            select_start <= 1'b0;
            select_last <= 1'b0;
        end else begin
            select_valid <= point_valid && entry_exists;
            select_start <= point_valid && point_first;
            select_last <= point_valid && point_last;
        end
    end

    always @(posedge clk_sol) begin
        select_entry <= entry;
        select_penalty <= entry_penalty;
        select_rhs <= entry_rhs;
        select_a_real <= operand_a_real;
        select_a_imag <= operand_a_imag;
        select_b_real <= operand_b_real;
        select_b_imag <= operand_b_imag;
    end

    // MULTIPLIERS
    reg        product_valid;
    reg        product_start;
    reg        product_last;
    reg [5:0]  product_entry;
    reg        product_penalty;
    reg        product_rhs;
    reg [48:0] product_real;
    reg [48:0] product_imag;

    always @(posedge clk_sol) begin
        if (rst_sol || clear) begin
            product_valid <= 1'b0;
            product_start <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_valid <= select_valid;
            product_start <= select_start;
            product_last <= select_last;
        end
    end

    always @(posedge clk_sol) begin
        product_entry <= select_entry;
        product_penalty <= select_penalty;
        product_rhs <= select_rhs;
        product_real <= $signed(select_a_real) * $signed(select_b_real);
        product_imag <= $signed(select_a_imag) * $signed(select_b_imag);
    end

    // ACCUMULATOR
    // The penalty is the starting value of the entries that carry it, so the
    // hand-off needs no adder. The right-hand side is scaled by 64 on the way out.
    reg [63:0] accumulator;
    reg        accumulator_live;   // holds a sum not yet handed off
    reg [5:0]  accumulator_entry;
    reg        accumulator_rhs;
    reg        flush;              // the last point was summed at the last edge

    wire [63:0] accumulator_base = product_start ? (product_penalty ? PENALTY : 64'd0) : accumulator;
    wire [63:0] term = {{15{product_real[48]}}, product_real} + {{15{product_imag[48]}}, product_imag};
    wire        hand_off = accumulator_live && (product_start || flush);

    always @(posedge clk_sol) begin
        if (rst_sol || clear) begin
            accumulator_live <= 1'b0;
            flush <= 1'b0;
        end else begin
            flush <= product_last;
            if (product_valid)
                accumulator_live <= 1'b1;
            else if (hand_off)
                accumulator_live <= 1'b0;
        end
    end

    always @(posedge clk_sol) begin
        if (product_valid) begin
            accumulator <= accumulator_base + term;
            accumulator_entry <= product_entry;
            accumulator_rhs <= product_rhs;
        end
    end

    // RESULT REGISTER
    always @(posedge clk_sol) begin
        if (rst_sol || clear) begin
            result_ready <= 1'b0;
            result_valid <= 1'b0;
            result_final <= 1'b0;
        end else begin
            result_ready <= product_start || flush;
            if (product_start || flush) begin
                result_valid <= hand_off;
                result_final <= flush;
            end
        end
    end

    always @(posedge clk_sol) begin
        if (hand_off) begin
            result <= accumulator_rhs ? {accumulator[57:0], 6'd0} : accumulator;
            result_row <= accumulator_entry;
        end
    end

endmodule
