// Sequential ASAP7 cells for netlist simulation, updating with nonblocking assignments.
//
// The kit's own models build flops from UDPs, which update in the active
// region. A chain of them races at zero delay, so a scan chain shifts up to
// two flops per edge. These models replace the kit's SEQ file.
`timescale 1ns / 1ps

`define SCAN_FLOP(NAME, EDGE) \
module NAME (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(EDGE CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP(NAME, EDGE) \
module NAME (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(EDGE CLK) QN <= ~D; \
endmodule

`define LATCH(NAME, LEVEL) \
module NAME (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(D or CLK) if (CLK == LEVEL) Q <= D; \
endmodule

// The enable is latched while CLK is low, so GCLK never glitches.
`define CLOCK_GATE(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
    assign GCLK = CLK & enable; \
endmodule

// SCAN FLOPS
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// FLOPS
`FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge)

// LATCHES
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`undef SCAN_FLOP
`undef FLOP
`undef LATCH
`undef CLOCK_GATE
