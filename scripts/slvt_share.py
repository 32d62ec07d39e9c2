#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
SPARE_PREFIX = "spare_"


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append((match.group(1), match.group(2)))
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return masters


def masters_from_verilog(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", line)
            if match and CELL.match(match.group(1)):
                masters.append((match.group(2).lstrip("\\"), match.group(1)))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a DEF or netlist.")
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--report", help="text report to write")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except (OSError, ValueError) as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    # Macros and cells of other libraries are no standard cells of the kit.
    # Spare cells count like any other cell.
    flavours = collections.Counter()
    foreign = collections.Counter()
    spares = 0
    for instance, master in masters:
        match = CELL.match(master)
        if not match:
            foreign[master] += 1
            continue
        if master.startswith(PHYSICAL):
            continue
        flavours[match.group(1)] += 1
        if instance.startswith(SPARE_PREFIX):
            spares += 1

    total = sum(flavours.values())
    lines = [f"slvt share: {args.design}"]
    if total == 0:
        lines.append("FAIL no standard cells found")
        print("\n".join(lines))
        return 1
    share = 100.0 * flavours["SL"] / total
    lines.append(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in ("L", "R", "SL", "SRAM"):
        lines.append(f"{flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:>7.1f}%")
    lines.append(f"not counted: {sum(foreign.values())} instances of {', '.join(sorted(foreign)) or 'nothing'}")
    lines.append(f"counted: {spares} spare cells ({SPARE_PREFIX}*)")
    verdict = "passed" if share <= args.limit else "FAIL"
    lines.append(f"{verdict} SLVT {share:.1f}% of {total} cells, limit {args.limit:g}%")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
