#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the design JSON of a patched copy of the sources.")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="clock period and target of a clock port, for a speed grade")
    parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints, for a speed grade")
    parser.add_argument("copied", nargs="+", help="files and folders that the copy holds")
    args = parser.parse_args()

    copied = [path.rstrip("/") for path in args.copied]

    def in_copy(path):
        return any(path == item or path.startswith(item + "/") for item in copied)

    # Every path into the copy is moved there. Spec, model, data, flow
    # settings and constraints stay where they are unless a patch touched them.
    moved = []

    def move(value):
        if isinstance(value, dict):
            return {key: move(item) for key, item in value.items()}
        if isinstance(value, list):
            return [move(item) for item in value]
        if isinstance(value, str) and in_copy(value):
            path = os.path.join(args.source, value)
            moved.append(path)
            return path
        return value

    try:
        with open(os.path.join(args.source, "design.json")) as handle:
            design = move(json.load(handle))
        for path in moved:
            if not glob.glob(path):
                raise RuntimeError(f"{path} does not exist")
        clocks = {clock["port"]: clock for clock in design["clocks"]}
        for setting in args.period:
            port, _, value = setting.partition("=")
            if port not in clocks:
                raise RuntimeError(f"no clock port {port}")
            clocks[port]["period_ns"] = clocks[port]["target_ns"] = float(value)
        for path in args.sdc:
            if not os.path.exists(path):
                raise RuntimeError(f"{path} does not exist")
        if args.sdc:
            design["flow"]["sdc"] = args.sdc
        temporary = args.output + ".new"
        with open(temporary, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        os.replace(temporary, args.output)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL the design could not be written: {error}")
        return 1
    print(f"design: {len(moved)} paths into {args.source} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
