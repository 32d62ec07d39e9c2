// Aligned spectra, Jacobian columns and residual of each spectral point, one point a cycle.
module jacobian_unit (
    input              clk_sol,
    input              rst_sol,
    input              issue_valid,       // a spectrum row is read this cycle
    input      [11:0]  issue_index,       // {pass, bin k, phase p}
    input              issue_last,
    input      [63:0]  delay_estimate,    // d_p at 16p+15:16p
    input      [63:0]  reciprocal,        // inv_p at 16p+15:16p
    input      [63:0]  sr_data,
    output reg         point_valid,
    output reg         point_first,       // point {0, 0} of a pass
    output reg         point_last,        // last point of the build
    output reg [5:0]   point_pass,
    output     [183:0] point_delay,       // column p at 46p+45:46p, {im, re}, 23 bits each
    output     [143:0] point_gain,        // column p at 36p+35:36p, {im, re}, 18 bits each
    output reg [51:0]  point_residual     // {im, re}, 26 bits each
);

    integer p;
    integer column_phase;

    // PHASE WORD
    wire [1:0]  issue_phase = issue_index[1:0];
    wire [3:0]  issue_bin = issue_index[5:2];
    wire [13:0] issue_delay = delay_estimate[16 * issue_phase +: 14];
    wire [13:0] phase_word = {10'd0, issue_bin} * issue_delay;

    reg        s0_valid;
    reg [13:0] s0_phase_word;
    reg [1:0]  s0_phase;
    reg [3:0]  s0_bin;
    reg [5:0]  s0_pass;
    reg        s0_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            s0_valid <= 1'b0;
        else
            s0_valid <= issue_valid;
    end

    always @(posedge clk_sol) begin
        s0_phase_word <= phase_word;
        s0_phase <= issue_phase;
        s0_bin <= issue_bin;
        s0_pass <= issue_index[11:6];
        s0_last <= issue_last;
    end

    // COARSE SINE AND SPECTRUM INPUT
    wire [1:0] quadrant = s0_phase_word[13:12];
    wire [7:0] step = {1'b0, s0_phase_word[11:5]};
    wire [7:0] step_mirror = 8'd128 - step;

    wire [14:0] coarse_cos_magnitude;
    wire [14:0] coarse_sin_magnitude;
    wire [7:0]  fine_sine;
    wire [14:0] omega;
    reg  [3:0]  s5_bin;

    ne_tables u_tables (
        .coarse_index_a (quadrant[0] ? step : step_mirror),
        .coarse_index_b (quadrant[0] ? step_mirror : step),
        .fine_index     (s0_phase_word[4:0]),
        .bin            (s5_bin),
        .coarse_a       (coarse_cos_magnitude),
        .coarse_b       (coarse_sin_magnitude),
        .fine           (fine_sine),
        .omega          (omega)
    );

    wire        cos_negative = quadrant[1] ^ quadrant[0];
    wire        sin_negative = quadrant[1];
    wire [15:0] cos_positive = {1'b0, coarse_cos_magnitude};
    wire [15:0] sin_positive = {1'b0, coarse_sin_magnitude};

    // The transform keeps each part within 786,432, so this clamp never acts
    // on a real spectrum. It only bounds the widths that follow.
    wire        real_fits = (sr_data[31:20] == {12{sr_data[20]}});
    wire        imag_fits = (sr_data[63:52] == {12{sr_data[52]}});
    wire [20:0] clamped_real = real_fits ? sr_data[20:0] : {sr_data[31], {20{~sr_data[31]}}};
    wire [20:0] clamped_imag = imag_fits ? sr_data[52:32] : {sr_data[63], {20{~sr_data[63]}}};

    reg        s1_valid;
    reg [15:0] s1_cos;
    reg [15:0] s1_sin;
    reg [7:0]  s1_fine;
    reg [20:0] s1_y_real;
    reg [20:0] s1_y_imag;
    reg [1:0]  s1_phase;
    reg [3:0]  s1_bin;
    reg [5:0]  s1_pass;
    reg        s1_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;
    end

    always @(posedge clk_sol) begin
        s1_cos <= cos_negative ? -cos_positive : cos_positive;
        s1_sin <= sin_negative ? -sin_positive : sin_positive;
        s1_fine <= fine_sine;
        s1_y_real <= clamped_real;
        s1_y_imag <= clamped_imag;
        s1_phase <= s0_phase;
        s1_bin <= s0_bin;
        s1_pass <= s0_pass;
        s1_last <= s0_last;
    end

    // FINE ROTATION
    wire signed [24:0] sin_fine_product = $signed(s1_sin) * $signed({1'b0, s1_fine});
    wire signed [24:0] cos_fine_product = $signed(s1_cos) * $signed({1'b0, s1_fine});

    // verilator lint_off UNUSEDSIGNAL
    wire [24:0] sin_fine_rounded = sin_fine_product + 25'sd8192;
    wire [24:0] cos_fine_rounded = cos_fine_product + 25'sd8192;
    // verilator lint_on UNUSEDSIGNAL

    wire [15:0] cos_value = s1_cos - {{5{sin_fine_rounded[24]}}, sin_fine_rounded[24:14]};
    wire [15:0] sin_value = s1_sin + {{5{cos_fine_rounded[24]}}, cos_fine_rounded[24:14]};

    reg        s2_valid;
    reg [15:0] s2_cos;
    reg [15:0] s2_sin;
    reg [20:0] s2_y_real;
    reg [20:0] s2_y_imag;
    reg [1:0]  s2_phase;
    reg [3:0]  s2_bin;
    reg [5:0]  s2_pass;
    reg        s2_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk_sol) begin
        s2_cos <= cos_value;
        s2_sin <= sin_value;
        s2_y_real <= s1_y_real;
        s2_y_imag <= s1_y_imag;
        s2_phase <= s1_phase;
        s2_bin <= s1_bin;
        s2_pass <= s1_pass;
        s2_last <= s1_last;
    end

    // ROTATION PRODUCTS
    reg        s3_valid;
    reg [36:0] s3_real_cos;
    reg [36:0] s3_imag_sin;
    reg [36:0] s3_real_sin;
    reg [36:0] s3_imag_cos;
    reg [1:0]  s3_phase;
    reg [3:0]  s3_bin;
    reg [5:0]  s3_pass;
    reg        s3_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk_sol) begin
        s3_real_cos <= $signed(s2_y_real) * $signed(s2_cos);
        s3_imag_sin <= $signed(s2_y_imag) * $signed(s2_sin);
        s3_real_sin <= $signed(s2_y_real) * $signed(s2_sin);
        s3_imag_cos <= $signed(s2_y_imag) * $signed(s2_cos);
        s3_phase <= s2_phase;
        s3_bin <= s2_bin;
        s3_pass <= s2_pass;
        s3_last <= s2_last;
    end

    // ROTATED SPECTRUM X
    // Each rounding below drops the low bits and the top bits that the
    // bounds of the numerics show to be copies of the sign.
    // verilator lint_off UNUSEDSIGNAL
    wire signed [37:0] rotated_real = $signed({s3_real_cos[36], s3_real_cos}) - $signed({s3_imag_sin[36], s3_imag_sin}) + 38'sd8192;
    wire signed [37:0] rotated_imag = $signed({s3_real_sin[36], s3_real_sin}) + $signed({s3_imag_cos[36], s3_imag_cos}) + 38'sd8192;
    // verilator lint_on UNUSEDSIGNAL

    reg        s4_valid;
    reg [21:0] s4_x_real;
    reg [21:0] s4_x_imag;
    reg [15:0] s4_reciprocal;
    reg [1:0]  s4_phase;
    reg [3:0]  s4_bin;
    reg [5:0]  s4_pass;
    reg        s4_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge clk_sol) begin
        s4_x_real <= rotated_real[35:14];
        s4_x_imag <= rotated_imag[35:14];
        s4_reciprocal <= reciprocal[16 * s3_phase +: 16];
        s4_phase <= s3_phase;
        s4_bin <= s3_bin;
        s4_pass <= s3_pass;
        s4_last <= s3_last;
    end

    // GAIN PRODUCTS
    reg        s5_valid;
    reg [38:0] s5_z_real_product;
    reg [38:0] s5_z_imag_product;
    reg [15:0] s5_reciprocal;
    reg [1:0]  s5_phase;
    reg [5:0]  s5_pass;
    reg        s5_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
    end

    always @(posedge clk_sol) begin
        s5_z_real_product <= $signed(s4_x_real) * $signed({1'b0, s4_reciprocal});
        s5_z_imag_product <= $signed(s4_x_imag) * $signed({1'b0, s4_reciprocal});
        s5_reciprocal <= s4_reciprocal;
        s5_phase <= s4_phase;
        s5_bin <= s4_bin;
        s5_pass <= s4_pass;
        s5_last <= s4_last;
    end

    // ALIGNED SPECTRUM Z
    // verilator lint_off UNUSEDSIGNAL
    wire signed [38:0] aligned_real = $signed(s5_z_real_product) + 39'sd8192;
    wire signed [38:0] aligned_imag = $signed(s5_z_imag_product) + 39'sd8192;
    // verilator lint_on UNUSEDSIGNAL

    reg        s6_valid;
    reg [22:0] s6_z_real;
    reg [22:0] s6_z_imag;
    reg [14:0] s6_omega;
    reg [15:0] s6_reciprocal;
    reg [1:0]  s6_phase;
    reg [3:0]  s6_bin;
    reg [5:0]  s6_pass;
    reg        s6_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            s6_valid <= 1'b0;
        else
            s6_valid <= s5_valid;
    end

    always @(posedge clk_sol) begin
        s6_z_real <= aligned_real[36:14];
        s6_z_imag <= aligned_imag[36:14];
        s6_omega <= omega;
        s6_reciprocal <= s5_reciprocal;
        s6_phase <= s5_phase;
        s6_bin <= s5_bin;
        s6_pass <= s5_pass;
        s6_last <= s5_last;
    end

    // DELAY AND GAIN PRODUCTS
    reg        s7_valid;
    reg [38:0] s7_d_real_product;
    reg [38:0] s7_d_imag_product;
    reg [39:0] s7_g_real_product;
    reg [39:0] s7_g_imag_product;
    reg [22:0] s7_z_real;
    reg [22:0] s7_z_imag;
    reg [1:0]  s7_phase;
    reg [3:0]  s7_bin;
    reg [5:0]  s7_pass;
    reg        s7_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            s7_valid <= 1'b0;
        else
            s7_valid <= s6_valid;
    end

    always @(posedge clk_sol) begin
        s7_d_real_product <= $signed(s6_z_real) * $signed({1'b0, s6_omega});
        s7_d_imag_product <= $signed(s6_z_imag) * $signed({1'b0, s6_omega});
        s7_g_real_product <= $signed(s6_z_real) * $signed({1'b0, s6_reciprocal});
        s7_g_imag_product <= $signed(s6_z_imag) * $signed({1'b0, s6_reciprocal});
        s7_z_real <= s6_z_real;
        s7_z_imag <= s6_z_imag;
        s7_phase <= s6_phase;
        s7_bin <= s6_bin;
        s7_pass <= s6_pass;
        s7_last <= s6_last;
    end

    // BLOCK FILL
    // The four phases of one bin are collected here, then copied whole into
    // the hold registers while the next bin fills.
    // verilator lint_off UNUSEDSIGNAL
    wire signed [38:0] delay_rounded_real = $signed(s7_d_real_product) + 39'sd32768;
    wire signed [38:0] delay_rounded_imag = $signed(s7_d_imag_product) + 39'sd32768;
    wire signed [39:0] gain_rounded_real = $signed(s7_g_real_product) + 40'sd2097152;
    wire signed [39:0] gain_rounded_imag = $signed(s7_g_imag_product) + 40'sd2097152;
    // verilator lint_on UNUSEDSIGNAL

    reg [45:0] fill_z [0:3];    // {im, re}, 23 bits each
    reg [43:0] fill_d [0:3];    // {im, re}, 22 bits each
    reg [31:0] fill_g [0:3];    // {im, re}, 16 bits each
    reg        fill_ready;      // slot 3 was loaded at the last edge
    reg [3:0]  fill_bin;
    reg [5:0]  fill_pass;
    reg        fill_last;

    always @(posedge clk_sol) begin
        if (rst_sol)
            fill_ready <= 1'b0;
        else
            fill_ready <= s7_valid && (s7_phase == 2'd3);
    end

    always @(posedge clk_sol) begin
        if (s7_valid) begin
            fill_z[s7_phase] <= {s7_z_imag, s7_z_real};
            fill_d[s7_phase] <= {delay_rounded_imag[37:16], delay_rounded_real[37:16]};
            fill_g[s7_phase] <= {gain_rounded_imag[37:22], gain_rounded_real[37:22]};
            fill_bin <= s7_bin;
            fill_pass <= s7_pass;
            fill_last <= s7_last;
        end
    end

    // BLOCK SUMS
    wire [24:0] fill_sum_z_real = {{2{fill_z[0][22]}}, fill_z[0][22:0]} + {{2{fill_z[1][22]}}, fill_z[1][22:0]}
                                + {{2{fill_z[2][22]}}, fill_z[2][22:0]} + {{2{fill_z[3][22]}}, fill_z[3][22:0]};
    wire [24:0] fill_sum_z_imag = {{2{fill_z[0][45]}}, fill_z[0][45:23]} + {{2{fill_z[1][45]}}, fill_z[1][45:23]}
                                + {{2{fill_z[2][45]}}, fill_z[2][45:23]} + {{2{fill_z[3][45]}}, fill_z[3][45:23]};
    // SD is kept modulo 2^23. Only SD - D_q is used, and that fits 23 bits.
    wire [22:0] fill_sum_d_real = {fill_d[0][21], fill_d[0][21:0]} + {fill_d[1][21], fill_d[1][21:0]}
                                + {fill_d[2][21], fill_d[2][21:0]} + {fill_d[3][21], fill_d[3][21:0]};
    wire [22:0] fill_sum_d_imag = {fill_d[0][43], fill_d[0][43:22]} + {fill_d[1][43], fill_d[1][43:22]}
                                + {fill_d[2][43], fill_d[2][43:22]} + {fill_d[3][43], fill_d[3][43:22]};

    // BLOCK HOLD
    reg [45:0] hold_z [0:3];
    reg [43:0] hold_d [0:3];
    reg [31:0] hold_g [0:3];
    reg [24:0] hold_sum_z_real;     // S
    reg [24:0] hold_sum_z_imag;
    reg [22:0] hold_sum_d_real;     // SD
    reg [22:0] hold_sum_d_imag;
    reg [3:0]  hold_bin;
    reg [5:0]  hold_pass;
    reg        hold_last;
    reg        hold_active;         // points of the held bin are leaving
    reg [1:0]  point_index;         // q of the point leaving this cycle

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            hold_active <= 1'b0;
            point_index <= 2'd0;
        end else if (fill_ready) begin
            hold_active <= 1'b1;
            point_index <= 2'd0;
        end else if (hold_active) begin
            point_index <= point_index + 2'd1;
            if (point_index == 2'd3)
                hold_active <= 1'b0;
        end
    end

    always @(posedge clk_sol) begin
        if (fill_ready) begin
            for (p = 0; p < 4; p = p + 1) begin
                hold_z[p] <= fill_z[p];
                hold_d[p] <= fill_d[p];
                hold_g[p] <= fill_g[p];
            end
            hold_sum_z_real <= fill_sum_z_real;
            hold_sum_z_imag <= fill_sum_z_imag;
            hold_sum_d_real <= fill_sum_d_real;
            hold_sum_d_imag <= fill_sum_d_imag;
            hold_bin <= fill_bin;
            hold_pass <= fill_pass;
            hold_last <= fill_last;
        end
    end

    // POINT COLUMNS
    wire [45:0] own_z = hold_z[point_index];
    wire [43:0] own_d = hold_d[point_index];

    // S - Z_q and inv_q are formed a cycle ahead, from the fill for the first
    // point of a bin, so that the gain multiplier starts from registers.
    wire [1:0]  next_index = point_index + 2'd1;
    wire [45:0] next_z = hold_z[next_index];
    wire [24:0] next_other_real = fill_ready
        ? fill_sum_z_real - {{2{fill_z[0][22]}}, fill_z[0][22:0]}
        : hold_sum_z_real - {{2{next_z[22]}}, next_z[22:0]};
    wire [24:0] next_other_imag = fill_ready
        ? fill_sum_z_imag - {{2{fill_z[0][45]}}, fill_z[0][45:23]}
        : hold_sum_z_imag - {{2{next_z[45]}}, next_z[45:23]};

    wire [1:0]  next_reciprocal_index = fill_ready ? 2'd0 : next_index;

    reg [24:0] other_z_real;
    reg [24:0] other_z_imag;
    reg [15:0] own_reciprocal;

    always @(posedge clk_sol) begin
        other_z_real <= next_other_real;
        other_z_imag <= next_other_imag;
        own_reciprocal <= reciprocal[16 * next_reciprocal_index +: 16];
    end

    wire [22:0] other_d_real = hold_sum_d_real - {own_d[21], own_d[21:0]};
    wire [22:0] other_d_imag = hold_sum_d_imag - {own_d[43], own_d[43:22]};
    wire [22:0] minus_other_d_imag = -other_d_imag;

    wire [25:0] residual_real = {hold_sum_z_real[24], hold_sum_z_real} - {own_z[22], own_z[22:0], 2'b00};
    wire [25:0] residual_imag = {hold_sum_z_imag[24], hold_sum_z_imag} - {own_z[45], own_z[45:23], 2'b00};

    // The own phase's delay column is j (SD - D_q), the others are -j D_p.
    wire [45:0] delay_column [0:3];

    genvar phase;
    generate
        for (phase = 0; phase < 4; phase = phase + 1) begin : g_delay
            localparam [1:0] PHASE = phase;
            wire [22:0] minus_d_real = -{hold_d[phase][21], hold_d[phase][21:0]};
            assign delay_column[phase] = (point_index == PHASE)
                ? {other_d_real, minus_other_d_imag}
                : {minus_d_real, hold_d[phase][43], hold_d[phase][43:22]};
        end
    endgenerate

    reg [45:0] column_delay [0:3];
    reg [31:0] column_gain [0:3];
    reg [1:0]  column_index;
    reg [41:0] own_gain_real_product;
    reg [41:0] own_gain_imag_product;

    always @(posedge clk_sol) begin
        if (rst_sol)
            point_valid <= 1'b0;
        else
            point_valid <= hold_active;
    end

    always @(posedge clk_sol) begin
        for (column_phase = 0; column_phase < 4; column_phase = column_phase + 1) begin
            column_delay[column_phase] <= delay_column[column_phase];
            column_gain[column_phase] <= hold_g[column_phase];
        end
        column_index <= point_index;
        own_gain_real_product <= $signed(other_z_real) * $signed({1'b0, own_reciprocal});
        own_gain_imag_product <= $signed(other_z_imag) * $signed({1'b0, own_reciprocal});
        point_residual <= {residual_imag, residual_real};
        point_first <= (hold_bin == 4'd0) && (point_index == 2'd0);
        point_last <= hold_last && (point_index == 2'd3);
        point_pass <= hold_pass;
    end

    // OWN GAIN COLUMN
    // The gain column of the point's own phase needs S - Z_q, so its product
    // lands one stage after the others and is rounded on the way out.
    // verilator lint_off UNUSEDSIGNAL
    wire [41:0] own_gain_rounded_real = own_gain_real_product + 42'd2097152;
    wire [41:0] own_gain_rounded_imag = own_gain_imag_product + 42'd2097152;
    // verilator lint_on UNUSEDSIGNAL
    wire [17:0] own_gain_real = -own_gain_rounded_real[39:22];
    wire [17:0] own_gain_imag = -own_gain_rounded_imag[39:22];

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            localparam [1:0] COLUMN = column;
            assign point_delay[46 * column +: 46] = column_delay[column];
            assign point_gain[36 * column +: 36] = (column_index == COLUMN)
                ? {own_gain_imag, own_gain_real}
                : {{2{column_gain[column][31]}}, column_gain[column][31:16], {2{column_gain[column][15]}}, column_gain[column][15:0]};
        end
    endgenerate

endmodule
