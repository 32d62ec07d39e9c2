#!/usr/bin/env python3
import os

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16
WRONG_CHAIN = 5

PORTS = """module fulnek_txcal (clk_word, rst_n, tap_data, smp_data, smp_tag, smp_strobe, ofs_code, trim_clk, trim_delay,
    trim_gain, trim_update, ring_clk, ring_rst_n, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame,
    scan_clk, scan_mode, scan_en, scan_in, scan_out);
    input clk_word, rst_n, smp_strobe, ring_clk, ring_rst_n, ring_in_frame, scan_clk, scan_mode, scan_en;
    input [127:0] tap_data;
    input [9:0] smp_data;
    input [4:0] smp_tag;
    input [7:0] ring_in_data;
    input [15:0] scan_in;
    output [10:0] ofs_code;
    output trim_clk, trim_update, ring_out_frame;
    output [31:0] trim_delay, trim_gain;
    output [7:0] ring_out_data;
    output [15:0] scan_out;
    wire [15:0] middle;
    wire [15:0] last;"""

lines = ["// Written by tests/cases/make_scan_case.py: sixteen scan chains of two flops.", PORTS]
for chain in range(CHAINS):
    lines.append(f"    SDFHx1_ASAP7_75t_L chain_{chain}_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[{chain}]), .QN(middle[{chain}]));")
    lines.append(f"    SDFHx1_ASAP7_75t_L chain_{chain}_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(middle[{chain}]), .QN(last[{chain}]));")
    lines.append(f"    BUFx2_ASAP7_75t_L chain_{chain}_out (.A(last[{chain}]), .Y(scan_out[{chain}]));")
lines.append("endmodule")
with open(os.path.join(HERE, "scan_two_flops.v"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# The stitch report claims one flop more on one chain than the netlist has.
rows = [f"# Written by tests/cases/make_scan_case.py: chain {WRONG_CHAIN} is one flop too long.",
        "chain\tposition\tclock\tflop"]
for chain in range(CHAINS):
    count = 3 if chain == WRONG_CHAIN else 2
    for position in range(count):
        rows.append(f"{chain}\t{position}\tclk_word\tchain_{chain}_{min(position, 1)}")
with open(os.path.join(HERE, "scan_two_flops_wrong.tsv"), "w") as handle:
    handle.write("\n".join(rows) + "\n")
