// PAM4-weighted products of one monitor sample with its 16-symbol window.
module correlator (
    input              clk_acc,
    input              rst_acc,
    input              take,
    input      [31:0]  pair_window,    // lag l at bits 2l+1:2l
    input      [9:0]   pair_sample,
    input      [4:0]   pair_tag,
    input      [1:0]   pass_phase,
    output reg         prod_valid,
    output reg [6:0]   prod_row,
    output reg [191:0] prod            // lag l at bits 12l+11:12l
);

    // PAIR REGISTER
    // The pair comes from clk_word registers and has one clk_word period to
    // this edge, so it is registered here before any arithmetic.
    reg        pair_valid_q;
    reg [31:0] window_q;
    reg [9:0]  sample_q;
    reg [4:0]  tag_q;

    always @(posedge clk_acc) begin
        if (rst_acc)
            pair_valid_q <= 1'b0;
        else
            pair_valid_q <= take;
    end

    always @(posedge clk_acc) begin
        if (take) begin
            window_q <= pair_window;
            sample_q <= pair_sample;
            tag_q <= pair_tag;
        end
    end

    // SHARED MULTIPLES
    wire signed [11:0] sample_x1 = {{2{sample_q[9]}}, sample_q};
    wire signed [11:0] sample_x3 = sample_x1 + (sample_x1 <<< 1);
    wire signed [11:0] sample_neg_x1 = -sample_x1;
    wire signed [11:0] sample_neg_x3 = -sample_x3;

    // LEVEL SELECT
    // Symbol codes 00, 01, 10, 11 are the levels -3, -1, +1, +3.
    reg [191:0] product_next;
    integer lag;

    always @(*) begin
        for (lag = 0; lag < 16; lag = lag + 1) begin
            case (window_q[2*lag +: 2])
                2'b00: product_next[12*lag +: 12] = sample_neg_x3;
                2'b01: product_next[12*lag +: 12] = sample_neg_x1;
                2'b10: product_next[12*lag +: 12] = sample_x1;
                default: product_next[12*lag +: 12] = sample_x3;
            endcase
        end
    end

    // PRODUCT REGISTER
    always @(posedge clk_acc) begin
        if (rst_acc)
            prod_valid <= 1'b0;
        else
            prod_valid <= pair_valid_q;
    end

    always @(posedge clk_acc) begin
        if (pair_valid_q) begin
            prod_row <= {pass_phase, tag_q};
            prod <= product_next;
        end
    end

endmodule
