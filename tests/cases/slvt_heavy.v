// Three of five counted cells are SLVT; the tap and filler are not counted.
module fulnek_txcal (a, b, y);
    input a, b;
    output y;
    wire [3:0] n;
    NAND2xp5_ASAP7_75t_SL g0 (.A(a), .B(b), .Y(n[0]));
    INVx1_ASAP7_75t_SL g1 (.A(n[0]), .Y(n[1]));
    BUFx2_ASAP7_75t_SL g2 (.A(n[1]), .Y(n[2]));
    INVx1_ASAP7_75t_L g3 (.A(n[2]), .Y(n[3]));
    BUFx2_ASAP7_75t_R g4 (.A(n[3]), .Y(y));
    TAPCELL_ASAP7_75t_L tap ();
    FILLER_ASAP7_75t_L fill ();
endmodule
