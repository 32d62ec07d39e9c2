// Lane 0 of two against a copy with a changed hand-off, on one point stream.
// The lanes' registers are exposed as ports by the proof script, so that
// their equality can be stated.
module cmac_hand_off (
    input          clk_sol,
    input          rst_sol,
    input          clear,
    input          point_valid,
    input          point_first,
    input          point_last,
    input  [5:0]   point_pass,
    input  [183:0] point_delay,
    input  [143:0] point_gain,
    input  [51:0]  point_residual
);

    wire        ready;
    wire        valid;
    wire        final_flag;
    wire [5:0]  row;
    wire [63:0] result;
    wire        changed_ready;
    wire        changed_valid;
    wire        changed_final;
    wire [5:0]  changed_row;
    wire [63:0] changed_result;
    wire        stream_open;

    wire         original_select_valid;
    wire         original_select_start;
    wire         original_select_last;
    wire [5:0]   original_select_entry;
    wire         original_select_penalty;
    wire         original_select_rhs;
    wire [22:0]  original_select_a_real;
    wire [22:0]  original_select_a_imag;
    wire [25:0]  original_select_b_real;
    wire [25:0]  original_select_b_imag;
    wire         original_product_valid;
    wire         original_product_start;
    wire         original_product_last;
    wire [5:0]   original_product_entry;
    wire         original_product_penalty;
    wire         original_product_rhs;
    wire [48:0]  original_product_real;
    wire [48:0]  original_product_imag;
    wire [63:0]  original_accumulator;
    wire         original_accumulator_live;
    wire [5:0]   original_accumulator_entry;
    wire         original_accumulator_rhs;
    wire         original_flush;

    wire         changed_select_valid;
    wire         changed_select_start;
    wire         changed_select_last;
    wire [5:0]   changed_select_entry;
    wire         changed_select_penalty;
    wire         changed_select_rhs;
    wire [22:0]  changed_select_a_real;
    wire [22:0]  changed_select_a_imag;
    wire [25:0]  changed_select_b_real;
    wire [25:0]  changed_select_b_imag;
    wire         changed_product_valid;
    wire         changed_product_start;
    wire         changed_product_last;
    wire [5:0]   changed_product_entry;
    wire         changed_product_penalty;
    wire         changed_product_rhs;
    wire [48:0]  changed_product_real;
    wire [48:0]  changed_product_imag;
    wire [63:0]  changed_accumulator;
    wire         changed_accumulator_live;
    wire [5:0]   changed_accumulator_entry;
    wire         changed_accumulator_rhs;
    wire         changed_flush;

    cmac_lane u_original (
        .clk_sol           (clk_sol),
        .rst_sol           (rst_sol),
        .clear             (clear),
        .point_valid       (point_valid),
        .point_first       (point_first),
        .point_last        (point_last),
        .point_pass        (point_pass),
        .point_delay       (point_delay),
        .point_gain        (point_gain),
        .point_residual    (point_residual),
        .result_ready      (ready),
        .result_valid      (valid),
        .result_final      (final_flag),
        .result_row        (row),
        .result            (result),
        .select_valid      (original_select_valid),
        .select_start      (original_select_start),
        .select_last       (original_select_last),
        .select_entry      (original_select_entry),
        .select_penalty    (original_select_penalty),
        .select_rhs        (original_select_rhs),
        .select_a_real     (original_select_a_real),
        .select_a_imag     (original_select_a_imag),
        .select_b_real     (original_select_b_real),
        .select_b_imag     (original_select_b_imag),
        .product_valid     (original_product_valid),
        .product_start     (original_product_start),
        .product_last      (original_product_last),
        .product_entry     (original_product_entry),
        .product_penalty   (original_product_penalty),
        .product_rhs       (original_product_rhs),
        .product_real      (original_product_real),
        .product_imag      (original_product_imag),
        .accumulator       (original_accumulator),
        .accumulator_live  (original_accumulator_live),
        .accumulator_entry (original_accumulator_entry),
        .accumulator_rhs   (original_accumulator_rhs),
        .flush             (original_flush)
    );

    cmac_lane_changed u_changed (
        .clk_sol           (clk_sol),
        .rst_sol           (rst_sol),
        .clear             (clear),
        .point_valid       (point_valid),
        .point_first       (point_first),
        .point_last        (point_last),
        .point_pass        (point_pass),
        .point_delay       (point_delay),
        .point_gain        (point_gain),
        .point_residual    (point_residual),
        .result_ready      (changed_ready),
        .result_valid      (changed_valid),
        .result_final      (changed_final),
        .result_row        (changed_row),
        .result            (changed_result),
        .select_valid      (changed_select_valid),
        .select_start      (changed_select_start),
        .select_last       (changed_select_last),
        .select_entry      (changed_select_entry),
        .select_penalty    (changed_select_penalty),
        .select_rhs        (changed_select_rhs),
        .select_a_real     (changed_select_a_real),
        .select_a_imag     (changed_select_a_imag),
        .select_b_real     (changed_select_b_real),
        .select_b_imag     (changed_select_b_imag),
        .product_valid     (changed_product_valid),
        .product_start     (changed_product_start),
        .product_last      (changed_product_last),
        .product_entry     (changed_product_entry),
        .product_penalty   (changed_product_penalty),
        .product_rhs       (changed_product_rhs),
        .product_real      (changed_product_real),
        .product_imag      (changed_product_imag),
        .accumulator       (changed_accumulator),
        .accumulator_live  (changed_accumulator_live),
        .accumulator_entry (changed_accumulator_entry),
        .accumulator_rhs   (changed_accumulator_rhs),
        .flush             (changed_flush)
    );

    point_stream #(.CHECK(0)) u_rules (
        .clk_sol       (clk_sol),
        .rst_sol       (rst_sol),
        .clear         (clear),
        .point_valid   (point_valid),
        .point_last    (point_last),
        .point_pass    (point_pass),
        .previous_open (stream_open)
    );

    // START
    reg started = 1'b0;

    always @(posedge clk_sol)
        started <= 1'b1;

    // Both lanes start from one state, as the changed lane stands for the
    // same registers.
    always @(*) begin
        if (!started) begin
            assume (rst_sol);
            assume (changed_row == row && changed_result == result);
            assume (changed_select_valid == original_select_valid);
            assume (changed_select_start == original_select_start);
            assume (changed_select_last == original_select_last);
            assume (changed_select_entry == original_select_entry);
            assume (changed_select_penalty == original_select_penalty);
            assume (changed_select_rhs == original_select_rhs);
            assume (changed_select_a_real == original_select_a_real);
            assume (changed_select_a_imag == original_select_a_imag);
            assume (changed_select_b_real == original_select_b_real);
            assume (changed_select_b_imag == original_select_b_imag);
            assume (changed_product_valid == original_product_valid);
            assume (changed_product_start == original_product_start);
            assume (changed_product_last == original_product_last);
            assume (changed_product_entry == original_product_entry);
            assume (changed_product_penalty == original_product_penalty);
            assume (changed_product_rhs == original_product_rhs);
            assume (changed_product_real == original_product_real);
            assume (changed_product_imag == original_product_imag);
            assume (changed_accumulator == original_accumulator);
            assume (changed_accumulator_live == original_accumulator_live);
            assume (changed_accumulator_entry == original_accumulator_entry);
            assume (changed_accumulator_rhs == original_accumulator_rhs);
            assume (changed_flush == original_flush);
        end
    end

    // RESULTS
    // The build takes lane 0's result only in the cycle after result_ready
    // rises, and writes it only when result_valid is set.
    always @(*) begin
        if (started) begin
            assert (changed_ready == ready);
            assert (changed_final == final_flag);
            if (ready)
                assert (changed_valid == valid);
            if (ready && valid)
                assert (changed_row == row && changed_result == result);
        end
    end

    // LANE STATE
    // Every register outside the result stage is the same in both lanes,
    // accumulator_live included. With the stream rules carried into the
    // lane's pipeline, these make the proof inductive.
    always @(*) begin
        if (started) begin
            assert (stream_open == (original_select_valid && !original_select_last));
            assert (!original_select_start || original_select_valid);
            assert (!original_select_last || original_select_valid);
            assert (!original_product_start || original_product_valid);
            assert (!original_product_last || original_product_valid);
            assert (!original_product_valid || original_product_last || original_select_valid);
            assert (changed_select_valid == original_select_valid);
            assert (changed_select_start == original_select_start);
            assert (changed_select_last == original_select_last);
            assert (changed_select_entry == original_select_entry);
            assert (changed_select_penalty == original_select_penalty);
            assert (changed_select_rhs == original_select_rhs);
            assert (changed_select_a_real == original_select_a_real);
            assert (changed_select_a_imag == original_select_a_imag);
            assert (changed_select_b_real == original_select_b_real);
            assert (changed_select_b_imag == original_select_b_imag);
            assert (changed_product_valid == original_product_valid);
            assert (changed_product_start == original_product_start);
            assert (changed_product_last == original_product_last);
            assert (changed_product_entry == original_product_entry);
            assert (changed_product_penalty == original_product_penalty);
            assert (changed_product_rhs == original_product_rhs);
            assert (changed_product_real == original_product_real);
            assert (changed_product_imag == original_product_imag);
            assert (changed_accumulator == original_accumulator);
            assert (changed_accumulator_live == original_accumulator_live);
            assert (changed_accumulator_entry == original_accumulator_entry);
            assert (changed_accumulator_rhs == original_accumulator_rhs);
            assert (changed_flush == original_flush);
        end
    end

endmodule
