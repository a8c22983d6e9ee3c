#!/usr/bin/env python3
"""Static drop of two grid solutions at the same cells."""

import argparse
import bisect
import collections
import csv
import math
import re
import statistics
import sys

RAIL_OHMS_PER_SQUARE = 0.135
RAIL_WIDTH = 0.44
STEP_MV = 0.05
RESOLUTION_MV = 0.0005

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
FOLLOWPIN = re.compile(r"Metal1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
RESISTOR = re.compile(r"^R\S+ (\w+?)_(\w+?)_(-?\d+)_(-?\d+) (\w+?)_(\w+?)_(-?\d+)_(-?\d+) R=(\S+)$")


def fail(message):
    sys.exit(f"drop_compare: {message}")


def plain(name):
    return name.replace("\\", "")


def kind(master):
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    return "other"


def read_def(path, net):
    """Masters and places of the components, and the net's Metal1 rails."""
    cells = {}
    rails = []
    section = None
    in_net = False
    units = None
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
                declared = int(line.split()[1])
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[plain(name)] = (master, int(x), int(y), orient)
            elif section == "specialnets":
                if line.lstrip().startswith("- "):
                    in_net = line.split()[1] == net
                if in_net:
                    for match in FOLLOWPIN.finditer(line):
                        x0, y0, x1, y1 = map(int, match.groups())
                        if y0 == y1:
                            rails.append(y0)
    if units is None or not cells or not rails:
        fail(f"{path}: no units, components or {net} rails")
    if len(cells) != declared:
        fail(f"{path}: {len(cells)} placed components read of {declared}")
    return cells, sorted(set(rails)), units


def read_voltage(path, cells, volts):
    """Drop in mV at every pin of the solver's voltage table."""
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                name = plain(row["Instance"])
                drop = 1e3 * (volts - float(row["Voltage"]))
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unparsed line {reader.line_num}")
            if name not in cells:
                fail(f"{path}: instance {name} is not in the DEF")
            drops[(name, row["Terminal"])] = (drop, x, y)
    if not drops:
        fail(f"{path}: no pins")
    return drops


def summary(label, drops, cells):
    pins = collections.Counter(kind(cells[name][0]) for name, _ in drops)
    worst = max(drops.values())[0]
    at_worst = [name for (name, _), value in drops.items() if value[0] >= worst - RESOLUTION_MV]
    worst_kinds = collections.Counter(kind(cells[name][0]) for name in at_worst)
    print(f"{label}: {len(drops)} pins (fill {pins['fill']}, decap {pins['decap']}, "
          f"other {pins['other']}); worst drop {worst:.3f} mV at {len(at_worst)} pins "
          f"(fill {worst_kinds['fill']}, decap {worst_kinds['decap']}, other {worst_kinds['other']})")
    return worst


def compare(label, before, after, cells_before, cells_after):
    common = [key for key in before if key in after
              and kind(cells_before[key[0]][0]) == "other"
              and kind(cells_after[key[0]][0]) == "other"]
    if not common:
        fail(f"{label}: no common cells")
    change = [after[key][0] - before[key][0] for key in common]
    moved = sum(1 for key in common if before[key][1:] != after[key][1:])
    rise = max(common, key=lambda key: after[key][0] - before[key][0])
    print(f"{label}: {len(common)} common logic pins, {moved} moved; change mean {statistics.mean(change):+.4f} "
          f"mV, from {min(change):+.3f} to {max(change):+.3f} mV, {sum(abs(c) > STEP_MV + RESOLUTION_MV for c in change)} "
          f"beyond {STEP_MV} mV; largest rise at {rise[0]} ({before[rise][1]:.2f}, {before[rise][2]:.2f})")


def necks(path, rails, units, height):
    """Series resistance along each rail beyond that of a plain rail."""
    links = collections.defaultdict(list)
    count = 0
    with open(path) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            match = RESISTOR.match(line.strip())
            if not match:
                fail(f"{path}: unparsed resistor {line.strip()}")
            count += 1
            _, layer_a, xa, ya, _, layer_b, xb, yb, ohms = match.groups()
            if layer_a != "Metal1" or layer_b != "Metal1" or xa == xb:
                continue
            xa, ya, xb, yb, ohms = int(xa), int(ya), int(xb), int(yb), float(ohms)
            middle = (ya + yb) / 2
            index = bisect.bisect_left(rails, middle)
            rail = min(rails[max(index - 1, 0):index + 1], key=lambda y: abs(y - middle))
            if abs(rail - middle) <= height / 2:
                links[rail].append((min(xa, xb), max(xa, xb), ohms))
    if count == 0:
        fail(f"{path}: no resistors")

    found = []
    for rail, spans in links.items():
        edges = sorted({x for low, high, _ in spans for x in (low, high)})
        delta = [0.0] * (len(edges) + 1)
        for low, high, ohms in spans:
            conductance = (high - low) / units / ohms if ohms > 0 else math.inf
            delta[bisect.bisect_left(edges, low)] += conductance
            delta[bisect.bisect_left(edges, high)] -= conductance
        running = 0.0
        for index in range(len(edges) - 1):
            running += delta[index]
            if running <= 1e-6:
                continue
            length = (edges[index + 1] - edges[index]) / units
            excess = length / running - length * RAIL_OHMS_PER_SQUARE / RAIL_WIDTH
            # A neck of 20 ohm equals about 65 um of plain rail.
            if excess > 1.0:
                found.append((excess, edges[index], rail))
    return count, found


def cells_at(x, rail, cells, sizes, height):
    masters = set()
    for master, cx, cy, _ in cells.values():
        if cy in (rail, rail - height) and cx <= x <= cx + sizes.get(master, 0):
            masters.add(master)
    return masters


def read_sizes(lef, units):
    sizes = {}
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = round(float(words[1]) * units)
    if not sizes:
        fail(f"{lef}: no macro sizes")
    return sizes


def report_necks(label, path, rails, cells, units, sizes, height):
    print(f"{label}: reading {path}")
    count, found = necks(path, rails, units, height)
    over_5 = [item for item in found if item[0] > 5]
    over_20 = [item for item in found if item[0] > 20]
    with_decap = 0
    for excess, x, rail in over_20:
        if any(kind(master) == "decap" for master in cells_at(x, rail, cells, sizes, height)):
            with_decap += 1
    print(f"{label}: {count} resistors; rail necks over 5 ohm {len(over_5)}, over 20 ohm {len(over_20)} "
          f"({with_decap} under a decap cell)")
    for excess, x, rail in sorted(found, reverse=True)[:3]:
        print(f"{label}:   {excess:.2f} ohm at x {x / units:.3f} um on the rail at y {rail / units:.2f} um")
    return found


def profile(label, drops, x0, x1, y):
    row = sorted((value[1], value[0]) for value in drops.values()
                 if abs(value[2] - y) < 1.0 and x0 <= value[1] <= x1)
    if not row:
        fail(f"{label}: no pins by the rail at y {y}")
    steps = [f"{previous:.3f} to {drop:.3f} mV at x {x:.2f}"
             for (x, drop), (_, previous) in zip(row[1:], row[:-1]) if abs(drop - previous) > STEP_MV + RESOLUTION_MV]
    print(f"{label}: {len(row)} pins by the rail at y {y} from x {x0} to {x1}, drop "
          f"{min(r[1] for r in row):.3f} to {max(r[1] for r in row):.3f} mV; "
          f"steps over {STEP_MV} mV: {'; '.join(steps) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, default=1.08)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for the cell widths")
    parser.add_argument("--before", nargs=2, metavar=("DEF", "VOLTAGE"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("DEF", "VOLTAGE"), required=True)
    parser.add_argument("--variant", nargs=3, action="append", default=[],
                        metavar=("LABEL", "SIDE", "VOLTAGE"),
                        help="a solution of a changed copy of the before or after layout")
    parser.add_argument("--spice", nargs=3, action="append", default=[],
                        metavar=("LABEL", "SIDE", "SPICE"),
                        help="the solver's network of a layout, from write_pg_spice")
    parser.add_argument("--near", nargs=3, type=float, metavar=("X0", "X1", "Y"),
                        help="list the rail necks and pin drops along one rail")
    options = parser.parse_args()

    # read both layouts and their solutions
    layouts = {}
    for side, (def_path, voltage_path) in (("before", options.before), ("after", options.after)):
        print(f"{side}: reading {def_path}")
        cells, rails, units = read_def(def_path, options.net)
        print(f"{side}: {len(cells)} components, {len(rails)} {options.net} rails; reading {voltage_path}")
        layouts[side] = (cells, rails, units, read_voltage(voltage_path, cells, options.volts))

    # worst drop and the same logic cells
    worst = {}
    for side in ("before", "after"):
        cells, _, _, drops = layouts[side]
        worst[side] = summary(side, drops, cells)
    print(f"worst drop at {options.scale} x: {options.scale * worst['before']:.3f} mV and "
          f"{options.scale * worst['after']:.3f} mV")
    compare("after against before", layouts["before"][3], layouts["after"][3],
            layouts["before"][0], layouts["after"][0])

    # solutions of changed copies
    for label, side, voltage_path in options.variant:
        if side not in layouts:
            fail(f"variant {label}: side must be before or after")
        cells = layouts[side][0]
        drops = read_voltage(voltage_path, cells, options.volts)
        summary(label, drops, cells)
        compare(f"{label} against before", layouts["before"][3], drops, layouts["before"][0], cells)

    # necks in the solver's rails
    for label, side, spice_path in options.spice:
        if side not in layouts:
            fail(f"spice {label}: side must be before or after")
        cells, rails, units, _ = layouts[side]
        height = round(3.78 * units)
        sizes = read_sizes(options.lef, units)
        found = report_necks(label, spice_path, rails, cells, units, sizes, height)
        if options.near:
            x0, x1, y = options.near
            rail = round(y * units)
            for excess, x, at in sorted(found, key=lambda item: item[1]):
                if at == rail and x0 * units <= x <= x1 * units:
                    masters = ", ".join(sorted(cells_at(x, rail, cells, sizes, height)))
                    print(f"{label}:   neck {excess:.2f} ohm at x {x / units:.3f} um under {masters}")

    if options.near:
        x0, x1, y = options.near
        for side in ("before", "after"):
            profile(side, layouts[side][3], x0, x1, y)


if __name__ == "__main__":
    main()
