#!/usr/bin/env python3
import re
import sys

# One AND2 of every module becomes an OR2 with the same pins, so each job of a
# check sees exactly one changed gate. An AND2 that feeds a register or an
# output is taken where there is one, because a change deep in a datapath can
# leave the checker without an answer rather than a difference.
CELL = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(\w+)(\s+\S+)\s*\((.*?)\);", re.M | re.S)


def observed(piece):
    nets = set(re.findall(r"\.D\(\s*(\S+?)\s*\)", piece))
    nets |= {name.strip() for line in re.findall(r"^\s*output\s+([^;]*);", piece, re.M) for name in line.split(",")}
    return nets


def mutate(text):
    pieces = re.split(r"(?m)^(?=module\s)", text)
    changed = []
    for number, piece in enumerate(pieces):
        if not piece.startswith("module"):
            continue
        candidates = list(CELL.finditer(piece))
        watched = observed(piece)
        chosen = [match for match in candidates if re.search(r"\.Y\(\s*(\S+?)\s*\)", match.group(4)).group(1) in watched]
        match = (chosen or candidates or [None])[0]
        if not match:
            continue
        start = match.start(2) - len("AND2x2_ASAP7_75t_")
        pieces[number] = piece[:start] + "OR2x2_ASAP7_75t_" + piece[match.start(2):]
        changed.append(f"{piece.split()[1].split('(')[0]}: {match.group(3).strip()}")
    return "".join(pieces), changed


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: equiv_mutate.py IN.v OUT.v")
    with open(sys.argv[1]) as handle:
        text, changed = mutate(handle.read())
    if not changed:
        sys.exit("equiv_mutate: no AND2 cell found")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print("\n".join(f"changed {entry} to OR2" for entry in changed))
