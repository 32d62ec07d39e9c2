#!/usr/bin/env python3
import argparse
import re


def move_pin(lef, name, change):
    pattern = re.compile(r"(  PIN %s\n.*?  END %s\n)" % (re.escape(name), re.escape(name)), re.S)
    match = pattern.search(lef)
    if not match:
        raise SystemExit(f"no PIN {name} in the abstract")
    return lef[:match.start()] + change(match.group(1)) + lef[match.end():]


def main():
    parser = argparse.ArgumentParser(description="copies of the hand-off abstract and model with known faults")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out-lef", required=True)
    parser.add_argument("--out-liberty", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lef = handle.read()
    width = float(re.search(r"SIZE (\S+) BY", lef).group(1))

    # TAP PIN ON THE EAST EDGE
    def to_east(block):
        return re.sub(r"RECT\s+\S+ (\S+) \S+ (\S+) ;",
                      lambda rect: f"RECT  {width - 0.24:g} {rect.group(1)} {width:g} {rect.group(2)} ;", block)
    lef = move_pin(lef, "tap_data[5]", to_east)

    # OFFSET CODE PIN ON M5
    lef = move_pin(lef, "ofs_code[3]", lambda block: block.replace("LAYER M4 ;", "LAYER M5 ;"))

    # TRIM GAIN PIN MISSING
    lef = move_pin(lef, "trim_gain[0]", lambda block: "")

    with open(arguments.out_lef, "w") as handle:
        handle.write(lef)

    # STROBE WITHOUT ITS SETUP ARC
    with open(arguments.liberty) as handle:
        liberty = handle.read()
    start = liberty.index('pin("smp_strobe")')
    end = liberty.index("\n    pin(", start + 1)
    block = liberty[start:end]
    kept = re.sub(r"\n      timing\(\) \{\n        related_pin : \"clk_word\";\n        timing_type : setup_rising;\n.*?\n      \}\n",
                  "\n", block, flags=re.S)
    if kept == block:
        raise SystemExit("no setup arc at smp_strobe in the model")
    with open(arguments.out_liberty, "w") as handle:
        handle.write(liberty[:start] + kept + liberty[end:])


if __name__ == "__main__":
    main()
