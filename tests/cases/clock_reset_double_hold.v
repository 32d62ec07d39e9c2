// The clock and reset unit with a divider that holds at the first and the fourth strobe after a core reset, a test input for the bench monitor's self-test.
module clock_reset (
    input      clk_word,
    input      scan_clk,
    input      scan_mode,
    input      scan_en,
    input      rst_n,
    input      ring_clk,
    input      ring_rst_n,
    input      strobe_q,
    output     clk_word_root,
    output     clk_acc,
    output     clk_sol,
    output     ring_clk_root,
    output reg rst_word,
    output reg rst_acc,
    output reg rst_sol,
    output reg rst_ring,
    output reg core_ready,
    output reg strobe_phase_error
);

    // CLOCK ROOTS
    clock_mux u_word_mux (
        .clk0 (clk_word),
        .clk1 (scan_clk),
        .sel  (scan_mode),
        .clk  (clk_word_root)
    );

    clock_mux u_ring_mux (
        .clk0 (ring_clk),
        .clk1 (scan_clk),
        .sel  (scan_mode),
        .clk  (ring_clk_root)
    );

    // RESET SYNCHRONIZERS
    wire word_reset_n_sync;
    wire ring_reset_n_sync;

    sync_2ff u_word_reset_sync (
        .clk (clk_word_root),
        .d   (rst_n),
        .q   (word_reset_n_sync)
    );

    sync_2ff u_ring_reset_sync (
        .clk (ring_clk_root),
        .d   (ring_rst_n),
        .q   (ring_reset_n_sync)
    );

    wire reset_request = ~word_reset_n_sync;

    always @(posedge clk_word_root) begin
        rst_word <= reset_request;
    end

    always @(posedge ring_clk_root) begin
        rst_ring <= ~ring_reset_n_sync;
    end

    // DIVIDER COUNTER AND ALIGNMENT
    reg [1:0] phase;
    reg       aligned;
    reg       acc_enable;
    reg       sol_enable;

    reg [2:0] strobe_count;

    wire       hold = strobe_q & (strobe_count == 3'd0 || strobe_count == 3'd3);
    wire [1:0] phase_next = hold ? phase : phase + 2'd1;

    // The divider also clears on the synchronizer output, one cycle ahead of
    // rst_word, so that no divided edge falls in the first rst_word cycle.
    // The held cycle closes both gates. Its enables would otherwise pass two
    // clk_word edges in a row, a divided period of one clk_word cycle.
    always @(posedge clk_word_root) begin
        if (reset_request || rst_word) begin
            phase <= 2'd0;
            strobe_count <= 3'd0;
            aligned <= 1'b0;
            acc_enable <= 1'b0;
            sol_enable <= 1'b0;
        end else begin
            phase <= phase_next;
            if (strobe_q && strobe_count != 3'd7)
                strobe_count <= strobe_count + 3'd1;
            aligned <= aligned | strobe_q;
            acc_enable <= phase_next[0] & ~hold;
            sol_enable <= (phase_next == 2'd3) & ~hold;
        end
    end

    always @(posedge clk_word_root) begin
        if (rst_word)
            strobe_phase_error <= 1'b0;
        else if (aligned & strobe_q & phase[0])
            strobe_phase_error <= 1'b1;
    end

    // DIVIDER GATES
    clock_gate u_acc_gate (
        .clk     (clk_word_root),
        .en      (acc_enable),
        .test_en (scan_en),
        .gclk    (clk_acc)
    );

    clock_gate u_sol_gate (
        .clk     (clk_word_root),
        .en      (sol_enable),
        .test_en (scan_en),
        .gclk    (clk_sol)
    );

    // RESET SEQUENCE
    reg [5:0] settle_count;                     // clk_word cycles since alignment
    reg [5:0] ready_count;                      // clk_word cycles since rst_word

    always @(posedge clk_word_root) begin
        if (rst_word)
            settle_count <= 6'd0;
        else if (aligned && settle_count != 6'd63)
            settle_count <= settle_count + 6'd1;
    end

    always @(posedge clk_word_root) begin
        if (rst_word)
            ready_count <= 6'd0;
        else if (ready_count != 6'd63)
            ready_count <= ready_count + 6'd1;
    end

    // rst_acc falls on a clk_acc edge and rst_sol on a later clk_sol edge
    always @(posedge clk_word_root) begin
        if (rst_word)
            rst_acc <= 1'b1;
        else if (settle_count >= 6'd8 && acc_enable)
            rst_acc <= 1'b0;
    end

    always @(posedge clk_word_root) begin
        if (rst_word)
            rst_sol <= 1'b1;
        else if (!rst_acc && settle_count >= 6'd16 && sol_enable)
            rst_sol <= 1'b0;
    end

    // The settle margin keeps core_ready low until the trim update that
    // follows rst_sol has reached the DAC.
    always @(posedge clk_word_root) begin
        if (reset_request || rst_word)
            core_ready <= 1'b0;
        else if (ready_count == 6'd63 && settle_count >= 6'd32)
            core_ready <= 1'b1;
    end

endmodule
