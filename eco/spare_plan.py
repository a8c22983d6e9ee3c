#!/usr/bin/env python3
# Spare cluster and decap places

import argparse
import math
import re
import sys

import numpy as np

ROW_HEIGHT = 3.78
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8


def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "class": "", "inputs": 0}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] != macro:
                    if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"):
                        cells[macro]["inputs"] += 1
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return cells


def read_def(path):
    rows = []
    components = []
    units = 1000.0
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                             "sites": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y)))
    return units, rows, components


def read_recipe(path):
    recipe = []
    with open(path) as recipe_file:
        for line in recipe_file:
            line = line.strip()
            if line and not line.startswith("#"):
                kind, master, count = line.split()
                recipe.append((kind, master, int(count)))
    if not recipe:
        sys.exit(f"spare plan: no kinds in {path}")
    return recipe


CONTROL = ("u_core.u_reg_bank.", "u_core.u_mbist.", "u_core.u_datapath.u_output.",
           "u_core.u_ring_link.", "u_core.u_frame_counter.", "eco_threshold_")


class Rows:
    """Free sites of every row, as gaps between the placed cells"""

    def __init__(self, units, rows, components, cells):
        self.units = units
        self.rows = sorted(rows, key=lambda row: (row["y"], row["x"]))
        self.step = self.rows[0]["step"]
        self.height = round(ROW_HEIGHT * units)
        occupied = {index: [] for index in range(len(self.rows))}
        by_y = {}
        for index, row in enumerate(self.rows):
            by_y.setdefault(row["y"], []).append(index)
        row_ys = np.array(sorted(by_y))
        for name, master, x, y in components:
            cell = cells.get(master)
            if cell is None or cell["size"] is None or cell["class"] == "CORE SPACER":
                continue
            width = round(cell["size"][0] * units)
            height = round(cell["size"][1] * units)
            for row_y in row_ys[(row_ys >= y) & (row_ys < y + height)]:
                for index in by_y[row_y]:
                    occupied[index].append((x, x + width))
        self.gaps = []
        for index, row in enumerate(self.rows):
            start = row["x"]
            end = row["x"] + row["sites"] * row["step"]
            gaps = []
            cursor = start
            for left, right in sorted(occupied[index]):
                if right <= start or left >= end:
                    continue
                if left > cursor:
                    gaps.append([cursor, left])
                cursor = max(cursor, right)
            if cursor < end:
                gaps.append([cursor, end])
            self.gaps.append(gaps)

    def take(self, width, centre_x, centre_y, reach, avoid):
        """Takes the free place nearest to a point for a cell of this width"""
        best = None
        for index, row in enumerate(self.rows):
            row_centre = row["y"] + self.height / 2
            if abs(row_centre - centre_y) > reach:
                continue
            for gap_index, (left, right) in enumerate(self.gaps[index]):
                if right - left < width:
                    continue
                x = centre_x - width / 2
                x = min(max(x, left), right - width)
                x = row["x"] + math.ceil((x - row["x"]) / self.step) * self.step
                if x + width > right:
                    x -= self.step
                if x < left:
                    continue
                if avoid and avoid[0] <= x + width / 2 <= avoid[2] and avoid[1] <= row_centre <= avoid[3]:
                    continue
                cost = abs(x + width / 2 - centre_x) + abs(row_centre - centre_y)
                if cost > reach:
                    continue
                if best is None or cost < best[0]:
                    best = (cost, index, gap_index, x)
        if best is None:
            return None
        cost, index, gap_index, x = best
        left, right = self.gaps[index][gap_index]
        pieces = [[left, x], [x + width, right]]
        self.gaps[index][gap_index:gap_index + 1] = [piece for piece in pieces if piece[1] > piece[0]]
        row = self.rows[index]
        return x, row["y"], row["orient"]


def main():
    parser = argparse.ArgumentParser(description="Place spare clusters and decap cells in the free rows")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--decap", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=150.0, help="coverage limit, um, Manhattan")
    parser.add_argument("--spread", type=float, default=10.0, help="allowance for a cluster's own size, um")
    parser.add_argument("--margin", type=float, default=1.0, help="coverage kept below the limit, um")
    parser.add_argument("--control-reach", type=float, default=120.0)
    parser.add_argument("--avoid", type=float, nargs=4, default=[],
                        help="box (x0 y0 x1 y1, um) kept free of spare cells")
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    units, rows, components = read_def(args.def_path)
    recipe = read_recipe(args.recipe)
    print(f"spare plan: {len(rows)} rows and {len(components)} placed cells in {args.def_path}")
    if not rows or not components:
        sys.exit("spare plan: no rows or no cells read")
    for kind, master, count in recipe + [("decap", name, 0) for name in args.decap] + [("tie", TIE_MASTER, 0)]:
        if master not in cells or cells[master]["size"] is None:
            sys.exit(f"spare plan: no LEF view of {master}")
    avoid = [round(value * units) for value in args.avoid]

    inputs = sum(count * cells[master]["inputs"] for kind, master, count in recipe)
    ties = math.ceil(inputs / TIE_FANOUT)
    cluster_area = sum(count * cells[master]["size"][0] * cells[master]["size"][1] for kind, master, count in recipe)
    cluster_area += ties * cells[TIE_MASTER]["size"][0] * cells[TIE_MASTER]["size"][1]
    print(f"spare plan: a cluster has {sum(count for _, _, count in recipe)} spare cells with {inputs} inputs "
          f"on {ties} tie cells, {cluster_area:.0f} um2")

    # Index the logic cells and the control registers
    logic = []
    control = []
    for name, master, x, y in components:
        cell = cells.get(master)
        if cell is None or cell["class"] != "CORE":
            continue
        centre = (x / units + cell["size"][0] / 2, y / units + cell["size"][1] / 2)
        logic.append(centre)
        if name.startswith(CONTROL):
            control.append(centre)
    logic = np.array(logic)
    control = np.array(control)
    print(f"spare plan: {len(logic)} logic cells, {len(control)} of them control registers")

    free_rows = Rows(units, rows, components, cells)

    # Candidate places: free row space for two clusters in the 50 um square,
    # with a gap as wide as the widest spare cell for each of them, so that a
    # cluster stays compact
    widest = max(round(cells[master]["size"][0] * units) for _, master, _ in recipe)
    wide_cells = sum(count for _, master, count in recipe if round(cells[master]["size"][0] * units) == widest)
    x0 = min(row["x"] for row in rows) / units
    y0 = min(row["y"] for row in rows) / units
    x1 = max(row["x"] + row["sites"] * row["step"] for row in rows) / units
    y1 = max(row["y"] for row in rows) / units + ROW_HEIGHT
    columns = int(np.ceil((x1 - x0) / args.bin))
    lines = int(np.ceil((y1 - y0) / args.bin))
    free = np.zeros((columns, lines))
    wide_gaps = np.zeros((columns, lines))
    for index, row in enumerate(free_rows.rows):
        line = int((row["y"] / units + ROW_HEIGHT / 2 - y0) / args.bin)
        for left, right in free_rows.gaps[index]:
            if right - left >= widest:
                wide_gaps[int(((left + right) / 2 / units - x0) / args.bin), line] += (right - left) // widest
            left /= units
            right /= units
            while left < right:
                column = int((left - x0) / args.bin)
                edge = min(right, x0 + (column + 1) * args.bin)
                free[column, line] += (edge - left) * ROW_HEIGHT
                left = edge
    room = np.zeros_like(free)
    wide_room = np.zeros_like(free)
    for shift_x in range(-2, 3):
        for shift_y in range(-2, 3):
            room += np.roll(np.roll(free, shift_x, axis=0), shift_y, axis=1)
            wide_room += np.roll(np.roll(wide_gaps, shift_x, axis=0), shift_y, axis=1)
    candidates = []
    for column in range(2, columns - 2):
        for line in range(2, lines - 2):
            if room[column, line] < 1.5 * cluster_area or wide_room[column, line] < wide_cells:
                continue
            centre_x = x0 + (column + 0.5) * args.bin
            centre_y = y0 + (line + 0.5) * args.bin
            if args.avoid and args.avoid[0] <= centre_x <= args.avoid[2] and args.avoid[1] <= centre_y <= args.avoid[3]:
                continue
            candidates.append((centre_x, centre_y, room[column, line]))
    candidates = np.array(candidates)
    print(f"spare plan: {len(candidates)} candidate places with room for two clusters")

    def reach_table(points, reach):
        return (np.abs(points[None, :, 0] - candidates[:, 0:1]) + np.abs(points[None, :, 1] - candidates[:, 1:2])) <= reach

    def cover(points, chosen, reason, reached):
        uncovered = np.ones(len(points), dtype=bool)
        for index, _ in chosen:
            uncovered &= ~reached[index]
        while uncovered.any():
            gain = (reached & uncovered[None, :]).sum(axis=1)
            best = int(np.argmax(gain + candidates[:, 2] / 1e6))
            if gain[best] == 0:
                break
            chosen.append((best, reason))
            uncovered &= ~reached[best]
        return int(uncovered.sum())

    # Lay a diamond lattice over the core, whose points reach the plane
    # within the reach in Manhattan distance, and keep the offset that needs
    # the fewest clusters. Each point moves to the nearest candidate, and a
    # greedy pass covers what the moves left out.
    reach = args.reach - args.spread
    logic_reached = reach_table(logic, reach)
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
                    if not (np.abs(logic[:, 0] - point_x) + np.abs(logic[:, 1] - point_y) <= reach).any():
                        continue
                    nearest = int(np.argmin(np.abs(candidates[:, 0] - point_x) + np.abs(candidates[:, 1] - point_y)))
                    if all(index != nearest for index, _ in chosen):
                        chosen.append((nearest, "lattice"))
            missed = cover(logic, chosen, "cover", logic_reached)
            if not missed and (best is None or len(chosen) < len(best)):
                best = chosen
    if best is None:
        unreached = ~logic_reached.any(axis=0)
        for x, y in logic[unreached][:10]:
            print(f"spare plan: no candidate within {reach:.0f} um of the logic cell at ({x:.1f}, {y:.1f})")
        sys.exit(f"spare plan: no lattice offset reaches every logic cell, {int(unreached.sum())} cells have no candidate")
    chosen = best
    covering = len(chosen)
    print(f"spare plan: {covering} clusters reach every logic cell within {reach:.0f} um")
    missed = cover(control, chosen, "control", reach_table(control, args.control_reach))
    print(f"spare plan: {len(chosen) - covering} more clusters reach every control register within "
          f"{args.control_reach:.0f} um, {missed} out of reach")
    if missed:
        sys.exit("spare plan: some control registers have no cluster within reach")

    places = [(candidates[index, 0], candidates[index, 1], reason) for index, reason in chosen]
    places.sort(key=lambda place: (round(place[1] / 100.0), place[0]))

    # Place each cluster's cells, largest first, in the free sites nearest
    # its place, and the tie cells last, among them
    placed = []
    spare_centres = {kind: [] for kind, _, _ in recipe}
    worst_spread = 0.0

    def place_cluster(number, centre_x, centre_y):
        nonlocal worst_spread
        prefix = f"spare_c{number:02d}"
        members = []
        for kind, master, count in recipe:
            for index in range(count):
                members.append((f"{prefix}_{kind}_{index}", master, kind))
        groups = []
        for member in sorted(members, key=lambda member: -cells[member[1]]["inputs"]):
            for group in groups:
                if sum(cells[other[1]]["inputs"] for other in group) + cells[member[1]]["inputs"] <= TIE_FANOUT:
                    group.append(member)
                    break
            else:
                groups.append([member])
        for index, group in enumerate(groups):
            tie = f"{prefix}_tie_{index}"
            row = [(tie, TIE_MASTER, "tie")] + group
            widths = [round(cells[master]["size"][0] * units) for _, master, _ in row]
            block = free_rows.take(sum(widths), centre_x * units, centre_y * units, 25 * units, avoid)
            places = []
            if block is not None:
                x, y, orient = block
                for width in widths:
                    places.append((x, y, orient))
                    x += width
            else:
                for width in widths:
                    place = free_rows.take(width, centre_x * units, centre_y * units, 80 * units, avoid)
                    if place is None:
                        sys.exit(f"spare plan: no free site within 80 um of {prefix}'s place")
                    places.append(place)
            for (name, master, kind), (x, y, orient) in zip(row, places):
                cell_x = x / units + cells[master]["size"][0] / 2
                cell_y = y / units + ROW_HEIGHT / 2
                worst_spread = max(worst_spread, abs(cell_x - centre_x) + abs(cell_y - centre_y))
                placed.append((name, master, x, y, orient, "-" if kind == "tie" else tie))
                if kind in spare_centres:
                    spare_centres[kind].append((cell_x, cell_y))
        return len(groups)

    def nearest_spares():
        nearest = {}
        for kind, centres in spare_centres.items():
            centres = np.array(centres)
            distance = np.full(len(logic), np.inf)
            for chunk in range(0, len(centres), 64):
                part = centres[chunk:chunk + 64]
                distance = np.minimum(distance, (np.abs(logic[:, None, 0] - part[None, :, 0])
                                                 + np.abs(logic[:, None, 1] - part[None, :, 1])).min(axis=1))
            nearest[kind] = distance
        return nearest

    tie_count = 0
    for number, (centre_x, centre_y, reason) in enumerate(places):
        tie_count += place_cluster(number, centre_x, centre_y)

    # Add a cluster where a cluster's spread left cells out of reach
    used = {index for index, _ in chosen}
    for attempt in range(20):
        nearest = nearest_spares()
        missed = np.zeros(len(logic), dtype=bool)
        for distance in nearest.values():
            missed |= distance > args.reach - args.margin
        if not missed.any():
            break
        gain = (logic_reached & missed[None, :]).sum(axis=1)
        gain[list(used)] = 0
        best = int(np.argmax(gain))
        used.add(best)
        if gain[best] == 0:
            sys.exit(f"spare plan: {int(missed.sum())} logic cells are out of reach and no place reaches them")
        places.append((candidates[best, 0], candidates[best, 1], "repair"))
        print(f"spare plan: {int(missed.sum())} logic cells out of reach, a cluster added at "
              f"({candidates[best, 0]:.0f}, {candidates[best, 1]:.0f})")
        tie_count += place_cluster(len(places) - 1, candidates[best, 0], candidates[best, 1])

    spare_count = len(places) * sum(count for _, _, count in recipe)
    print(f"spare plan: {len(places)} clusters, {spare_count} spare cells and {tie_count} tie cells, "
          f"{100.0 * spare_count / len(logic):.2f}% of the logic cells; cells lie within {worst_spread:.1f} um of "
          f"their cluster's place")

    # Measure the coverage for each kind
    worst_reach = 0.0
    for kind, distance in nearest_spares().items():
        worst_reach = max(worst_reach, float(distance.max()))
        print(f"spare plan: every logic cell has a {kind} within {distance.max():.1f} um")
    if worst_reach > args.reach:
        sys.exit(f"spare plan: coverage {worst_reach:.1f} um is beyond {args.reach:.0f} um")

    # Fill the free sites with decap cells, widest first
    decap_masters = sorted(args.decap, key=lambda master: -cells[master]["size"][0])
    decap_counts = {master: 0 for master in decap_masters}
    number = 0
    for index, row in enumerate(free_rows.rows):
        for left, right in free_rows.gaps[index]:
            x = left
            for master in decap_masters:
                width = round(cells[master]["size"][0] * units)
                while x + width <= right:
                    placed.append((f"decap_{number}", master, x, row["y"], row["orient"], "-"))
                    decap_counts[master] += 1
                    number += 1
                    x += width
    for master, count in decap_counts.items():
        print(f"spare plan: {count} {master}")

    with open(args.out, "w") as out:
        out.write(f"# Spare, tie and decap cell places (database units), written by eco/spare_plan.py\n")
        for index, (centre_x, centre_y, reason) in enumerate(places):
            out.write(f"cluster {index:02d} {centre_x:.2f} {centre_y:.2f} {reason}\n")
        for name, master, x, y, orient, tie in placed:
            out.write(f"cell {name} {master} {x} {y} {orient} {tie}\n")
    print(f"spare plan: written {args.out}")


if __name__ == "__main__":
    main()
