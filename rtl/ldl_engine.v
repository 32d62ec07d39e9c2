// Sequencer and shared-multiplier datapath of the LDL^T solve in the normal store.
module ldl_engine (
    input             clk_sol,
    input             rst_sol,
    input             solve_go,
    output reg        solve_done,
    output reg        pivot_error,
    output            active,
    output            rd_en,
    output     [5:0]  rd_row,
    input      [63:0] rd_data,
    output            wr_en,
    output     [5:0]  wr_row,
    output     [63:0] wr_data,
    output reg        step_valid,
    output reg [2:0]  step_index,
    output     [20:0] step_delta
);

    // STATES
    localparam IDLE   = 4'd0;
    localparam SCAN   = 4'd1;
    localparam GAP    = 4'd2;
    localparam STREAM = 4'd3;
    localparam RECIP  = 4'd4;
    localparam LPHASE = 4'd5;
    localparam BWAIT  = 4'd6;
    localparam BACK   = 4'd7;
    localparam BGAP   = 4'd8;
    localparam DRAIN  = 4'd9;
    localparam DONE   = 4'd10;

    // OPERAND SOURCES
    localparam A_BASE = 3'd0;
    localparam A_HIGH = 3'd1;
    localparam A_N    = 3'd2;
    localparam A_E    = 3'd3;
    localparam A_R    = 3'd4;

    localparam B_C20   = 3'd0;
    localparam B_C26   = 3'd1;
    localparam B_LOW   = 3'd2;
    localparam B_STASH = 3'd3;
    localparam B_R     = 3'd4;

    // RESULT SHIFTS
    localparam SH_20 = 2'd0;
    localparam SH_26 = 2'd1;
    localparam SH_L  = 2'd2;
    localparam SH_Z  = 2'd3;

    // RESULT DESTINATIONS
    localparam D_NONE  = 3'd0;
    localparam D_PIVOT = 3'd1;
    localparam D_STASH = 3'd2;
    localparam D_LROW  = 3'd3;
    localparam D_ZROW  = 3'd4;
    localparam D_ZLAST = 3'd5;
    localparam D_XROW  = 3'd6;

    // STORE ROW OF ENTRY (i, j), i <= j
    function [5:0] entry_row;
        input [2:0] i;
        input [2:0] j;
        reg [5:0] first;
        begin
            case (i)
            3'd0: first = 6'd0;
            3'd1: first = 6'd8;
            3'd2: first = 6'd15;
            3'd3: first = 6'd21;
            3'd4: first = 6'd26;
            3'd5: first = 6'd30;
            3'd6: first = 6'd33;
            default: first = 6'd35;
            endcase
            entry_row = first + {3'd0, j} - {3'd0, i};
        end
    endfunction

    // LEADING ONE OF THE LARGEST DIAGONAL
    function [5:0] leading_one;
        input [63:0] value;
        integer bit_index;
        begin
            leading_one = 6'd0;
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
                if (value[bit_index])
                    leading_one = bit_index[5:0];
        end
    endfunction

    // SCHEDULE STATE
    reg [3:0] state;
    reg [2:0] column;     // j
    reg [3:0] row;        // i, 8 is the right-hand side
    reg [2:0] term;       // k
    reg       on_base;    // the stream's base entry is issued
    reg [3:0] count;

    wire pivot_fail;
    wire pivot_check;
    reg  step_last;

    wire stream_end = on_base ? (column == 3'd0) : (term == column - 3'd1);
    wire back_end = !on_base && ({1'b0, term} == row[2:0] + 4'd1);

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            state <= IDLE;
            column <= 3'd0;
            row <= 4'd0;
            term <= 3'd0;
            on_base <= 1'b0;
            count <= 4'd0;
        end else if (pivot_fail) begin
            state <= DONE;
        end else begin
            case (state)
            IDLE: begin
                if (solve_go && !solve_done) begin
                    state <= SCAN;
                    count <= 4'd0;
                end
            end
            SCAN: begin
                count <= count + 4'd1;
                if (count == 4'd7)
                    state <= GAP;
            end
            GAP: begin
                state <= STREAM;
                column <= 3'd0;
                row <= 4'd0;
                on_base <= 1'b1;
            end
            STREAM: begin
                if (stream_end) begin
                    on_base <= 1'b1;
                    term <= 3'd0;
                    if (row == 4'd8) begin
                        state <= RECIP;
                        count <= 4'd0;
                    end else begin
                        row <= row + 4'd1;
                    end
                end else if (on_base) begin
                    on_base <= 1'b0;
                    term <= 3'd0;
                end else begin
                    term <= term + 3'd1;
                end
            end
            RECIP: begin
                count <= count + 4'd1;
                if (count == 4'd8) begin
                    state <= LPHASE;
                    row <= {1'b0, column} + 4'd1;
                end
            end
            LPHASE: begin
                if (row != 4'd8) begin
                    row <= row + 4'd1;
                end else if (column == 3'd7) begin
                    state <= BWAIT;
                    count <= 4'd0;
                end else begin
                    state <= STREAM;
                    column <= column + 3'd1;
                    row <= {1'b0, column} + 4'd1;
                    on_base <= 1'b1;
                end
            end
            BWAIT: begin
                count <= count + 4'd1;
                if (count == 4'd1) begin
                    state <= BACK;
                    row <= 4'd6;
                    on_base <= 1'b1;
                end
            end
            BACK: begin
                if (on_base) begin
                    on_base <= 1'b0;
                    term <= 3'd7;
                end else if (back_end) begin
                    on_base <= 1'b1;
                    row <= row - 4'd1;
                    if (row == 4'd0)
                        state <= DRAIN;
                    else if (row == 4'd6)
                        state <= BGAP;
                end else begin
                    term <= term - 3'd1;
                end
            end
            BGAP: begin
                state <= BACK;
            end
            DRAIN: begin
                if (step_valid && step_last)
                    state <= DONE;
            end
            DONE: begin
                if (!solve_go)
                    state <= IDLE;
            end
            default: begin
                state <= IDLE;
            end
            endcase
        end
    end

    assign active = (state != IDLE) && (state != DONE);

    // OPERATION DECODE
    reg       op_valid;      // uses the multiplier
    reg       op_read;
    reg [5:0] op_row;
    reg [2:0] op_a;
    reg [2:0] op_b;
    reg [2:0] op_slot;       // stash entry read on b, or loaded by a capture
    reg       op_capture;
    reg       op_rhs;        // base entry of the right-hand side
    reg       op_first;
    reg       op_last;
    reg       op_nr2;
    reg       op_scan;
    reg       op_scale;
    reg [1:0] op_shift;
    reg [2:0] op_dest;
    reg [2:0] op_dest_slot;
    reg [5:0] op_wrow;

    always @(*) begin
        op_valid = 1'b0;
        op_read = 1'b0;
        op_row = 6'd0;
        op_a = A_HIGH;
        op_b = B_STASH;
        op_slot = term;
        op_capture = 1'b0;
        op_rhs = 1'b0;
        op_first = 1'b0;
        op_last = 1'b0;
        op_nr2 = 1'b0;
        op_scan = 1'b0;
        op_scale = 1'b0;
        op_shift = SH_20;
        op_dest = D_NONE;
        op_dest_slot = row[2:0];
        op_wrow = 6'd0;
        case (state)
        SCAN: begin
            op_read = 1'b1;
            op_row = entry_row(count[2:0], count[2:0]);
            op_scan = 1'b1;
            op_first = (count == 4'd0);
        end
        GAP: begin
            op_scale = 1'b1;
        end
        STREAM: begin
            op_valid = 1'b1;
            op_read = 1'b1;
            op_last = stream_end;
            op_shift = (row == 4'd8) ? SH_26 : SH_20;
            if (row == {1'b0, column})
                op_dest = D_PIVOT;
            else
                op_dest = D_STASH;
            if (row == 4'd8)
                op_dest_slot = column;
            if (on_base) begin
                op_first = 1'b1;
                op_a = A_BASE;
                if (row == 4'd8) begin
                    op_row = 6'd36 + {3'd0, column};
                    op_rhs = 1'b1;
                    op_b = B_C26;
                end else begin
                    op_row = entry_row(column, row[2:0]);
                    op_b = B_C20;
                end
            end else begin
                if (row == 4'd8)
                    op_row = 6'd36 + {3'd0, term};
                else
                    op_row = entry_row(term, row[2:0]);
                if (row == {1'b0, column}) begin
                    op_b = B_LOW;
                    op_capture = 1'b1;
                end
            end
        end
        RECIP: begin
            op_valid = (count == 4'd0) || (count == 4'd2) || (count == 4'd4) || (count == 4'd6);
            op_nr2 = (count == 4'd2) || (count == 4'd6);
            op_a = op_nr2 ? A_E : A_N;
            op_b = B_R;
        end
        LPHASE: begin
            op_valid = 1'b1;
            op_first = 1'b1;
            op_last = 1'b1;
            op_a = A_R;
            op_b = B_STASH;
            op_slot = row[2:0];
            if (row == 4'd8) begin
                op_slot = column;
                op_shift = SH_Z;
                op_dest = (column == 3'd7) ? D_ZLAST : D_ZROW;
                op_wrow = 6'd36 + {3'd0, column};
                op_dest_slot = 3'd7;
            end else begin
                op_shift = SH_L;
                op_dest = D_LROW;
                op_wrow = entry_row(column, row[2:0]);
            end
        end
        BACK: begin
            op_valid = 1'b1;
            op_read = 1'b1;
            op_last = back_end;
            op_dest = D_XROW;
            op_wrow = 6'd44 + {2'd0, row};
            if (on_base) begin
                op_first = 1'b1;
                op_row = 6'd36 + {2'd0, row};
                op_b = B_C20;
            end else begin
                op_row = entry_row(row[2:0], term);
            end
        end
        default: begin
            op_valid = 1'b0;
        end
        endcase
    end

    assign rd_en = op_read;
    assign rd_row = op_row;

    // PIPELINE CONTROL
    reg       s1_valid;
    reg       s1_capture;
    reg       s1_rhs;
    reg       s1_scan;
    reg       s1_scale;
    reg       s1_first;
    reg [2:0] s1_a;
    reg [2:0] s1_b;
    reg [2:0] s1_slot;
    reg       s1_last;
    reg       s1_nr2;
    reg [1:0] s1_shift;
    reg [2:0] s1_dest;
    reg [2:0] s1_dest_slot;
    reg [5:0] s1_wrow;

    reg       s2_valid;
    reg       s2_first;
    reg       s2_last;
    reg       s2_nr;
    reg       s2_nr2;
    reg [1:0] s2_shift;
    reg [2:0] s2_dest;
    reg [2:0] s2_dest_slot;
    reg [5:0] s2_wrow;

    reg       s3_valid;
    reg       s3_first;
    reg       s3_last;
    reg       s3_nr;
    reg       s3_nr2;
    reg [1:0] s3_shift;
    reg [2:0] s3_dest;
    reg [2:0] s3_dest_slot;
    reg [5:0] s3_wrow;

    reg       s4_valid;
    reg [1:0] s4_shift;
    reg [2:0] s4_dest;
    reg [2:0] s4_dest_slot;
    reg [5:0] s4_wrow;

    always @(posedge clk_sol) begin
        if (rst_sol || pivot_fail) begin
            s1_valid <= 1'b0;
            s1_capture <= 1'b0;
            s1_scan <= 1'b0;
            s1_scale <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s1_valid <= op_valid;
            s1_capture <= op_capture;
            s1_scan <= op_scan;
            s1_scale <= op_scale;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid && s3_last && !s3_nr;
        end
    end

    always @(posedge clk_sol) begin
        s1_rhs <= op_rhs;
        s1_first <= op_first;
        s1_a <= op_a;
        s1_b <= op_b;
        s1_slot <= op_slot;
        s1_last <= op_last;
        s1_nr2 <= op_nr2;
        s1_shift <= op_shift;
        s1_dest <= op_dest;
        s1_dest_slot <= op_dest_slot;
        s1_wrow <= op_wrow;
        s2_first <= s1_first;
        s2_last <= s1_last;
        s2_nr <= (s1_a == A_N) || (s1_a == A_E);
        s2_nr2 <= s1_nr2;
        s2_shift <= s1_shift;
        s2_dest <= s1_dest;
        s2_dest_slot <= s1_dest_slot;
        s2_wrow <= s1_wrow;
        s3_first <= s2_first;
        s3_last <= s2_last;
        s3_nr <= s2_nr;
        s3_nr2 <= s2_nr2;
        s3_shift <= s2_shift;
        s3_dest <= s2_dest;
        s3_dest_slot <= s2_dest_slot;
        s3_wrow <= s2_wrow;
        s4_shift <= s3_shift;
        s4_dest <= s3_dest;
        s4_dest_slot <= s3_dest_slot;
        s4_wrow <= s3_wrow;
    end

    // BLOCK SHIFT
    reg [63:0] largest;     // M
    reg [6:0]  scale;       // sA, signed
    reg [9:0]  floor;       // F, the ten leading bits of M

    wire largest_positive = !largest[63] && (largest != 64'd0);
    wire [5:0] largest_lead = leading_one(largest);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] largest_normalized = largest << (6'd63 - largest_lead);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_sol) begin
        if (s1_scan) begin
            if (s1_first || ($signed(rd_data) > $signed(largest)))
                largest <= rd_data;
        end
    end

    always @(posedge clk_sol) begin
        if (s1_scale) begin
            if (largest_positive) begin
                scale <= {1'b0, largest_lead} - 7'd29;
                floor <= largest_normalized[63:54];
            end else begin
                scale <= 7'd0;
                floor <= 10'd0;
            end
        end
    end

    wire [6:0]  base_shift = s1_rhs ? scale + 7'd14 : scale;
    wire [31:0] base_value;

    round_shift #(.WIDTH(64), .LEFT(1)) u_base_shift (
        .value  (rd_data),
        .shift  (base_shift),
        .result (base_value)
    );

    // STASH
    // During column j, entry k < j holds row j's W_jk, entry j holds y_j and
    // entries above j the column's new W_ij. The back substitution keeps the
    // solution x_k in entry k.
    reg [31:0] stash [0:7];

    wire [31:0] stash_read = stash[s1_slot];

    // OPERAND STAGE
    wire [31:0] r_operand;
    wire [31:0] e_operand;
    wire [31:0] n_operand;

    reg [31:0] operand_a;
    reg [31:0] operand_b;

    always @(posedge clk_sol) begin
        case (s1_a)
        A_BASE: operand_a <= base_value;
        A_HIGH: operand_a <= rd_data[63:32];
        A_N: operand_a <= n_operand;
        A_E: operand_a <= e_operand;
        default: operand_a <= r_operand;
        endcase
        case (s1_b)
        B_C20: operand_b <= 32'h0010_0000;
        B_C26: operand_b <= 32'h0400_0000;
        B_LOW: operand_b <= rd_data[31:0];
        B_STASH: operand_b <= stash_read;
        default: operand_b <= r_operand;
        endcase
    end

    // MULTIPLY STAGE
    reg signed [63:0] product;
    reg [31:0] carried_1;   // b operand, kept for the row write of L and z
    reg [31:0] carried_2;

    always @(posedge clk_sol) begin
        product <= $signed(operand_a) * $signed(operand_b);
        carried_1 <= operand_b;
        carried_2 <= carried_1;
    end

    // ACCUMULATE STAGE
    reg signed [65:0] accumulator;

    wire signed [65:0] product_wide = {{2{product[63]}}, product};

    always @(posedge clk_sol) begin
        if (s3_valid && !s3_nr) begin
            if (s3_first)
                accumulator <= product_wide;
            else
                accumulator <= accumulator - product_wide;
        end
    end

    // RECIPROCAL
    wire [4:0]  exponent;
    wire [31:0] pivot_held;

    reg        result_pivot;
    wire [31:0] result_value;

    reciprocal u_reciprocal (
        .clk_sol     (clk_sol),
        .rst_sol     (rst_sol),
        .flush       (pivot_fail),
        .pivot_load  (result_pivot),
        .pivot_value (result_value),
        .pivot_floor (floor),
        .product     (product),
        .update      (s3_valid && s3_nr2),
        .check       (pivot_check),
        .pivot_fail  (pivot_fail),
        .pivot_held  (pivot_held),
        .mantissa    (n_operand),
        .exponent    (exponent),
        .r_operand   (r_operand),
        .e_operand   (e_operand)
    );

    // RESULT STAGE
    reg [6:0] result_shift;

    always @(*) begin
        case (s4_shift)
        SH_20: result_shift = 7'd20;
        SH_26: result_shift = 7'd26;
        SH_L: result_shift = 7'd11 + {2'd0, exponent};
        default: result_shift = 7'd5 + {2'd0, exponent};
        endcase
    end

    round_shift #(.WIDTH(66), .LEFT(0)) u_result_shift (
        .value  (accumulator),
        .shift  (result_shift),
        .result (result_value)
    );

    always @(*) begin
        result_pivot = s4_valid && (s4_dest == D_PIVOT);
    end

    wire result_to_stash = s4_valid && ((s4_dest == D_STASH) || (s4_dest == D_ZLAST) || (s4_dest == D_XROW));
    wire result_write = s4_valid && ((s4_dest == D_LROW) || (s4_dest == D_ZROW) || (s4_dest == D_ZLAST) || (s4_dest == D_XROW));
    wire result_step = s4_valid && ((s4_dest == D_ZLAST) || (s4_dest == D_XROW));

    integer slot;

    always @(posedge clk_sol) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (result_to_stash && s4_dest_slot == slot[2:0])
                stash[slot] <= result_value;
            else if (s1_capture && s1_slot == slot[2:0])
                stash[slot] <= rd_data[31:0];
        end
    end

    // STEP OUTPUT
    reg        extra_write;   // x_7 = z_7 also goes to row 51
    reg [31:0] step_value;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] step_half = {step_value[31], step_value[31:11]} + 22'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign step_delta = step_half[21:1];

    always @(posedge clk_sol) begin
        if (rst_sol || pivot_fail) begin
            step_valid <= 1'b0;
            step_last <= 1'b0;
            extra_write <= 1'b0;
        end else begin
            step_valid <= result_step;
            step_last <= result_step && (s4_dest == D_XROW) && (s4_dest_slot == 3'd0);
            extra_write <= s4_valid && (s4_dest == D_ZLAST);
        end
    end

    always @(posedge clk_sol) begin
        if (result_step) begin
            step_index <= s4_dest_slot;
            step_value <= result_value;
        end
    end

    // STORE WRITES
    wire pivot_write = pivot_check && !pivot_fail;

    reg [63:0] write_data;
    reg [5:0]  write_row;

    always @(*) begin
        if (pivot_write) begin
            write_row = entry_row(column, column);
            write_data = {32'd0, pivot_held};
        end else if (extra_write) begin
            write_row = 6'd51;
            write_data = {{32{step_value[31]}}, step_value};
        end else if (s4_dest == D_XROW) begin
            write_row = s4_wrow;
            write_data = {{32{result_value[31]}}, result_value};
        end else begin
            write_row = s4_wrow;
            write_data = {result_value, carried_2};
        end
    end

    assign wr_en = result_write || pivot_write || extra_write;
    assign wr_row = write_row;
    assign wr_data = write_data;

    // HANDSHAKE
    always @(posedge clk_sol) begin
        if (rst_sol) begin
            solve_done <= 1'b0;
            pivot_error <= 1'b0;
        end else if (state == IDLE && solve_go && !solve_done) begin
            pivot_error <= 1'b0;
        end else if (pivot_fail) begin
            solve_done <= 1'b1;
            pivot_error <= 1'b1;
        end else if (step_valid && step_last) begin
            solve_done <= 1'b1;
        end else if (state == DONE && !solve_go) begin
            solve_done <= 1'b0;
        end
    end

endmodule
