// Two-flop synchronizer model that resolves some input changes one cycle late.
module sync_2ff (
    input  clk,
    input  d,
    output q
);

    reg stage_1;
    reg stage_2;
    reg held = 1'b0;                // the last edge kept the old value

    // SETTINGS
    // +late_percent=N is the share of input changes that resolve one clk edge late, and
    // +late_only=TEXT limits that to instances whose path contains TEXT. The draws come from the
    // run's +seed and the instance path, so a run repeats and every instance draws its own.
    int          late_percent = 0;
    int          seed = 1;
    string       path;
    string       only;
    bit [31:0]   state;
    int          changes = 0;
    int          late = 0;

    function automatic bit contains(string text, string part);
        if (part.len() == 0)
            return 1'b1;
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        void'($value$plusargs("late_percent=%d", late_percent));
        void'($value$plusargs("seed=%d", seed));
        if (!$value$plusargs("late_only=%s", only))
            only = "";
        path = $sformatf("%m");
        if (!contains(path, only))
            late_percent = 0;

        // FNV-1a over the path, then the seed
        state = 32'h811C9DC5;
        for (int i = 0; i < path.len(); i++)
            state = (state ^ 32'(path[i])) * 32'h01000193;
        state ^= 32'(seed) * 32'h9E3779B9;
        if (state == 32'h0)
            state = 32'h1;
        $display("late synchronizer %s: %0d%% of changes one cycle late", path, late_percent);
    end

    // xorshift32
    function automatic bit draw_late();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return (state % 100) < 32'(late_percent);
    endfunction

    // A change is resolved late at most once, so the next edge always takes it.
    always @(posedge clk) begin
        stage_2 <= stage_1;
        if (d !== stage_1 && !held) begin
            changes++;
            if (late_percent > 0 && draw_late()) begin
                late++;
                held <= 1'b1;
            end else
                stage_1 <= d;
        end else begin
            stage_1 <= d;
            held <= 1'b0;
        end
    end

    assign q = stage_2;

endmodule
