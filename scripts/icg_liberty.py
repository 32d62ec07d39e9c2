#!/usr/bin/env python3
import argparse
import re
import sys


# The kit's clock gates carry their rising CLK to GCLK arc under the condition
# "(ENA) + (!ENA * SE)". OpenSTA passes no rising edge through it once ENA or
# SE is held at 1 (scan_en in shift mode), and every register behind the gate
# is then left untimed. The copy drops that condition from the GCLK arcs alone
# and keeps every other line.
def unconditioned(lines):
    pin = None
    depth = 0
    timing_depth = None
    dropped = 0
    for line in lines:
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_depth = depth
        if (timing_depth is not None and pin == "GCLK"
                and re.match(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', line)):
            dropped += 1
            yield line[:len(line) - len(line.lstrip())].rstrip("\n") + "\n"
        else:
            yield line
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    if dropped == 0:
        raise ValueError("no clock gate arc with the enable condition")


def main():
    parser = argparse.ArgumentParser(description="copy of a sequential Liberty file with the clock gate arcs unconditioned")
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    try:
        with open(arguments.source) as handle:
            lines = list(unconditioned(handle.readlines()))
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.source}: {error}")
        return 1
    with open(arguments.copy, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
