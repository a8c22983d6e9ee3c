#!/usr/bin/env python3
"""Decap cells of a final DEF, by region and beside the cells they serve first"""

import argparse
import re
import sys

import numpy as np

# Capacitance of each decap cell at the slow corner, from the kit's models
# (doc/decoupling.rst, estimates)
CAPACITANCE_FF = {"sg13g2_decap_8": 33.8, "sg13g2_decap_4": 17.1}

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
OUTPUT_STAGE = "u_core.u_datapath.u_output."


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--near", type=float, default=10.0, help="distance that counts as beside a cell, um")
    parser.add_argument("--near-macro", type=float, default=30.0,
                        help="distance that counts as beside an SRAM, past its 20 um halo, um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units = 1000.0
    rows = []
    cells = []
    inside = False
    for line in open(args.layout):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]) * int(words[11]) / units))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = PLACED.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"decap report: FAIL no size for {master}")
                width, height = sizes[master]
                cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))
    if not rows or not cells:
        sys.exit("decap report: FAIL no rows or cells read")
    print(f"decap report: {len(rows)} rows and {len(cells)} cells in {args.layout}")

    # Regions of the L
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] for row in rows)
    y1 = max(row[1] for row in rows) + 3.78
    split_x = x0 + 0.4 * (x1 - x0)
    split_y = y0 + 0.4 * (y1 - y0)

    def region(x, y):
        if x < split_x and y >= split_y:
            return "west strip"
        if x < split_x:
            return "elbow"
        return "south strip"

    decaps = [cell for cell in cells if cell[0].startswith("decap_")]
    fills = [cell for cell in cells if cell[1].startswith("sg13g2_fill_")]
    if not decaps:
        sys.exit("decap report: FAIL no decap cell")
    total = 0.0
    for master, capacitance in CAPACITANCE_FF.items():
        count = sum(1 for cell in decaps if cell[1] == master)
        total += count * capacitance
        print(f"decap report: {count} {master}, {count * capacitance / 1e6:.3f} nF")
    print(f"decap report: {len(decaps)} decap cells, {total / 1e6:.3f} nF (estimate, slow corner)")

    row_area = {}
    for x, y, width in rows:
        key = region(x + width / 2, y)
        if x < split_x < x + width:
            row_area["elbow" if y < split_y else "west strip"] = row_area.get("elbow" if y < split_y else "west strip", 0) + (split_x - x) * 3.78
            row_area["south strip"] = row_area.get("south strip", 0) + (x + width - split_x) * 3.78
        else:
            row_area[key] = row_area.get(key, 0) + width * 3.78
    for key in ("west strip", "elbow", "south strip"):
        decap_area = sum(c[4] * c[5] for c in decaps if region(c[2] + c[4] / 2, c[3] + c[5] / 2) == key)
        fill_area = sum(c[4] * c[5] for c in fills if region(c[2] + c[4] / 2, c[3] + c[5] / 2) == key)
        print(f"decap report: {key}: decap cells fill {100 * decap_area / row_area[key]:.1f}% of the rows, "
              f"fill cells {100 * fill_area / row_area[key]:.1f}% (gaps under four sites)")

    # Decap cells beside the SRAMs, the clock-tree buffers and the output stage
    centres = np.array([(c[2] + c[4] / 2, c[3] + c[5] / 2) for c in decaps])
    capacitance = np.array([CAPACITANCE_FF[c[1]] for c in decaps])
    groups = {
        "SRAM edges": [c for c in cells if c[1].startswith("RM_IHPSG13")],
        "clock-tree buffers": [c for c in cells if c[0].startswith("clkbuf_") or c[0].startswith("clkload")],
        "output stage": [c for c in cells if c[0].startswith(OUTPUT_STAGE)],
    }
    for label, members in groups.items():
        reach = args.near_macro if label == "SRAM edges" else args.near
        if not members:
            sys.exit(f"decap report: FAIL no cell of the {label}")
        beside = np.zeros(len(decaps), dtype=bool)
        lonely = 0
        for name, master, x, y, width, height in members:
            dx = np.maximum(np.maximum(x - centres[:, 0], centres[:, 0] - (x + width)), 0)
            dy = np.maximum(np.maximum(y - centres[:, 1], centres[:, 1] - (y + height)), 0)
            near = dx + dy <= reach
            beside |= near
            if not near.any():
                lonely += 1
        print(f"decap report: beside the {label} ({len(members)} cells, within {reach:.0f} um): "
              f"{int(beside.sum())} decap cells, {capacitance[beside].sum() / 1e6:.3f} nF; "
              f"{lonely} of them with no decap cell that near")


if __name__ == "__main__":
    main()
