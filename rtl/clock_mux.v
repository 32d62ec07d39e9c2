// Static 2:1 clock select between a functional clock and the scan clock.
module clock_mux (
    input  clk0,
    input  clk1,
    input  sel,
    output clk
);

    // ASAP7 has no 2:1 mux cell, and sel only changes between modes, so a
    // plain mux that synthesis maps cannot glitch in use.
    assign clk = sel ? clk1 : clk0;

endmodule
