    // UNITS
    wire [3:0]  cfg_iterations;
    wire        start_pulse;
    wire        abort_pulse;
    wire        rd_go;
    wire [1:0]  rd_space;
    wire [3:0]  rd_bank;
    wire [6:0]  rd_row;
    wire        busy;
    wire        status_done;
    wire        status_pivot;
    wire        status_saturated;
    wire        status_aborted;
    wire [7:0]  runs;
    wire [15:0] build_cycles;
    wire [15:0] solve_cycles;
    wire [7:0]  read_tag;
    wire [6:0]  read_row;
    wire [63:0] read_data;
    wire        commit;
    wire        wrote_config;
    wire        wrote_start;
    wire        cfg_ack;
    wire        cfg_req_sync;
    wire [9:0]  hold_written;
    wire [1:0]  hold_control;
`ifdef START_SETTLING
    wire        start_settling;
`endif

    control_ring u_ring (
        .ring_clk           (ring_clk),
        .clk_sol            (clk_sol),
        .rst_ring           (rst_ring),
        .rst_sol            (rst_sol),
        .ring_in_data       (ring_in_data),
        .ring_in_frame      (ring_in_frame),
        .ring_out_data      (),
        .ring_out_frame     (),
        .core_ready         (core_ready),
`ifdef START_SETTLING
        .start_settling     (start_settling),
`endif
        .cfg_depth          (),
        .cfg_iterations     (cfg_iterations),
        .cfg_latency        (),
        .cfg_slot_base      (),
        .cfg_dwell          (),
        .cfg_delay_step     (),
        .cfg_gain_step      (),
        .start_pulse        (start_pulse),
        .abort_pulse        (abort_pulse),
        .rd_go              (rd_go),
        .rd_space           (rd_space),
        .rd_bank            (rd_bank),
        .rd_row             (rd_row),
        .busy               (busy),
        .status_done        (status_done),
        .status_pivot       (status_pivot),
        .status_saturated   (status_saturated),
        .status_aborted     (status_aborted),
        .strobe_phase_error (1'b0),
        .runs               (runs),
        .lanes              (8'd2),
        .build_cycles       (build_cycles),
        .solve_cycles       (solve_cycles),
        .trim_delay         (32'd0),
        .trim_gain          (32'd0),
        .read_tag           (read_tag),
        .read_row           (read_row),
        .read_data          (read_data),
        .est_d              (64'd0),
        .est_a              (64'd0),
        .samples            (24'd0),
        .commit             (commit),
        .wrote_config       (wrote_config),
        .wrote_start        (wrote_start),
        .cfg_ack            (cfg_ack),
        .cfg_req_sync       (cfg_req_sync),
        .hold_written       (hold_written),
        .hold_control       (hold_control)
    );

    calibration_sequencer u_sequencer (
        .clk_sol          (clk_sol),
        .rst_sol          (rst_sol),
        .start_pulse      (start_pulse),
        .abort_pulse      (abort_pulse),
        .iterations       (cfg_iterations),
        .rd_go            (rd_go),
        .rd_space         (rd_space),
        .rd_bank          (rd_bank),
        .rd_row           (rd_row),
        .pass_go          (),
        .pass_phase       (),
        .pass_done        (pass_done),
        .run_start        (),
        .tf_go            (),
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
`ifdef START_SETTLING
        .start_settling   (start_settling),
`endif
        .bank_rb_go       (),
        .bank_rb_done     (bank_rb_done),
        .bank_rb_data     (64'd0),
        .spectrum_rb_go   (),
        .spectrum_rb_done (spectrum_rb_done),
        .spectrum_rb_data (64'd0),
        .normal_rb_go     (),
        .normal_rb_done   (normal_rb_done),
        .normal_rb_data   (64'd0),
        .rb_bank          (),
        .rb_row           (),
        .busy             (busy),
        .status_done      (status_done),
        .status_pivot     (status_pivot),
        .status_saturated (status_saturated),
        .status_aborted   (status_aborted),
        .runs             (runs),
        .build_cycles     (build_cycles),
        .solve_cycles     (solve_cycles),
        .read_tag         (read_tag),
        .read_row         (read_row),
        .read_data        (read_data)
    );

    // ACCEPTED
    // A frame that writes a configuration or readback register, or a start,
    // is never committed while a run is busy or its start is on the way to
    // the sequencer. A core reset ends the run, although busy only clears at
    // the first clk_sol edge after it, and withdraws the request.
    always @(posedge ring_clk) begin
        if (!rst_ring && core_clean && commit && (wrote_config || wrote_start))
            assert (rst_sol || (!busy && !start_pulse));
    end

    // ACTS
    // The core never takes such a transfer while a run is busy.
    wire takes = !rst_sol && !cfg_ack && cfg_req_sync;
    wire carries = (hold_written[9:1] != 9'd0) || (hold_written[0] && hold_control[0]);

    always @(posedge clk_sol) begin
        if (takes && carries)
            assert (!busy && !start_pulse);
    end

