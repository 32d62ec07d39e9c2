#!/usr/bin/env python3
import re
import sys


def strip(text, top, names):
    head = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"strip_ports: module {top} not found")
    ports = [port.strip() for port in head.group(2).split(",")]
    kept = [port for port in ports if port.lstrip("\\").split()[-1] not in names]
    if len(kept) + len(names) != len(ports):
        sys.exit(f"strip_ports: not every one of {names} is a port of {top}")
    text = text[:head.start(2)] + ", ".join(kept) + text[head.end(2):]
    for name in names:
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"wire\1{name};", text)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {name}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py IN.v OUT.v TOP PORT..")
    source, target, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, names))
