#!/usr/bin/env python3
# Spare cluster places

import argparse
import bisect
import math
import re
import sys

import numpy as np

ROW_HEIGHT = 3.78
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8

# Register bank (with the group thresholds), ring link, BIST controller,
# output stage and frame counter
CONTROL = ("u_core.u_reg_bank.", "u_core.u_mbist.", "u_core.u_datapath.u_output.",
           "u_core.u_ring_link.", "u_core.u_frame_counter.")


def progress(text):
    print(f"spare plan: {text}", flush=True)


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
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
                elif words[0] == "END" and len(words) > 1 and pin is not None:
                    if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"):
                        cells[macro]["inputs"] += 1
                    pin = None
    return cells


def read_def(path):
    rows = []
    components = []
    units = None
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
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
                    name, master, x, y, _ = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y)))
                elif line.strip().startswith("- "):
                    sys.exit(f"spare plan: unplaced or unparsed component in {path}: {line.strip()[:80]}")
    if units is None:
        sys.exit(f"spare plan: no UNITS line in {path}")
    return units, rows, components


def read_recipe(path):
    recipe = []
    with open(path) as recipe_file:
        for number, line in enumerate(recipe_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or not words[2].isdigit():
                sys.exit(f"spare plan: {path} line {number} is not '<kind> <master> <count>'")
            recipe.append((words[0], words[1], int(words[2])))
    if not recipe:
        sys.exit(f"spare plan: no kinds in {path}")
    return recipe


class Rows:
    """Rows, the cells placed in them and the blocks taken by spare clusters"""

    def __init__(self, units, rows, components, cells):
        self.units = units
        self.height = round(ROW_HEIGHT * units)
        self.segments = {}
        for row in rows:
            self.segments.setdefault(row["y"], []).append(
                (row["x"], row["x"] + row["sites"] * row["step"], row["orient"], row["step"]))
        self.ys = sorted(self.segments)
        self.cells = {y: [] for y in self.ys}
        self.taken = {y: [] for y in self.ys}
        row_ys = np.array(self.ys)
        for _, master, x, y in components:
            width = round(cells[master]["size"][0] * units)
            height = round(cells[master]["size"][1] * units)
            for row_y in row_ys[(row_ys > y - self.height) & (row_ys < y + height)]:
                self.cells[int(row_y)].append((x, x + width))
        self.starts = {}
        for y in self.ys:
            self.cells[y].sort()
            self.starts[y] = [left for left, _ in self.cells[y]]

    def gaps(self, y):
        """Free intervals of a row"""
        for start, end, _, _ in self.segments[y]:
            cursor = start
            for left, right in self.cells[y]:
                if right <= cursor or left >= end:
                    continue
                if left > cursor:
                    yield cursor, left
                cursor = max(cursor, right)
            if cursor < end:
                yield cursor, end

    def segment(self, y, left, right):
        for start, end, orient, step in self.segments[y]:
            if start <= left and right <= end:
                return orient, step
        return None

    def covered(self, y, left, right):
        """Length of a row interval that placed cells take"""
        first = max(0, bisect.bisect_left(self.starts[y], left) - 8)
        total = 0
        for cell_left, cell_right in self.cells[y][first:]:
            if cell_left >= right:
                break
            total += max(0, min(right, cell_right) - max(left, cell_left))
        return total

    def block(self, lengths, centre_x, centre_y, reach, avoid):
        """Takes the place for a block of rows of these lengths, near a point,
        where it covers the least cell area; the cells there move aside"""
        count = len(lengths)
        width = max(lengths)
        best = None
        for first, y in enumerate(self.ys[:len(self.ys) - count + 1]):
            ys = self.ys[first:first + count]
            if ys[-1] - ys[0] != (count - 1) * self.height:
                continue
            block_y = ys[0] + count * self.height / 2
            if abs(block_y - centre_y) > reach:
                continue
            for start, end, _, step in self.segments[y]:
                left = max(start, centre_x - width / 2 - reach)
                left = start + math.ceil((left - start) / step) * step
                while left + width <= min(end, centre_x + width / 2 + reach):
                    block_x = left + width / 2
                    distance = abs(block_x - centre_x) + abs(block_y - centre_y)
                    inside = avoid and avoid[0] <= block_x <= avoid[2] and avoid[1] <= block_y <= avoid[3]
                    if distance <= reach and not inside and self.free(ys, left, lengths):
                        cost = sum(self.covered(row_y, left, left + length) for row_y, length in zip(ys, lengths))
                        cost += distance
                        if best is None or cost < best[0]:
                            best = (cost, ys, left)
                    left += step
        if best is None:
            return None
        _, ys, left = best
        places = []
        for row_y, length in zip(ys, lengths):
            self.taken[row_y].append((left, left + length))
            places.append((left, row_y, self.segment(row_y, left, left + length)[0]))
        return places

    def free(self, ys, left, lengths):
        for row_y, length in zip(ys, lengths):
            if self.segment(row_y, left, left + length) is None:
                return False
            if any(taken_left < left + length and left < taken_right
                   for taken_left, taken_right in self.taken[row_y]):
                return False
        return True


def main():
    parser = argparse.ArgumentParser(description="Plan the spare clusters of a placed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=150.0, help="coverage limit, um, Manhattan")
    parser.add_argument("--spread", type=float, default=10.0, help="allowance for a cluster's own size, um")
    parser.add_argument("--margin", type=float, default=1.0, help="coverage kept below the limit, um")
    parser.add_argument("--control-reach", type=float, default=120.0)
    parser.add_argument("--avoid", type=float, nargs=4, default=[],
                        help="box (x0 y0 x1 y1, um) kept free of spare cells")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--sample", type=float, default=10.0, help="pitch of the row places to reach, um")
    parser.add_argument("--cluster-rows", type=int, default=3, help="rows of a cluster's block")
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    units, rows, components = read_def(args.def_path)
    recipe = read_recipe(args.recipe)
    progress(f"{len(rows)} rows and {len(components)} placed cells in {args.def_path}")
    if not rows or not components:
        sys.exit("spare plan: no rows or no cells read")
    for _, master, _ in recipe + [("tie", TIE_MASTER, 0)]:
        if master not in cells or cells[master]["size"] is None:
            sys.exit(f"spare plan: no LEF view of {master}")
    for name, master, _, _ in components:
        if master not in cells or cells[master]["size"] is None:
            sys.exit(f"spare plan: no LEF view of {master} ({name})")
        if re.match(r"spare_", name):
            sys.exit(f"spare plan: {name} is placed already; the plan starts from a layout without spares")
    avoid = [round(value * units) for value in args.avoid]

    inputs = sum(count * cells[master]["inputs"] for _, master, count in recipe)
    ties = math.ceil(inputs / TIE_FANOUT)
    cluster_area = sum(count * cells[master]["size"][0] * cells[master]["size"][1] for _, master, count in recipe)
    cluster_area += ties * cells[TIE_MASTER]["size"][0] * cells[TIE_MASTER]["size"][1]
    progress(f"a cluster has {sum(count for _, _, count in recipe)} spare cells with {inputs} inputs "
             f"on {ties} tie cells, {cluster_area:.0f} um2")

    # Index the logic cells and the control registers
    logic = []
    control = []
    for name, master, x, y in components:
        cell = cells[master]
        if cell["class"] != "CORE":
            continue
        centre = (x / units + cell["size"][0] / 2, y / units + cell["size"][1] / 2)
        logic.append(centre)
        if name.startswith(CONTROL):
            control.append(centre)
    logic = np.array(logic)
    control = np.array(control)
    progress(f"{len(logic)} logic cells, {len(control)} of them in the control logic")
    missing = [prefix for prefix in CONTROL
               if not any(name.startswith(prefix) for name, _, _, _ in components)]
    if missing:
        sys.exit(f"spare plan: no cell of the control logic under {', '.join(missing)}")

    row_map = Rows(units, rows, components, cells)

    # Sample every row at most 10 um apart
    # The clusters must also reach the cells that the tree and the repairs
    # add after this plan, and those can stand anywhere in the rows.
    samples = []
    for row_y in row_map.ys:
        for start, end, _, _ in row_map.segments[row_y]:
            count = max(1, math.ceil((end - start) / units / args.sample))
            pitch = (end - start) / units / count
            for index in range(count):
                samples.append((start / units + (index + 0.5) * pitch, row_y / units + ROW_HEIGHT / 2))
    samples = np.array(samples)
    targets = np.vstack([logic, samples])
    limits = np.concatenate([np.full(len(logic), args.reach - args.margin),
                             np.full(len(samples), args.reach - args.margin - args.sample / 2)])
    progress(f"{len(samples)} row places sampled every {args.sample:.0f} um, each within "
             f"{args.sample / 2:.0f} um of every place in its row")

    # Find candidate places: free row space for one and a half clusters in
    # the 50 um square, so that the cells that a cluster covers find room
    # nearby
    x0 = min(row["x"] for row in rows) / units
    y0 = min(row["y"] for row in rows) / units
    x1 = max(row["x"] + row["sites"] * row["step"] for row in rows) / units
    y1 = max(row["y"] for row in rows) / units + ROW_HEIGHT
    columns = int(np.ceil((x1 - x0) / args.bin))
    lines = int(np.ceil((y1 - y0) / args.bin))
    free = np.zeros((columns, lines))
    for row_y in row_map.ys:
        line = int((row_y / units + ROW_HEIGHT / 2 - y0) / args.bin)
        for left, right in row_map.gaps(row_y):
            left /= units
            right /= units
            while left < right:
                # A gap that starts on a bin edge can land a rounding step
                # below it, which would never advance.
                column = min(columns - 1, int((left - x0) / args.bin + 1e-9))
                edge = min(right, x0 + (column + 1) * args.bin)
                free[column, line] += (edge - left) * ROW_HEIGHT
                left = edge
    room = np.zeros_like(free)
    for shift_x in range(-2, 3):
        for shift_y in range(-2, 3):
            room += np.roll(np.roll(free, shift_x, axis=0), shift_y, axis=1)
    candidates = []
    for column in range(2, columns - 2):
        for line in range(2, lines - 2):
            if room[column, line] < 1.5 * cluster_area:
                continue
            centre_x = x0 + (column + 0.5) * args.bin
            centre_y = y0 + (line + 0.5) * args.bin
            if args.avoid and args.avoid[0] <= centre_x <= args.avoid[2] and args.avoid[1] <= centre_y <= args.avoid[3]:
                continue
            candidates.append((centre_x, centre_y, room[column, line]))
    if not candidates:
        sys.exit("spare plan: no place has free rows for a cluster")
    candidates = np.array(candidates)
    progress(f"{len(candidates)} candidate places with room for one and a half clusters")

    def reach_table(points, reach):
        table = np.empty((len(candidates), len(points)), dtype=bool)
        for first in range(0, len(candidates), 256):
            part = candidates[first:first + 256]
            table[first:first + 256] = (np.abs(points[None, :, 0] - part[:, 0:1])
                                        + np.abs(points[None, :, 1] - part[:, 1:2])) <= reach
        return table

    def cover(points, chosen, reason, reached):
        uncovered = np.ones(len(points), dtype=bool)
        for index, _ in chosen:
            uncovered &= ~reached[index]
        while uncovered.any():
            gain = reached[:, uncovered].sum(axis=1)
            best = int(np.argmax(gain + candidates[:, 2] / 1e6))
            if gain[best] == 0:
                break
            chosen.append((best, reason))
            uncovered &= ~reached[best]
        return int(uncovered.sum())

    # Lay a diamond lattice over the core and keep the offset that needs the
    # fewest clusters
    # Each lattice point moves to the nearest candidate, and a greedy pass
    # covers what the moves left out.
    reach = args.reach - args.spread
    target_reached = reach_table(targets, reach)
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
                    if not (np.abs(targets[:, 0] - point_x) + np.abs(targets[:, 1] - point_y) <= reach).any():
                        continue
                    nearest = int(np.argmin(np.abs(candidates[:, 0] - point_x) + np.abs(candidates[:, 1] - point_y)))
                    if all(index != nearest for index, _ in chosen):
                        chosen.append((nearest, "lattice"))
            missed = cover(targets, chosen, "cover", target_reached)
            if not missed and (best is None or len(chosen) < len(best)):
                best = chosen
    if best is None:
        unreached = ~target_reached.any(axis=0)
        for x, y in targets[unreached][:10]:
            progress(f"no candidate within {reach:.0f} um of the cell or row place at ({x:.1f}, {y:.1f})")
        sys.exit(f"spare plan: no lattice offset reaches every logic cell and row place, "
                 f"{int(unreached.sum())} have no candidate")
    chosen = best
    covering = len(chosen)
    progress(f"{covering} clusters reach every logic cell and row place within {reach:.0f} um")
    missed = cover(control, chosen, "control", reach_table(control, args.control_reach))
    progress(f"{len(chosen) - covering} more clusters reach every control register within "
             f"{args.control_reach:.0f} um, {missed} out of reach")
    if missed:
        sys.exit("spare plan: some control registers have no cluster within reach")

    places = [(candidates[index, 0], candidates[index, 1], reason) for index, reason in chosen]
    places.sort(key=lambda place: (round(place[1] / 100.0), place[0]))

    # Place each cluster as a block of rows, a tie cell and the spare cells
    # that it ties in one row
    # The block goes where it covers the least cell area near its place,
    # and the legaliser moves the cells that it covers aside.
    placed = []
    spare_centres = {kind: [] for kind, _, _ in recipe}
    worst_spread = 0.0

    def cluster_rows(prefix):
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

        # Put each tie cell in the middle of its group, which shortens the tie net
        lines = [[] for _ in range(min(args.cluster_rows, len(groups)))]
        for index, group in enumerate(groups):
            tie = (f"{prefix}_tie_{index}", TIE_MASTER, "tie")
            middle = (len(group) + 1) // 2
            ordered = [member + (tie[0],) for member in group]
            line = min(lines, key=lambda line: sum(cells[master]["size"][0] for _, master, _, _ in line))
            line += ordered[:middle] + [tie + ("-",)] + ordered[middle:]
        return lines, len(groups)

    def place_cluster(number, centre_x, centre_y):
        nonlocal worst_spread
        lines, tie_cells = cluster_rows(f"spare_c{number:02d}")
        lengths = [sum(round(cells[master]["size"][0] * units) for _, master, _, _ in line) for line in lines]
        for reach in (10, 30, 60):
            block = row_map.block(lengths, centre_x * units, centre_y * units, reach * units, avoid)
            if block is not None:
                break
        else:
            sys.exit(f"spare plan: no rows within 60 um of cluster {number}'s place at "
                     f"({centre_x:.1f}, {centre_y:.1f}) take its block")
        for line, (x, y, orient) in zip(lines, block):
            for name, master, kind, tie in line:
                width = round(cells[master]["size"][0] * units)
                cell_x = (x + width / 2) / units
                cell_y = y / units + ROW_HEIGHT / 2
                worst_spread = max(worst_spread, abs(cell_x - centre_x) + abs(cell_y - centre_y))
                placed.append((name, master, x, y, orient, tie))
                if kind in spare_centres:
                    spare_centres[kind].append((cell_x, cell_y))
                x += width
        return tie_cells

    def nearest_spares():
        nearest = {}
        for kind, centres in spare_centres.items():
            centres = np.array(centres)
            distance = np.full(len(targets), np.inf)
            for chunk in range(0, len(centres), 64):
                part = centres[chunk:chunk + 64]
                distance = np.minimum(distance, (np.abs(targets[:, None, 0] - part[None, :, 0])
                                                 + np.abs(targets[:, None, 1] - part[None, :, 1])).min(axis=1))
            nearest[kind] = distance
        return nearest

    tie_count = 0
    for number, (centre_x, centre_y, _) in enumerate(places):
        tie_count += place_cluster(number, centre_x, centre_y)

    # Add a cluster where a cluster's spread left cells out of reach
    used = {index for index, _ in chosen}
    for _ in range(40):
        nearest = nearest_spares()
        missed = np.zeros(len(targets), dtype=bool)
        for distance in nearest.values():
            missed |= distance > limits
        if not missed.any():
            break
        gain = target_reached[:, missed].sum(axis=1)
        gain[list(used)] = 0
        best = int(np.argmax(gain))
        used.add(best)
        if gain[best] == 0:
            sys.exit(f"spare plan: {int(missed.sum())} logic cells and row places are out of reach and no "
                     f"place reaches them")
        places.append((candidates[best, 0], candidates[best, 1], "repair"))
        progress(f"{int(missed.sum())} logic cells and row places out of reach, a cluster added at "
                 f"({candidates[best, 0]:.0f}, {candidates[best, 1]:.0f})")
        tie_count += place_cluster(len(places) - 1, candidates[best, 0], candidates[best, 1])

    spare_count = len(places) * sum(count for _, _, count in recipe)
    progress(f"{len(places)} clusters, {spare_count} spare cells and {tie_count} tie cells, "
             f"{100.0 * spare_count / len(logic):.2f}% of the logic cells; cell centres lie within "
             f"{worst_spread:.1f} um of their cluster's place")

    # Measure the coverage for each kind
    # A row place counts at its sample's distance plus half the pitch.
    worst_reach = 0.0
    for kind, distance in nearest_spares().items():
        cell_reach = float(distance[:len(logic)].max())
        row_reach = float(distance[len(logic):].max()) + args.sample / 2
        worst_reach = max(worst_reach, cell_reach, row_reach)
        progress(f"{kind}: every logic cell has one within {cell_reach:.1f} um, every row place "
                 f"within {row_reach:.1f} um")
    if worst_reach > args.reach:
        sys.exit(f"spare plan: coverage {worst_reach:.1f} um is beyond {args.reach:.0f} um")

    with open(args.out, "w") as out:
        out.write("# Spare and tie cell places (database units), written by flow/spare_plan.py\n")
        for index, (centre_x, centre_y, reason) in enumerate(places):
            out.write(f"cluster {index:02d} {centre_x:.2f} {centre_y:.2f} {reason}\n")
        for name, master, x, y, orient, tie in placed:
            out.write(f"cell {name} {master} {x} {y} {orient} {tie}\n")
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
