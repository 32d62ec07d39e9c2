#!/usr/bin/env python3
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def unit_of(name):
    name = name.lstrip("\\")
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and "." in name else "(top)"


def count(text):
    cells = collections.Counter()
    slvt = collections.Counter()
    macros = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign") or PHYSICAL.match(master):
            continue
        if master in MACROS:
            macros[master] += 1
            continue
        unit = unit_of(name)
        cells[unit] += 1
        slvt[unit] += master.endswith("_ASAP7_75t_SL")
    return cells, slvt, macros


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST.v")
    with open(sys.argv[1]) as handle:
        cells, slvt, macros = count(handle.read())
    total = sum(cells.values())
    if not total:
        sys.exit(f"unit_cells: no standard cells found in {sys.argv[1]}")
    print(f"{'unit':<20}{'cells':>10}{'SLVT':>8}")
    for unit in sorted(cells):
        print(f"{unit:<20}{cells[unit]:>10}{slvt[unit]:>8}")
    print(f"{'total':<20}{total:>10}{sum(slvt.values()):>8}")
    print(f"SLVT share {100.0 * sum(slvt.values()) / total:.1f}%")
    for macro in MACROS:
        print(f"{macro} {macros[macro]}")


if __name__ == "__main__":
    main()
