// End-of-run update of the eight trim codes from the final estimates.
module code_update (
    input             clk_sol,
    input             rst_sol,
    input             update_go,
    output reg        update_done,
    output reg        saturated,
    input      [63:0] est_d,
    input      [63:0] est_a,
    input      [7:0]  delay_step,
    input      [7:0]  gain_step,
    input      [31:0] delay_codes,
    input      [31:0] gain_codes,
    output reg [31:0] new_delay_codes,
    output reg [31:0] new_gain_codes,
    output reg        load
);

    // SEQUENCE
    // One code per cycle: delay codes 0..3, then gain codes 0..3.
    reg       busy;
    reg [2:0] index;

    wire start = update_go && !update_done && !busy && !load;

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            busy <= 1'b0;
            index <= 3'd0;
            load <= 1'b0;
            update_done <= 1'b0;
        end else begin
            load <= busy && (index == 3'd7);
            if (start) begin
                busy <= 1'b1;
                index <= 3'd0;
            end else if (busy) begin
                index <= index + 3'd1;
                if (index == 3'd7)
                    busy <= 1'b0;
            end
            if (load)
                update_done <= 1'b1;
            else if (!update_go)
                update_done <= 1'b0;
        end
    end

    // CORRECTION
    wire       gain = index[2];
    wire [1:0] phase = index[1:0];

    wire [15:0] delay_estimate = est_d[16*phase +: 16];
    wire [15:0] gain_estimate = est_a[16*phase +: 16];

    // a - 16384 and d both fit 17 signed bits
    wire signed [16:0] error = gain ? ($signed({1'b0, gain_estimate}) - 17'sd16384) : $signed({delay_estimate[15], delay_estimate});

    wire signed [17:0] error_rounded = gain ? ({error[16], error} + 18'sd16) : ({error[16], error} + 18'sd4);
    wire signed [17:0] correction = gain ? (error_rounded >>> 5) : (error_rounded >>> 3);

    wire [7:0] step_limit = gain ? gain_step : delay_step;
    wire signed [17:0] limit_high = $signed({10'd0, step_limit});
    wire signed [17:0] limit_low = -limit_high;

    wire signed [17:0] clamped = (correction > limit_high) ? limit_high : ((correction < limit_low) ? limit_low : correction);

    wire [7:0] code = gain ? gain_codes[8*phase +: 8] : delay_codes[8*phase +: 8];

    // NEW CODE
    wire signed [17:0] moved = $signed({10'd0, code}) - clamped;
    wire below = moved < 18'sd0;
    wire above = moved > 18'sd255;
    wire [7:0] code_next = below ? 8'd0 : (above ? 8'd255 : moved[7:0]);

    // Each byte has its own write, since a structural read of the RTL took a
    // variable part-select on the left-hand side as writing byte 0 alone.
    always @(posedge clk_sol) begin
        if (busy) begin
            case (index)
                3'd0: new_delay_codes[7:0] <= code_next;
                3'd1: new_delay_codes[15:8] <= code_next;
                3'd2: new_delay_codes[23:16] <= code_next;
                3'd3: new_delay_codes[31:24] <= code_next;
                3'd4: new_gain_codes[7:0] <= code_next;
                3'd5: new_gain_codes[15:8] <= code_next;
                3'd6: new_gain_codes[23:16] <= code_next;
                default: new_gain_codes[31:24] <= code_next;
            endcase
        end
    end

    always @(posedge clk_sol) begin
        if (rst_sol || start)
            saturated <= 1'b0;
        else if (busy && (below || above))
            saturated <= 1'b1;
    end

endmodule
