// Sixteen-bin transform of each DAC phase's pulse response into the spectrum store.
module deconvolution (
    input             clk_acc,
    input             rst_acc,
    input             tf_go,
    input      [4:0]  depth_exp,
    output reg        tf_done,
    output            dc_ren,
    output     [6:0]  dc_row,
    output     [2:0]  dc_bank,
    input      [63:0] dc_rdata,
    output reg        sw_en,
    output reg [5:0]  sw_row,
    output reg [63:0] sw_data
);

    // RUN CONTROL
    reg busy;
    reg issue;         // the address stage holds a term

    reg [1:0] phase;   // DAC phase q
    reg [3:0] bin;     // k
    reg [3:0] lag;     // l
    reg [4:0] offset;  // o
    reg [8:0] angle;   // (k n) mod 512, n = 32 l + o

    wire bin_end = (lag == 4'd15) && (offset == 5'd31);
    wire run_end = bin_end && (bin == 4'd15) && (phase == 2'd3);
    wire start = tf_go && !tf_done && !busy;

    always @(posedge clk_acc) begin
        if (rst_acc) begin
            busy <= 1'b0;
            tf_done <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (sw_en && sw_row == 6'd63) begin
            busy <= 1'b0;
            tf_done <= 1'b1;
        end else if (tf_done && !tf_go) begin
            tf_done <= 1'b0;
        end
    end

    // ADDRESS STAGE
    // Terms run q, k, l, o from the outside in, so the angle of the next term
    // is the last one plus k, and no multiplier is needed for k n.
    always @(posedge clk_acc) begin
        if (rst_acc) begin
            issue <= 1'b0;
        end else if (start) begin
            issue <= 1'b1;
        end else if (issue && run_end) begin
            issue <= 1'b0;
        end
    end

    always @(posedge clk_acc) begin
        if (rst_acc || start) begin
            phase <= 2'd0;
            bin <= 4'd0;
            lag <= 4'd0;
            offset <= 5'd0;
            angle <= 9'd0;
        end else if (issue) begin
            offset <= offset + 5'd1;
            if (offset == 5'd31)
                lag <= lag + 4'd1;
            if (bin_end) begin
                bin <= bin + 4'd1;
                angle <= 9'd0;
            end else begin
                angle <= angle + {5'd0, bin};
            end
            if (bin_end && bin == 4'd15)
                phase <= phase + 2'd1;
        end
    end

    // BANK ADDRESS
    // Lag l of DAC phase q lies in row {(q + l) mod 4, o} of bank l / 2.
    wire [1:0] row_phase = phase + lag[1:0];

    assign dc_ren = issue;
    assign dc_row = {row_phase, offset};
    assign dc_bank = lag[3:1];

    // READ STAGE
    reg       read_valid;
    reg       read_half;
    reg [8:0] read_angle;
    reg       read_first;
    reg       read_last;
    reg [5:0] read_bin;

    always @(posedge clk_acc) begin
        if (rst_acc)
            read_valid <= 1'b0;
        else
            read_valid <= issue;
    end

    always @(posedge clk_acc) begin
        if (issue) begin
            read_half <= lag[0];
            read_angle <= angle;
            read_first <= (lag == 4'd0) && (offset == 5'd0);
            read_last <= bin_end;
            read_bin <= {phase, bin};
        end
    end

    // TWIDDLES
    wire [1:0] quadrant = read_angle[8:7];
    wire [7:0] step = {1'b0, read_angle[6:0]};
    wire [7:0] step_mirror = 8'd128 - step;

    wire [7:0] cos_index = quadrant[0] ? step : step_mirror;
    wire [7:0] sin_index = quadrant[0] ? step_mirror : step;

    wire [14:0] cos_magnitude;
    wire [14:0] sin_magnitude;

    twiddle_rom u_cos_rom (
        .index(cos_index),
        .value(cos_magnitude)
    );

    twiddle_rom u_sin_rom (
        .index(sin_index),
        .value(sin_magnitude)
    );

    // cos is negative in quadrants 1 and 2, sin in quadrants 2 and 3.
    wire        cos_negative = quadrant[1] ^ quadrant[0];
    wire        sin_negative = quadrant[1];
    wire [15:0] cos_positive = {1'b0, cos_magnitude};
    wire [15:0] sin_positive = {1'b0, sin_magnitude};
    wire [15:0] cos_value = cos_negative ? -cos_positive : cos_positive;
    wire [15:0] minus_sin_value = sin_negative ? sin_positive : -sin_positive;

    // DATA REGISTER
    reg        term_valid;
    reg [31:0] term_bin_data;
    reg [15:0] term_cos;
    reg [15:0] term_minus_sin;
    reg        term_first;
    reg        term_last;
    reg [5:0]  term_bin;

    always @(posedge clk_acc) begin
        if (rst_acc)
            term_valid <= 1'b0;
        else
            term_valid <= read_valid;
    end

    always @(posedge clk_acc) begin
        if (read_valid) begin
            term_bin_data <= read_half ? dc_rdata[63:32] : dc_rdata[31:0];
            term_cos <= cos_value;
            term_minus_sin <= minus_sin_value;
            term_first <= read_first;
            term_last <= read_last;
            term_bin <= read_bin;
        end
    end

    // MULTIPLIERS
    wire signed [47:0] real_term = $signed(term_bin_data) * $signed(term_cos);
    wire signed [47:0] imag_term = $signed(term_bin_data) * $signed(term_minus_sin);

    reg        product_valid;
    reg [47:0] product_real;
    reg [47:0] product_imag;
    reg        product_first;
    reg        product_last;
    reg [5:0]  product_bin;

    always @(posedge clk_acc) begin
        if (rst_acc)
            product_valid <= 1'b0;
        else
            product_valid <= term_valid;
    end

    always @(posedge clk_acc) begin
        if (term_valid) begin
            product_real <= real_term;
            product_imag <= imag_term;
            product_first <= term_first;
            product_last <= term_last;
            product_bin <= term_bin;
        end
    end

    // ACCUMULATORS
    reg [56:0] sum_real;
    reg [56:0] sum_imag;
    reg        sum_ready;    // the sums hold a finished bin for one cycle
    reg [5:0]  sum_bin;

    wire [56:0] base_real = product_first ? 57'd0 : sum_real;
    wire [56:0] base_imag = product_first ? 57'd0 : sum_imag;

    always @(posedge clk_acc) begin
        if (product_valid) begin
            sum_real <= base_real + {{9{product_real[47]}}, product_real};
            sum_imag <= base_imag + {{9{product_imag[47]}}, product_imag};
        end
    end

    always @(posedge clk_acc) begin
        if (rst_acc)
            sum_ready <= 1'b0;
        else
            sum_ready <= product_valid && product_last;
    end

    always @(posedge clk_acc) begin
        if (product_valid && product_last)
            sum_bin <= product_bin;
    end

    // ROUNDING
    // Half an output LSB is bit 14 + DEPTH, so the add starts at bit 14 and no
    // carry comes from below. One bit of headroom keeps it exact.
    wire [43:0] half_step = 44'd1 << depth_exp;
    wire [43:0] round_sum_real = {sum_real[56], sum_real[56:14]} + half_step;
    wire [43:0] round_sum_imag = {sum_imag[56], sum_imag[56:14]} + half_step;

    reg        rounded_valid;
    reg [43:0] rounded_real;   // bits 57:14 of the sum plus half
    reg [43:0] rounded_imag;
    reg [5:0]  rounded_bin;

    always @(posedge clk_acc) begin
        if (rst_acc)
            rounded_valid <= 1'b0;
        else
            rounded_valid <= sum_ready;
    end

    always @(posedge clk_acc) begin
        if (sum_ready) begin
            rounded_real <= round_sum_real;
            rounded_imag <= round_sum_imag;
            rounded_bin <= sum_bin;
        end
    end

    // SHIFT AND SATURATE
    wire [5:0]  shift = {1'b0, depth_exp} + 6'd1;
    wire [43:0] scaled_real = $signed(rounded_real) >>> shift;
    wire [43:0] scaled_imag = $signed(rounded_imag) >>> shift;

    wire real_fits = (scaled_real[43:31] == {13{scaled_real[31]}});
    wire imag_fits = (scaled_imag[43:31] == {13{scaled_imag[31]}});

    wire [31:0] saturated_real = real_fits ? scaled_real[31:0] : {scaled_real[43], {31{~scaled_real[43]}}};
    wire [31:0] saturated_imag = imag_fits ? scaled_imag[31:0] : {scaled_imag[43], {31{~scaled_imag[43]}}};

    // STORE WRITE
    always @(posedge clk_acc) begin
        if (rst_acc)
            sw_en <= 1'b0;
        else
            sw_en <= rounded_valid;
    end

    always @(posedge clk_acc) begin
        if (rounded_valid) begin
            sw_row <= rounded_bin;
            sw_data <= {saturated_imag, saturated_real};
        end
    end

endmodule
