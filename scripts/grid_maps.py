#!/usr/bin/env python3
"""Supply drop and current density maps."""

import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy as np

LEVELS = 240
BACKGROUND = 250
INK = 251
PAPER = 252
OUTLINE = 253

# 5 x 7 glyphs, one row of five bits per entry, top row first
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14),
    "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12),
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30),
    "C": (14, 17, 16, 16, 16, 17, 14), "D": (28, 18, 17, 17, 17, 18, 28),
    "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17),
    "I": (14, 4, 4, 4, 4, 4, 14), "J": (7, 2, 2, 2, 2, 18, 12),
    "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17),
    "O": (14, 17, 17, 17, 17, 17, 14), "P": (30, 17, 17, 30, 16, 16, 16),
    "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "U": (17, 17, 17, 17, 17, 17, 14), "V": (17, 17, 17, 17, 17, 10, 4),
    "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 10, 4, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "m": (0, 0, 26, 21, 21, 17, 17), "u": (0, 0, 17, 17, 17, 19, 13),
    "x": (0, 0, 17, 10, 4, 10, 17),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "%": (24, 25, 2, 4, 8, 19, 3), "-": (0, 0, 0, 31, 0, 0, 0),
    ":": (0, 12, 12, 0, 12, 12, 0), "/": (0, 1, 2, 4, 8, 16, 0),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8),
}

# colour ramp from dark blue over green to yellow and red
RAMP = [(0.00, (30, 30, 110)), (0.30, (20, 120, 170)), (0.55, (60, 180, 90)),
        (0.80, (240, 210, 40)), (1.00, (200, 30, 30))]


def palette():
    colours = []
    for level in range(LEVELS):
        t = level / (LEVELS - 1)
        for (t0, c0), (t1, c1) in zip(RAMP, RAMP[1:]):
            if t0 <= t <= t1:
                f = (t - t0) / (t1 - t0)
                colours.append(tuple(round(a + (b - a) * f) for a, b in zip(c0, c1)))
                break
    colours += [(0, 0, 0)] * (256 - LEVELS)
    colours[BACKGROUND] = (235, 235, 235)
    colours[INK] = (0, 0, 0)
    colours[PAPER] = (255, 255, 255)
    colours[OUTLINE] = (120, 120, 120)
    return colours


def write_png(path, pixels, colours):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(bytes(c) for c in colours)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def text(pixels, x, y, words, scale=2, colour=INK):
    for char in words:
        glyph = GLYPHS.get(char)
        if glyph is None:
            raise SystemExit(f"grid maps: no glyph for {char!r}")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (16 >> column):
                    pixels[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


class Canvas:
    """The die in a square of pixels, with room for a title and a colour bar."""

    def __init__(self, die, size):
        self.die = die
        self.size = size
        self.margin = 20
        self.top = 50
        self.pixels = np.full((self.top + size + 80, size + 2 * self.margin), PAPER, dtype=np.uint8)
        self.span = max(die[2] - die[0], die[3] - die[1])

    def index(self, x, y):
        column = np.clip(((x - self.die[0]) / self.span * self.size).astype(np.int64), 0, self.size - 1)
        row = np.clip(((self.die[3] - y) / self.span * self.size).astype(np.int64), 0, self.size - 1)
        return row, column

    def paint(self, values, limit, title, low_label, high_label, middle_label=None, root=False):
        levels = np.full((self.size, self.size), BACKGROUND, dtype=np.uint8)
        seen = ~np.isnan(values)
        scaled = np.clip(values[seen] / limit, 0, 1)
        if root:
            scaled = np.sqrt(scaled)
        levels[seen] = (scaled * (LEVELS - 1)).astype(np.uint8)
        area = self.pixels[self.top:self.top + self.size, self.margin:self.margin + self.size]
        area[:] = levels
        area[0, :] = area[-1, :] = area[:, 0] = area[:, -1] = OUTLINE
        text(self.pixels, self.margin, 15, title)
        bar_top = self.top + self.size + 20
        bar = np.linspace(0, LEVELS - 1, self.size).astype(np.uint8)
        self.pixels[bar_top:bar_top + 16, self.margin:self.margin + self.size] = bar
        text(self.pixels, self.margin, bar_top + 24, low_label)
        text(self.pixels, self.margin + self.size - 12 * len(high_label), bar_top + 24, high_label)
        if middle_label:
            text(self.pixels, self.margin + (self.size - 12 * len(middle_label)) // 2, bar_top + 24, middle_label)


def drop_map(net, volts, args, die, units):
    path = os.path.join(args.ir, f"{net}.voltage.csv")
    xs, ys, drops = [], [], []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            xs.append(float(row["X location"]) * units)
            ys.append(float(row["Y location"]) * units)
            drops.append(abs(float(row["Voltage"]) - volts) * 1e3 * args.scale)
    if not drops:
        raise SystemExit(f"grid maps: no voltages in {path}")
    canvas = Canvas(die, args.size)
    rows, columns = canvas.index(np.array(xs), np.array(ys))
    values = np.full((args.size, args.size), -np.inf)
    np.maximum.at(values, (rows, columns), np.array(drops))
    values[np.isinf(values)] = np.nan
    worst = max(drops)
    top = math.ceil(worst * 10) / 10
    canvas.paint(values, top, f"{net} STATIC DROP AT {args.scale} x PEAK", "0.0 mV", f"{top:.1f} mV")
    return canvas, worst


def current_map(net, args):
    data = np.load(os.path.join(args.results, f"{net}.shares.npz"))
    die = tuple(int(v) for v in data["die"])
    canvas = Canvas(die, args.size)
    values = np.full((args.size, args.size), -np.inf)
    ends = data["wire_ends"].astype(float)
    share = data["wire_share"] * 100
    pixel = canvas.span / args.size
    steps = np.maximum(1, np.ceil(np.hypot(ends[:, 2] - ends[:, 0], ends[:, 3] - ends[:, 1]) / pixel)).astype(int)
    for count in np.unique(steps):
        pick = steps == count
        for fraction in np.linspace(0, 1, count + 1):
            x = ends[pick, 0] + (ends[pick, 2] - ends[pick, 0]) * fraction
            y = ends[pick, 1] + (ends[pick, 3] - ends[pick, 1]) * fraction
            np.maximum.at(values, canvas.index(x, y), share[pick])

    # paint the wide wires to their width
    widths = data["wire_width"] / pixel
    for number in np.nonzero(widths >= 2)[0]:
        xa, ya, xb, yb = ends[number]
        half = data["wire_width"][number] / 2
        if abs(xb - xa) >= abs(ya - yb):
            box = (min(xa, xb), min(ya, yb) - half, max(xa, xb), max(ya, yb) + half)
        else:
            box = (min(xa, xb) - half, min(ya, yb), max(xa, xb) + half, max(ya, yb))
        top_row, left = canvas.index(np.array([box[0]]), np.array([box[3]]))
        bottom_row, right = canvas.index(np.array([box[2]]), np.array([box[1]]))
        patch = values[top_row[0]:bottom_row[0] + 1, left[0]:right[0] + 1]
        np.maximum(patch, share[number], out=patch)
    points = data["via_points"].astype(float)
    if len(points):
        np.maximum.at(values, canvas.index(points[:, 0], points[:, 1]), data["via_share"] * 100)
    values[np.isinf(values)] = np.nan
    worst = float(max(share.max(initial=0), (data["via_share"] * 100).max(initial=0)))
    top = max(4, math.ceil(worst / 4) * 4)
    canvas.paint(values, top, f"{net} CURRENT AT {args.scale} x PEAK, % OF 70% DC LIMIT, ROOT SCALE",
                 "0%", f"{top}%", f"{top / 4:g}%", root=True)
    return canvas, worst, int(data["units"]), die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv")
    parser.add_argument("--results", required=True, help="folder with the grid check's NET.shares.npz")
    parser.add_argument("--net", action="append", required=True, metavar="NET=VOLTS")
    parser.add_argument("--scale", type=float, required=True, help="power scale of the check")
    parser.add_argument("--size", type=int, default=720, help="pixels across the die")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--prefix", default="tcc_grid")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    colours = palette()
    for item in args.net:
        net, _, volts = item.partition("=")
        canvas, worst, units, die = current_map(net, args)
        path = os.path.join(args.out, f"{args.prefix}_{net.lower()}_current.png")
        write_png(path, canvas.pixels, colours)
        print(f"grid maps: {path}, worst {worst:.1f}% of the 70% limit")
        canvas, worst = drop_map(net, float(volts), args, die, units)
        path = os.path.join(args.out, f"{args.prefix}_{net.lower()}_drop.png")
        write_png(path, canvas.pixels, colours)
        print(f"grid maps: {path}, worst {worst:.2f} mV at {args.scale} x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
