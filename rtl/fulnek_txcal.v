// Skew and duty-cycle calibrator of one PAM4 transmit lane.
module fulnek_txcal #(
    parameter CMAC_COUNT = 2
) (
    input          clk_word,
    input          rst_n,
    input  [127:0] tap_data,
    input  [9:0]   smp_data,
    input  [4:0]   smp_tag,
    input          smp_strobe,
    output [10:0]  ofs_code,
    output         trim_clk,
    output [31:0]  trim_delay,
    output [31:0]  trim_gain,
    output         trim_update,
    input          ring_clk,
    input          ring_rst_n,
    input  [7:0]   ring_in_data,
    input          ring_in_frame,
    output [7:0]   ring_out_data,
    output         ring_out_frame,
    input          scan_clk,
    input          scan_mode,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // CLOCKS AND RESETS
    wire clk_word_root;
    wire clk_acc;
    wire clk_sol;
    wire ring_clk_root;
    wire rst_word;
    wire rst_acc;
    wire rst_sol;
    wire rst_ring;
    wire core_ready;
    wire strobe_phase_error;

    // CAPTURE
    wire        strobe_q;
    wire        pair_valid;
    wire [31:0] pair_window;
    wire [9:0]  pair_sample;
    wire [4:0]  pair_tag;

    // SWEEP
    wire [5:0]  slot;
    wire        take;
    wire        pass_start;
    wire        pass_go;
    wire [1:0]  pass_phase;
    wire        pass_done;
    wire        run_start;
    wire [23:0] samples;

    // CORRELATOR AND ACCUMULATOR
    wire         prod_valid;
    wire [6:0]   prod_row;
    wire [191:0] prod;
    wire         dc_ren;
    wire [6:0]   dc_row;
    wire [2:0]   dc_bank;
    wire [63:0]  dc_rdata;

    // TRANSFORM AND SPECTRUM STORE
    wire        tf_go;
    wire        tf_done;
    wire        sw_en;
    wire [5:0]  sw_row;
    wire [63:0] sw_data;
    wire        sr_en;
    wire [5:0]  sr_row;
    wire [63:0] sr_data;

    // NORMAL EQUATIONS, SOLVER AND NORMAL STORE
    wire        build_go;
    wire        build_done;
    wire        solve_go;
    wire        solve_done;
    wire        pivot_error;
    wire        update_go;
    wire        update_done;
    wire        saturated;
    wire        est_clear;
    wire [63:0] est_d;
    wire [63:0] est_a;
    wire        ne_wen;
    wire [5:0]  ne_row;
    wire [63:0] ne_wdata;
    wire        nr_ren;
    wire [5:0]  nr_row;
    wire        nr_wen;
    wire [5:0]  nr_wrow;
    wire [63:0] nr_wdata;
    wire [63:0] nr_rdata;

    // READBACK
    wire        bank_rb_go;
    wire        bank_rb_done;
    wire [63:0] bank_rb_data;
    wire        spectrum_rb_go;
    wire        spectrum_rb_done;
    wire [63:0] spectrum_rb_data;
    wire        normal_rb_go;
    wire        normal_rb_done;
    wire [63:0] normal_rb_data;
    wire [2:0]  rb_bank;
    wire [6:0]  rb_row;

    // CONFIGURATION AND STATUS
    wire [4:0]  cfg_depth;
    wire [3:0]  cfg_iterations;
    wire [4:0]  cfg_latency;
    wire [3:0]  cfg_slot_base;
    wire [4:0]  cfg_dwell;
    wire [7:0]  cfg_delay_step;
    wire [7:0]  cfg_gain_step;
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

    localparam [7:0] LANES = CMAC_COUNT;

    // SCAN
    // Chains are stitched in the layout flow, which drives scan_out then.
    wire [15:0] scan_in_unused = scan_in;

    assign scan_out = 16'd0;

    // TRIM CLOCK
    assign trim_clk = clk_sol;

    clock_reset u_clock_reset (
        .clk_word           (clk_word),
        .scan_clk           (scan_clk),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .rst_n              (rst_n),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .strobe_q           (strobe_q),
        .clk_word_root      (clk_word_root),
        .clk_acc            (clk_acc),
        .clk_sol            (clk_sol),
        .ring_clk_root      (ring_clk_root),
        .rst_word           (rst_word),
        .rst_acc            (rst_acc),
        .rst_sol            (rst_sol),
        .rst_ring           (rst_ring),
        .core_ready         (core_ready),
        .strobe_phase_error (strobe_phase_error)
    );

    pattern_capture u_capture (
        .clk_word    (clk_word_root),
        .rst_word    (rst_word),
        .tap_data    (tap_data),
        .smp_data    (smp_data),
        .smp_tag     (smp_tag),
        .smp_strobe  (smp_strobe),
        .slot        (slot),
        .latency     (cfg_latency),
        .strobe_q    (strobe_q),
        .pair_valid  (pair_valid),
        .pair_window (pair_window),
        .pair_sample (pair_sample),
        .pair_tag    (pair_tag)
    );

    sweep_control u_sweep (
        .clk_acc    (clk_acc),
        .clk_word   (clk_word_root),
        .rst_acc    (rst_acc),
        .rst_word   (rst_word),
        .pass_go    (pass_go),
        .pass_phase (pass_phase),
        .depth_exp  (cfg_depth),
        .dwell_exp  (cfg_dwell),
        .slot_base  (cfg_slot_base),
        .pair_valid (pair_valid),
        .run_start  (run_start),
        .ofs_code   (ofs_code),
        .slot       (slot),
        .take       (take),
        .pass_start (pass_start),
        .pass_done  (pass_done),
        .samples    (samples)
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
        .prod        (prod)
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
        .rb_data    (bank_rb_data)
    );

    deconvolution u_deconvolution (
        .clk_acc   (clk_acc),
        .rst_acc   (rst_acc),
        .tf_go     (tf_go),
        .depth_exp (cfg_depth),
        .tf_done   (tf_done),
        .dc_ren    (dc_ren),
        .dc_row    (dc_row),
        .dc_bank   (dc_bank),
        .dc_rdata  (dc_rdata),
        .sw_en     (sw_en),
        .sw_row    (sw_row),
        .sw_data   (sw_data)
    );

    store_ram u_spectrum_ram (
        .wclk      (clk_acc),
        .rclk      (clk_sol),
        .scan_mode (scan_mode),
        .ren       (sr_en),
        .raddr     (sr_row),
        .rdata     (sr_data),
        .wen       (sw_en),
        .waddr     (sw_row),
        .wdata     (sw_data)
    );

    normal_equation #(
        .CMAC_COUNT (CMAC_COUNT)
    ) u_normal_equation (
        .clk_sol    (clk_sol),
        .rst_sol    (rst_sol),
        .build_go   (build_go),
        .build_done (build_done),
        .est_d      (est_d),
        .est_a      (est_a),
        .sr_en      (sr_en),
        .sr_row     (sr_row),
        .sr_data    (sr_data),
        .ne_wen     (ne_wen),
        .ne_row     (ne_row),
        .ne_wdata   (ne_wdata),
        .rb_go      (spectrum_rb_go),
        .rb_row     (rb_row[5:0]),
        .rb_done    (spectrum_rb_done),
        .rb_data    (spectrum_rb_data)
    );

    solver u_solver (
        .clk_sol     (clk_sol),
        .rst_sol     (rst_sol),
        .est_clear   (est_clear),
        .solve_go    (solve_go),
        .solve_done  (solve_done),
        .pivot_error (pivot_error),
        .update_go   (update_go),
        .update_done (update_done),
        .saturated   (saturated),
        .delay_step  (cfg_delay_step),
        .gain_step   (cfg_gain_step),
        .ne_wen      (ne_wen),
        .ne_row      (ne_row),
        .ne_wdata    (ne_wdata),
        .est_d       (est_d),
        .est_a       (est_a),
        .nr_ren      (nr_ren),
        .nr_row      (nr_row),
        .nr_wen      (nr_wen),
        .nr_wrow     (nr_wrow),
        .nr_wdata    (nr_wdata),
        .nr_rdata    (nr_rdata),
        .trim_delay  (trim_delay),
        .trim_gain   (trim_gain),
        .trim_update (trim_update),
        .rb_go       (normal_rb_go),
        .rb_row      (rb_row[5:0]),
        .rb_done     (normal_rb_done),
        .rb_data     (normal_rb_data)
    );

    store_ram u_normal_ram (
        .wclk      (clk_sol),
        .rclk      (clk_sol),
        .scan_mode (scan_mode),
        .ren       (nr_ren),
        .raddr     (nr_row),
        .rdata     (nr_rdata),
        .wen       (nr_wen),
        .waddr     (nr_wrow),
        .wdata     (nr_wdata)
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
        .pass_go          (pass_go),
        .pass_phase       (pass_phase),
        .pass_done        (pass_done),
        .run_start        (run_start),
        .tf_go            (tf_go),
        .tf_done          (tf_done),
        .build_go         (build_go),
        .build_done       (build_done),
        .solve_go         (solve_go),
        .solve_done       (solve_done),
        .pivot_error      (pivot_error),
        .update_go        (update_go),
        .update_done      (update_done),
        .saturated        (saturated),
        .est_clear        (est_clear),
        .bank_rb_go       (bank_rb_go),
        .bank_rb_done     (bank_rb_done),
        .bank_rb_data     (bank_rb_data),
        .spectrum_rb_go   (spectrum_rb_go),
        .spectrum_rb_done (spectrum_rb_done),
        .spectrum_rb_data (spectrum_rb_data),
        .normal_rb_go     (normal_rb_go),
        .normal_rb_done   (normal_rb_done),
        .normal_rb_data   (normal_rb_data),
        .rb_bank          (rb_bank),
        .rb_row           (rb_row),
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

    control_ring u_ring (
        .ring_clk           (ring_clk_root),
        .clk_sol            (clk_sol),
        .rst_ring           (rst_ring),
        .rst_sol            (rst_sol),
        .ring_in_data       (ring_in_data),
        .ring_in_frame      (ring_in_frame),
        .ring_out_data      (ring_out_data),
        .ring_out_frame     (ring_out_frame),
        .core_ready         (core_ready),
        .cfg_depth          (cfg_depth),
        .cfg_iterations     (cfg_iterations),
        .cfg_latency        (cfg_latency),
        .cfg_slot_base      (cfg_slot_base),
        .cfg_dwell          (cfg_dwell),
        .cfg_delay_step     (cfg_delay_step),
        .cfg_gain_step      (cfg_gain_step),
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
        .strobe_phase_error (strobe_phase_error),
        .runs               (runs),
        .lanes              (LANES),
        .build_cycles       (build_cycles),
        .solve_cycles       (solve_cycles),
        .trim_delay         (trim_delay),
        .trim_gain          (trim_gain),
        .read_tag           (read_tag),
        .read_row           (read_row),
        .read_data          (read_data),
        .est_d              (est_d),
        .est_a              (est_a),
        .samples            (samples)
    );

endmodule
