// Port declarations of the kit cells that the RTL instantiates.
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
