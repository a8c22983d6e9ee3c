#!/usr/bin/env python3
"""Layout picture of release 1.2, with the spare clusters and decap cells marked"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from congestion_map import read_sizes, write_png  # noqa: E402
from eco_map import read_components  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the release 1.1 layout")
    parser.add_argument("--final", required=True, help="DEF of the release 1.2 layout")
    parser.add_argument("--lefs", required=True, help="file that lists the LEF views")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pixel", type=float, default=2.0, help="microns per pixel")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_sizes(open(args.lefs).read().split())
    start = read_components(args.start)
    final = read_components(args.final)
    if not start or not final:
        sys.exit("spare map: FAIL no placed cells read")

    # Sort the cells into old logic, decap cells, spare and tie cells, and old cells that moved
    decaps, spares, ties, moved = [], [], [], []
    for name, (master, x, y, orient) in final.items():
        if name.startswith("decap_"):
            decaps.append(name)
        elif name.startswith("spare_c") and "_tie_" in name:
            ties.append(name)
        elif name.startswith("spare_c"):
            spares.append(name)
        elif name in start and start[name][1:3] != (x, y) and "fill" not in master:
            moved.append(name)

    # Paint logic grey, macros blue, decap cells light green, spare cells red,
    # tie cells orange and moved cells yellow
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
        if name.startswith(("decap_", "spare_c")):
            continue
        width, height = sizes[master]
        colour = (90, 120, 200) if master.startswith("RM_") else (200, 200, 200)
        paint(x, y, width, height, colour)
    for names, colour, grow in ((decaps, (150, 215, 150), 0), (moved, (230, 200, 0), 1),
                                (ties, (240, 140, 20), 1), (spares, (220, 30, 30), 1)):
        for name in names:
            master, x, y, orient = final[name]
            width, height = sizes.get(master, (1.0, 1.0))
            paint(x, y, width, height, colour, grow=grow)
    write_png(args.png, columns, rows, pixels)
    print(f"spare map: {len(spares)} spare cells (red), {len(ties)} tie cells (orange), {len(decaps)} decap "
          f"cells (green), {len(moved)} old cells moved (yellow), wrote {args.png}")


if __name__ == "__main__":
    main()
