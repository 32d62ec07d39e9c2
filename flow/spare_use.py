#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) [NSEWF]{1,2} ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
OUTPUT_PINS = {"Y", "QN"}


class Unreadable(Exception):
    pass


def read_settings(path):
    text = open(path).read()
    prefix = re.search(r"^set spare_prefix (\S+)$", text, re.M)
    mix = re.search(r"^set spare_mix \{\n(.*?)^\}", text, re.M | re.S)
    units = re.search(r"^set spare_control_units \{\n(.*?)^\}", text, re.M | re.S)
    if not (prefix and mix and units):
        raise Unreadable(f"{path}: no spare_prefix, spare_mix or spare_control_units")
    kinds = {}
    for line in mix.group(1).splitlines():
        entry = re.fullmatch(r"\s*\{(\w+)_ (\S+) (\d+) (\d+)\}\s*", line)
        if not entry:
            raise Unreadable(f"{path}: spare_mix line not read: {line!r}")
        kinds[entry.group(1)] = (entry.group(2), int(entry.group(3)))
    patterns = {}
    for line in units.group(1).splitlines():
        entry = re.fullmatch(r"\s*(\w+) \{(\S+)\}\s*", line)
        if not entry:
            raise Unreadable(f"{path}: spare_control_units line not read: {line!r}")
        patterns[entry.group(1)] = entry.group(2)
    return prefix.group(1), kinds, patterns


# DEF
# Only the COMPONENTS and NETS sections are read, and every line in them
# must be understood. Names lose the escapes that DEF puts before brackets.
def read_def(path):
    components = {}
    pins = defaultdict(dict)
    dbu = None
    declared = {}
    nets_read = 0
    section = None
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if section is None:
                heading = re.match(r"^(COMPONENTS|NETS) (\d+) ;$", line)
                if heading:
                    section = heading.group(1)
                    declared[section] = int(heading.group(2))
                    continue
                distance = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line)
                if distance:
                    dbu = int(distance.group(1))
                continue
            if line == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise Unreadable(f"{where}: component line not read: {line[:80]}")
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
                continue
            if net is None:
                start = re.match(r"^- (\S+)(.*)$", line)
                if not start:
                    raise Unreadable(f"{where}: net line not read: {line[:80]}")
                net = {"name": start.group(1).replace("\\", ""), "pins": [], "connections": True, "count": 0}
                line = start.group(2).strip()
            if net["connections"]:
                head, _, tail = line.partition("+")
                body = head.strip()
                found = CONNECTION.findall(body)
                if CONNECTION.sub("", body).strip(" ;"):
                    raise Unreadable(f"{where}: connection list not read: {line[:80]}")
                net["pins"].extend(found)
                if _ or line.endswith(";"):
                    net["connections"] = False
                    line = ("+" + tail) if _ else ";"
                else:
                    continue
            if not re.match(r"^(\+ (USE|ROUTED|SOURCE|WEIGHT|NONDEFAULTRULE|FIXED|COVER|SHIELD)\b|NEW |;$)", line):
                raise Unreadable(f"{where}: net line not read: {line[:80]}")
            if line.endswith(";"):
                for inst, pin in net["pins"]:
                    if inst != "PIN":
                        pins[inst.replace("\\", "")][pin] = net["name"]
                net = None
                nets_read += 1
    if dbu is None or "COMPONENTS" not in declared or "NETS" not in declared:
        raise Unreadable(f"{path}: no UNITS, COMPONENTS or NETS section")
    if section is not None or net is not None:
        raise Unreadable(f"{path}: ends inside {section or 'a net'}")
    if len(components) != declared["COMPONENTS"] or nets_read != declared["NETS"]:
        raise Unreadable(f"{path}: read {len(components)} components and {nets_read} nets, "
                         f"the file declares {declared['COMPONENTS']} and {declared['NETS']}")
    return components, pins, dbu


# SPARES
# A spare is unused while its output is open and every input is on its own
# cluster's tie net, and used once its output drives a net. Anything else is
# a fault of the layout and stops the report.
def spare_state(name, cell_pins):
    cluster = name.rsplit("_", 2)[0]
    tie = f"{cluster}_tie_low"
    outputs = {pin: net for pin, net in cell_pins.items() if pin in OUTPUT_PINS}
    inputs = {pin: net for pin, net in cell_pins.items() if pin not in OUTPUT_PINS}
    if not outputs and all(net == tie for net in inputs.values()):
        return "unused", None
    if len(outputs) == 1:
        return "used", next(iter(outputs.values()))
    raise Unreadable(f"{name}: inputs {inputs} and outputs {outputs} are neither a spare's nor a used gate's")


# The spare stage lists each cluster with the unit that it was placed for,
# or "grid".
def read_clusters(path, prefix):
    placed_for = {}
    with open(path) as handle:
        if handle.readline().split() != ["cluster", "x_um", "y_um", "placed_for"]:
            raise Unreadable(f"{path}: not a cluster list")
        for number, line in enumerate(handle, 2):
            entry = re.fullmatch(rf"{re.escape(prefix)}(\d+)\t[\d.]+\t[\d.]+\t(\w+)\n?", line)
            if not entry:
                raise Unreadable(f"{path}:{number}: cluster line not read: {line.strip()[:80]}")
            placed_for[entry.group(1)] = entry.group(2)
    return placed_for


def quantile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", required=True, metavar="NAME=DEF",
                        help="layouts in the order of their ECOs; the last is reported")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--clusters", required=True, help="the cluster list that the spare stage wrote")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        prefix, kinds, patterns = read_settings(args.settings)
        placed_for = read_clusters(args.clusters, prefix)
        layouts = []
        for entry in args.layout:
            label, _, path = entry.partition("=")
            if not path:
                raise Unreadable(f"--layout {entry}: expected NAME=DEF")
            layouts.append((label, read_def(path)))
        spare_name = re.compile(rf"^{re.escape(prefix)}(\d+)_({'|'.join(kinds)})_(\d+)$")

        states = []
        for label, (components, pins, dbu) in layouts:
            state = {}
            for name, (master, x, y) in components.items():
                match = spare_name.match(name)
                if match:
                    state[name] = spare_state(name, pins.get(name, {}))
            states.append(state)
        final_label, (components, pins, dbu) = layouts[-1]
        final = states[-1]
        if not final:
            raise Unreadable(f"{final_label}: no spare cells named {prefix}NN_KINDn")
        mix = defaultdict(Counter)
        for name in final:
            match = spare_name.match(name)
            master = kinds[match.group(2)][0]
            if components[name][0] != master:
                raise Unreadable(f"{name} is a {components[name][0]}, the spare mix gives {master}")
            mix[match.group(1)][match.group(2)] += 1
        expected = Counter({kind: count for kind, (master, count) in kinds.items()})
        for cluster, found in mix.items():
            if found != expected:
                raise Unreadable(f"cluster {prefix}{cluster} holds {dict(found)}, the spare mix gives {dict(expected)}")
    except (Unreadable, OSError) as error:
        print(f"spare report: {error}", file=sys.stderr)
        return 1

    def micron(value):
        return value / dbu

    # UNITS OF CONTROL LOGIC
    # Each unit's extent is the 10th to 90th percentile of its cells'
    # origins, as the spare clusters were laid out over it. A cluster counts
    # for every unit whose extent holds the mean of its cells' origins.
    extents = {}
    for unit, pattern in patterns.items():
        points = [(x, y) for name, (master, x, y) in components.items()
                  if fnmatch.fnmatchcase(name, pattern) and not name.startswith(prefix)]
        if not points:
            print(f"spare report: no cells of {unit} match {pattern}", file=sys.stderr)
            return 1
        extents[unit] = (quantile([p[0] for p in points], 0.1), quantile([p[1] for p in points], 0.1),
                         quantile([p[0] for p in points], 0.9), quantile([p[1] for p in points], 0.9))
    cluster_cells = defaultdict(list)
    for name in final:
        cluster_cells[spare_name.match(name).group(1)].append(name)
    cluster_units = {}
    for cluster, names in cluster_cells.items():
        x = sum(components[name][1] for name in names) / len(names)
        y = sum(components[name][2] for name in names) / len(names)
        cluster_units[cluster] = [unit for unit, (x0, y0, x1, y1) in extents.items()
                                  if x0 <= x <= x1 and y0 <= y <= y1] or ["rest of the core"]

    # NETS DRIVEN
    loads = Counter()
    for inst, inst_pins in pins.items():
        for pin, net in inst_pins.items():
            if pin not in OUTPUT_PINS:
                loads[net] += 1

    lines = []
    lines.append(f"Spare cells of {final_label} ({len(cluster_cells)} clusters, {len(final)} gates and flops)")
    lines.append("")
    lines.append("Spares used")
    lines.append(f"{'spare':<18} {'kind':<5} {'first used':<12} {'x um':>6} {'y um':>6}  {'drives (loads)':<24} inputs")
    used = sorted(name for name, (state, net) in final.items() if state == "used")
    for name in used:
        first = next(label for (label, _), state in zip(layouts, states) if state.get(name, ("unused",))[0] == "used")
        master, x, y = components[name]
        inputs = ", ".join(f"{pin}={net}" for pin, net in sorted(pins[name].items()) if pin not in OUTPUT_PINS)
        net = final[name][1]
        kind = spare_name.match(name).group(2)
        drives = f"{net} ({loads[net]})"
        lines.append(f"{name:<18} {kind:<5} {first:<12} {micron(x):6.2f} {micron(y):6.2f}  {drives:<24} {inputs}")
    if not used:
        lines.append("none")
    lines.append("")

    lines.append("Pool left by kind")
    lines.append(f"{'kind':<6} {'total':>6} {'used':>5} {'left':>5}")
    for kind in kinds:
        names = [n for n in final if spare_name.match(n).group(2) == kind]
        taken = sum(1 for n in names if final[n][0] == "used")
        lines.append(f"{kind:<6} {len(names):>6} {taken:>5} {len(names) - taken:>5}")
    lines.append("")

    header = f"{'unit':<18} {'clusters':>8} " + " ".join(f"{kind:>5}" for kind in kinds)

    def pool_row(unit, clusters):
        left = Counter(spare_name.match(n).group(2) for c in clusters for n in cluster_cells[c] if final[n][0] == "unused")
        return f"{unit:<18} {len(clusters):>8} " + " ".join(f"{left[kind]:>5}" for kind in kinds)

    if set(placed_for) != set(cluster_cells):
        print(f"spare report: the cluster list and {final_label} hold different clusters", file=sys.stderr)
        return 1
    lines.append("Pool left by the unit that each cluster was placed for")
    lines.append(header)
    for unit in list(patterns) + ["grid"]:
        lines.append(pool_row(unit, [c for c, owner in placed_for.items() if owner == unit]))
    lines.append("")
    lines.append("Pool left inside each unit's extent on this layout (a cluster may count for two units)")
    lines.append(header)
    for unit in list(patterns) + ["rest of the core"]:
        lines.append(pool_row(unit, [c for c, owners in cluster_units.items() if unit in owners]))
    lines.append("")
    lines.append("Unit extents (um)")
    for unit, (x0, y0, x1, y1) in extents.items():
        lines.append(f"{unit:<18} x {micron(x0):.1f} to {micron(x1):.1f}, y {micron(y0):.1f} to {micron(y1):.1f}")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
