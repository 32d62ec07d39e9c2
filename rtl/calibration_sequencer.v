// Run control: passes, transform, Gauss-Newton iterations, code update and readback.
module calibration_sequencer (
    input             clk_sol,
    input             rst_sol,

    // configuration from the ring
    input             start_pulse,
    input             abort_pulse,
    input      [3:0]  iterations,
    input             rd_go,
    input      [1:0]  rd_space,
    input      [3:0]  rd_bank,
    input      [6:0]  rd_row,

    // unit handshakes
    output reg        pass_go,
    output reg [1:0]  pass_phase,
    input             pass_done,
    output reg        run_start,
    output reg        tf_go,
    input             tf_done,
    output reg        build_go,
    input             build_done,
    output reg        solve_go,
    input             solve_done,
    input             pivot_error,
    output reg        update_go,
    input             update_done,
    input             saturated,
    output reg        est_clear,

    // readback
    output reg        bank_rb_go,
    input             bank_rb_done,
    input      [63:0] bank_rb_data,
    output reg        spectrum_rb_go,
    input             spectrum_rb_done,
    input      [63:0] spectrum_rb_data,
    output reg        normal_rb_go,
    input             normal_rb_done,
    input      [63:0] normal_rb_data,
    output reg [2:0]  rb_bank,
    output reg [6:0]  rb_row,

    // status
    output reg        busy,
    output reg        status_done,
    output reg        status_pivot,
    output reg        status_saturated,
    output reg        status_aborted,
    output reg [7:0]  runs,
    output reg [15:0] build_cycles,
    output reg [15:0] solve_cycles,
    output reg [7:0]  read_tag,
    output reg [6:0]  read_row,
    output reg [63:0] read_data
);

    localparam RUN_IDLE      = 4'd0;
    localparam RUN_PASS      = 4'd1;
    localparam RUN_PASS_END  = 4'd2;
    localparam RUN_TF        = 4'd3;
    localparam RUN_TF_END    = 4'd4;
    localparam RUN_BUILD     = 4'd5;
    localparam RUN_BUILD_END = 4'd6;
    localparam RUN_SOLVE     = 4'd7;
    localparam RUN_SOLVE_END = 4'd8;
    localparam RUN_UPDATE    = 4'd9;
    localparam RUN_UPDATE_END = 4'd10;

    localparam READ_IDLE = 2'd0;
    localparam READ_WAIT = 2'd1;
    localparam READ_END  = 2'd2;

    reg [3:0]  run_state;
    reg [1:0]  read_state;
    reg        start_pending;
    reg        abort_pending;
    reg        pivot_seen;
    reg [3:0]  iteration;
    reg [15:0] step_cycles;                     // clk_sol cycles of the current build or solve
    reg [5:0]  request_space;                   // {bank, space} of the readback in progress

    wire read_idle = (read_state == READ_IDLE);
    wire [15:0] step_cycles_next = (step_cycles == 16'hffff) ? step_cycles : step_cycles + 16'd1;

    // RUN SEQUENCE
    always @(posedge clk_sol) begin
        if (rst_sol) begin
            run_state <= RUN_IDLE;
            busy <= 1'b0;
            start_pending <= 1'b0;
            abort_pending <= 1'b0;
            pivot_seen <= 1'b0;
            iteration <= 4'd0;
            step_cycles <= 16'd0;
            pass_go <= 1'b0;
            pass_phase <= 2'd0;
            run_start <= 1'b0;
            tf_go <= 1'b0;
            build_go <= 1'b0;
            solve_go <= 1'b0;
            update_go <= 1'b0;
            est_clear <= 1'b0;
            status_done <= 1'b0;
            status_pivot <= 1'b0;
            status_saturated <= 1'b0;
            status_aborted <= 1'b0;
            runs <= 8'd0;
            build_cycles <= 16'd0;
            solve_cycles <= 16'd0;
        end else begin
            run_start <= 1'b0;
            est_clear <= 1'b0;

            if (start_pulse && !busy) begin
                busy <= 1'b1;
                start_pending <= 1'b1;
                abort_pending <= 1'b0;
                status_done <= 1'b0;
                status_pivot <= 1'b0;
                status_saturated <= 1'b0;
                status_aborted <= 1'b0;
            end else if (abort_pulse && busy) begin
                abort_pending <= 1'b1;
            end

            case (run_state)
                RUN_IDLE: begin
                    // a readback that came with the start finishes first
                    if (start_pending && read_idle) begin
                        start_pending <= 1'b0;
                        run_start <= 1'b1;
                        est_clear <= 1'b1;
                        pass_phase <= 2'd0;
                        pass_go <= 1'b1;
                        run_state <= RUN_PASS;
                    end
                end

                // passes 0 to 3
                RUN_PASS: begin
                    if (pass_done) begin
                        pass_go <= 1'b0;
                        run_state <= RUN_PASS_END;
                    end
                end
                RUN_PASS_END: begin
                    if (!pass_done) begin
                        if (abort_pending) begin
                            run_state <= RUN_IDLE;
                            busy <= 1'b0;
                            status_aborted <= 1'b1;
                        end else if (pass_phase == 2'd3) begin
                            tf_go <= 1'b1;
                            run_state <= RUN_TF;
                        end else begin
                            pass_phase <= pass_phase + 2'd1;
                            pass_go <= 1'b1;
                            run_state <= RUN_PASS;
                        end
                    end
                end

                // transform
                RUN_TF: begin
                    if (tf_done) begin
                        tf_go <= 1'b0;
                        run_state <= RUN_TF_END;
                    end
                end
                RUN_TF_END: begin
                    if (!tf_done) begin
                        if (abort_pending) begin
                            run_state <= RUN_IDLE;
                            busy <= 1'b0;
                            status_aborted <= 1'b1;
                        end else begin
                            iteration <= 4'd0;
                            step_cycles <= 16'd0;
                            build_go <= 1'b1;
                            run_state <= RUN_BUILD;
                        end
                    end
                end

                // normal-equation build
                RUN_BUILD: begin
                    step_cycles <= step_cycles_next;
                    if (build_done) begin
                        build_go <= 1'b0;
                        build_cycles <= step_cycles_next;
                        run_state <= RUN_BUILD_END;
                    end
                end
                RUN_BUILD_END: begin
                    if (!build_done) begin
                        if (abort_pending) begin
                            run_state <= RUN_IDLE;
                            busy <= 1'b0;
                            status_aborted <= 1'b1;
                        end else begin
                            step_cycles <= 16'd0;
                            solve_go <= 1'b1;
                            run_state <= RUN_SOLVE;
                        end
                    end
                end

                // solve
                RUN_SOLVE: begin
                    step_cycles <= step_cycles_next;
                    if (solve_done) begin
                        solve_go <= 1'b0;
                        solve_cycles <= step_cycles_next;
                        pivot_seen <= pivot_error;
                        run_state <= RUN_SOLVE_END;
                    end
                end
                RUN_SOLVE_END: begin
                    if (!solve_done) begin
                        if (pivot_seen) begin
                            run_state <= RUN_IDLE;
                            busy <= 1'b0;
                            status_pivot <= 1'b1;
                        end else if (abort_pending) begin
                            run_state <= RUN_IDLE;
                            busy <= 1'b0;
                            status_aborted <= 1'b1;
                        end else if (iteration + 4'd1 >= iterations) begin
                            update_go <= 1'b1;
                            run_state <= RUN_UPDATE;
                        end else begin
                            iteration <= iteration + 4'd1;
                            step_cycles <= 16'd0;
                            build_go <= 1'b1;
                            run_state <= RUN_BUILD;
                        end
                    end
                end

                // code update
                RUN_UPDATE: begin
                    if (update_done) begin
                        update_go <= 1'b0;
                        status_saturated <= saturated;
                        run_state <= RUN_UPDATE_END;
                    end
                end
                default: begin
                    if (!update_done) begin
                        run_state <= RUN_IDLE;
                        busy <= 1'b0;
                        status_done <= 1'b1;
                        runs <= runs + 8'd1;
                    end
                end
            endcase
        end
    end

    // READBACK
    // A request for a space, bank or row that does not exist completes at once
    // with zero data.
    wire bank_request = (rd_space == 2'd0) & ~rd_bank[3];
    wire store_request = (rd_space == 2'd1 || rd_space == 2'd2) & ~rd_row[6];

    reg        selected_done;
    reg [63:0] selected_data;

    always @(*) begin
        case (request_space[1:0])
            2'd0: begin
                selected_done = bank_rb_done;
                selected_data = bank_rb_data;
            end
            2'd1: begin
                selected_done = spectrum_rb_done;
                selected_data = spectrum_rb_data;
            end
            default: begin
                selected_done = normal_rb_done;
                selected_data = normal_rb_data;
            end
        endcase
    end

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            read_state <= READ_IDLE;
            request_space <= 6'd0;
            rb_bank <= 3'd0;
            rb_row <= 7'd0;
            bank_rb_go <= 1'b0;
            spectrum_rb_go <= 1'b0;
            normal_rb_go <= 1'b0;
            read_tag <= 8'd0;
            read_row <= 7'd0;
            read_data <= 64'd0;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (rd_go && !busy) begin
                        request_space <= {rd_bank, rd_space};
                        rb_bank <= rd_bank[2:0];
                        rb_row <= rd_row;
                        read_tag[7] <= 1'b0;
                        if (bank_request || store_request) begin
                            bank_rb_go <= bank_request;
                            spectrum_rb_go <= store_request & (rd_space == 2'd1);
                            normal_rb_go <= store_request & (rd_space == 2'd2);
                            read_state <= READ_WAIT;
                        end else begin
                            read_data <= 64'd0;
                            read_tag <= {2'b10, rd_bank, rd_space};
                            read_row <= rd_row;
                        end
                    end
                end
                READ_WAIT: begin
                    if (selected_done) begin
                        bank_rb_go <= 1'b0;
                        spectrum_rb_go <= 1'b0;
                        normal_rb_go <= 1'b0;
                        read_data <= selected_data;
                        read_tag <= {2'b10, request_space};
                        read_row <= rb_row;
                        read_state <= READ_END;
                    end
                end
                default: begin
                    if (!selected_done)
                        read_state <= READ_IDLE;
                end
            endcase
        end
    end

endmodule
