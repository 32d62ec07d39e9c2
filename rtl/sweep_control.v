// Phase and fine-offset sweep of one pass, with the offset code port register.
module sweep_control (
    input             clk_acc,
    input             clk_word,
    input             rst_acc,
    input             rst_word,
    input             pass_go,
    input      [1:0]  pass_phase,
    input      [4:0]  depth_exp,
    input      [4:0]  dwell_exp,
    input      [3:0]  slot_base,
    input             pair_valid,
    input             run_start,
    output reg [10:0] ofs_code,
    output reg [5:0]  slot,
    output            take,
    output reg        pass_start,
    output reg        pass_done,
    output reg [23:0] samples
);

    localparam IDLE  = 2'd0;
    localparam SWEEP = 2'd1;
    localparam DRAIN = 2'd2;
    localparam DONE  = 2'd3;

    // The last sample taken is written to its bank within four clk_acc
    // cycles. pass_done waits that long, so the transform never reads a row
    // that is still being written.
    localparam DRAIN_CYCLES = 3'd4;

    reg [1:0]  state;
    reg [21:0] strobe_count;                    // pairs seen in this pass, flush included
    reg [2:0]  drain_count;
    reg [4:0]  fine;

    // PASS LENGTH
    // 32 flushed samples, then 32 x 2^depth accumulated ones.
    wire [21:0] last_index = (22'd32 << depth_exp) + 22'd31;
    wire        counting = (state == SWEEP) & pair_valid;
    wire        flushed = (strobe_count[21:5] != 17'd0);
    wire        last_sample = counting & (strobe_count == last_index);

    assign take = counting & flushed;

    // FINE OFFSET
    // The offset steps after every 2^dwell_exp pairs, counted from the pass start.
    wire [21:0] count_next = strobe_count + 22'd1;
    wire [63:0] count_span = {42'd0, count_next};   // padded to every 5-bit shift
    wire [4:0]  fine_next = count_span[dwell_exp +: 5];

    // PASS CONTROL
    always @(posedge clk_acc) begin
        if (rst_acc) begin
            state <= IDLE;
            strobe_count <= 22'd0;
            drain_count <= 3'd0;
            fine <= 5'd0;
            slot <= 6'd0;
            pass_start <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            pass_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (pass_go && !pass_done) begin
                        state <= SWEEP;
                        strobe_count <= 22'd0;
                        fine <= 5'd0;
                        slot <= {slot_base, pass_phase};
                        pass_start <= 1'b1;
                    end
                end
                SWEEP: begin
                    if (counting) begin
                        strobe_count <= count_next;
                        fine <= fine_next;
                    end
                    if (last_sample) begin
                        state <= DRAIN;
                        drain_count <= 3'd0;
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == DRAIN_CYCLES - 3'd1) begin
                        state <= DONE;
                        pass_done <= 1'b1;
                    end
                end
                default: begin
                    if (!pass_go) begin
                        state <= IDLE;
                        pass_done <= 1'b0;
                    end
                end
            endcase
        end
    end

    // SAMPLE COUNT
    always @(posedge clk_acc) begin
        if (rst_acc || run_start)
            samples <= 24'd0;
        else if (take)
            samples <= samples + 24'd1;
    end

    // OFFSET CODE PORT
    always @(posedge clk_word) begin
        if (rst_word || rst_acc)
            ofs_code <= 11'd0;
        else
            ofs_code <= {slot, fine};
    end

endmodule
