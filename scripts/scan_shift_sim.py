#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells

CHAIN_COUNT = 16


def chain_lengths(report):
    lengths = collections.Counter()
    positions = collections.defaultdict(set)
    with open(report) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows or not {"chain", "position", "flop"} <= set(rows[0]):
        raise RuntimeError(f"{report} has no chain, position and flop columns")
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
        lengths = chain_lengths(args.chains)
        os.makedirs(args.out, exist_ok=True)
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
