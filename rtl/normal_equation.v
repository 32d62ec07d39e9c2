// Normal-equation build of the Gauss-Newton step from the stored spectrum.
module normal_equation #(
    parameter CMAC_COUNT = 2
) (
    input             clk_sol,
    input             rst_sol,
    input             build_go,
    output reg        build_done,
    // verilator lint_off UNUSEDSIGNAL
    input      [63:0] est_d,
    // verilator lint_on UNUSEDSIGNAL
    input      [63:0] est_a,
    output            sr_en,
    output     [5:0]  sr_row,
    input      [63:0] sr_data,
    output reg        ne_wen,
    output reg [5:0]  ne_row,
    output reg [63:0] ne_wdata,
    input             rb_go,
    input      [5:0]  rb_row,
    output reg        rb_done,
    output reg [63:0] rb_data
);

    localparam        PASSES = (44 + CMAC_COUNT - 1) / CMAC_COUNT;
    localparam [31:0] LAST_READ_WORD = 64 * PASSES - 1;
    localparam [31:0] LAST_LANE_WORD = CMAC_COUNT - 1;
    localparam [11:0] LAST_READ = LAST_READ_WORD[11:0];
    localparam [1:0]  LAST_LANE = LAST_LANE_WORD[1:0];

    // BUILD CONTROL
    reg         busy;
    reg         finishing;       // the last normal-store write is on the port
    reg  [2:0]  lead;            // cycles left before the first read
    reg         read_valid;
    reg  [11:0] read_index;      // {pass, bin k, phase p}
    wire        read_last = (read_index == LAST_READ);
    wire        start = build_go && !build_done && !busy;

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            busy <= 1'b0;
            build_done <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (finishing) begin
            busy <= 1'b0;
            build_done <= 1'b1;
        end else if (build_done && !build_go) begin
            build_done <= 1'b0;
        end
    end

    // The first read waits four cycles, so that the reciprocals are final
    // when its rotated row reaches the gain multipliers.
    always @(posedge clk_sol) begin
        if (rst_sol) begin
            lead <= 3'd0;
            read_valid <= 1'b0;
            read_index <= 12'd0;
        end else if (start) begin
            lead <= 3'd4;
            read_index <= 12'd0;
        end else if (lead != 3'd0) begin
            lead <= lead - 3'd1;
            read_valid <= (lead == 3'd1);
        end else if (read_valid) begin
            read_index <= read_index + 12'd1;
            if (read_last)
                read_valid <= 1'b0;
        end
    end

    // ESTIMATES AND RECIPROCALS
    // The phase word needs d only modulo 2^14, so the top two bits of each
    // delay estimate are not kept.
    reg  [55:0] delay_held;
    wire [63:0] reciprocal;

    always @(posedge clk_sol) begin
        if (start)
            delay_held <= {est_d[61:48], est_d[45:32], est_d[29:16], est_d[13:0]};
    end

    genvar gain;
    generate
        for (gain = 0; gain < 4; gain = gain + 1) begin : g_recip
            recip_unit u_recip (
                .clk_sol    (clk_sol),
                .start      (start),
                .gain       (est_a[16 * gain +: 16]),
                .reciprocal (reciprocal[16 * gain +: 16])
            );
        end
    endgenerate

    // READBACK
    reg       readback_read;
    reg       readback_wait;     // the row arrives this cycle
    reg [5:0] readback_row;

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            readback_read <= 1'b0;
            readback_wait <= 1'b0;
            rb_done <= 1'b0;
        end else begin
            readback_read <= rb_go && !rb_done && !readback_read && !readback_wait && !busy && !start;
            readback_wait <= readback_read;
            if (readback_wait)
                rb_done <= 1'b1;
            else if (rb_done && !rb_go)
                rb_done <= 1'b0;
        end
    end

    always @(posedge clk_sol) begin
        if (rst_sol)
            readback_row <= 6'd0;
        else if (rb_go && !rb_done)
            readback_row <= rb_row;
    end

    always @(posedge clk_sol) begin
        if (readback_wait)
            rb_data <= sr_data;
    end

    // SPECTRUM READ PORT
    assign sr_en = read_valid || readback_read;
    assign sr_row = read_valid ? {read_index[1:0], read_index[5:2]} : readback_row;

    // JACOBIAN
    wire         point_valid;
    wire         point_first;
    wire         point_last;
    wire [5:0]   point_pass;
    wire [183:0] point_delay;
    wire [143:0] point_gain;
    wire [51:0]  point_residual;

    jacobian_unit u_jacobian (
        .clk_sol        (clk_sol),
        .rst_sol        (rst_sol),
        .issue_valid    (read_valid),
        .issue_index    (read_index),
        .issue_last     (read_last),
        .delay_estimate ({2'b00, delay_held[55:42], 2'b00, delay_held[41:28], 2'b00, delay_held[27:14], 2'b00, delay_held[13:0]}),
        .reciprocal     (reciprocal),
        .sr_data        (sr_data),
        .point_valid    (point_valid),
        .point_first    (point_first),
        .point_last     (point_last),
        .point_pass     (point_pass),
        .point_delay    (point_delay),
        .point_gain     (point_gain),
        .point_residual (point_residual)
    );

    // LANES
    // Every lane hands off at the same edge, so lane 0's flags serve for all.
    // verilator lint_off UNUSEDSIGNAL
    wire [CMAC_COUNT-1:0]    result_ready;
    wire [CMAC_COUNT-1:0]    result_final;
    // verilator lint_on UNUSEDSIGNAL
    wire [CMAC_COUNT-1:0]    result_valid;
    wire [6*CMAC_COUNT-1:0]  result_row;
    wire [64*CMAC_COUNT-1:0] result;

    genvar lane;
    generate
        for (lane = 0; lane < CMAC_COUNT; lane = lane + 1) begin : g_lane
            cmac_lane #(
                .LANE  (lane),
                .LANES (CMAC_COUNT)
            ) u_lane (
                .clk_sol        (clk_sol),
                .rst_sol        (rst_sol),
                .clear          (start),
                .point_valid    (point_valid),
                .point_first    (point_first),
                .point_last     (point_last),
                .point_pass     (point_pass),
                .point_delay    (point_delay),
                .point_gain     (point_gain),
                .point_residual (point_residual),
                .result_ready   (result_ready[lane]),
                .result_valid   (result_valid[lane]),
                .result_final   (result_final[lane]),
                .result_row     (result_row[6 * lane +: 6]),
                .result         (result[64 * lane +: 64])
            );
        end
    endgenerate

    // NORMAL-STORE WRITES
    // The results are written one lane a cycle, lane 0 first, long before the
    // next hand-off.
    reg       write_active;
    reg [1:0] write_lane;
    reg       write_final;

    wire [3:0]   valid_padded = {{(4 - CMAC_COUNT){1'b0}}, result_valid};
    wire [23:0]  row_padded = {{(6 * (4 - CMAC_COUNT)){1'b0}}, result_row};
    wire [255:0] result_padded = {{(64 * (4 - CMAC_COUNT)){1'b0}}, result};

    wire       write_now = result_ready[0] || write_active;
    wire [1:0] lane_now = result_ready[0] ? 2'd0 : write_lane;
    wire       final_now = result_ready[0] ? result_final[0] : write_final;

    always @(posedge clk_sol) begin
        if (rst_sol || start) begin
            write_active <= 1'b0;
            write_lane <= 2'd0;
            write_final <= 1'b0;
            ne_wen <= 1'b0;
            finishing <= 1'b0;
        end else begin
            ne_wen <= write_now && valid_padded[lane_now];
            finishing <= write_now && final_now && (lane_now == LAST_LANE);
            if (result_ready[0]) begin
                write_active <= (LAST_LANE != 2'd0);
                write_lane <= 2'd1;
                write_final <= result_final[0];
            end else if (write_active) begin
                write_lane <= write_lane + 2'd1;
                if (write_lane == LAST_LANE)
                    write_active <= 1'b0;
            end
        end
    end

    always @(posedge clk_sol) begin
        if (write_now) begin
            ne_row <= row_padded[6 * lane_now +: 6];
            ne_wdata <= result_padded[64 * lane_now +: 64];
        end
    end

endmodule
