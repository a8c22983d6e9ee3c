#!/usr/bin/env python3
"""Layout picture of release 1.3, with the used spares and the changed nets marked"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from congestion_map import read_sizes, write_png  # noqa: E402
from eco_map import read_components  # noqa: E402

LAYER_COLOURS = {"Metal1": (0, 0, 0), "Metal2": (0, 90, 220), "Metal3": (0, 160, 60),
                 "Metal4": (200, 0, 200), "Metal5": (150, 80, 0)}


# Wire segments of some nets, by layer
def read_routes(path, wanted):
    segments = []
    units = 1000.0
    inside = False
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1] if text.split()[1] in wanted else None
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if match and match.group(1) in LAYER_COLOURS:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
                if len(points) >= 2:
                    (x1, y1), (x2, y2) = points[0], points[1]
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    segments.append((match.group(1), int(x1) / units, int(y1) / units,
                                     int(x2) / units, int(y2) / units))
            if text.endswith(";"):
                current = None
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="DEF of the release 1.3 layout")
    parser.add_argument("--used", required=True, help="used spare list of the edit's plan")
    parser.add_argument("--changed", required=True, help="changed nets that the edit listed")
    parser.add_argument("--lefs", required=True, help="file that lists the LEF views")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pixel", type=float, default=1.0, help="microns per pixel")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_sizes(open(args.lefs).read().split())
    final = read_components(args.final)
    used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    changed = {line.split()[0] for line in open(args.changed) if line.strip()}
    if not final or not used or not changed:
        sys.exit("metal map: FAIL no placed cells, used spares or changed nets read")
    missing = sorted(name for name in used if name not in final)
    if missing:
        sys.exit(f"metal map: FAIL used spares not in the layout: {', '.join(missing)}")
    segments = read_routes(args.final, changed)

    # Paint logic grey, macros blue, spares left pink, used spares red, and
    # the changed nets' wires by layer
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
        if name.startswith("decap_") or name in used:
            continue
        width, height = sizes[master]
        if name.startswith("spare_c"):
            colour = (245, 170, 170)
        else:
            colour = (90, 120, 200) if master.startswith("RM_") else (205, 205, 205)
        paint(x, y, width, height, colour)
    for layer, xa, ya, xb, yb in segments:
        paint(min(xa, xb), min(ya, yb), abs(xb - xa), abs(yb - ya), LAYER_COLOURS[layer], grow=1)
    for name in used:
        master, x, y, orient = final[name]
        width, height = sizes.get(master, (1.0, 1.0))
        paint(x, y, width, height, (220, 0, 0), grow=3)
    write_png(args.png, columns, rows, pixels)
    layers = sorted({segment[0] for segment in segments})
    print(f"metal map: {len(used)} used spares (red), {len(changed)} changed nets with {len(segments)} wire "
          f"segments on {', '.join(layers)}, wrote {args.png}")


if __name__ == "__main__":
    main()
