// Register ring node with the configuration and snapshot crossings to clk_sol.
module control_ring (
    input             ring_clk,
    input             clk_sol,
    input             rst_ring,
    input             rst_sol,

    // ring ports
    input      [7:0]  ring_in_data,
    input             ring_in_frame,
    output reg [7:0]  ring_out_data,
    output reg        ring_out_frame,

    input             core_ready,

    // configuration in clk_sol
    output reg [4:0]  cfg_depth,
    output reg [3:0]  cfg_iterations,
    output reg [4:0]  cfg_latency,
    output reg [3:0]  cfg_slot_base,
    output     [4:0]  cfg_dwell,
    output reg [7:0]  cfg_delay_step,
    output reg [7:0]  cfg_gain_step,
    output reg        start_pulse,
    output reg        abort_pulse,
    output reg        rd_go,
    output reg [1:0]  rd_space,
    output reg [3:0]  rd_bank,
    output reg [6:0]  rd_row,

    // snapshot sources in clk_sol
    input             busy,
    input             status_done,
    input             status_pivot,
    input             status_saturated,
    input             status_aborted,
    input             strobe_phase_error,
    input      [7:0]  runs,
    input      [7:0]  lanes,
    input      [15:0] build_cycles,
    input      [15:0] solve_cycles,
    input      [31:0] trim_delay,
    input      [31:0] trim_gain,
    input      [7:0]  read_tag,
    input      [6:0]  read_row,
    input      [63:0] read_data,
    input      [63:0] est_d,
    input      [63:0] est_a,
    input      [23:0] samples
);

    localparam STATUS_DONE        = 8'h01;
    localparam STATUS_BUSY        = 8'h02;
    localparam STATUS_NOT_READY   = 8'h04;
    localparam STATUS_TRANSFER    = 8'h08;
    localparam STATUS_BAD_ADDRESS = 8'h10;

    localparam SNAPSHOT_BITS = 394;

    // CROSSING SYNCHRONIZERS
    reg  cfg_req;
    reg  cfg_ack;
    reg  snap_req;
    reg  snap_ack;
    reg  [SNAPSHOT_BITS-1:0] snapshot;
    wire cfg_req_sync;
    wire cfg_ack_sync;
    wire snap_req_sync;
    wire snap_ack_sync;
    wire core_ready_sync;

    sync_2ff u_cfg_req_sync (
        .clk (clk_sol),
        .d   (cfg_req),
        .q   (cfg_req_sync)
    );

    sync_2ff u_cfg_ack_sync (
        .clk (ring_clk),
        .d   (cfg_ack),
        .q   (cfg_ack_sync)
    );

    sync_2ff u_snap_req_sync (
        .clk (ring_clk),
        .d   (snap_req),
        .q   (snap_req_sync)
    );

    sync_2ff u_snap_ack_sync (
        .clk (clk_sol),
        .d   (snap_ack),
        .q   (snap_ack_sync)
    );

    sync_2ff u_core_ready_sync (
        .clk (ring_clk),
        .d   (core_ready),
        .q   (core_ready_sync)
    );

    // ==================================================================
    // RING SIDE
    // ==================================================================

    // PIN REGISTERS
    reg [7:0] in_data_q;
    reg       in_frame_q;

    always @(posedge ring_clk) begin
        in_data_q <= ring_in_data;
        in_frame_q <= ring_in_frame;
    end

    // BYTE STAGE
    // Bytes are parsed one stage behind the pin registers, where the flag of
    // the next byte is already known. The last byte of a frame, its status,
    // is recognised that way without logic on the input pins.
    reg [7:0] byte_data;
    reg       byte_frame;

    always @(posedge ring_clk) begin
        if (rst_ring) begin
            byte_data <= 8'd0;
            byte_frame <= 1'b0;
        end else begin
            byte_data <= in_data_q;
            byte_frame <= in_frame_q;
        end
    end

    // A frame cut by a ring reset is dropped up to its end, so its tail is
    // never forwarded or parsed as a new frame. An idle byte clears the skip
    // even during the reset, so a frame may follow the reset at once.
    reg frame_skip;

    always @(posedge ring_clk) begin
        if (!in_frame_q)
            frame_skip <= 1'b0;
        else if (rst_ring)
            frame_skip <= 1'b1;
    end

    wire frame_live = byte_frame & ~frame_skip;

    // FRAME PARSER STATE
    reg [7:0] position;                         // byte index of byte_data in its frame
    reg       addressed;
    reg       is_write;
    reg [7:0] address;
    reg       out_of_map;
    reg       frame_blocked;                    // the frame met a transfer that had not finished
    reg       wrote_config;
    reg       wrote_start;
    reg [9:0] written;                          // addresses 0x00 to 0x09 written by this frame

    // HOLDING REGISTERS
    // Only writes set them, never a reset, so a transfer that the core is
    // copying sees stable data. hold_written tells the core which to copy.
    reg [1:0] hold_control;
    reg [4:0] hold_depth;
    reg [3:0] hold_iterations;
    reg [4:0] hold_latency;
    reg [3:0] hold_slot_base;
    reg [4:0] hold_dwell;
    reg [7:0] hold_delay_step;
    reg [7:0] hold_gain_step;
    reg [5:0] hold_read_space;
    reg [6:0] hold_read_row;
    reg [9:0] hold_written;

    // HANDSHAKE AND STATUS STATE
    reg       write_lost;
    reg       lost_since_command;               // losses after the frozen STATUS was taken
    reg       commit_parity;                    // toggles with every accepted write
    reg [1:0] settle_copies;                    // shadow copies since a ring reset
    reg       frozen_core_ready;
    reg       frozen_write_lost;
    reg [SNAPSHOT_BITS-1:0] shadow;

    // BYTE CLASSES
    wire last_byte = frame_live & ~in_frame_q;
    wire hop_byte = frame_live & (position == 8'd0);
    wire command_byte = frame_live & (position == 8'd1);
    wire body_byte = frame_live & (position >= 8'd2) & addressed;
    wire data_byte = body_byte & ~last_byte;
    wire status_byte = body_byte & last_byte;
    wire read_byte = data_byte & ~is_write;
    wire write_byte = data_byte & is_write;

    // SHADOW FIELDS
    wire [5:0]   shadow_status = shadow[5:0];
    wire [7:0]   shadow_runs = shadow[13:6];
    wire [51:0]  shadow_config = shadow[65:14];
    wire [7:0]   shadow_read_tag = shadow[73:66];
    wire [6:0]   shadow_read_row = shadow[80:74];
    wire [31:0]  shadow_cycles = shadow[112:81];
    wire [63:0]  shadow_codes = shadow[176:113];
    wire [63:0]  shadow_read_data = shadow[240:177];
    wire [127:0] shadow_estimates = shadow[368:241];
    wire [23:0]  shadow_samples = shadow[392:369];
    wire         shadow_parity = shadow[393];
    wire         shadow_busy = shadow_status[0];

    // configuration copies of addresses 0x01 to 0x09, one byte each
    wire [71:0] config_bytes = {
        1'b0, shadow_config[51:45],
        2'b00, shadow_config[44:39],
        shadow_config[38:31],
        shadow_config[30:23],
        3'b000, shadow_config[22:18],
        4'h0, shadow_config[17:14],
        3'b000, shadow_config[13:9],
        4'h0, shadow_config[8:5],
        3'b000, shadow_config[4:0]
    };

    wire [7:0] status_value = {frozen_write_lost, frozen_core_ready, shadow_status};

    // TRANSFER STATE
    wire handshake_idle = ~cfg_req & ~cfg_ack_sync;
    wire transfer_busy = ~handshake_idle | (settle_copies != 2'd2) | (shadow_parity != commit_parity);
    wire transfer_open = transfer_busy | frame_blocked;
    wire holding_write = write_byte & handshake_idle & (address <= 8'h09);
    wire shadow_frozen = body_byte & ~is_write;

    // READ MAP
    reg [7:0] read_value;
    // read spans padded to every address field value
    wire [127:0] config_span = {56'd0, config_bytes};
    wire [31:0]  samples_span = {8'd0, shadow_samples};
    wire [3:0]   config_slot;

    reg [3:0] config_index;
    assign config_slot = config_index - 4'd1;

    always @(*) begin
        config_index = 4'd0;
        read_value = 8'd0;
        case (address[7:4])
            4'h0: begin
                if (address[3:0] >= 4'h1 && address[3:0] <= 4'h9)
                    config_index = address[3:0];
            end
            4'h1: begin
                if (address[3:0] >= 4'h2 && address[3:0] <= 4'h8)
                    config_index = address[3:0] - 4'h1;
                case (address[3:0])
                    4'h0: read_value = status_value;
                    4'h1: read_value = shadow_runs;
                    4'h9: read_value = shadow_read_tag;
                    4'ha: read_value = {1'b0, shadow_read_row};
                    4'hb: read_value = lanes;
                    4'hc: read_value = shadow_cycles[7:0];
                    4'hd: read_value = shadow_cycles[15:8];
                    4'he: read_value = shadow_cycles[23:16];
                    4'hf: read_value = shadow_cycles[31:24];
                    default: read_value = 8'd0;
                endcase
            end
            4'h2: begin
                if (address[3])
                    read_value = shadow_read_data[8*address[2:0] +: 8];
                else
                    read_value = shadow_codes[8*address[2:0] +: 8];
            end
            4'h3: read_value = shadow_estimates[8*address[3:0] +: 8];
            4'h4: begin
                if (address[3:0] <= 4'h2)
                    read_value = samples_span[8*address[1:0] +: 8];
            end
            default: read_value = 8'd0;
        endcase
        if (config_index != 4'd0)
            read_value = config_span[8*config_slot +: 8];
    end

    // FRAME STATUS
    reg [7:0] frame_status;

    always @(*) begin
        if (out_of_map)
            frame_status = STATUS_BAD_ADDRESS;
        else if (!is_write || position == 8'd2)
            frame_status = STATUS_DONE;
        else if (!core_ready_sync)
            frame_status = STATUS_NOT_READY;
        else if (transfer_open)
            frame_status = STATUS_TRANSFER;
        else if ((wrote_config || wrote_start) && shadow_busy)
            frame_status = STATUS_BUSY;
        else
            frame_status = STATUS_DONE;
    end

    wire commit = status_byte & is_write & (frame_status == STATUS_DONE) & (position != 8'd2);

    // FRAME PARSER
    always @(posedge ring_clk) begin
        if (rst_ring) begin
            position <= 8'd0;
            addressed <= 1'b0;
            is_write <= 1'b0;
            address <= 8'd0;
            out_of_map <= 1'b0;
            frame_blocked <= 1'b0;
            wrote_config <= 1'b0;
            wrote_start <= 1'b0;
            written <= 10'd0;
        end else begin
            if (!frame_live)
                position <= 8'd0;
            else if (position != 8'hff)
                position <= position + 8'd1;

            if (hop_byte)
                addressed <= (byte_data == 8'd0);

            if (command_byte) begin
                is_write <= byte_data[7];
                address <= {1'b0, byte_data[6:0]};
                out_of_map <= 1'b0;
                wrote_config <= 1'b0;
                wrote_start <= 1'b0;
                written <= 10'd0;
            end

            if (data_byte) begin
                if (address != 8'hff)
                    address <= address + 8'd1;
                if (is_write && address > 8'h09)
                    out_of_map <= 1'b1;
                if (!is_write && address > 8'h4f)
                    out_of_map <= 1'b1;
            end

            if (!frame_live)
                frame_blocked <= 1'b0;
            else if (transfer_busy)
                frame_blocked <= 1'b1;

            if (holding_write) begin
                written[address[3:0]] <= 1'b1;
                if (address != 8'h00)
                    wrote_config <= 1'b1;
                if (address == 8'h00 && byte_data[0])
                    wrote_start <= 1'b1;
            end
        end
    end

    // HOLDING WRITES
    always @(posedge ring_clk) begin
        if (holding_write) begin
            case (address[3:0])
                4'h0: hold_control <= byte_data[1:0];
                4'h1: hold_depth <= byte_data[4:0];
                4'h2: hold_iterations <= byte_data[3:0];
                4'h3: hold_latency <= byte_data[4:0];
                4'h4: hold_slot_base <= byte_data[3:0];
                4'h5: hold_dwell <= byte_data[4:0];
                4'h6: hold_delay_step <= byte_data;
                4'h7: hold_gain_step <= byte_data;
                4'h8: hold_read_space <= byte_data[5:0];
                default: hold_read_row <= byte_data[6:0];
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (commit)
            hold_written <= written;
    end

    // REQUEST AND LOSS
    wire shadow_copy = snap_req_sync & ~snap_ack & ~shadow_frozen;
    wire request_lost = cfg_req & ~core_ready_sync;
    wire status_read = read_byte & (address == 8'h10);

    always @(posedge ring_clk) begin
        if (rst_ring) begin
            cfg_req <= 1'b0;
            write_lost <= 1'b0;
            lost_since_command <= 1'b0;
        end else begin
            if (commit)
                cfg_req <= 1'b1;
            else if (request_lost || cfg_ack_sync)
                cfg_req <= 1'b0;

            if (request_lost)
                write_lost <= 1'b1;
            else if (status_read && frozen_write_lost)
                write_lost <= lost_since_command;

            if (command_byte)
                lost_since_command <= 1'b0;
            else if (request_lost)
                lost_since_command <= 1'b1;
        end
    end

    // TRANSFER PARITY
    // The core toggles its parity with every transfer that it takes, and the
    // snapshot carries it. A write counts as finished once the shadow shows
    // the parity of the last accepted write, so BUSY in the shadow is never
    // older than a start. A ring reset loses that count, so the node takes
    // the parity of the second shadow copy after the reset, which the core
    // loaded after any request that the reset cut off.
    always @(posedge ring_clk) begin
        if (rst_ring) begin
            commit_parity <= 1'b0;
            settle_copies <= 2'd0;
        end else begin
            if (!core_ready_sync)
                commit_parity <= 1'b0;
            else if (commit)
                commit_parity <= ~commit_parity;
            else if (shadow_copy && settle_copies != 2'd2)
                commit_parity <= snapshot[SNAPSHOT_BITS-1];

            if (shadow_copy && handshake_idle && settle_copies != 2'd2)
                settle_copies <= settle_copies + 2'd1;
        end
    end

    // SHADOW
    // A read frame answers from the shadow as it stood at its command byte,
    // so copies wait while an addressed read is in progress.
    always @(posedge ring_clk) begin
        if (rst_ring) begin
            snap_ack <= 1'b0;
            shadow <= {SNAPSHOT_BITS{1'b0}};
            frozen_core_ready <= 1'b0;
            frozen_write_lost <= 1'b0;
        end else begin
            if (shadow_copy) begin
                snap_ack <= 1'b1;
                shadow <= snapshot;
            end else if (!snap_req_sync) begin
                snap_ack <= 1'b0;
            end
            if (command_byte) begin
                frozen_core_ready <= core_ready_sync;
                frozen_write_lost <= write_lost;
            end
        end
    end

    // OUTPUT REGISTERS
    always @(posedge ring_clk) begin
        if (rst_ring) begin
            ring_out_data <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= frame_live;
            if (!frame_live)
                ring_out_data <= 8'd0;
            else if (hop_byte)
                ring_out_data <= byte_data - 8'd1;
            else if (status_byte)
                ring_out_data <= frame_status;
            else if (read_byte)
                ring_out_data <= read_value;
            else
                ring_out_data <= byte_data;
        end
    end

    // ==================================================================
    // CORE SIDE
    // ==================================================================

    // CONFIGURATION COPY
    reg [4:0] dwell_exp;                        // DWELL as written, up to 31
    reg       transfer_parity;

    assign cfg_dwell = (dwell_exp > cfg_depth) ? cfg_depth : dwell_exp;

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            cfg_ack <= 1'b1;
            transfer_parity <= 1'b0;
            cfg_depth <= 5'd4;
            cfg_iterations <= 4'd2;
            cfg_latency <= 5'd8;
            cfg_slot_base <= 4'd0;
            dwell_exp <= 5'd0;
            cfg_delay_step <= 8'd8;
            cfg_gain_step <= 8'd8;
            rd_space <= 2'd0;
            rd_bank <= 4'd0;
            rd_row <= 7'd0;
            start_pulse <= 1'b0;
            abort_pulse <= 1'b0;
            rd_go <= 1'b0;
        end else begin
            start_pulse <= 1'b0;
            abort_pulse <= 1'b0;
            rd_go <= 1'b0;
            if (cfg_ack && !cfg_req_sync) begin
                cfg_ack <= 1'b0;
            end else if (!cfg_ack && cfg_req_sync) begin
                cfg_ack <= 1'b1;
                transfer_parity <= ~transfer_parity;
                start_pulse <= hold_written[0] & hold_control[0];
                abort_pulse <= hold_written[0] & hold_control[1];
                rd_go <= hold_written[8] | hold_written[9];
                if (hold_written[1])
                    cfg_depth <= (hold_depth > 5'd16) ? 5'd16 : hold_depth;
                if (hold_written[2])
                    cfg_iterations <= (hold_iterations == 4'd0) ? 4'd1 : hold_iterations;
                if (hold_written[3]) begin
                    if (hold_latency < 5'd4)
                        cfg_latency <= 5'd4;
                    else if (hold_latency > 5'd19)
                        cfg_latency <= 5'd19;
                    else
                        cfg_latency <= hold_latency;
                end
                if (hold_written[4])
                    cfg_slot_base <= hold_slot_base;
                if (hold_written[5])
                    dwell_exp <= hold_dwell;
                if (hold_written[6])
                    cfg_delay_step <= hold_delay_step;
                if (hold_written[7])
                    cfg_gain_step <= hold_gain_step;
                if (hold_written[8]) begin
                    rd_space <= hold_read_space[1:0];
                    rd_bank <= hold_read_space[5:2];
                end
                if (hold_written[9])
                    rd_row <= hold_read_row;
            end
        end
    end

    // SNAPSHOT
    wire [SNAPSHOT_BITS-1:0] live = {
        transfer_parity,
        samples,
        est_a,
        est_d,
        read_data,
        trim_gain,
        trim_delay,
        solve_cycles,
        build_cycles,
        read_row,
        read_tag,
        rd_row,
        rd_bank,
        rd_space,
        cfg_gain_step,
        cfg_delay_step,
        cfg_dwell,
        cfg_slot_base,
        cfg_latency,
        cfg_iterations,
        cfg_depth,
        runs,
        status_aborted,
        strobe_phase_error,
        status_saturated,
        status_pivot,
        status_done,
        busy
    };

    always @(posedge clk_sol) begin
        if (rst_sol) begin
            snap_req <= 1'b0;
            snapshot <= {SNAPSHOT_BITS{1'b0}};
        end else if (!snap_req && !snap_ack_sync) begin
            snap_req <= 1'b1;
            snapshot <= live;
        end else if (snap_req && snap_ack_sync) begin
            snap_req <= 1'b0;
        end
    end

endmodule
