#!/usr/bin/env python3
import os

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16
WRONG_CHAIN = 5
GATED_CHAIN = 3
FLOATING_CHAIN = 7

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


def write(name, lines):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def netlist(title, clocks, extra=()):
    lines = [f"// Written by tests/cases/make_scan_case.py: {title}", PORTS, *extra]
    for chain in range(CHAINS):
        first, second = clocks.get(chain, ("scan_clk", "scan_clk"))
        lines.append(f"    SDFHx1_ASAP7_75t_L chain_{chain}_0 (.CLK({first}), .D(1'b0), .SE(scan_en), .SI(scan_in[{chain}]), .QN(middle[{chain}]));")
        lines.append(f"    SDFHx1_ASAP7_75t_L chain_{chain}_1 (.CLK({second}), .D(1'b0), .SE(scan_en), .SI(middle[{chain}]), .QN(last[{chain}]));")
        lines.append(f"    BUFx2_ASAP7_75t_L chain_{chain}_out (.A(last[{chain}]), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return lines


def stitch_report(title, lengths):
    rows = [f"# Written by tests/cases/make_scan_case.py: {title}", "chain\tposition\tclock\tflop"]
    for chain in range(CHAINS):
        for position in range(lengths.get(chain, 2)):
            rows.append(f"{chain}\t{position}\tclk_word\tchain_{chain}_{min(position, 1)}")
    return rows


# GOOD NETLIST
write("scan_two_flops.v", netlist("sixteen scan chains of two flops.", {}))
write("scan_two_flops.tsv", stitch_report("sixteen chains of two flops.", {}))

# WRONG CHAIN LENGTH
# The stitch report claims one flop more on one chain than the netlist has.
write("scan_two_flops_wrong.tsv", stitch_report(f"chain {WRONG_CHAIN} is one flop too long.", {WRONG_CHAIN: 3}))

# UNKNOWN CLOCK PINS
# One chain sits behind a clock gate whose test pin is tied low and whose
# enable is undriven, so its clock pins go from 0 to x and back. That chain
# still shifts in a four-state simulation. The second flop of another chain
# has no clock at all.
gate = ["    wire low, floating_enable, gated_clock, floating_clock;",
        "    TIELOx1_ASAP7_75t_L tie (.L(low));",
        "    ICGx1_ASAP7_75t_L gate (.CLK(scan_clk), .ENA(floating_enable), .SE(low), .GCLK(gated_clock));"]
write("scan_clock_unknown.v", netlist(
    f"chain {GATED_CHAIN} behind a gate with an unknown enable, chain {FLOATING_CHAIN} with an undriven clock pin.",
    {GATED_CHAIN: ("gated_clock", "gated_clock"), FLOATING_CHAIN: ("scan_clk", "floating_clock")}, gate))
