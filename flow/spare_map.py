#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

import numpy


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map of the spare cell clusters over the placed registers and macros.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the outlines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    die, cells = read_def(args.def_path)
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    sizes = {}
    for lef in args.lef:
        for match in re.finditer(r"MACRO (\S+).*?SIZE (\S+) BY (\S+)", open(lef).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    def box(x0, y0, x1, y1, colour):
        left, right = int(x0 * args.scale), int(x1 * args.scale) + 1
        top, bottom = height - int(y1 * args.scale) - 1, height - int(y0 * args.scale)
        image[max(top, 0):bottom, max(left, 0):right] = colour

    # MACROS, REGISTERS, CLUSTERS
    for name, master, x, y in cells:
        if master in sizes:
            box(x, y, x + sizes[master][0], y + sizes[master][1], (150, 150, 150))
    for name, master, x, y in cells:
        if master.startswith(("SDF", "DFF")) and not name.startswith("spare_"):
            box(x, y, x + 0.4, y + 0.27, (120, 160, 220))
    for name, master, x, y in cells:
        if name.startswith("spare_") and name.endswith("_tie"):
            box(x - 0.8, y - 0.8, x + 3.4, y + 1.3, (210, 30, 30))
    write_png(args.out, image)
    print(f"spare map: {args.out}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
