#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule\b[^\n]*\n?", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.\s*(\\\S+\s|\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
CONSTANT = re.compile(r"(\d+)'([bhd])([0-9a-fA-F]+)")
TIE_CELLS = {"TIELO": "1'b0", "TIEHI": "1'b1"}
BACKSLASH = "\\"


def fail(message):
    sys.exit(f"equiv_units: {message}")


def modules(text):
    return {match.group(1).lstrip(BACKSLASH): match for match in MODULE.finditer(text)}


def ports(body):
    found = {}
    for direction, _, msb, lsb, names in DECLARATION.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            found[name.strip()] = (direction, width, int(lsb) if msb else 0)
    return found


def instances(body):
    found = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        found[name.strip()] = (cell.lstrip(BACKSLASH), {pin.strip(): net.strip() for pin, net in PIN.findall(pins)})
    return found


def bits(expression, width):
    """The nets of a connection, least significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        found = []
        for part in reversed(expression[1:-1].split(",")):
            part = part.strip()
            found += bits(part, int(part.split("'")[0])) if CONSTANT.fullmatch(part) else [part]
        return found
    constant = CONSTANT.fullmatch(expression)
    if constant:
        value = int(constant.group(3), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
        return [f"1'b{(value >> index) & 1}" for index in range(width)]
    if width == 1:
        return [expression]
    return [f"{expression}[{index}]" for index in range(width)]


def split_name(pin):
    match = re.fullmatch(r"\\(\S+)\[(\d+)\]\s*", pin)
    return (match.group(1), int(match.group(2))) if match else (pin.strip(), None)


def escaped(name):
    return name + " " if name.startswith(BACKSLASH) else name


class Design:
    def __init__(self, arguments):
        self.netlist = modules(open(arguments.netlist).read())
        self.reference_text = open(arguments.reference).read()
        box_modules = modules(open(arguments.boxes).read())
        self.rtl = {unit: ports(box_modules[unit].group(3)) for unit in arguments.units}
        self.top = arguments.top
        self.top_body = self.netlist[self.top].group(3)
        self.placed = instances(self.top_body)
        self.golden = instances(modules(self.reference_text)[self.top].group(3))
        self.ties, self.buffers = {}, {}
        for cell, pins in self.placed.values():
            for prefix, value in TIE_CELLS.items():
                if cell.startswith(prefix):
                    self.ties.update({net: value for net in pins.values()})
            if cell.startswith("BUF"):
                self.buffers[pins["Y"]] = pins["A"]

    def root(self, net):
        while net in self.buffers:
            net = self.buffers[net]
        return net

    def instance(self, unit):
        names = [name for name, (cell, _) in self.placed.items() if cell == unit]
        if len(names) != 1 or self.golden.get(names[0], ("",))[0] != unit:
            fail(f"{unit} is not placed exactly once, under one name, in both tops")
        return names[0]

    def restate(self, unit):
        """Each netlist pin of the unit as an RTL pin, bit or constant, and the RTL inputs that it lost."""
        name = self.instance(unit)
        rtl = self.rtl[unit]
        top_pins = self.placed[name][1]
        connections = {}
        for pin, (direction, width, lsb) in ports(self.netlist[unit].group(3)).items():
            base, index = split_name(pin)
            if base in rtl:
                if index is None and rtl[base][1] != width:
                    fail(f"{unit}.{base} has {width} bits in the netlist and {rtl[base][1]} in the RTL")
                connections[pin] = base if index is None else f"{base}[{index}]"
                continue

            # Synthesis added this input: a tie, or a copy of an RTL input behind buffers
            if direction != "input":
                fail(f"{unit} has an output {pin} that the RTL lacks")
            net = self.root(top_pins.get(pin, ""))
            if net in self.ties:
                connections[pin] = self.ties[net]
                continue
            twins = [other for other, expression in top_pins.items()
                     if other != pin and split_name(other)[0] in rtl and self.root(expression) == net]
            if not twins:
                fail(f"{unit}.{pin} comes from {net}, which is neither a tie nor an RTL input of the unit")
            base, index = split_name(twins[0])
            connections[pin] = base if index is None else f"{base}[{index}]"

        kept = {split_name(pin)[0] for pin in connections}
        held = {}
        for base, (direction, width, lsb) in rtl.items():
            if base in kept:
                continue
            values = bits(self.golden[name][1].get(base, ""), width)
            if direction != "input" or not all(value in ("1'b0", "1'b1") for value in values):
                fail(f"{unit} lost {base}, which the RTL top does not hold constant")
            held[base] = values
        return connections, held


def write_unit(design, unit, folder):
    connections, held = design.restate(unit)
    rtl = design.rtl[unit]
    body = design.netlist[unit].group(3)
    netlist_ports = ports(body)

    # The unit keeps its own name and instance names, with the RTL's ports
    wires, assigns = [], []
    for pin, target in connections.items():
        if pin == target:
            continue
        direction = netlist_ports[pin][0]
        body, count = re.subn(rf"^\s*{direction}\s+{re.escape(pin)}\s*;\n", "", body, count=1, flags=re.M)
        if count != 1:
            fail(f"no single declaration of {unit}.{pin}")
        if not re.search(rf"^\s*wire\s+{re.escape(pin)}\s*;", body, re.M):
            wires.append(f"  wire {escaped(pin)};")
        assigns.append(f"  assign {escaped(pin)} = {target};" if direction == "input" else f"  assign {target} = {escaped(pin)};")
    kept = ports(body)
    declarations = []
    for base, (direction, width, lsb) in rtl.items():
        if base not in kept:
            span = f"[{lsb + width - 1}:{lsb}] " if width > 1 else ""
            declarations.append(f"  {direction} {span}{base};")
    with open(os.path.join(folder, "net.v"), "w") as handle:
        handle.write(f"module {unit}({', '.join(rtl)});\n" + "\n".join(declarations + wires) + body + "\n".join(assigns) + "\nendmodule\n")

    clocks = [base for base, (direction, _, _) in rtl.items() if direction == "input" and re.fullmatch(r"clk_\w+|\w+_clk", base)]
    with open(os.path.join(folder, "clocks.txt"), "w") as handle:
        handle.write(", ".join(f"'{clock}'" for clock in clocks))

    # Inputs that synthesis folded into the unit are held at the value that the
    # RTL top gives them. scan_en is held low as in the whole-design job.
    constants = [f"'{base}[{index}]': {value[-1]}" if rtl[base][1] > 1 else f"'{base}': {value[-1]}"
                 for base, values in held.items() for index, value in enumerate(values)]
    if "scan_en" in rtl:
        constants.append("scan_en: 0")
    with open(os.path.join(folder, "constants.txt"), "w") as handle:
        handle.write(", ".join(constants))


def write_top(design, folder):
    added = {}
    unread = {}
    spare = []

    def rewrite(match):
        unit, name = match.group(1).lstrip(BACKSLASH), match.group(2).strip()
        if unit not in design.rtl:
            return match.group(0)
        connections, held = design.restate(unit)
        rtl = design.rtl[unit]
        by_bit = dict(held)
        for pin, net in design.placed[name][1].items():
            target = connections[pin]
            if split_name(pin)[0] not in rtl:
                added.setdefault(name, {})[pin] = (net, target)
                continue
            base = target.split("[")[0]
            width, lsb = rtl[base][1], rtl[base][2]
            values = by_bit.setdefault(base, [None] * width)
            if "[" in target:
                values[int(target.split("[")[1].rstrip("]")) - lsb] = net
            else:
                values[:] = bits(net, width)

        # Input bits that the unit no longer reads are tied low here and left x
        # in the golden. Output bits that it dropped get a wire of their own.
        lines = []
        for base, (direction, width, lsb) in rtl.items():
            values = by_bit.get(base, [None] * width)
            for index, value in enumerate(values):
                if value is None and direction == "output":
                    values[index] = escaped(f"\\{name.lstrip(BACKSLASH)}.{base}_unused[{index}]")
                    spare.append(values[index])
                elif value is None:
                    values[index] = "1'b0"
                    unread.setdefault(name, {}).setdefault(base, []).append(index)
            joined = values[0] if width == 1 else "{ " + ", ".join(reversed(values)) + " }"
            lines.append(f"    .{base}({joined})")
        lines += [f"    .{pin}({net})" for pin, (net, _) in added.get(name, {}).items()]
        return f"  {unit} {match.group(2)} (\n" + ",\n".join(lines) + "\n  );"

    top = design.netlist[design.top]
    body = INSTANCE.sub(rewrite, design.top_body)
    wires = "".join(f"\n  wire {wire};" for wire in spare)
    with open(os.path.join(folder, "net.v"), "w") as handle:
        handle.write(f"module {top.group(1)}({top.group(2)});{wires}{body}endmodule\n")

    # Ports that synthesis added to a unit stay as box pins on both sides. The
    # golden drives each from the RTL input or constant that the netlist shows
    # behind it, so the proof checks that reading of the netlist.
    text = design.reference_text
    for name in set(added) | set(unread):
        unit, pins = design.golden[name]
        rtl = design.rtl[unit]
        pattern = re.compile(rf"^\s*{re.escape(unit)}\s+{re.escape(name)}\s*\((.*?)\);", re.S | re.M)
        match = pattern.search(text)
        connections = match.group(1)
        for base, indexes in unread.get(name, {}).items():
            values = bits(pins[base], rtl[base][1])
            for index in indexes:
                values[index] = "1'bx"
            connections, count = re.subn(rf"\.{base}\(.*?\)(?=,|\s*$)", lambda _: f".{base}({{ {', '.join(reversed(values))} }})", connections, flags=re.S)
            if count != 1:
                fail(f"no single connection of {name}.{base} in the golden")
        for pin, (_, target) in added.get(name, {}).items():
            if not target.startswith("1'b"):
                base = target.split("[")[0]
                values = bits(pins[base], rtl[base][1])
                target = values[int(target.split("[")[1].rstrip("]")) - rtl[base][2]] if "[" in target else values[0]
            connections = connections.rstrip() + f",\n    .{pin}({target})\n  "
        text = text[:match.start(1)] + connections + text[match.end(1):]
    with open(os.path.join(folder, "ref.v"), "w") as handle:
        handle.write(text)

    boxes = []
    for unit, rtl in design.rtl.items():
        extra = sorted({pin for name, pins in added.items() if design.golden[name][0] == unit for pin in pins})
        lines = [f"  {direction} {f'[{lsb + width - 1}:{lsb}] ' if width > 1 else ''}{base};" for base, (direction, width, lsb) in rtl.items()]
        lines += [f"  input {pin};" for pin in extra]
        boxes.append(f"(* blackbox *)\nmodule {unit}({', '.join(list(rtl) + extra)});\n" + "\n".join(lines) + "\nendmodule\n")
    with open(os.path.join(folder, "boxes.v"), "w") as handle:
        handle.write("".join(boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["unit", "top"])
    parser.add_argument("--netlist", required=True, help="netlist with the units as modules")
    parser.add_argument("--reference", required=True, help="reference of the top with the units as boxes")
    parser.add_argument("--boxes", required=True, help="the boxes of that reference")
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", required=True, nargs="+")
    parser.add_argument("--unit")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()
    design = Design(arguments)
    if arguments.action == "unit":
        write_unit(design, arguments.unit, arguments.folder)
    else:
        write_top(design, arguments.folder)


if __name__ == "__main__":
    main()
