// Wrapper of a 64x64 store with separate read and write clocks.
module store_ram (
    input         wclk,
    input         rclk,
    input         scan_mode,
    input         ren,
    input  [5:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [5:0]  waddr,
    input  [63:0] wdata
);

    // ENABLES
    // Both enables are held off in scan mode, so shift never touches the array.
    wire read_enable = ren & ~scan_mode;
    wire write_enable = wen & ~scan_mode;

    // MACRO
    fakeregfile_64x64 u_macro (
        .rclk      (rclk),
        .ren_in    (read_enable),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (wclk),
        .wen_in    (write_enable),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
