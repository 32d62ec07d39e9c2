#!/usr/bin/env python3
import heapq
import re
import sys

# One AND2 of every module becomes an OR2 with the same pins, so each job of a
# check sees exactly one changed gate. The AND2 with the fewest registers
# between it and a compared output is taken, because a change deep in a
# datapath (the normal-equation unit's Jacobian pipeline) shows at the
# outputs only after many cycles, and the checker took minutes on it or gave
# no answer.
CELL = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(\w+)(\s+\S+)\s*\((.*?)\);", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
# Scan pins are left out, since every job holds scan_en low
UNSEEN_PINS = {"CLK", "SE", "SI"}


def outputs(piece):
    nets = set()
    for span, names in re.findall(r"^\s*output\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]*);", piece, re.M):
        for name in names.split(","):
            name = name.strip()
            if span:
                high, low = sorted(int(value) for value in re.findall(r"\d+", span))[::-1]
                nets |= {f"{name}[{index}]" for index in range(low, high + 1)}
            else:
                nets.add(name)
    return nets


def depths(piece, unseen):
    """Registers between each net and the nearest compared output, through library cells only."""
    drivers = {}
    for cell, name, pins in INSTANCE.findall(piece):
        if "_ASAP7_" not in cell:
            continue
        connections = PIN.findall(pins)
        inputs = [net for pin, net in connections if pin not in OUTPUT_PINS | UNSEEN_PINS]
        step = 1 if cell.startswith(("DFF", "SDF", "ICG")) else 0
        for pin, net in connections:
            if pin in OUTPUT_PINS:
                drivers[net] = (step, inputs)
    found = {}
    queue = [(0, net) for net in outputs(piece) if net.split("[")[0] not in unseen]
    while queue:
        depth, net = heapq.heappop(queue)
        if net in found:
            continue
        found[net] = depth
        step, inputs = drivers.get(net, (0, []))
        for source in inputs:
            if source not in found:
                heapq.heappush(queue, (depth + step, source))
    return found


def mutate(text, unseen=()):
    pieces = re.split(r"(?m)^(?=module\s)", text)
    changed = []
    for number, piece in enumerate(pieces):
        if not piece.startswith("module"):
            continue
        candidates = list(CELL.finditer(piece))
        if not candidates:
            continue
        found = depths(piece, unseen)
        infinity = float("inf")

        def distance(match):
            return found.get(re.search(r"\.Y\(\s*(\S+?)\s*\)", match.group(4)).group(1), infinity)

        match = min(candidates, key=distance)
        start = match.start(2) - len("AND2x2_ASAP7_75t_")
        pieces[number] = piece[:start] + "OR2x2_ASAP7_75t_" + piece[match.start(2):]
        registers = distance(match)
        changed.append(f"{piece.split()[1].split('(')[0]}: {match.group(3).strip()} "
                       f"({'no path to an output' if registers == infinity else f'registers to an output: {registers}'})")
    return "".join(pieces), changed


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: equiv_mutate.py IN.v OUT.v [UNCOMPARED_OUTPUT..]")
    with open(sys.argv[1]) as handle:
        text, changed = mutate(handle.read(), set(sys.argv[3:]))
    if not changed:
        sys.exit("equiv_mutate: no AND2 cell found")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print("\n".join(f"changed {entry} to OR2" for entry in changed))
