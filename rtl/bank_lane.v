// Read-add-write datapath of one bank, with the one-cycle forward of its sum.
module bank_lane (
    input             clk_acc,
    input             load,            // a sample enters the add stage
    input      [23:0] product_pair,    // lag 2b at 11:0, lag 2b+1 at 23:12
    input             first_next,
    input             forward_next,
    input             write,           // the add stage holds a sample
    input      [63:0] rdata,
    output     [63:0] wdata
);

    // ADD STAGE REGISTERS
    // Each lane keeps its own copy of the two selects to keep their fanout
    // local to the bank's pins.
    reg [11:0] product_low;
    reg [11:0] product_high;
    reg        first;
    reg        forward;

    always @(posedge clk_acc) begin
        if (load) begin
            product_low <= product_pair[11:0];
            product_high <= product_pair[23:12];
            first <= first_next;
            forward <= forward_next;
        end
    end

    // FORWARDED SUM
    reg [63:0] sum;

    always @(posedge clk_acc) begin
        if (write)
            sum <= wdata;
    end

    // OPERAND SELECT
    wire [31:0] base_low = forward ? sum[31:0] : rdata[31:0];
    wire [31:0] base_high = forward ? sum[63:32] : rdata[63:32];
    wire [31:0] addend_low = first ? 32'd0 : base_low;
    wire [31:0] addend_high = first ? 32'd0 : base_high;

    // ADDERS
    assign wdata[31:0] = addend_low + {{20{product_low[11]}}, product_low};
    assign wdata[63:32] = addend_high + {{20{product_high[11]}}, product_high};

endmodule
