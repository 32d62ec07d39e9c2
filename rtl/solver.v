// LDL^T solver of the Gauss-Newton step, estimate registers and trim code outputs.
module solver (
    input             clk_sol,
    input             rst_sol,
    input             est_clear,
    input             solve_go,
    output            solve_done,
    output            pivot_error,
    input             update_go,
    output            update_done,
    output            saturated,
    input      [7:0]  delay_step,
    input      [7:0]  gain_step,
    input             ne_wen,
    input      [5:0]  ne_row,
    input      [63:0] ne_wdata,
    output     [63:0] est_d,
    output     [63:0] est_a,
    output            nr_ren,
    output     [5:0]  nr_row,
    output reg        nr_wen,
    output reg [5:0]  nr_wrow,
    output reg [63:0] nr_wdata,
    input      [63:0] nr_rdata,
    output reg [31:0] trim_delay,
    output reg [31:0] trim_gain,
    output reg        trim_update,
    input             rb_go,
    input      [5:0]  rb_row,
    output reg        rb_done,
    output reg [63:0] rb_data
);

    // SOLVE ENGINE
    wire        engine_active;
    wire        engine_ren;
    wire [5:0]  engine_row;
    wire        engine_wen;
    wire [5:0]  engine_wrow;
    wire [63:0] engine_wdata;
    wire        step_valid;
    wire [2:0]  step_index;
    wire [20:0] step_delta;

    ldl_engine u_engine (
        .clk_sol     (clk_sol),
        .rst_sol     (rst_sol),
        .solve_go    (solve_go),
        .solve_done  (solve_done),
        .pivot_error (pivot_error),
        .active      (engine_active),
        .rd_en       (engine_ren),
        .rd_row      (engine_row),
        .rd_data     (nr_rdata),
        .wr_en       (engine_wen),
        .wr_row      (engine_wrow),
        .wr_data     (engine_wdata),
        .step_valid  (step_valid),
        .step_index  (step_index),
        .step_delta  (step_delta)
    );

    // WRITE PORT
    // The normal-equation unit owns the write port whenever the engine is
    // not writing, and both pass through one register to the macro pins.
    always @(posedge clk_sol) begin
        if (rst_sol)
            nr_wen <= 1'b0;
        else
            nr_wen <= engine_wen || ne_wen;
    end

    always @(posedge clk_sol) begin
        if (engine_wen) begin
            nr_wrow <= engine_wrow;
            nr_wdata <= engine_wdata;
        end else begin
            nr_wrow <= ne_row;
            nr_wdata <= ne_wdata;
        end
    end

    // READBACK
    // A readback read is held off while a write enters the write register, so
    // it never meets a write to its own row on one edge.
    reg readback_read;
    reg readback_wait;

    wire readback_start = rb_go && !rb_done && !readback_read && !readback_wait && !engine_active && !solve_go && !ne_wen;

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            readback_read <= 1'b0;
            readback_wait <= 1'b0;
            rb_done <= 1'b0;
        end else begin
            readback_read <= readback_start;
            readback_wait <= readback_read;
            if (readback_wait)
                rb_done <= 1'b1;
            else if (!rb_go)
                rb_done <= 1'b0;
        end
    end

    always @(posedge clk_sol) begin
        if (readback_wait)
            rb_data <= nr_rdata;
    end

    assign nr_ren = engine_active ? engine_ren : readback_read;
    assign nr_row = engine_active ? engine_row : rb_row;

    // ESTIMATES
    reg [15:0] delay_estimate [0:3];
    reg [15:0] gain_estimate [0:3];

    wire [15:0] step_old = step_index[2] ? gain_estimate[step_index[1:0]] : delay_estimate[step_index[1:0]];
    wire signed [21:0] step_base = step_index[2] ? $signed({6'd0, step_old}) : $signed({{6{step_old[15]}}, step_old});
    wire signed [21:0] step_sum = step_base + {step_delta[20], step_delta};

    reg [15:0] estimate_next;

    always @(*) begin
        if (step_index[2]) begin
            if (step_sum < 22'sd0)
                estimate_next = 16'd0;
            else if (step_sum > 22'sd65535)
                estimate_next = 16'hffff;
            else
                estimate_next = step_sum[15:0];
        end else begin
            if (step_sum < -22'sd32768)
                estimate_next = 16'h8000;
            else if (step_sum > 22'sd32767)
                estimate_next = 16'h7fff;
            else
                estimate_next = step_sum[15:0];
        end
    end

    integer phase;

    always @(posedge clk_sol) begin
        for (phase = 0; phase < 4; phase = phase + 1) begin
            if (rst_sol || est_clear) begin
                delay_estimate[phase] <= 16'd0;
                gain_estimate[phase] <= 16'd16384;
            end else if (step_valid && step_index[1:0] == phase[1:0]) begin
                if (step_index[2])
                    gain_estimate[phase] <= estimate_next;
                else
                    delay_estimate[phase] <= estimate_next;
            end
        end
    end

    assign est_d = {delay_estimate[3], delay_estimate[2], delay_estimate[1], delay_estimate[0]};
    assign est_a = {gain_estimate[3], gain_estimate[2], gain_estimate[1], gain_estimate[0]};

    // CODE UPDATE
    wire        code_load;
    wire [31:0] new_delay_codes;
    wire [31:0] new_gain_codes;

    code_update u_code_update (
        .clk_sol         (clk_sol),
        .rst_sol         (rst_sol),
        .update_go       (update_go),
        .update_done     (update_done),
        .saturated       (saturated),
        .est_d           (est_d),
        .est_a           (est_a),
        .delay_step      (delay_step),
        .gain_step       (gain_step),
        .delay_codes     (trim_delay),
        .gain_codes      (trim_gain),
        .new_delay_codes (new_delay_codes),
        .new_gain_codes  (new_gain_codes),
        .load            (code_load)
    );

    // TRIM PORT REGISTERS
    // trim_update pulses once after reset so that the DAC loads the reset codes.
    reg reset_pulse;

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            trim_delay <= {4{8'd128}};
            trim_gain <= {4{8'd128}};
            trim_update <= 1'b0;
            reset_pulse <= 1'b1;
        end else begin
            reset_pulse <= 1'b0;
            trim_update <= reset_pulse || code_load;
            if (code_load) begin
                trim_delay <= new_delay_codes;
                trim_gain <= new_gain_codes;
            end
        end
    end

endmodule
