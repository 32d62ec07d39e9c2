#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells


def main():
    parser = argparse.ArgumentParser(description="Prepare the four-state reset check of the RTL or a netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for the RTL")
    source.add_argument("--netlist", help="synthesized or layout netlist")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro simulation model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        if args.design:
            with open(args.design) as handle:
                design = json.load(handle)["files"]
            # The RTL instantiates kit clock gates and the clock select's
            # inverter and AO22, which need the project's and the kit's models.
            files = sim_cells.kit_files() + args.macro + design
        else:
            cells = os.path.join(args.out, "cells.v")
            sim_cells.write_models(args.netlist, cells)
            files = sim_cells.kit_files() + [cells] + args.macro + [args.netlist]
        files.append(args.bench)
        for path in files:
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} does not exist")
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"FAIL the reset check could not be prepared: {error}")
        return 1
    print(f"reset check: {len(files)} files in {os.path.join(args.out, 'files.f')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
