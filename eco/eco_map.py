#!/usr/bin/env python3
"""Layout picture of the ECO, with the changed cells marked"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from congestion_map import read_sizes, write_png  # noqa: E402

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_components(path):
    components = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = PLACED.match(line)
            if match:
                name, master = match.group(1), match.group(2)
                components[name] = (master, int(match.group(4)) / units, int(match.group(5)) / units,
                                    match.group(6))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the release 1.0 layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--lefs", required=True, help="file that lists the LEF views")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pixel", type=float, default=2.0, help="microns per pixel")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    # Sort the ECO layout's cells into old, added and resized
    sizes = read_sizes(open(args.lefs).read().split())
    start = read_components(args.start)
    final = read_components(args.final)
    if not start or not final:
        sys.exit("eco map: FAIL no placed cells read")
    added, resized, moved = [], [], []
    for name, (master, x, y, orient) in final.items():
        if "fill" in master:
            continue
        if name not in start:
            added.append(name)
        elif start[name][0] != master:
            resized.append(name)
        elif start[name][1:3] != (x, y):
            moved.append(name)

    # Paint cells grey, macros blue, added cells red, resized green and moved yellow
    x0, y0, x1, y1 = args.area
    columns = int((x1 - x0) / args.pixel)
    rows = int((y1 - y0) / args.pixel)
    pixels = bytearray(b"\xff" * (columns * rows * 3))

    def paint(x, y, width, height, colour, grow=0):
        left = int((x - x0) / args.pixel) - grow
        right = int((x + width - x0) / args.pixel) + grow
        bottom = int((y - y0) / args.pixel) - grow
        top = int((y + height - y0) / args.pixel) + grow
        for row in range(max(bottom, 0), min(top + 1, rows)):
            for column in range(max(left, 0), min(right + 1, columns)):
                offset = ((rows - 1 - row) * columns + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for name, (master, x, y, orient) in final.items():
        if master not in sizes or "fill" in master or "IOPad" in master or "bondpad" in master:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        colour = (90, 120, 200) if master.startswith("RM_") else (200, 200, 200)
        paint(x, y, width, height, colour)
    for names, colour in ((resized, (40, 170, 60)), (moved, (230, 200, 0)), (added, (220, 30, 30))):
        for name in names:
            master, x, y, orient = final[name]
            width, height = sizes.get(master, (1.0, 1.0))
            paint(x, y, width, height, colour, grow=1)
    write_png(args.png, columns, rows, pixels)
    print(f"eco map: {len(added)} cells added (red), {len(resized)} resized (green), {len(moved)} moved "
          f"(yellow), wrote {args.png}")


if __name__ == "__main__":
    main()
