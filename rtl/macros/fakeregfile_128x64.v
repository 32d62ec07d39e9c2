// Simulation model of the 128x64 register-file macro, with the pins of its LEF.
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0] raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0] waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    // READ PORT
    // A read of the row being written returns X: the macro's read-during-write
    // result is not specified. In this design every read clock edge is also a
    // write clock edge, so an enabled write to the same row is simultaneous.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                rdata_out <= 64'bx;
            else
                rdata_out <= mem[raddr_in];
        end
    end

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
