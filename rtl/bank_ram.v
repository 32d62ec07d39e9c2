// Wrapper of one 128x64 bank of the pulse-response store.
module bank_ram (
    input         clk,
    input         scan_mode,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata
);

    // ENABLES
    // Both enables are held off in scan mode, so shift never touches the array.
    wire read_enable = ren & ~scan_mode;
    wire write_enable = wen & ~scan_mode;

    // MACRO
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
