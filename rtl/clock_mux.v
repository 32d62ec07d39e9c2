// Static 2:1 clock select between a functional clock and the scan clock.
module clock_mux (
    input  clk0,
    input  clk1,
    input  sel,
    output clk
);

    wire sel_n;

    // Kit cells, not a mapped mux: a mapped mux may carry a consensus term
    // (clk0 & clk1) that no case analysis on sel can block, which leaves the
    // idle clock live in the tree.
    INVx1_ASAP7_75t_R u_sel_inv (
        .A (sel),
        .Y (sel_n)
    );

    AO22x2_ASAP7_75t_R u_select (
        .A1 (clk0),
        .A2 (sel_n),
        .B1 (clk1),
        .B2 (sel),
        .Y  (clk)
    );

endmodule
