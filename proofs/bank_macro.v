// Read port of a 128x64 bank as the readback proof sees it: any value after an
// enabled read, held otherwise.
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    always @(posedge rclk)
        if (ren_in)
            rdata_out <= $anyseq;

endmodule
