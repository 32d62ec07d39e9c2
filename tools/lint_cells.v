// Port declarations of the kit cells that the RTL instantiates.
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
module INVx1_ASAP7_75t_R (input A, output Y);
endmodule
module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
endmodule
