#!/usr/bin/env python3
"""Supply grid current density and scaled static drop."""

import argparse
import csv
import json
import math
import os
import sys
from collections import defaultdict

import numpy as np

BIN = 10000
TOLERANCE = 5

# Runs closer than this are one path, because the solver's links inside a
# cell pin zig-zag a few nanometres apart
MESH = 1000
PARALLEL = math.sin(math.radians(10))

# via search margin
SNAP = 5000

# Half of the widest section taken, beyond the 70 um bond pads
REACH = 40000


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wires", required=True, help="supply dump of the layout")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--net", action="append", required=True, metavar="NET=VOLTS",
                        help="a supply net and its ideal voltage, e.g. VDD=1.08 or VSS=0")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage for the drop limit")
    parser.add_argument("--scale", type=float, required=True, help="power scale over the simulated one")
    parser.add_argument("--share", type=float, required=True, help="usable share of the DC limit")
    parser.add_argument("--drop-pct", type=float, required=True, help="drop limit in %% of the supply")
    parser.add_argument("--report", help="report.json of the same run, to compare the drop with")
    parser.add_argument("--results", help="folder for the segment shares and the unmatched list")
    return parser.parse_args()


def fail(text):
    print(f"grid check: FAIL {text}")
    sys.exit(1)


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer, in mA/um or mA per cut."""
    limits = {}
    kinds = {}
    block = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block = layer = words[1]
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = words[0]
                elif words[0] in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                    block = words[1]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == block:
                block = layer = None
            elif layer is not None and words[0] == "TYPE":
                kinds[layer] = words[1]
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1] != "AVERAGE" or words[3] != ";":
                    fail(f"{path}:{number}: DCCURRENTDENSITY in a form this check does not read")
                limits[layer] = float(words[2])
    if not limits:
        fail(f"{path}: no DCCURRENTDENSITY")
    return limits, kinds


class Rects:
    """Rectangles of one layer with a bin index."""

    def __init__(self):
        self.rects = []
        self.labels = []
        self.bins = defaultdict(list)

    def add(self, x0, y0, x1, y1, label):
        index = len(self.rects)
        self.rects.append((x0, y0, x1, y1))
        self.labels.append(label)
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                self.bins[(bx, by)].append(index)

    def at(self, x, y):
        found = []
        for index in self.bins.get((x // BIN, y // BIN), ()):
            x0, y0, x1, y1 = self.rects[index]
            if x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE:
                found.append(index)
        return found

    def section(self, x, y, along_x):
        """Merged metal across the run at (x, y): (low, high) of y for a run along x, else of x."""

        def spans(value):
            px, py = (x, value) if along_x else (value, y)
            found = []
            for index in self.bins.get((px // BIN, py // BIN), ()):
                x0, y0, x1, y1 = self.rects[index]
                if x0 <= px <= x1 and y0 <= py <= y1:
                    found.append((y0, y1) if along_x else (x0, x1))
            return found

        where = y if along_x else x
        first = spans(where)
        if not first:
            return None
        low = min(span[0] for span in first)
        high = max(span[1] for span in first)
        while low > where - REACH:
            more = spans(low - 1)
            if not more:
                break
            low = min(span[0] for span in more)
        while high < where + REACH:
            more = spans(high + 1)
            if not more:
                break
            high = max(span[1] for span in more)
        return max(low, where - REACH), min(high, where + REACH)


class Runs:
    """Wire segments of one layer and direction, binned for the neighbour search."""

    def __init__(self):
        self.ends = []
        self.bins = defaultdict(list)

    def add(self, xa, ya, xb, yb):
        index = len(self.ends)
        self.ends.append((xa, ya, xb, yb))
        for bx in range(min(xa, xb) // BIN, max(xa, xb) // BIN + 1):
            for by in range(min(ya, yb) // BIN, max(ya, yb) // BIN + 1):
                self.bins[(bx, by)].append(index)
        return index

    def offsets(self, x, y, low, high, along_x, own, direction):
        """Places where the other runs cross the section at (x, y), relative to it."""
        found = []
        if along_x:
            keys = [(x // BIN, by) for by in range(low // BIN, high // BIN + 1)]
        else:
            keys = [(bx, y // BIN) for bx in range(low // BIN, high // BIN + 1)]
        seen = set()
        for key in keys:
            for index in self.bins.get(key, ()):
                if index == own or index in seen:
                    continue
                seen.add(index)
                xa, ya, xb, yb = self.ends[index]
                if abs(direction[0] * (yb - ya) - direction[1] * (xb - xa)) > PARALLEL * math.hypot(xb - xa, yb - ya):
                    continue
                if along_x:
                    if not (min(xa, xb) < x < max(xa, xb)):
                        continue
                    cross = ya + (yb - ya) * (x - xa) / (xb - xa)
                    offset = cross - y
                else:
                    if not (min(ya, yb) < y < max(ya, yb)):
                        continue
                    cross = xa + (xb - xa) * (y - ya) / (yb - ya)
                    offset = cross - x
                centre = y if along_x else x
                if low - centre < offset < high - centre and abs(offset) >= 1:
                    found.append(offset)
        return found


def element(label):
    for kind in ("pad pin", "bond pad", "macro pin"):
        if label.startswith(kind):
            return kind
    if label.startswith("via "):
        return "via metal"
    return label


def wire_kind(layer, shape, width):
    if shape == "FOLLOWPIN":
        return "rail"
    if shape == "RING":
        return "ring"
    if layer.startswith("TopMetal") and width > 20000:
        return "pad link"
    if layer == "Metal5":
        return "SRAM strap"
    return "strap"


def pin_kind(master_type):
    if master_type.startswith("PAD"):
        return "pad pin"
    if master_type == "COVER":
        return "bond pad"
    if master_type.startswith("BLOCK"):
        return "macro pin"
    return "cell pin"


def transform(orient, dx, dy, x, y):
    if orient == "R0":
        return x + dx, y + dy
    if orient == "R90":
        return -y + dx, x + dy
    if orient == "R180":
        return -x + dx, -y + dy
    if orient == "R270":
        return y + dx, -x + dy
    if orient == "MY":
        return -x + dx, y + dy
    if orient == "MYR90":
        return -y + dx, -x + dy
    if orient == "MX":
        return x + dx, -y + dy
    if orient == "MXR90":
        return y + dx, x + dy
    fail(f"orientation {orient} is not known")


def read_wires(path, nets):
    """Metal of each net and layer, and the via arrays of each net."""
    metal = {net: defaultdict(Rects) for net in nets}
    vias = {net: [] for net in nets}
    masters = defaultdict(list)
    die = None
    units = None
    last_via = None
    pin_errors = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if not words:
                continue
            tag = words[0]
            if tag in ("wire", "via", "viametal", "pin") and words[1] not in nets:
                continue
            if tag == "units":
                units = int(words[1])
            elif tag == "die":
                die = tuple(int(value) for value in words[1:5])
            elif tag == "wire":
                net, layer, shape = words[1:4]
                x0, y0, x1, y1 = (int(value) for value in words[4:8])
                kind = wire_kind(layer, shape, min(x1 - x0, y1 - y0))
                metal[net][layer].add(x0, y0, x1, y1, kind)
            elif tag == "via":
                net, name, shape, bottom, cut, top = words[1:7]
                count = int(words[7])
                values = [int(value) for value in words[8:]]
                if len(values) != 4 * count or count == 0:
                    fail(f"{path}:{number}: via {name} has {len(values) // 4} cut boxes for {count} cuts")
                boxes = np.array(values, dtype=np.int64).reshape(count, 4)
                last_via = {
                    "name": name, "bottom": bottom, "cut": cut, "top": top,
                    "centres": np.column_stack(((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2)),
                    "box": [int(boxes[:, 0].min()), int(boxes[:, 1].min()), int(boxes[:, 2].max()), int(boxes[:, 3].max())],
                    "segments": [],
                }
                vias[net].append(last_via)
            elif tag == "viametal":
                net, layer = words[1:3]
                x0, y0, x1, y1 = (int(value) for value in words[3:7])
                metal[net][layer].add(x0, y0, x1, y1, f"via {last_via['name']}")
                box = last_via["box"]
                box[0], box[1] = min(box[0], x0), min(box[1], y0)
                box[2], box[3] = max(box[2], x1), max(box[3], y1)
            elif tag == "master":
                name, pin, master_type, layer = words[1:5]
                masters[(name, pin)].append((layer, master_type, *(int(value) for value in words[5:9])))
            elif tag == "pin":
                net, inst, master, pin, orient = words[1:6]
                dx, dy = int(words[6]), int(words[7])
                expected = tuple(int(value) for value in words[8:12])
                shapes = masters.get((master, pin))
                if not shapes:
                    continue
                corners = []
                for layer, master_type, mx0, my0, mx1, my1 in shapes:
                    ax, ay = transform(orient, dx, dy, mx0, my0)
                    bx, by = transform(orient, dx, dy, mx1, my1)
                    x0, x1 = min(ax, bx), max(ax, bx)
                    y0, y1 = min(ay, by), max(ay, by)
                    corners.append((x0, y0, x1, y1))
                    kind = pin_kind(master_type)
                    label = kind if kind == "cell pin" else f"{kind} {inst}/{pin}"
                    metal[net][layer].add(x0, y0, x1, y1, label)
                bbox = (min(c[0] for c in corners), min(c[1] for c in corners),
                        max(c[2] for c in corners), max(c[3] for c in corners))
                if bbox != expected:
                    pin_errors.append(f"{inst}/{pin} {orient}: {bbox} against {expected}")
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if units is None or die is None:
        fail(f"{path}: no units or die line")
    if pin_errors:
        fail(f"{len(pin_errors)} pins were placed off their database box, first {pin_errors[0]}")
    return units, die, metal, vias


def read_segments(path, units):
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or len(header) != 7 or not header[6].strip().startswith("Current"):
            fail(f"{path}: header is not the seven columns of a current table")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                rows.append((row[0], round(float(row[1]) * units), round(float(row[2]) * units),
                             row[3], round(float(row[4]) * units), round(float(row[5]) * units),
                             abs(float(row[6]))))
            except ValueError:
                fail(f"{path}:{number}: not a number in {row}")
    if not rows:
        fail(f"{path}: no segments")
    return rows


def read_voltages(path, units):
    points = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        needed = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            fail(f"{path}: columns {reader.fieldnames} lack {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                points.append((row["Instance"], round(float(row["X location"]) * units),
                               round(float(row["Y location"]) * units), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: not a number in {row}")
    if not points:
        fail(f"{path}: no voltages")
    return points


def um(value, units):
    return f"{value / units:.2f}"


def place(x, y, units):
    return f"({um(x, units)}, {um(y, units)})"


def check_wires(net, rows, metal, limits, args, units, unmatched):
    """Density share of every wire segment; (share, layer, place, label, mA/um) per segment."""
    runs = defaultdict(Runs)
    wires = []
    for row in rows:
        layer, xa, ya, other, xb, yb, current = row
        if layer != other:
            continue
        along_x = abs(xb - xa) >= abs(yb - ya)
        index = runs[(layer, along_x)].add(xa, ya, xb, yb)
        wires.append((row, along_x, index))

    results = []
    for row, along_x, index in wires:
        layer, xa, ya, _, xb, yb, current = row
        shapes = metal[layer]
        where = place((xa + xb) // 2, (ya + yb) // 2, units)
        if layer not in limits:
            unmatched.append(f"{net} {layer} {where}: no DC limit in the technology LEF")
            continue
        if not shapes.at(xa, ya) or not shapes.at(xb, yb):
            unmatched.append(f"{net} {layer} {place(xa, ya, units)} to {place(xb, yb, units)}: "
                             "an end is on no wire, via or pin of the net")
            continue
        length = math.hypot(xb - xa, yb - ya)
        direction = ((xb - xa) / length, (yb - ya) / length) if length else (1.0, 0.0)
        width = None
        label = None

        # The solver meshes wide metal into parallel runs, so a run carries the
        # strip up to half way to its neighbours; the narrowest of three places
        # along it counts
        for fraction in (0.02, 0.5, 0.98):
            x = round(xa + (xb - xa) * fraction)
            y = round(ya + (yb - ya) * fraction)
            section = shapes.section(x, y, along_x)
            if section is None:
                continue
            low, high = section
            centre = y if along_x else x
            offsets = runs[(layer, along_x)].offsets(x, y, low, high, along_x, index, direction)
            above = min((o for o in offsets if o >= MESH), default=None)
            below = min((-o for o in offsets if o <= -MESH), default=None)
            upper = high - centre if above is None else min(above / 2, high - centre)
            lower = centre - low if below is None else min(below / 2, centre - low)
            strip = upper + lower
            if length > 0:
                strip *= (abs(xb - xa) if along_x else abs(yb - ya)) / length
            if width is None or strip < width:
                width = strip
                label = shapes.labels[shapes.at(x, y)[0]] if shapes.at(x, y) else "metal"
        if width is None or width <= 0:
            unmatched.append(f"{net} {layer} {place(xa, ya, units)} to {place(xb, yb, units)}: "
                             "leaves the metal between its ends")
            continue
        density = current * 1e3 * args.scale / (width / units)
        share = density / (args.share * limits[layer])
        results.append((share, layer, (xa, ya, xb, yb), label, density, width, element(label)))
    return results


def check_vias(net, rows, metal, vias, limits, args, units, unmatched):
    """Current per cut of every via array; (share, cut layer, place, name, mA per cut) per segment."""
    index = defaultdict(list)
    for number, via in enumerate(vias):
        x0, y0, x1, y1 = via["box"]
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                index[(frozenset((via["bottom"], via["top"])), bx, by)].append(number)

    # The solver ties an array to the nearest nodes of the wires it joins,
    # which can lie a few um outside the array
    def inside(box, x, y):
        return box[0] - SNAP <= x <= box[2] + SNAP and box[1] - SNAP <= y <= box[3] + SNAP

    for row in rows:
        layer, xa, ya, other, xb, yb, current = row
        if layer == other:
            continue
        key = frozenset((layer, other))
        found = set()
        for x, y in ((xa, ya), (xb, yb)):
            for bx in range((x - SNAP) // BIN, (x + SNAP) // BIN + 1):
                for by in range((y - SNAP) // BIN, (y + SNAP) // BIN + 1):
                    found.update(n for n in index.get((key, bx, by), ())
                                 if inside(vias[n]["box"], xa, ya) and inside(vias[n]["box"], xb, yb))
        if not found:
            unmatched.append(f"{net} {layer} to {other} {place(xa, ya, units)}: no via array of the net there")
            continue
        if not metal[layer].at(xa, ya) or not metal[other].at(xb, yb):
            unmatched.append(f"{net} {layer} to {other} {place(xa, ya, units)}: an end is off the net's metal")
            continue
        mx, my = (xa + xb) / 2, (ya + yb) / 2

        def distance(n):
            centres = vias[n]["centres"]
            return float(np.min(np.hypot(centres[:, 0] - mx, centres[:, 1] - my)))

        vias[min(found, key=distance)]["segments"].append(row)

    results = []
    for via in vias:
        if not via["segments"]:
            continue
        cut = via["cut"]
        if cut not in limits:
            unmatched.append(f"{net} {cut} {place(*via['centres'][0].astype(int), units)}: no DC limit")
            continue
        # give each cut to the nearest link into the array
        middles = np.array([((s[1] + s[4]) / 2, (s[2] + s[5]) / 2) for s in via["segments"]])
        centres = via["centres"]
        nearest = np.argmin(np.hypot(centres[:, None, 0] - middles[None, :, 0],
                                     centres[:, None, 1] - middles[None, :, 1]), axis=1)
        counts = np.bincount(nearest, minlength=len(middles))
        for segment, count in zip(via["segments"], counts):
            per_cut = segment[6] * 1e3 * args.scale / max(int(count), 1)
            share = per_cut / (args.share * limits[cut])
            x, y = (segment[1] + segment[4]) // 2, (segment[2] + segment[5]) // 2
            results.append((share, cut, (x, y), f"{via['name']} ({len(centres)} cuts)", per_cut, int(count),
                            via["name"]))
    return results


def check_drop(nets, args, units):
    drops = {}
    for net, volts in nets.items():
        points = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"), units)
        worst = max(points, key=lambda p: abs(p[3] - volts))
        drops[net] = (abs(worst[3] - volts) * 1e3, worst, len(points))
    return drops


def reported_drop(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "ir_drop_mv" in figures:
        return float(figures["ir_drop_mv"])
    check = report.get("checks", {}).get("ir", {})
    if "ir_drop_mv" in check.get("figures", {}):
        return float(check["figures"]["ir_drop_mv"])
    return None


def main():
    args = parse_args()
    nets = {}
    for item in args.net:
        name, _, volts = item.partition("=")
        try:
            nets[name] = float(volts)
        except ValueError:
            fail(f"--net {item} is not NET=VOLTS")
    limits, kinds = read_limits(args.tech_lef)
    print(f"grid check: {len(limits)} DC limits from {args.tech_lef}")
    units, die, metal, vias = read_wires(args.wires, nets)
    for net in nets:
        shapes = sum(len(r.rects) for r in metal[net].values())
        print(f"grid check: {net}: {shapes} metal rectangles, {len(vias[net])} via arrays from {args.wires}")
    print(f"grid check: power scale {args.scale}, limit {args.share:.0%} of the DC limits, "
          f"drop limit {args.drop_pct}% of {args.supply} V")

    # match and rate every segment
    failures = []
    unmatched = []
    worst = {}
    for net in nets:
        path = os.path.join(args.ir, f"{net}.current.csv")
        rows = read_segments(path, units)
        print(f"grid check: {net}: {len(rows)} segments from {path}")
        before = len(unmatched)
        wires = check_wires(net, rows, metal[net], limits, args, units, unmatched)
        cuts = check_vias(net, rows, metal[net], vias[net], limits, args, units, unmatched)
        print(f"grid check: {net}: {len(wires)} wire and {len(cuts)} via segments rated, "
              f"{len(unmatched) - before} unmatched")
        elements = {}
        counts = defaultdict(int)
        for item in wires + cuts:
            counts[(item[1], item[6])] += 1
            key = (net, item[1])
            if key not in worst or item[0] > worst[key][0]:
                worst[key] = item
            key = (item[1], item[6])
            if key not in elements or item[0] > elements[key][0]:
                elements[key] = item
        print(f"grid check: {net}: worst share by element")
        for (layer, kind), item in sorted(elements.items(), key=lambda kv: -kv[1][0]):
            print(f"  {net:4} {layer:10} {kind:32} {counts[(layer, kind)]:7} segments  {item[0]:6.1%}")
        if args.results:
            os.makedirs(args.results, exist_ok=True)
            np.savez_compressed(
                os.path.join(args.results, f"{net}.shares.npz"),
                units=units, die=np.array(die),
                wire_ends=np.array([w[2] for w in wires], dtype=np.int64).reshape(-1, 4),
                wire_share=np.array([w[0] for w in wires]),
                wire_width=np.array([w[5] for w in wires]),
                via_points=np.array([c[2] for c in cuts], dtype=np.int64).reshape(-1, 2),
                via_share=np.array([c[0] for c in cuts]))

    # print the worst of each layer
    print(f"grid check: worst current at {args.scale} x the simulated power, as a share of "
          f"{args.share:.0%} of the DC limit")
    print(f"  {'net':4} {'layer':10} {'load':>12} {'70% limit':>12} {'share':>7}  place")
    for (net, layer), item in sorted(worst.items(), key=lambda kv: (kv[0][0], list(limits).index(kv[0][1]))):
        share, _, where, label, value = item[:5]
        unit = "mA/cut" if kinds.get(layer) == "CUT" else "mA/um"
        if kinds.get(layer) == "CUT":
            spot = place(*where, units)
            detail = f"{label}, {item[5]} cuts nearest"
        else:
            spot = f"{place(where[0], where[1], units)} to {place(where[2], where[3], units)}"
            detail = f"{label}, {item[5] / units:.2f} um"
        limit = args.share * limits[layer]
        print(f"  {net:4} {layer:10} {value:8.4f} {unit:6} {limit:6.2f} {unit:6} {share:6.1%}  {spot} {detail}")
        if share > 1:
            failures.append(f"{net} {layer} at {spot} carries {value:.3f} {unit}, {share:.0%} of {limit:.2f}")

    if unmatched:
        print(f"grid check: {len(unmatched)} segments could not be matched to the layout, first ones:")
        for text in unmatched[:20]:
            print(f"  {text}")
        if args.results:
            with open(os.path.join(args.results, "unmatched.txt"), "w") as listing:
                listing.write("\n".join(unmatched) + "\n")
        failures.append(f"{len(unmatched)} unmatched segments")

    # compare the scaled drop with its limit
    drops = check_drop(nets, args, units)
    limit_mv = args.drop_pct / 100 * args.supply * 1e3
    for net, (drop, point, count) in drops.items():
        scaled = drop * args.scale
        print(f"grid check: {net}: worst drop {drop:.3f} mV over {count} pins at {point[0]} "
              f"{place(point[1], point[2], units)}, {scaled:.3f} mV at {args.scale} x, "
              f"{scaled / limit_mv:.1%} of {limit_mv:.1f} mV")
        if scaled > limit_mv:
            failures.append(f"{net} drop {scaled:.2f} mV over {limit_mv:.1f} mV")
    if args.report and os.path.exists(args.report):
        reported = reported_drop(args.report)
        ours = max(d[0] for d in drops.values())
        if reported is None:
            failures.append(f"{args.report} has no ir_drop_mv figure")
        elif abs(reported - ours) > max(0.01, 0.02 * reported):
            failures.append(f"the voltage tables give {ours:.3f} mV and {args.report} gives {reported:.3f} mV, "
                            "so they are not of the same run")
        else:
            print(f"grid check: the worst drop agrees with {args.report} ({reported:.3f} mV)")
    else:
        print("grid check: no report.json given or found, so the drop was not compared with one")

    if failures:
        for text in failures:
            print(f"grid check: FAIL {text}")
        print(f"GRID CHECK FAIL: {len(failures)} failures")
        return 1
    print("GRID CHECK PASS: every segment matched, all loads and drops within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
