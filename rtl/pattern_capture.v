// Tap and sampler capture, symbol history and the pairing of each sample with its window.
module pattern_capture (
    input             clk_word,
    input             rst_word,
    input      [127:0] tap_data,
    input      [9:0]  smp_data,
    input      [4:0]  smp_tag,
    input             smp_strobe,
    input      [5:0]  slot,
    input      [4:0]  latency,
    output reg        strobe_q,
    output reg        pair_valid,
    output reg [31:0] pair_window,
    output reg [9:0]  pair_sample,
    output reg [4:0]  pair_tag
);

    // PIN REGISTERS
    reg [127:0] tap_q;
    reg [9:0]   sample_q;
    reg [4:0]   tag_q;

    always @(posedge clk_word) begin
        tap_q <= tap_data;
        sample_q <= smp_data;
        tag_q <= smp_tag;
        strobe_q <= smp_strobe;
    end

    // WORD PAIR
    // A window reaches back at most 15 symbols into the previous word, so
    // only its symbols 49 to 63 are kept.
    reg [127:0] word_cur;
    reg [29:0]  word_prev_tail;

    always @(posedge clk_word) begin
        word_cur <= tap_q;
        word_prev_tail <= word_cur[127:98];
    end

    // WINDOW SELECT
    // Symbol s of the tail sequence is symbol 49 + s of {word_prev, word_cur},
    // so lag l sits at tail symbol slot + 15 - l.
    wire [157:0] tail_sequence = {word_cur, word_prev_tail};
    wire [31:0]  symbols = tail_sequence[2*slot +: 32];
    wire [31:0]  window;

    genvar lag;
    generate
        for (lag = 0; lag < 16; lag = lag + 1) begin : g_lag
            assign window[2*lag+1:2*lag] = symbols[31-2*lag:30-2*lag];
        end
    endgenerate

    // HISTORY
    // Entry j (bits 32j+31:32j) holds the window of the word that was at the
    // tap pins 3 + j cycles earlier.
    reg [575:0] history;

    always @(posedge clk_word) begin
        history <= {history[543:0], window};
    end

    // PAIR REGISTER
    // The sample is one cycle past its strobe here, so entry L - 2 matches it.
    wire [4:0]  entry = latency - 5'd2;
    wire [1023:0] history_span = {448'd0, history};   // padded to every 5-bit entry
    wire [31:0]   entry_window = history_span[32*entry +: 32];

    always @(posedge clk_word) begin
        if (rst_word)
            pair_valid <= 1'b0;
        else
            pair_valid <= strobe_q;
    end

    always @(posedge clk_word) begin
        if (strobe_q) begin
            pair_window <= entry_window;
            pair_sample <= sample_q;
            pair_tag <= tag_q;
        end
    end

endmodule
