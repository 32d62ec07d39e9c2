// A clock root behind eight hold buffers, far over the insertion caps.
module fulnek_txcal (clk_word, data_out);
    input clk_word;
    output data_out;

    wire [8:0] root;
    wire clk_acc, clk_sol, low, word_q, acc_q, sol_q;

    assign root[0] = clk_word;
    HB4xp67_ASAP7_75t_R root_0 (.A(root[0]), .Y(root[1]));
    HB4xp67_ASAP7_75t_R root_1 (.A(root[1]), .Y(root[2]));
    HB4xp67_ASAP7_75t_R root_2 (.A(root[2]), .Y(root[3]));
    HB4xp67_ASAP7_75t_R root_3 (.A(root[3]), .Y(root[4]));
    HB4xp67_ASAP7_75t_R root_4 (.A(root[4]), .Y(root[5]));
    HB4xp67_ASAP7_75t_R root_5 (.A(root[5]), .Y(root[6]));
    HB4xp67_ASAP7_75t_R root_6 (.A(root[6]), .Y(root[7]));
    HB4xp67_ASAP7_75t_R root_7 (.A(root[7]), .Y(root[8]));

    TIELOx1_ASAP7_75t_R tie (.L(low));
    ICGx1_ASAP7_75t_R acc_gate (.CLK(root[8]), .ENA(word_q), .SE(low), .GCLK(clk_acc));
    ICGx1_ASAP7_75t_R sol_gate (.CLK(root[8]), .ENA(acc_q), .SE(low), .GCLK(clk_sol));

    DFFHQNx1_ASAP7_75t_R word_reg (.CLK(root[8]), .D(sol_q), .QN(word_q));
    DFFHQNx1_ASAP7_75t_R acc_reg (.CLK(clk_acc), .D(word_q), .QN(acc_q));
    DFFHQNx1_ASAP7_75t_R sol_reg (.CLK(clk_sol), .D(acc_q), .QN(sol_q));
    BUFx2_ASAP7_75t_R out (.A(sol_q), .Y(data_out));
endmodule
