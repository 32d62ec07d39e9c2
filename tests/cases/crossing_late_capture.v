// Registers of the three clocks crossing in all six directions, one clk_sol capture register behind four hold buffers.
module fulnek_txcal (clk_word, data_out);
    input clk_word;
    output data_out;

    wire clk_acc, clk_sol, low, divide_q, divide_n;
    wire word_a_q, word_b_q, acc_a_q, acc_b_q, sol_a_q, sol_b_q, late_q, word_a_held, word_b_held;
    wire [4:0] late_clock;
    wire [5:0] late_data;

    // DIVIDERS
    TIELOx1_ASAP7_75t_R tie (.L(low));
    DFFHQNx1_ASAP7_75t_R divide_reg (.CLK(clk_word), .D(divide_q), .QN(divide_q));
    ICGx1_ASAP7_75t_R acc_gate (.CLK(clk_word), .ENA(divide_q), .SE(low), .GCLK(clk_acc));
    ICGx1_ASAP7_75t_R sol_gate (.CLK(clk_word), .ENA(divide_q), .SE(low), .GCLK(clk_sol));

    // REGISTERS
    // The paths from clk_word get a hold buffer each, since the divided
    // clocks arrive later.
    HB4xp67_ASAP7_75t_R word_a_hold (.A(word_a_q), .Y(word_a_held));
    HB4xp67_ASAP7_75t_R word_b_hold (.A(word_b_q), .Y(word_b_held));
    DFFHQNx1_ASAP7_75t_R word_a_reg (.CLK(clk_word), .D(sol_a_q), .QN(word_a_q));
    DFFHQNx1_ASAP7_75t_R word_b_reg (.CLK(clk_word), .D(acc_a_q), .QN(word_b_q));
    DFFHQNx1_ASAP7_75t_R acc_a_reg (.CLK(clk_acc), .D(word_a_held), .QN(acc_a_q));
    DFFHQNx1_ASAP7_75t_R acc_b_reg (.CLK(clk_acc), .D(sol_b_q), .QN(acc_b_q));
    DFFHQNx1_ASAP7_75t_R sol_a_reg (.CLK(clk_sol), .D(acc_a_q), .QN(sol_a_q));
    DFFHQNx1_ASAP7_75t_R sol_b_reg (.CLK(clk_sol), .D(word_b_held), .QN(sol_b_q));

    // LATE CAPTURE
    // The data path gets one buffer more than the clock, so that hold is met
    // and only the skew misses.
    assign late_clock[0] = clk_sol;
    assign late_data[0] = word_b_q;
    HB4xp67_ASAP7_75t_R late_clock_0 (.A(late_clock[0]), .Y(late_clock[1]));
    HB4xp67_ASAP7_75t_R late_clock_1 (.A(late_clock[1]), .Y(late_clock[2]));
    HB4xp67_ASAP7_75t_R late_clock_2 (.A(late_clock[2]), .Y(late_clock[3]));
    HB4xp67_ASAP7_75t_R late_clock_3 (.A(late_clock[3]), .Y(late_clock[4]));
    HB4xp67_ASAP7_75t_R late_data_0 (.A(late_data[0]), .Y(late_data[1]));
    HB4xp67_ASAP7_75t_R late_data_1 (.A(late_data[1]), .Y(late_data[2]));
    HB4xp67_ASAP7_75t_R late_data_2 (.A(late_data[2]), .Y(late_data[3]));
    HB4xp67_ASAP7_75t_R late_data_3 (.A(late_data[3]), .Y(late_data[4]));
    HB4xp67_ASAP7_75t_R late_data_4 (.A(late_data[4]), .Y(late_data[5]));
    DFFHQNx1_ASAP7_75t_R late_reg (.CLK(late_clock[4]), .D(late_data[5]), .QN(late_q));

    BUFx2_ASAP7_75t_R out (.A(late_q), .Y(data_out));
endmodule
