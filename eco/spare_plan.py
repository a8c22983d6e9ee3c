#!/usr/bin/env python3
# Spare cluster places

import argparse
import re
import sys

import numpy as np


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    rows = []
    cells = []
    units = 1000.0
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((float(words[3]) / units, float(words[4]) / units, int(words[7]),
                             float(words[11]) / units))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
    return rows, cells


def read_recipe(path):
    recipe = []
    with open(path) as recipe_file:
        for line in recipe_file:
            line = line.strip()
            if line and not line.startswith("#"):
                kind, master, count = line.split()
                recipe.append((kind, master, int(count)))
    return recipe


NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
CONTROL = ("u_core.u_reg_bank.", "u_core.u_mbist.", "u_core.u_datapath.u_output.",
           "u_core.u_ring_link.", "u_core.u_frame_counter.", "eco_threshold_")


def main():
    parser = argparse.ArgumentParser(description="Place spare clusters over the logic")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=150.0, help="coverage limit, um, Manhattan")
    parser.add_argument("--spread", type=float, default=15.0, help="allowance for legalisation, um")
    parser.add_argument("--control-reach", type=float, default=100.0)
    parser.add_argument("--avoid", type=float, nargs=4, default=[],
                        help="box (x0 y0 x1 y1, um) kept free of cluster centres")
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    rows, cells = read_def(args.def_path)
    recipe = read_recipe(args.recipe)
    print(f"spare plan: {len(rows)} rows and {len(cells)} placed cells in {args.def_path}")
    if not rows or not cells:
        sys.exit("spare plan: no rows or no cells read")

    cluster_area = sum(count * sizes[master][0] * sizes[master][1] for kind, master, count in recipe)
    cluster_area += 4 * sizes["sg13g2_tielo"][0] * sizes["sg13g2_tielo"][1]
    print(f"spare plan: one cluster takes about {cluster_area:.0f} um2 with its tie cells")

    # Map the free row area
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows) + 3.78
    columns = int(np.ceil((x1 - x0) / args.bin))
    lines = int(np.ceil((y1 - y0) / args.bin))
    free = np.zeros((columns, lines))
    for row_x, row_y, sites, step in rows:
        start = row_x
        end = row_x + sites * step
        row_line = int((row_y + 1.89 - y0) / args.bin)
        edges = np.arange(x0 + args.bin * int((start - x0) / args.bin), end + args.bin, args.bin)
        for left in edges:
            overlap = min(end, left + args.bin) - max(start, left)
            if overlap > 0:
                free[int((left - x0 + 0.01) / args.bin), row_line] += overlap * 3.78

    logic_x = []
    logic_y = []
    control_x = []
    control_y = []
    for name, master, x, y in cells:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("sg13g2_") and not master.startswith(NOT_LOGIC) and "IOPad" not in master:
            centre_x = x + width / 2
            centre_y = y + height / 2
            column = int((centre_x - x0) / args.bin)
            line = int((centre_y - y0) / args.bin)
            if 0 <= column < columns and 0 <= line < lines:
                free[column, line] -= width * height
            logic_x.append(centre_x)
            logic_y.append(centre_y)
            if name.startswith(CONTROL):
                control_x.append(centre_x)
                control_y.append(centre_y)
    logic_x = np.array(logic_x)
    logic_y = np.array(logic_y)
    control_x = np.array(control_x)
    control_y = np.array(control_y)
    print(f"spare plan: {len(logic_x)} logic cells, {len(control_x)} of them control registers")

    # Candidates: bins with room for two clusters in the 5 x 5 bins around them
    room = np.zeros_like(free)
    for shift_x in range(-2, 3):
        for shift_y in range(-2, 3):
            room += np.roll(np.roll(free, shift_x, axis=0), shift_y, axis=1)
    candidates = []
    for column in range(2, columns - 2):
        for line in range(2, lines - 2):
            if room[column, line] < 2 * cluster_area:
                continue
            centre_x = x0 + (column + 0.5) * args.bin
            centre_y = y0 + (line + 0.5) * args.bin
            if args.avoid and args.avoid[0] <= centre_x <= args.avoid[2] and args.avoid[1] <= centre_y <= args.avoid[3]:
                continue
            candidates.append((centre_x, centre_y, room[column, line]))
    candidates = np.array(candidates)
    print(f"spare plan: {len(candidates)} candidate places with room for a cluster")

    # Cover every logic cell, then the control registers more densely
    def reach_table(points_x, points_y, reach):
        return (np.abs(points_x[None, :] - candidates[:, 0:1]) + np.abs(points_y[None, :] - candidates[:, 1:2])) <= reach

    def cover(points_x, points_y, reach, chosen, reason, reached):
        uncovered = np.ones(len(points_x), dtype=bool)
        for x, y, _ in chosen:
            uncovered &= (np.abs(points_x - x) + np.abs(points_y - y)) > reach
        while uncovered.any():
            gain = (reached & uncovered[None, :]).sum(axis=1)
            best = int(np.argmax(gain + candidates[:, 2] / 1e6))
            if gain[best] == 0:
                break
            chosen.append((candidates[best, 0], candidates[best, 1], reason))
            uncovered &= ~reached[best]
        return int(uncovered.sum())

    # Lay a diamond lattice over the core, whose points reach the plane
    # within the reach in Manhattan distance, and take the offset that needs
    # the fewest clusters. Each point moves to the nearest place with room,
    # and a greedy pass covers what the moves left out.
    reach = args.reach - args.spread
    logic_reached = reach_table(logic_x, logic_y, reach)
    best = None
    steps = 4
    for offset_u in range(steps):
        for offset_v in range(steps):
            chosen = []
            start_x = x0 - reach + offset_u * reach / steps
            start_y = y0 - reach + offset_v * reach / steps
            for i in range(int((x1 - x0) / reach) + 3):
                for j in range(-int((y1 - y0) / reach) - 3, int((y1 - y0) / reach) + 3):
                    point_x = start_x + reach * (i + j)
                    point_y = start_y + reach * (i - j)
                    if not (x0 - reach <= point_x <= x1 + reach and y0 - reach <= point_y <= y1 + reach):
                        continue
                    near = np.abs(logic_x - point_x) + np.abs(logic_y - point_y) <= reach
                    if not near.any():
                        continue
                    moves = np.abs(candidates[:, 0] - point_x) + np.abs(candidates[:, 1] - point_y)
                    nearest = int(np.argmin(moves))
                    chosen.append((candidates[nearest, 0], candidates[nearest, 1], "lattice"))
            chosen = list(dict.fromkeys(chosen))
            missed = cover(logic_x, logic_y, reach, chosen, "cover", logic_reached)
            if not missed and (best is None or len(chosen) < len(best)):
                best = chosen
    if best is None:
        sys.exit("spare plan: no lattice offset reaches every logic cell")
    chosen = best
    missed = 0
    print(f"spare plan: {len(chosen)} clusters reach every logic cell within {reach:.0f} um")
    covering = len(chosen)
    missed_control = cover(control_x, control_y, args.control_reach, chosen, "control",
                           reach_table(control_x, control_y, args.control_reach))
    print(f"spare plan: {len(chosen) - covering} more clusters reach every control register within {args.control_reach:.0f} um, {missed_control} out of reach")
    if missed or missed_control:
        sys.exit("spare plan: some cells have no cluster within reach")

    cells_per_cluster = sum(count for kind, master, count in recipe)
    print(f"spare plan: {len(chosen)} clusters of {cells_per_cluster} spare cells, {len(chosen) * cells_per_cluster} in all, "
          f"{100.0 * len(chosen) * cells_per_cluster / len(logic_x):.2f}% of the logic cells")

    # Number the clusters from south-west to north-east
    chosen.sort(key=lambda entry: (round(entry[1] / 100.0), entry[0]))
    with open(args.out, "w") as out:
        out.write("# Spare cluster places (um), written by eco/spare_plan.py\n")
        for index, (x, y, reason) in enumerate(chosen):
            out.write(f"cluster {index:02d} {x:.2f} {y:.2f} {reason}\n")
    print(f"spare plan: written {args.out}")


if __name__ == "__main__":
    main()
