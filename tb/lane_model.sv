`timescale 1ns/1ps

module lane_model (
    input  logic         clk_word,
    input  int           word_cycle,       // rising clk_word edges so far
    input  logic         rst_n,
    input  logic [10:0]  ofs_code,
    input  logic         trim_clk,
    input  logic [31:0]  trim_delay,
    input  logic [31:0]  trim_gain,
    input  logic         trim_update,
    output logic [127:0] tap_data,
    output logic [9:0]   smp_data,
    output logic [4:0]   smp_tag,
    output logic         smp_strobe,
    output int           errors
);

    int error_count = 0;
    assign errors = error_count;

    localparam logic [127:0] SCRAMBLE = 128'h3C85BFB6A1CEA8BE0A3E06C1813E5B96;

    // SETTINGS FROM THE RUNS
    int     depth_exp = 4;
    int     dwell_exp = 0;                 // DWELL as written
    int     latency = 8;
    bit     strobe_on = 1'b0;
    bit     strobe_parity = 1'b0;
    bit     armed = 1'b0;                  // track passes and check the sweep
    bit     check_sweep = 1'b1;
    bit     constant_words = 1'b0;         // every tap word is the scramble word
    int     gap_period = 0;                // drop every gap_period-th strobe
    int     strobe_slots = 0;
    longint delay_error [4] = '{0, 0, 0, 0};
    longint gain_error [4] = '{0, 0, 0, 0};
    longint sampler_delay = 0;
    longint sampler_gain = 65536;
    longint sampler_offset = 0;

    // DAC TRIM REGISTERS
    logic [7:0] delay_code [4] = '{8'd128, 8'd128, 8'd128, 8'd128};
    logic [7:0] gain_code [4] = '{8'd128, 8'd128, 8'd128, 8'd128};

    always @(posedge trim_clk) begin
        if (trim_update === 1'b1) begin
            for (int q = 0; q < 4; q++) begin
                delay_code[q] <= trim_delay[8*q +: 8];
                gain_code[q] <= trim_gain[8*q +: 8];
            end
        end
    end

    // PULSE TABLE
    logic [15:0] pulse [0:4095];

    initial begin
        int handle;
        for (int x = 0; x < 4096; x++)
            pulse[x] = 16'h0;
        handle = $fopen("tests/cases/dac_pulse.hex", "r");
        if (handle == 0) begin
            $display("BENCH ERROR lane: tests/cases/dac_pulse.hex cannot be read");
            error_count++;
        end else begin
            $fclose(handle);
            $readmemh("tests/cases/dac_pulse.hex", pulse);
        end
    end

    // PASS TRACKING
    int  pass_start = 0;                   // c0 of the current pass
    int  pass_last_step = 0;
    bit  pass_open = 1'b0;
    int  parity_e = 0;
    int  sweep_parity = -1;                // F mod 2, learnt from the first change
    int  passes_seen = 0;
    longint strobes_in_passes = 0;
    logic [10:0] ofs_previous = '0;

    logic [127:0] word_history [32];
    logic [10:0]  ofs_history [32];
    logic [31:0]  fine_masks [64];
    int           cached_index = -1;
    logic [127:0] cached_word = SCRAMBLE;

    initial begin
        tap_data = '0;
        smp_data = '0;
        smp_tag = '0;
        smp_strobe = 1'b0;
        for (int i = 0; i < 32; i++) begin
            word_history[i] = SCRAMBLE;
            ofs_history[i] = '0;
        end
        build_masks();
    end

    function automatic int dwell_used();
        return (dwell_exp < depth_exp) ? dwell_exp : depth_exp;
    endfunction

    function automatic void build_masks();
        int d;
        d = dwell_used();
        for (int x = 1; x <= 64; x++) begin
            logic [31:0] y;
            logic [31:0] low;
            y = x % (1 << depth_exp);
            low = y & ((32'd1 << d) - 1);
            fine_masks[x - 1] = low | ((y >> d) << (d + 5));
        end
    endfunction

    function automatic void configure(int depth, int dwell, int latency_cycles);
        depth_exp = (depth > 16) ? 16 : depth;
        dwell_exp = dwell;
        latency = (latency_cycles < 4) ? 4 : ((latency_cycles > 19) ? 19 : latency_cycles);
        build_masks();
        cached_index = -1;
    endfunction

    function automatic void set_dac(longint delays [4], longint gains [4],
                                    longint skew, longint gain, longint offset);
        for (int q = 0; q < 4; q++) begin
            delay_error[q] = delays[q];
            gain_error[q] = gains[q];
        end
        sampler_delay = skew;
        sampler_gain = gain;
        sampler_offset = offset;
    endfunction

    function automatic void close_pass();
        if (pass_open)
            strobes_in_passes += longint'((pass_last_step - pass_start) / 2);
        pass_open = 1'b0;
    endfunction

    function automatic void arm();
        passes_seen = 0;
        strobes_in_passes = 0;
        pass_open = 1'b0;
        armed = 1'b1;
    endfunction

    // SYMBOL SOURCE
    function automatic logic [127:0] word_of(int index);
        logic [127:0] word;
        for (int i = 0; i < 64; i++) begin
            word[2*i + 1] = ^(index & fine_masks[2*(i % 32)]);
            word[2*i] = ^(index & fine_masks[2*(i % 32) + 1]);
        end
        return word ^ SCRAMBLE;
    endfunction

    function automatic longint level(logic [1:0] code);
        case (code)
            2'b00:   return -3;
            2'b01:   return -1;
            2'b10:   return 1;
            default: return 3;
        endcase
    endfunction

    // SAMPLER
    function automatic logic [9:0] sample_of(logic [127:0] previous, logic [127:0] current,
                                             logic [127:0] following, int slot, int fine);
        longint sum;
        longint scaled;
        longint result;
        sum = 0;
        for (int m = -2; m <= 17; m++) begin
            int          index;
            int          phase;
            logic [1:0]  code;
            longint      x;
            longint      delay_total;
            longint      gain_total;
            index = slot - m;
            if (index < 0)
                code = previous[2*(index + 64) +: 2];
            else if (index > 63)
                code = following[2*(index - 64) +: 2];
            else
                code = current[2*index +: 2];
            phase = index & 3;
            delay_total = delay_error[phase] + 2 * (longint'(delay_code[phase]) - 128);
            gain_total = 65536 + gain_error[phase] + 128 * (longint'(gain_code[phase]) - 128);
            x = 256 * m + 8 * fine + sampler_delay - delay_total;
            if (x >= 0 && x < 4096)
                sum += level(code) * gain_total * longint'($signed(pulse[x[11:0]]));
        end
        scaled = sum * sampler_gain;
        result = ((scaled + (64'sd1 <<< 39)) >>> 40) + sampler_offset;
        if (result > 511)
            result = 511;
        if (result < -512)
            result = -512;
        return result[9:0];
    endfunction

    // CYCLE BY CYCLE
    // Inputs change at the falling edge, half a cycle before the design samples them.
    always @(negedge clk_word) begin
        int           cycle;
        int           offset;
        int           index;
        logic [10:0]  ofs_now;
        logic [127:0] word;
        cycle = word_cycle;
        ofs_now = ofs_code;
        ofs_history[cycle & 31] = ofs_now;

        // Sweep properties and pass starts
        if (rst_n !== 1'b1) begin
            if (armed)
                close_pass();
            armed = 1'b0;
        end
        if (armed && ofs_now !== ofs_previous) begin
            int change_parity;
            change_parity = (cycle - int'(strobe_parity)) & 1;
            if (check_sweep && sweep_parity < 0)
                sweep_parity = change_parity;
            else if (check_sweep && change_parity != sweep_parity) begin
                $display("BENCH ERROR lane: ofs_code changed in cycle %0d, off the sweep's parity", cycle);
                error_count++;
            end
            if (ofs_now[10:5] !== ofs_previous[10:5]) begin
                close_pass();
                pass_start = cycle;
                pass_last_step = cycle;
                pass_open = 1'b1;
                passes_seen++;
                parity_e = (int'(strobe_parity) - latency - cycle) & 1;
            end else begin
                pass_last_step = cycle;
            end
        end
        if (armed && check_sweep && pass_open) begin
            offset = cycle - pass_start;
            if (offset < 64 * (1 + (1 << depth_exp))) begin
                int expected_fine;
                expected_fine = (offset / (2 << dwell_used())) % 32;
                if (ofs_now[4:0] !== 5'(expected_fine)) begin
                    $display("BENCH ERROR lane: fine offset %0d in cycle %0d of the pass, expected %0d",
                             ofs_now[4:0], offset, expected_fine);
                    error_count++;
                end
            end
        end
        ofs_previous = ofs_now;

        // Tap word
        if (pass_open)
            offset = cycle - pass_start;
        else
            offset = cycle;
        index = ((offset + 1 - parity_e) >>> 1) % (32 << depth_exp);
        if (constant_words)
            index = -1;
        if (index != cached_index) begin
            cached_word = constant_words ? SCRAMBLE : word_of(index);
            cached_index = index;
        end
        word = cached_word;
        word_history[cycle & 31] = word;
        tap_data = word;

        // Strobe and sample
        if (strobe_on && (cycle & 1) == int'(strobe_parity))
            strobe_slots++;
        if (strobe_on && (cycle & 1) == int'(strobe_parity)
            && !(gap_period > 0 && strobe_slots % gap_period == 0)) begin
            logic [10:0] requested;
            requested = ofs_history[(cycle - latency) & 31];
            smp_strobe = 1'b1;
            smp_tag = requested[4:0];
            smp_data = sample_of(word_history[(cycle - latency - 1) & 31],
                                 word_history[(cycle - latency) & 31],
                                 word_history[(cycle - latency + 1) & 31],
                                 int'(requested[10:5]), int'(requested[4:0]));
        end else begin
            smp_strobe = 1'b0;
            smp_tag = 5'($urandom);
            smp_data = 10'($urandom);
        end
    end

endmodule
