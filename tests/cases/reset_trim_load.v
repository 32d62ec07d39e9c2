// A top that raises trim_update at the first trim_clk edge while its codes have no reset, for the reset check's own test.
module fulnek_txcal (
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

    reg [1:0]  reset_sync;
    reg [1:0]  phase;
    reg        update;
    reg [31:0] delay_code;
    reg [31:0] gain_code;

    always @(posedge clk_word)
        reset_sync <= {reset_sync[0], rst_n};

    // trim_clk is phase[1], so update is still high at its first rise
    always @(posedge clk_word) begin
        if (!reset_sync[1]) begin
            phase <= 2'd0;
            update <= 1'b1;
        end else begin
            phase <= phase + 2'd1;
            if (phase == 2'd3)
                update <= 1'b0;
        end
    end

    always @(posedge trim_clk) begin
        delay_code <= delay_code;
        gain_code <= gain_code;
    end

    assign ofs_code = 11'd0;
    assign trim_clk = phase[1];
    assign trim_delay = delay_code;
    assign trim_gain = gain_code;
    assign trim_update = update;
    assign ring_out_data = 8'd0;
    assign ring_out_frame = 1'b0;
    assign scan_out = 16'd0;

endmodule
