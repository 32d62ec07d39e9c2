#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")

# Arcs that lane integration must meet, by port group: the clock they relate
# to and the timing types each pin must carry. The timing models give the trim
# outputs and the forwarded trim_clk from clk_word, the only clock port of
# their domain, so the trim budget at the pins is the difference of the two.
ARCS = [
    (("tap_data", "smp_data", "smp_tag", "smp_strobe"), "clk_word", ("setup_rising", "hold_rising")),
    (("ofs_code",), "clk_word", ("rising_edge",)),
    (("trim_delay", "trim_gain", "trim_update"), "clk_word", ("rising_edge",)),
    (("trim_clk",), "clk_word", ("combinational",)),
    (("ring_in_data", "ring_in_frame"), "ring_clk", ("setup_rising", "hold_rising")),
    (("ring_out_data", "ring_out_frame"), "ring_clk", ("rising_edge",)),
]


def base_name(pin):
    return pin.split("[", 1)[0]


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|assign)\b", line):
                break
    if not ports:
        raise ValueError(f"{path}: no port declarations")
    return ports


# The pin table of the floorplan note: ports, edge, layer, then any columns.
def read_pin_table(path):
    rows = []
    in_section = False
    row = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.match(r"^-+$", lines[index + 1]) and line.strip():
            in_section = line.strip() == "Pins"
            continue
        if not in_section:
            continue
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:].strip())
        elif line.startswith("       ") and row is not None:
            row[-1] += " " + line.strip()
    if len(rows) < 2 or [cell.lower() for cell in rows[0][:3]] != ["ports", "edge", "layer"]:
        raise ValueError(f"{path}: no Pins section with a ports, edge and layer table")
    table = []
    for cells in rows[1:]:
        names = [name.strip() for name in cells[0].split(",") if name.strip()]
        table.append((names, cells[1].lower(), cells[2]))
    return table


def read_lef(path, macro_name):
    pins = {}
    size = None
    pin = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro_name
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pin["shapes"].append((layer, *numbers))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                in_macro = False
    if size is None:
        raise ValueError(f"{path}: no MACRO {macro_name} with a SIZE")
    return size, pins


def edges_touched(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    touched = set()
    if min(x1, x2) <= 1e-3:
        touched.add("west")
    if max(x1, x2) >= width - 1e-3:
        touched.add("east")
    if min(y1, y2) <= 1e-3:
        touched.add("south")
    if max(y1, y2) >= height - 1e-3:
        touched.add("north")
    return touched


# Liberty groups are read line by line: each pin collects the (related pin,
# timing type) pairs of its timing groups.
def read_liberty(path):
    arcs = {}
    stack = []
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for line in text.split("\n"):
        header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if header:
            stack.append({"kind": header.group(1), "name": header.group(2), "attributes": {}})
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
            continue
        if line.strip() == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group["kind"] == "timing":
                owner = next((item for item in reversed(stack) if item["kind"] in ("pin", "bus")), None)
                if owner is None:
                    raise ValueError(f"{path}: timing group outside a pin")
                key = (group["attributes"].get("related_pin", ""), group["attributes"].get("timing_type", "combinational"))
                arcs.setdefault(owner["name"], set()).add(key)
            elif group["kind"] == "pin":
                arcs.setdefault(group["name"], set())
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    if not arcs:
        raise ValueError(f"{path}: no pins")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="abstract and timing views against the floorplan and the interface")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="the hand-off netlist, for the port list")
    parser.add_argument("--floorplan", required=True, help="the floorplan note with the Pins table")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--power-layers", default="M8 M9")
    arguments = parser.parse_args()
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    try:
        ports = read_ports(arguments.netlist)
        table = read_pin_table(arguments.floorplan)
        size, pins = read_lef(arguments.lef, arguments.top)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the views: {error}")
        print("abstract check: failed")
        return 1

    # SIGNAL PINS
    rule_of = {}
    for names, edge, layer in table:
        if edge not in EDGES:
            fail(f"floorplan pin table gives {', '.join(names)} the edge '{edge}'")
        for name in names:
            bits = [port for port in ports if base_name(port) == name]
            if not bits:
                fail(f"floorplan pin table names {name}, which is no port of {arguments.top}")
            for bit in bits:
                if bit in rule_of:
                    fail(f"{bit} is in two rows of the floorplan pin table")
                rule_of[bit] = (edge, layer)
    counts = {edge: 0 for edge in EDGES}
    for port in sorted(ports):
        if port not in rule_of:
            fail(f"{port} is in no row of the floorplan pin table")
            continue
        if port not in pins:
            fail(f"{port} has no pin in {arguments.lef}")
            continue
        edge, layer = rule_of[port]
        shapes = pins[port]["shapes"]
        if not shapes:
            fail(f"{port} has a pin without shapes")
            continue
        layers = sorted({shape[0] for shape in shapes})
        if layers != [layer]:
            fail(f"{port} is on {', '.join(layers)}, not {layer}")
        touched = set().union(*(edges_touched(shape, size) for shape in shapes))
        if touched != {edge}:
            fail(f"{port} lies on the {', '.join(sorted(touched)) or 'inside'} edge, not the {edge} edge")
        else:
            counts[edge] += 1
    for name, pin in pins.items():
        if name not in ports and pin["use"] not in ("POWER", "GROUND"):
            fail(f"{arguments.lef} has a pin {name}, which is no port of {arguments.top}")
    print(f"signal pins: {len(ports)} ports, " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            fail(f"{name} has no pin in {arguments.lef}")
            continue
        if pin["use"] != use:
            fail(f"{name} is USE {pin['use']}, not {use}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        for layer in arguments.power_layers.split():
            if layer not in layers:
                fail(f"{name} has no pin shape on {layer} (it has {', '.join(layers) or 'none'})")
        print(f"{name}: {len([shape for shape in pin['shapes']])} shapes on {', '.join(layers) or 'no layer'}")

    # TIMING ARCS
    if not arguments.liberty:
        fail("no Liberty file given")
    for path in arguments.liberty:
        try:
            arcs = read_liberty(path)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
            continue
        for groups, clock, types in ARCS:
            bits = [port for port in ports if base_name(port) in groups]
            found = set()
            for bit in bits:
                if bit not in arcs:
                    fail(f"{path}: {bit} has no pin")
                    continue
                found |= {f"{kind} from {related}" for related, kind in arcs[bit] if related}
                for kind in types:
                    if (clock, kind) not in arcs[bit]:
                        fail(f"{path}: {bit} has no {kind} arc from {clock}")
            print(f"{path}: {', '.join(groups)} ({len(bits)} pins): {'; '.join(sorted(found)) or 'no arcs'}")

    print(f"abstract check: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
