// Round-half-up arithmetic shift of a wide value, saturated to signed 32 bits.
module round_shift #(
    parameter WIDTH = 64,
    parameter LEFT = 1     // 1 when the shift can be zero or negative
) (
    input  [WIDTH-1:0] value,
    input  [6:0]       shift,   // signed
    output [31:0]      result
);

    // SIGNED WIDTH OF THE VALUE
    // Saturation is decided from the width alone, so the shifters only form
    // the bits that reach the result.
    reg [6:0] value_width;
    integer bit_index;

    always @(*) begin
        value_width = 7'd1;
        for (bit_index = 0; bit_index < WIDTH - 1; bit_index = bit_index + 1)
            if (value[bit_index] != value[bit_index + 1])
                value_width = bit_index[6:0] + 7'd2;
    end

    wire negative = value[WIDTH-1];
    wire [31:0] saturated = negative ? 32'h8000_0000 : 32'h7fff_ffff;

    // RIGHT SHIFT
    // rnd(v, s) is ((v >>> (s - 1)) + 1) >>> 1, so no 2^(s-1) adder is needed.
    wire [6:0] right_amount = shift - 7'd1;

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [WIDTH-1:0] truncated = $signed(value) >>> right_amount;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [33:0] window = truncated[33:0];
    wire        window_fits = ({1'b0, value_width} <= {1'b0, right_amount} + 8'd34);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [34:0] window_up = {window[33], window} + 35'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [33:0] right_value = window_up[34:1];
    wire        right_fits = window_fits && ((&right_value[33:31]) || (~|right_value[33:31]));
    wire [31:0] right_result = right_fits ? right_value[31:0] : saturated;

    // LEFT SHIFT
    wire [31:0] left_result;

    generate
        if (LEFT != 0) begin : g_left
            wire [4:0]  left_amount = 5'd0 - shift[4:0];
            wire [31:0] left_value = value[31:0] << left_amount;
            wire        left_fits = ({2'd0, value_width} + {4'd0, left_amount} <= 9'd32);
            assign left_result = left_fits ? left_value : saturated;
        end else begin : g_no_left
            assign left_result = saturated;
        end
    endgenerate

    wire use_left = (LEFT != 0) && ($signed(shift) <= 7'sd0);

    assign result = use_left ? left_result : right_result;

endmodule
