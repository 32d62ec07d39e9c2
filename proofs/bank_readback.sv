// The bank readback register against one that loads in every clk_acc cycle,
// with the sequencer and every unit that reads the banks. The proof script
// exposes the units' state registers named below as ports.
module bank_readback (
    input         core_reset,
    input         acc_release,
    input         sol_release,
    input         scan_mode,
    input         start_pulse,
    input         abort_pulse,
    input  [3:0]  iterations,
    input         rd_go,
    input  [1:0]  rd_space,
    input  [3:0]  rd_bank,
    input  [6:0]  rd_row,
    input         build_done,
    input         solve_done,
    input         pivot_error,
    input         update_done,
    input         saturated,
    input         spectrum_rb_done,
    input  [63:0] spectrum_rb_data,
    input         normal_rb_done,
    input  [63:0] normal_rb_data,
    input  [4:0]  depth_exp,
    input  [4:0]  dwell_exp,
    input  [3:0]  slot_base,
    input         pair_valid,
    input  [31:0] pair_window,
    input  [9:0]  pair_sample,
    input  [4:0]  pair_tag
);

    // CLOCKS
    // Eight global steps make one clk_sol period. clk_word rises at odd steps,
    // clk_acc at steps 3 and 7 and clk_sol at step 7, so every clk_sol edge is
    // a clk_acc edge and every clk_acc edge a clk_word edge.
    reg [2:0] tick = 3'd0;

    wire clk_word = tick[0];
    wire clk_acc = (tick[1:0] == 2'b11);
    wire clk_sol = (tick == 3'b111);

    // RESETS
    // As in the clock and reset unit, both rise together and rst_acc falls
    // first, but only once a clk_sol edge has seen rst_sol, so the sequencer
    // is reset before any clk_acc unit runs. The inputs choose the edges. The
    // registers change at the steps where clk_acc rises, like its own flops.
    reg rst_acc = 1'b1;
    reg rst_sol = 1'b1;
    reg sol_reset_seen = 1'b0;

    wire acc_edge = (tick[1:0] == 2'b10);
    wire sol_edge = (tick == 3'b110);
    wire sol_resets_now = sol_edge && rst_sol;

    always @($global_clock) begin
        tick <= tick + 3'd1;
        if (acc_edge) begin
            if (core_reset) begin
                rst_acc <= 1'b1;
                rst_sol <= 1'b1;
                sol_reset_seen <= 1'b0;
            end else begin
                if (sol_resets_now)
                    sol_reset_seen <= 1'b1;
                if (acc_release && (sol_reset_seen || sol_resets_now))
                    rst_acc <= 1'b0;
                if (sol_release && !rst_acc)
                    rst_sol <= 1'b0;
            end
        end
    end

    // UNITS
    wire         pass_go;
    wire [1:0]   pass_phase;
    wire         pass_done;
    wire         run_start;
    wire         tf_go;
    wire         tf_done;
    wire         bank_rb_go;
    wire         bank_rb_done;
    wire [63:0]  bank_rb_data;
    wire [2:0]   rb_bank;
    wire [6:0]   rb_row;
    wire [5:0]   slot;
    wire         take;
    wire         pass_start;
    wire         prod_valid;
    wire [6:0]   prod_row;
    wire [191:0] prod;
    wire         dc_ren;
    wire [6:0]   dc_row;
    wire [2:0]   dc_bank;
    wire [63:0]  dc_rdata;
    wire [3:0]   run_state;
    wire [1:0]   read_state;
    wire [5:0]   request_space;
    wire [1:0]   sweep_state;
    wire [2:0]   drain_count;
    wire         pair_valid_q;
    wire         add_valid;
    wire         rb_pending;
    wire         transform_busy;
    wire         busy;

    calibration_sequencer u_sequencer (
        .clk_sol          (clk_sol),
        .rst_sol          (rst_sol),
        .start_pulse      (start_pulse),
        .abort_pulse      (abort_pulse),
        .iterations       (iterations),
        .rd_go            (rd_go),
        .rd_space         (rd_space),
        .rd_bank          (rd_bank),
        .rd_row           (rd_row),
        .pass_go          (pass_go),
        .pass_phase       (pass_phase),
        .pass_done        (pass_done),
        .run_start        (run_start),
        .tf_go            (tf_go),
        .tf_done          (tf_done),
        .build_go         (),
        .build_done       (build_done),
        .solve_go         (),
        .solve_done       (solve_done),
        .pivot_error      (pivot_error),
        .update_go        (),
        .update_done      (update_done),
        .saturated        (saturated),
        .est_clear        (),
        .bank_rb_go       (bank_rb_go),
        .bank_rb_done     (bank_rb_done),
        .bank_rb_data     (bank_rb_data),
        .spectrum_rb_go   (),
        .spectrum_rb_done (spectrum_rb_done),
        .spectrum_rb_data (spectrum_rb_data),
        .normal_rb_go     (),
        .normal_rb_done   (normal_rb_done),
        .normal_rb_data   (normal_rb_data),
        .rb_bank          (rb_bank),
        .rb_row           (rb_row),
        .busy             (busy),
        .status_done      (),
        .status_pivot     (),
        .status_saturated (),
        .status_aborted   (),
        .runs             (),
        .build_cycles     (),
        .solve_cycles     (),
        .read_tag         (),
        .read_row         (),
        .read_data        (),
        .run_state        (run_state),
        .read_state       (read_state),
        .request_space    (request_space)
    );

    sweep_control u_sweep (
        .clk_acc    (clk_acc),
        .clk_word   (clk_word),
        .rst_acc    (rst_acc),
        .rst_word   (core_reset),
        .pass_go    (pass_go),
        .pass_phase (pass_phase),
        .depth_exp  (depth_exp),
        .dwell_exp  (dwell_exp),
        .slot_base  (slot_base),
        .pair_valid (pair_valid),
        .run_start  (run_start),
        .ofs_code   (),
        .slot       (slot),
        .take       (take),
        .pass_start (pass_start),
        .pass_done  (pass_done),
        .samples    (),
        .state      (sweep_state),
        .drain_count (drain_count)
    );

    correlator u_correlator (
        .clk_acc     (clk_acc),
        .rst_acc     (rst_acc),
        .take        (take),
        .pair_window (pair_window),
        .pair_sample (pair_sample),
        .pair_tag    (pair_tag),
        .pass_phase  (pass_phase),
        .prod_valid  (prod_valid),
        .prod_row    (prod_row),
        .prod        (prod),
        .pair_valid_q (pair_valid_q)
    );

    accumulator u_accumulator (
        .clk_acc    (clk_acc),
        .rst_acc    (rst_acc),
        .scan_mode  (scan_mode),
        .pass_start (pass_start),
        .prod_valid (prod_valid),
        .prod_row   (prod_row),
        .prod       (prod),
        .dc_ren     (dc_ren),
        .dc_row     (dc_row),
        .dc_bank    (dc_bank),
        .dc_rdata   (dc_rdata),
        .rb_go      (bank_rb_go),
        .rb_bank    (rb_bank),
        .rb_row     (rb_row),
        .rb_done    (bank_rb_done),
        .rb_data    (bank_rb_data),
        .add_valid  (add_valid),
        .rb_pending (rb_pending)
    );

    deconvolution u_deconvolution (
        .clk_acc   (clk_acc),
        .rst_acc   (rst_acc),
        .tf_go     (tf_go),
        .depth_exp (depth_exp),
        .tf_done   (tf_done),
        .dc_ren    (dc_ren),
        .dc_row    (dc_row),
        .dc_bank   (dc_bank),
        .dc_rdata  (dc_rdata),
        .sw_en     (),
        .sw_row    (),
        .sw_data   (),
        .busy      (transform_busy)
    );

    // CHANGED REGISTER
    reg [63:0] changed_rb_data;

    always @(posedge clk_acc)
        changed_rb_data <= dc_rdata;

    // The sequencer takes the bank's row at a clk_sol edge with both levels high.
    always @(posedge clk_sol)
        if (!rst_sol && bank_rb_go && bank_rb_done)
            assert (bank_rb_data == changed_rb_data);

    // UNIT STATE
    // What keeps the banks quiet while a readback is open: no run, so no
    // pass and no transform, and a drained accumulate pipeline.
    localparam RUN_IDLE = 4'd0;
    localparam RUN_PASS = 4'd1;
    localparam RUN_PASS_END = 4'd2;
    localparam RUN_TF = 4'd3;
    localparam READ_IDLE = 2'd0;
    localparam READ_WAIT = 2'd1;
    localparam SWEEP_IDLE = 2'd0;
    localparam SWEEP_DRAIN = 2'd2;
    localparam SWEEP_DONE = 2'd3;

    always @(*) begin
        assert (rst_acc || sol_reset_seen);
        if (sol_reset_seen && rst_sol)
            assert (run_state == RUN_IDLE && read_state == READ_IDLE && !pass_go && !tf_go && !bank_rb_go);
        if (!rst_acc) begin
            assert (!bank_rb_go || (read_state == READ_WAIT && request_space[1:0] == 2'd0));
            assert (read_state == READ_IDLE || run_state == RUN_IDLE);
            assert (busy || run_state == RUN_IDLE);
            assert (!pass_go || run_state == RUN_PASS);
            assert (!tf_go || run_state == RUN_TF);
            assert (run_state == RUN_PASS || run_state == RUN_PASS_END || sweep_state == SWEEP_IDLE);
            assert (run_state != RUN_PASS_END || sweep_state == SWEEP_IDLE || sweep_state == SWEEP_DONE);
            assert (pass_done == (sweep_state == SWEEP_DONE));
            assert (run_state == RUN_TF || !transform_busy);
            assert (!(transform_busy && tf_done));
            assert (!dc_ren || transform_busy);
            assert (!rb_pending || (bank_rb_go && !bank_rb_done));
            assert (!bank_rb_go || !bank_rb_done || bank_rb_data == changed_rb_data);
        end
        if (!rst_acc) begin
            if (sweep_state == SWEEP_IDLE || sweep_state == SWEEP_DONE)
                assert (!pair_valid_q && !prod_valid && !add_valid);
            if (sweep_state == SWEEP_DRAIN) begin
                assert (drain_count < 3'd1 || !pair_valid_q);
                assert (drain_count < 3'd2 || !prod_valid);
                assert (drain_count < 3'd3 || !add_valid);
            end
        end
    end

endmodule
