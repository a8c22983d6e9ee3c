#!/usr/bin/env python3
"""Congestion map"""

import argparse
import re
import struct
import sys
import zlib


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    cells, macros, blockages = [], [], []
    rect = re.compile(r"^\s*- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif rect.match(line):
            blockages.append(tuple(int(value) / units for value in rect.match(line).groups()))
        elif in_components:
            match = pattern.match(line)
            if not match or match.group(2) not in sizes:
                continue
            master = match.group(2)
            width, height = sizes[master]
            if match.group(6) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(match.group(4)) / units, int(match.group(5)) / units, width, height)
            if master.startswith("RM_"):
                macros.append(box)
            elif "fill" not in master and "IOPad" not in master and "bondpad" not in master:
                cells.append(box)
    return cells, macros, blockages


def read_overflow(path):
    boxes = []
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for line in open(path):
        match = pattern.search(line)
        if match:
            boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True, help="file that lists the LEF views")
    parser.add_argument("--report", required=True, help="global router's congestion report")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    # Read the cells, macros and crowded gcells
    sizes = read_sizes(open(args.lefs).read().split())
    cells, macros, blockages = read_def(args.def_path, sizes)
    overflow = read_overflow(args.report)
    if not cells:
        sys.exit("congestion map: FAIL no placed cells in " + args.def_path)
    x0, y0, x1, y1 = args.area
    columns = int((x1 - x0) / args.gcell)
    rows = int((y1 - y0) / args.gcell)

    # Sum the cell area in each gcell
    density = [[0.0] * columns for _ in range(rows)]
    for x, y, width, height in cells:
        column = int((x + width / 2 - x0) / args.gcell)
        row = int((y + height / 2 - y0) / args.gcell)
        if 0 <= column < columns and 0 <= row < rows:
            density[row][column] += width * height / (args.gcell * args.gcell)

    # Paint density in grey, placement blockages in pale yellow, macros in blue and crowded gcells in red
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            level = min(1.0, density[row][column])
            colour = (int(255 * (1 - level)),) * 3
            x_center = x0 + (column + 0.5) * args.gcell
            y_center = y0 + (row + 0.5) * args.gcell
            for bx0, by0, bx1, by1 in blockages:
                if level == 0 and bx0 <= x_center < bx1 and by0 <= y_center < by1:
                    colour = (250, 240, 190)
            for mx, my, mw, mh in macros:
                if mx <= x_center < mx + mw and my <= y_center < my + mh:
                    colour = (90, 120, 200)
            for bx0, by0, bx1, by1 in overflow:
                if bx0 <= x_center < bx1 and by0 <= y_center < by1:
                    colour = (230, 30, 30)
            for dy in range(scale):
                for dx in range(scale):
                    offset = (((rows - 1 - row) * scale + dy) * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, width, height, pixels)
    print(f"congestion map: {len(cells)} cells, {len(blockages)} placement blockages, "
          f"{len(overflow)} crowded gcells, wrote {args.png}")


if __name__ == "__main__":
    main()
