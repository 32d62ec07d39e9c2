#!/usr/bin/env python3
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", re.M)


def kit_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise RuntimeError("FLOW_HOME is not set")
    path = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(path):
        raise RuntimeError(f"no cell models in {path}")
    return path


SEQ_MODELS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "models", "asap7_seq.v")


def kit_files():
    """The kit's combinational models and the project's sequential ones."""
    path = kit_dir()
    names = sorted(name for name in os.listdir(path)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v") and "_SEQ_" not in name)
    if not names:
        raise RuntimeError(f"no asap7sc7p5t_*.v models in {path}")
    return [os.path.join(path, name) for name in names] + [SEQ_MODELS]


def kit_ports():
    """Port names and directions of every RVT cell model of the kit."""
    ports = {}
    path = kit_dir()
    for path in [os.path.join(path, name) for name in sorted(os.listdir(path)) if name.startswith("asap7sc7p5t_")]:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
            name, order, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports[name] = [(port.strip(), directions.get(port.strip(), "input")) for port in order.split(",") if port.strip()]
    return ports


def write_models(netlist, output):
    """Wrappers that map the netlist's LVT and SLVT cells onto the kit's RVT models."""
    with open(netlist) as handle:
        used = sorted(set(CELL.findall(handle.read())))
    if not used:
        raise RuntimeError(f"{netlist} instantiates no kit cells")
    ports = kit_ports()
    missing = []
    lines = ["// Written by scripts/sim_cells.py from the kit's cell models; do not edit."]
    for cell in used:
        if cell.endswith(KIT_SUFFIX):
            if cell not in ports:
                missing.append(cell)
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", KIT_SUFFIX, cell)
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines.append(f"module {cell};\nendmodule")
            continue
        if base not in ports:
            missing.append(cell)
            continue
        names = [port for port, _ in ports[base]]
        lines.append(f"module {cell} ({', '.join(names)});")
        for port, kind in ports[base]:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port in names)
        lines.append(f"  {base} model ({connections});")
        lines.append("endmodule")
    if missing:
        raise RuntimeError(f"no model for {len(missing)} cells: {' '.join(missing[:20])}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return used


if __name__ == "__main__":
    try:
        used = write_models(sys.argv[1], sys.argv[2])
    except (OSError, RuntimeError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    print(f"cell models: {len(used)} masters in {sys.argv[2]}")
