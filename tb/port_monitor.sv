`timescale 1ns/1ps

module port_monitor (
    input  logic        clk_word,
    input  int          word_cycle,           // rising clk_word edges so far
    input  int          word_falls,           // falling clk_word edges so far
    input  realtime     word_rise_time,
    input  realtime     word_fall_time,
    input  logic        rst_n,
    input  bit          phase_check,          // off while the bench moves the strobe phase on purpose
    input  bit          capture,              // scan capture state: clk_word stopped, trim_clk from scan_clk
    input  logic        smp_strobe,
    input  logic        trim_clk,
    input  logic [31:0] trim_delay,
    input  logic [31:0] trim_gain,
    input  logic        trim_update,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    input  logic [7:0]  ring_out_data,
    input  logic        ring_out_frame,
    output int          errors
);

    int error_count = 0;
    assign errors = error_count;

    localparam int RING_DELAY = 3;           // mid-cycle samples from ring_in to ring_out

    // CORE RESET WINDOW
    int  reset_low_cycles = 0;
    int  release_cycle = 0;
    bit  released = 1'b0;
    int  first_strobe_after_release = -1;
    int  last_strobe_cycle = -100;
    int  long_intervals = 0;                  // held divider cycles since the last release
    int  edge_taken = 0;                      // last clk_word edge that this block has taken

    // Sampled at the rising edge, so the values are those of the cycle that it ends.
    always @(posedge clk_word) begin
        if (rst_n !== 1'b1) begin
            reset_low_cycles++;
            released = 1'b0;
            first_strobe_after_release = -1;
            long_intervals = 0;
        end else begin
            if (!released) begin
                released = 1'b1;
                release_cycle = word_cycle - 1;
            end
            reset_low_cycles = 0;
        end
        if (smp_strobe === 1'b1) begin
            last_strobe_cycle = word_cycle - 1;
            if (released && first_strobe_after_release < 0)
                first_strobe_after_release = word_cycle - 1;
        end
        edge_taken = word_cycle;
    end

    function automatic bit aligned();
        return released && first_strobe_after_release >= 0
               && word_cycle > first_strobe_after_release + 8;
    endfunction

    // TRIM_CLK EDGES
    int      trim_rises = 0;
    int      last_rise_edge = -1;
    int      rise_fall_index = 0;
    realtime last_trim_rise_time = -1.0;
    bit      update_at_last_rise = 1'b0;

    // Only clean 0-1 and 1-0 transitions are judged, so a start from X is not taken as an edge.
    logic trim_clk_previous = 1'b0;

    // trim_clk rises in the time step of a clk_word edge, so a rise waits until the block above
    // has taken that edge. The simulator may wake the two blocks in either order.
    always @(trim_clk) begin
        if (trim_clk === 1'b1 && trim_clk_previous === 1'b0) begin
            wait (edge_taken == word_cycle);
            trim_clk_rose();
        end else if (trim_clk === 1'b0 && trim_clk_previous === 1'b1)
            trim_clk_fell();
        trim_clk_previous = trim_clk;
    end

    function automatic void trim_clk_rose();
        int interval;
        if (capture) begin
            last_trim_rise_time = $realtime;
            trim_rises++;
            check_update_edge();
            return;
        end
        if (clk_word !== 1'b1 || word_rise_time != $realtime) begin
            $display("BENCH ERROR monitor: trim_clk rose at %0t without a clk_word rising edge", $realtime);
            error_count++;
        end
        if (reset_low_cycles > 3) begin
            $display("BENCH ERROR monitor: trim_clk rose at %0t with the core reset held for %0d cycles", $realtime, reset_low_cycles);
            error_count++;
        end
        interval = word_cycle - last_rise_edge;
        if (released && last_rise_edge >= release_cycle) begin
            if (aligned() && last_rise_edge > first_strobe_after_release + 8) begin
                if (interval != 4) begin
                    $display("BENCH ERROR monitor: trim_clk rising edges %0d clk_word cycles apart at %0t, expected 4",
                             interval, $realtime);
                    error_count++;
                end
            end else if (interval == 5) begin
                long_intervals++;
                if (long_intervals > 1) begin
                    $display("BENCH ERROR monitor: the divider held more than once after a reset (%0t)", $realtime);
                    error_count++;
                end
            end else if (interval != 4) begin
                $display("BENCH ERROR monitor: trim_clk rising edges %0d cycles apart during alignment at %0t",
                         interval, $realtime);
                error_count++;
            end
        end

        // The strobe captured at this edge was driven in the cycle before it.
        if (phase_check && aligned() && word_cycle - last_strobe_cycle <= 4) begin
            if (((word_cycle - 1 - last_strobe_cycle) & 1) != 0) begin
                $display("BENCH ERROR monitor: trim_clk rose at %0t on a cycle without a strobe, wrong divider phase",
                         $realtime);
                error_count++;
            end
        end

        last_rise_edge = word_cycle;
        rise_fall_index = word_falls;
        last_trim_rise_time = $realtime;
        trim_rises++;
        check_update_edge();
    endfunction

    function automatic void trim_clk_fell();
        if (capture)
            return;
        if (clk_word !== 1'b0 || word_fall_time != $realtime || word_falls != rise_fall_index + 1) begin
            $display("BENCH ERROR monitor: trim_clk fell at %0t, not at the clk_word falling edge after its rise",
                     $realtime);
            error_count++;
        end
    endfunction

    // TRIM CODES AND TRIM_UPDATE
    bit         change_pending = 1'b0;
    bit         first_edge_pending = 1'b1;
    bit         reset_window = 1'b1;      // from a core reset to its trim_update
    int         updates_since_reset = 0;
    logic [63:0] first_update_codes = '0;
    logic [63:0] last_update_codes = '0;

    always @(negedge rst_n) begin
        reset_window = 1'b1;
        updates_since_reset = 0;
        first_edge_pending = 1'b1;
    end

    function automatic void check_update_edge();
        // Nothing is judged while the core reset is held, nor at the first trim_clk edge after it.
        // clk_sol is stopped during the reset, so that edge is where the reset first acts on the trim
        // registers, and the DAC still sees their old values there.
        if (rst_n !== 1'b1 || first_edge_pending) begin
            first_edge_pending = (rst_n !== 1'b1);
            update_at_last_rise = 1'b0;
            change_pending = 1'b0;
            return;
        end
        // trim_update as the DAC sees it at this edge, before the edge's own update
        if (trim_update === 1'b1) begin
            if (update_at_last_rise) begin
                $display("BENCH ERROR monitor: trim_update high at two trim_clk edges in a row (%0t)", $realtime);
                error_count++;
            end
            updates_since_reset++;
            last_update_codes = {trim_gain, trim_delay};
            if (updates_since_reset == 1)
                first_update_codes = {trim_gain, trim_delay};
            if (reset_window && {trim_gain, trim_delay} !== {8{8'h80}} ) begin
                $display("BENCH ERROR monitor: first trim_update after a core reset carried %h, not codes 128",
                         {trim_gain, trim_delay});
                error_count++;
            end
            reset_window = 1'b0;
            change_pending = 1'b0;
        end else if (change_pending) begin
            $display("BENCH ERROR monitor: trim codes changed without trim_update (%0t)", $realtime);
            error_count++;
            change_pending = 1'b0;
        end
        update_at_last_rise = (trim_update === 1'b1);
    endfunction

    always @(trim_delay or trim_gain or trim_update) begin
        if ($realtime > 0 && $realtime != last_trim_rise_time && rst_n === 1'b1) begin
            $display("BENCH ERROR monitor: trim outputs changed at %0t, not at a trim_clk rising edge", $realtime);
            error_count++;
        end
    end

    always @(trim_delay or trim_gain) begin
        if (!reset_window && rst_n === 1'b1)
            change_pending = 1'b1;
    end

    // RING FORWARDING
    logic [7:0] in_data [16];
    bit         in_frame [16];
    int         ring_cycle = 0;
    int         ring_quiet = 0;            // cycles to skip after a ring reset
    int         frame_index = 0;
    logic [7:0] frame_hop = '0;
    logic [7:0] frame_command = '0;
    bit         frame_valid = 1'b0;
    int         bytes_forwarded = 0;

    initial begin
        for (int i = 0; i < 16; i++) begin
            in_data[i] = '0;
            in_frame[i] = 1'b0;
        end
    end

    always @(negedge ring_clk) begin
        int k;
        ring_cycle++;
        k = ring_cycle;
        in_data[k & 15] = ring_in_data;
        in_frame[k & 15] = ring_in_frame;
        if (ring_rst_n !== 1'b1) begin
            ring_quiet = RING_DELAY + 4;
            frame_valid = 1'b0;
        end else if (ring_quiet > 0) begin
            ring_quiet--;
            frame_valid = 1'b0;
        end else begin
            check_ring_byte(k - RING_DELAY);
        end
    end

    function automatic void check_ring_byte(int source);
        logic [7:0] data;
        logic [7:0] expected;
        bit         framed;
        bit         previous_framed;
        bit         last;
        data = in_data[source & 15];
        framed = in_frame[source & 15];
        previous_framed = in_frame[(source - 1) & 15];
        last = !in_frame[(source + 1) & 15];

        // Frame position, restarted at each frame start
        if (framed && !previous_framed) begin
            frame_index = 0;
            frame_valid = 1'b1;
            frame_hop = data;
        end else if (framed) begin
            frame_index++;
            if (frame_index == 1)
                frame_command = data;
        end

        if (framed && !frame_valid)
            return;
        if (ring_out_frame !== framed) begin
            $display("BENCH ERROR monitor: ring_out_frame is %b, ring_in_frame was %b two cycles after capture (%0t)",
                     ring_out_frame, framed, $realtime);
            error_count++;
            return;
        end
        if (!framed) begin
            frame_valid = 1'b0;
            if (ring_out_data !== 8'h00) begin
                $display("BENCH ERROR monitor: idle ring byte forwarded as %h, not 00 (%0t)", ring_out_data, $realtime);
                error_count++;
            end
            return;
        end
        bytes_forwarded++;
        if (frame_index == 0) begin
            expected = data - 8'd1;
            if (ring_out_data !== expected) begin
                $display("BENCH ERROR monitor: hop %h forwarded as %h (%0t)", data, ring_out_data, $realtime);
                error_count++;
            end
        end else if (frame_hop != 8'h00 || frame_index == 1) begin
            if (ring_out_data !== data) begin
                $display("BENCH ERROR monitor: ring byte %0d changed from %h to %h (%0t)",
                         frame_index, data, ring_out_data, $realtime);
                error_count++;
            end
        end else if (last) begin
            if (!(ring_out_data inside {8'h01, 8'h02, 8'h04, 8'h08, 8'h10})) begin
                $display("BENCH ERROR monitor: frame status %h is not a defined value (%0t)", ring_out_data, $realtime);
                error_count++;
            end
        end else if (frame_command[7] && ring_out_data !== data) begin
            $display("BENCH ERROR monitor: write data byte changed from %h to %h (%0t)", data, ring_out_data, $realtime);
            error_count++;
        end
    endfunction

endmodule
