#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells

CHAIN_COUNT = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_chains(report):
    with open(report) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows or not {"chain", "position", "flop"} <= set(rows[0]):
        raise RuntimeError(f"{report} has no chain, position and flop columns")
    return rows


def chain_lengths(report, rows):
    lengths = collections.Counter()
    positions = collections.defaultdict(set)
    for row in rows:
        chain = int(row["chain"])
        lengths[chain] += 1
        positions[chain].add(int(row["position"]))
    for chain, seen in positions.items():
        if seen != set(range(lengths[chain])):
            raise RuntimeError(f"chain {chain} positions are not 0 to {lengths[chain] - 1}")
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        raise RuntimeError(f"{report} lists chains {sorted(lengths)}, expected 0 to {CHAIN_COUNT - 1}")
    return [lengths[chain] for chain in range(CHAIN_COUNT)]


# CLOCK PINS
# The stitch report escapes brackets in instance names, the netlist writes
# them as escaped identifiers.
def clock_pins(netlist, rows):
    with open(netlist) as handle:
        masters = {name.lstrip("\\"): master for master, name in INSTANCE.findall(handle.read())}
    flops = []
    for row in rows:
        name = re.sub(r"\\(.)", r"\1", row["flop"])
        master = masters.get(name)
        if master is None:
            raise RuntimeError(f"chain {row['chain']} position {row['position']}: {name} is not in {netlist}")
        if not master.startswith("SDF"):
            raise RuntimeError(f"chain {row['chain']} position {row['position']}: {name} is a {master}, not a scan flop")
        flops.append((int(row["chain"]), int(row["position"]), name))
    return flops


def write_clock_pins(path, chains, flops):
    reference = [name if SIMPLE_NAME.match(name) else f"\\{name} " for _, _, name in flops]
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/scan_shift_sim.py from {chains}; do not edit.\n")
        handle.write(f"localparam int FLOP_COUNT = {len(flops)};\n")
        handle.write(f"localparam int FLOP_CHAIN [FLOP_COUNT] = '{{{', '.join(str(chain) for chain, _, _ in flops)}}};\n")
        handle.write(f"localparam int FLOP_POSITION [FLOP_COUNT] = '{{{', '.join(str(position) for _, position, _ in flops)}}};\n")
        names = ", ".join('"' + name + '"' for _, _, name in flops)
        handle.write(f"localparam string FLOP_NAME [FLOP_COUNT] = '{{{names}}};\n")
        handle.write("wire [FLOP_COUNT-1:0] flop_clock;\n")
        for index, name in enumerate(reference):
            handle.write(f"assign flop_clock[{index}] = dut.{name}.CLK;\n")


def main():
    parser = argparse.ArgumentParser(description="Prepare the scan shift simulation of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitch report of the layout flow")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro simulation model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.chains, args.bench] + args.macro:
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} does not exist")
        rows = read_chains(args.chains)
        lengths = chain_lengths(args.chains, rows)
        flops = clock_pins(args.netlist, rows)
        os.makedirs(args.out, exist_ok=True)
        write_clock_pins(os.path.join(args.out, "clock_pins.svh"), args.chains, flops)
        with open(os.path.join(args.out, "chains.svh"), "w") as handle:
            handle.write(f"// Written by scripts/scan_shift_sim.py from {args.chains}; do not edit.\n")
            handle.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        cells = os.path.join(args.out, "cells.v")
        sim_cells.write_models(args.netlist, cells)
        files = sim_cells.kit_files() + [cells] + args.macro + [args.netlist, args.bench]
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL the scan shift simulation could not be prepared: {error}")
        return 1
    print(f"scan chains: {' '.join(map(str, lengths))} flops, {sum(lengths)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
