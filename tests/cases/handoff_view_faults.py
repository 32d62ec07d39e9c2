#!/usr/bin/env python3
import argparse
import re


def change_pin(lef, name, change):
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
    lef = change_pin(lef, "tap_data[5]", to_east)

    # OFFSET CODE PIN ON M5
    lef = change_pin(lef, "ofs_code[3]", lambda block: block.replace("LAYER M4 ;", "LAYER M5 ;"))

    # TRIM GAIN PIN MISSING
    lef = change_pin(lef, "trim_gain[0]", lambda block: "")

    # SUPPLY PINS ON M9 ONLY
    def drop_m8(block):
        kept = re.sub(r"    PORT\n      LAYER M8 ;\n(?:        RECT [^\n]*\n)+    END\n", "", block)
        if kept == block or "LAYER M8 ;" in kept:
            raise SystemExit("the supply pins of the abstract do not have M8 ports of their own")
        return kept
    for name in ("VDD", "VSS"):
        lef = change_pin(lef, name, drop_m8)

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
