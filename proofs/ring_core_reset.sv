// The ring node and its crossings against core resets of the minimum length and ring resets at any time, in clk_word cycles, with one synchronizer that may resolve a cycle late.
module ring_core_reset #(
    parameter RING_SHORT = 12,                  // ring_clk periods in steps
    parameter RING_LONG = 13,
    parameter RING_EIGHTHS = 8,                 // fraction of a step over RING_SHORT in eighths, 8 for any
    parameter RING_RESETS = 2,                  // ring resets after the one at power-up
    parameter CORE_RESETS = 1,                  // core resets after the one at power-up
    parameter READY_LOW = 64,                   // steps of core_ready low at least
    parameter READY_FROM_WORD = 0,              // count them from the end of rst_word, as the unit does
    parameter SOL_RESET_EDGES = 2,              // clk_sol edges that see rst_sol at least
    parameter LATE = 7,                         // the synchronizer that may be late, 5 for none, 7 for any
    parameter IN_OPERATION = 0,                 // core resets only while snapshots run, and checks from the first
    parameter CHECKS = 4'b1111,                 // seen, order, fresh, torn
    parameter REACH = 0                         // fail at the read described under REACH
) (
    input         ring_long,
    input         ring_reset,
    input         ring_release,
    input         core_reset,
    input         core_release,
    input         ready_release,
    input  [7:0]  ring_in_data,
    input         ring_in_frame,
    input         busy,
    input         status_done
);

    // CLOCKS
    // One step is one clk_word cycle. ring_clk rises every RING_SHORT or
    // RING_LONG steps, as the inputs choose, or in the pattern that
    // RING_EIGHTHS gives from a free phase (12.5 steps for 10 ns at 800 ps,
    // 11.25 steps at 888.9 ps). Its first edge comes at any step. A ring_clk
    // edge in the same step as a clk_word edge samples the values from
    // before it.
    (* anyconst *) reg [2:0] ring_fraction_start;
    reg [4:0] ring_count = 5'd0;
    reg [2:0] ring_fraction = 3'd0;
    reg       ring_started = 1'b0;
    reg       ring_clk = 1'b0;

    wire [2:0] fraction = ring_started ? ring_fraction : ring_fraction_start;
    wire [3:0] fraction_next = fraction + RING_EIGHTHS;
    wire       period_long = (RING_EIGHTHS > 7) ? ring_long : fraction_next[3];
    wire       ring_rises = ring_started ? ((ring_count == RING_SHORT - 1 && !period_long) || ring_count == RING_LONG - 1)
                                         : (ring_long || ring_count == RING_LONG - 1);

    always @($global_clock) begin
        ring_count <= ring_rises ? 5'd0 : ring_count + 5'd1;
        ring_clk <= ring_rises;
        if (ring_rises) begin
            ring_started <= 1'b1;
            ring_fraction <= ring_started ? fraction_next[2:0] : ring_fraction_start;
        end
    end

    // LATE SYNCHRONIZER
    // At most one of the five may resolve a cycle late. The sby script ties
    // each one's late_allowed to a bit here once the design is flat. A task
    // that fixes the choice with LATE is far quicker than one that leaves it
    // free, so the deep tasks take one synchronizer each.
    (* anyconst *) reg [2:0] late_select;
    wire [4:0] late_allowed = (late_select < 3'd5) ? (5'd1 << late_select) : 5'd0;

    always @(*) begin
        if (LATE != 7)
            assume (late_select == LATE);
    end

    // RING RESET
    // rst_ring changes at ring_clk edges and is seen by three of them before
    // it falls. Besides the one at power-up, up to RING_RESETS more come at
    // any time.
    reg       rst_ring = 1'b1;
    reg [1:0] ring_reset_edges = 2'd0;
    reg [1:0] ring_resets = 2'd0;

    always @(*) begin
        if (!rst_ring && ring_resets == RING_RESETS)
            assume (!ring_reset);
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            rst_ring <= 1'b1;
            if (!rst_ring) begin
                ring_reset_edges <= 2'd0;
                ring_resets <= ring_resets + 2'd1;
            end
        end else if (rst_ring && ring_reset_edges != 2'd3) begin
            ring_reset_edges <= ring_reset_edges + 2'd1;
        end else if (ring_release) begin
            rst_ring <= 1'b0;
        end
    end

    // CORE RESET REQUEST
    // core_reset is the request after its synchronizer, which rst_word
    // follows a step later. It is high from power-up and for eight steps at
    // least each time (the minimum rst_n low time). With IN_OPERATION a core
    // reset after power-up begins only once the node has copied a snapshot of
    // the current epoch while it saw core_ready, and only while it sees
    // core_ready high.
    reg       request_held = 1'b1;
    reg [2:0] request_steps = 3'd0;
    reg [1:0] core_resets = 2'd0;
    reg       node_running = 1'b0;              // the node has copied a current snapshot while it saw core_ready
    wire      core_ready_sync;

    always @(*) begin
        if (request_held && request_steps != 3'd7)
            assume (core_reset);
        if (!request_held && core_resets == CORE_RESETS)
            assume (!core_reset);
        if (IN_OPERATION && !request_held && !(core_ready && core_ready_sync && node_running))
            assume (!core_reset);
    end

    always @($global_clock) begin
        request_held <= core_reset;
        if (!core_reset)
            request_steps <= 3'd0;
        else if (request_held && request_steps != 3'd7)
            request_steps <= request_steps + 3'd1;
        if (core_reset && !request_held)
            core_resets <= core_resets + 2'd1;
    end

    // DIVIDER
    // As in the clock and reset unit: the counter is held at 0 by the
    // request and by rst_word, and the first strobe after that may hold it
    // once at 1. clk_sol rises at the edge after the count of 3, so its last
    // edge may fall on the first step of rst_word and no edge comes during
    // it.
    (* anyconst *) reg strobe_odd;
    reg       word_parity = 1'b0;
    reg       rst_word = 1'b1;
    reg [1:0] phase = 2'd0;
    reg       aligned = 1'b0;
    reg       clk_sol = 1'b0;

    wire strobe_q = word_parity ^ strobe_odd;
    wire hold = strobe_q & ~aligned & phase[0];

    always @($global_clock) begin
        word_parity <= !word_parity;
        rst_word <= core_reset;
        clk_sol <= (phase == 2'd3);
        if (core_reset || rst_word) begin
            phase <= 2'd0;
            aligned <= 1'b0;
        end else begin
            if (!hold)
                phase <= phase + 2'd1;
            aligned <= aligned | strobe_q;
        end
    end

    // CORE RESET SEQUENCE
    // By default the specification's minimum, of which the clock and reset
    // unit's own sequence is one case. rst_sol rises a step after rst_word
    // and falls at a clk_sol edge once SOL_RESET_EDGES edges have seen it.
    // core_ready falls with the first step of rst_word. It rises after rst_sol
    // has fallen, once it has been low for READY_LOW steps, or with
    // READY_FROM_WORD once READY_LOW steps have passed since rst_word ended.
    // The power-up reset began before the first step, so there the first
    // count is already full. The unit releases rst_sol at the fifth edge and
    // counts 64 steps from the end of rst_word.
    reg       rst_sol = 1'b1;
    reg [2:0] sol_reset_edges = 3'd0;
    reg       core_ready = 1'b0;
    reg [6:0] ready_steps = 7'd127;
    wire      reset_begins = core_reset && !rst_word;

    always @($global_clock) begin
        if (rst_word) begin
            rst_sol <= 1'b1;
            sol_reset_edges <= 3'd0;
        end else if (phase == 2'd3 && rst_sol) begin
            if (sol_reset_edges >= SOL_RESET_EDGES - 1 && core_release)
                rst_sol <= 1'b0;
            if (sol_reset_edges != 3'd7)
                sol_reset_edges <= sol_reset_edges + 3'd1;
        end

        if (core_reset || rst_word)
            core_ready <= 1'b0;
        else if (!core_ready && !rst_sol && ready_steps >= READY_LOW - 1 && ready_release)
            core_ready <= 1'b1;

        if (reset_begins || (READY_FROM_WORD && rst_word))
            ready_steps <= 7'd0;
        else if (!core_ready && ready_steps != 7'd127)
            ready_steps <= ready_steps + 7'd1;
    end

    // SNAPSHOT EPOCH
    // Every snapshot carries the epoch in which the core loaded it, in the
    // samples field. A new epoch starts when a ring reset begins or ends, and
    // when the node has seen a core reset. A core reset counts from there
    // because the node cannot know of it earlier. The epoch is never zero,
    // so a cleared snapshot matches none.
    reg [3:0] epoch = 4'd1;
    reg       core_pending = 1'b0;              // core_ready fell, and the node has not seen it yet
    reg       rst_ring_past = 1'b1;

    // UNIT
    wire         shadow_copy;
    wire         snap_req;
    wire         snap_ack_sync;
    wire         command_byte;
    wire         read_byte;
    wire         frozen_core_ready;
    wire [393:0] snapshot;
    wire [393:0] shadow;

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
        .cfg_depth          (),
        .cfg_iterations     (),
        .cfg_latency        (),
        .cfg_slot_base      (),
        .cfg_dwell          (),
        .cfg_delay_step     (),
        .cfg_gain_step      (),
        .start_pulse        (),
        .abort_pulse        (),
        .rd_go              (),
        .rd_space           (),
        .rd_bank            (),
        .rd_row             (),
        .busy               (busy),
        .status_done        (status_done),
        .status_pivot       (1'b0),
        .status_saturated   (1'b0),
        .status_aborted     (1'b0),
        .strobe_phase_error (1'b0),
        .runs               (8'd0),
        .lanes              (8'd2),
        .build_cycles       (16'd0),
        .solve_cycles       (16'd0),
        .trim_delay         (32'd0),
        .trim_gain          (32'd0),
        .read_tag           (8'd0),
        .read_row           (7'd0),
        .read_data          (64'd0),
        .est_d              (64'd0),
        .est_a              (64'd0),
        .samples            ({20'd0, epoch}),
        .core_ready_sync    (core_ready_sync),
        .shadow_copy        (shadow_copy),
        .snap_req           (snap_req),
        .snap_ack_sync      (snap_ack_sync),
        .command_byte       (command_byte),
        .read_byte          (read_byte),
        .frozen_core_ready  (frozen_core_ready),
        .snapshot           (snapshot),
        .shadow             (shadow)
    );

    wire [3:0] snapshot_epoch = snapshot[372:369];
    wire [3:0] shadow_epoch = shadow[372:369];

    // The node has seen a core reset once its synchronizer holds only
    // values taken after core_ready fell: from the second ring_clk edge after
    // the fall, or the third when that synchronizer resolves late.
    reg  [1:0] fall_edges = 2'd0;
    wire [1:0] seen_edges = (late_select == 3'd4) ? 2'd3 : 2'd2;
    wire       core_seen_now = core_pending && ring_rises && fall_edges + 2'd1 == seen_edges;

    always @($global_clock) begin
        rst_ring_past <= rst_ring;
        if (core_ready && (core_reset || rst_word)) begin
            core_pending <= 1'b1;
            fall_edges <= 2'd0;
        end else if (core_pending && ring_rises) begin
            fall_edges <= fall_edges + 2'd1;
            if (core_seen_now)
                core_pending <= 1'b0;
        end
        epoch <= epoch + (rst_ring != rst_ring_past) + core_seen_now;
    end

    // HISTORY
    // A ring_clk edge in step s copies the snapshot into the shadow if
    // shadow_copy was set in step s - 1. The core loads the snapshot when
    // snap_req rises.
    reg       first_step = 1'b1;
    reg       core_ready_past = 1'b0;
    reg       snap_req_past = 1'b0;
    reg [3:0] epoch_past = 4'd0;
    reg       copy_due = 1'b0;

    wire copies = ring_clk && copy_due;
    wire checked = !IN_OPERATION || core_resets != 2'd0;
    wire loads = !first_step && snap_req && !snap_req_past;

    always @($global_clock) begin
        first_step <= 1'b0;
        core_ready_past <= core_ready;
        snap_req_past <= snap_req;
        epoch_past <= snapshot_epoch;
        copy_due <= !rst_ring && shadow_copy;
        if (copies && core_ready_sync && shadow_epoch == epoch)
            node_running <= 1'b1;
    end

    // SEEN
    // Every core reset of a ready core lasts until the node has seen it,
    // before core_ready rises again.
    always @(*) begin
        if (checked && CHECKS[3] && core_ready && !core_ready_past)
            assert (!core_pending);
    end

    // ORDER
    // The core drops a request on an acknowledge only once the node has
    // copied the snapshot after the request rose, so no acknowledge of an
    // old request is taken for a new one.
    reg request_copied = 1'b0;

    always @($global_clock) begin
        if (loads)
            request_copied <= 1'b0;
        else if (copies)
            request_copied <= 1'b1;
    end

    always @(posedge clk_sol) begin
        if (checked && CHECKS[2] && !rst_sol && snap_req && snap_ack_sync)
            assert (request_copied);
    end

    // FRESH
    // A read whose frozen CORE_READY is set returns a shadow that the core
    // loaded in the epoch of the read's command byte: never a cleared
    // snapshot or one from before the last reset that the node has seen.
    reg [3:0] command_epoch = 4'd0;
    reg       command_checked = 1'b0;

    always @(posedge ring_clk) begin
        if (command_byte) begin
            command_epoch <= epoch;
            command_checked <= checked;
        end
        if (command_checked && CHECKS[1] && !rst_ring && read_byte && frozen_core_ready)
            assert (shadow_epoch == command_epoch);
    end

    // TORN
    // The node never copies in a ring_clk cycle in which the core writes the
    // snapshot registers, nor at a ring_clk edge that meets such a write. A
    // load raises snap_req, and clearing the snapshot changes its epoch.
    reg  written = 1'b0;                        // the snapshot was written since the last ring_clk edge
    wire writes = loads || (!first_step && snapshot_epoch != epoch_past);

    always @($global_clock) begin
        written <= ring_clk ? 1'b0 : (written | writes);
    end

    always @(*) begin
        if (checked && CHECKS[0] && copies)
            assert (!written && !writes);
    end

    // REACH
    // With REACH the check fails at the first read that shows CORE_READY from
    // a command byte after the node has seen a core reset. Its step is the
    // bound that FRESH needs to say anything about the node's recovery.
    reg core_seen = 1'b0;
    reg command_seen = 1'b0;

    always @($global_clock) begin
        if (core_seen_now)
            core_seen <= 1'b1;
    end

    always @(posedge ring_clk) begin
        if (command_byte)
            command_seen <= core_seen;
        if (REACH)
            assert (!(command_seen && !rst_ring && read_byte && frozen_core_ready));
    end

endmodule
