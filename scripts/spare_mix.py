#!/usr/bin/env python3
"""Spare cell mix"""

import argparse
import collections
import fnmatch
import hashlib
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import read_sizes  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# Units: title, column, register name prefixes, prefixes of cells taken by name.
# The group threshold flops carry the patched RTL's register name, so they go
# to the ECO and not to the register bank.
ECO_NAMES = ("eco_threshold_", "clkbuf_eco_threshold_", "u_core.u_reg_bank.group_threshold[")
UNITS = (
    ("register bank", "Register bank", ("u_core.u_reg_bank.",), ()),
    ("memory BIST", "BIST", ("u_core.u_mbist.",), ()),
    ("output stage", "Output stage", ("u_core.u_datapath.u_output.",), ()),
    ("group threshold ECO", "ECO", (), ECO_NAMES),
)

DATA_PINS = ("D",)
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|\S*_balance_buf)")
REPAIR_NAMES = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|hold)\d")

CLASSES = (
    ("scan flop with reset", r"sdfrbpq_"),
    ("other flop or latch", r"(s?df|dl[hl])"),
    ("inverter", r"inv_"),
    ("buffer _1", r"buf_1$"),
    ("buffer _2", r"buf_2$"),
    ("buffer _4", r"buf_4$"),
    ("buffer _8", r"buf_8$"),
    ("buffer _16", r"buf_16$"),
    ("XOR, XNOR", r"xn?or"),
    ("NAND", r"nand"),
    ("NOR", r"nor"),
    ("AND", r"and"),
    ("OR", r"or"),
    ("AND-OR", r"a\d+oi?_"),
    ("OR-AND", r"o\d+ai_"),
    ("mux", r"mux"),
    ("tie", r"tie"),
    ("clock buffer", None),
    ("other", r""),
)
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


class Failure(Exception):
    pass


def progress(text):
    print(f"spare mix: {text}", file=sys.stderr, flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))\s*')


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "args": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}: unparsed Liberty text near line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(3) == "{":
            group = {"kind": match.group(1), "args": match.group(2).strip().strip('"'),
                     "attributes": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3) == ";":
            stack[-1]["complex"][match.group(1)] = match.group(2)
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip('"')
        else:
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
    if len(stack) != 1 or not root["groups"]:
        raise Failure(f"{path}: unbalanced braces or no library group")

    cells = {}
    for group in root["groups"][0]["groups"]:
        if group["kind"] != "cell":
            continue
        pins = {}
        for pin in group["groups"]:
            if pin["kind"] != "pin":
                continue
            tables = {}
            for timing in pin["groups"]:
                if timing["kind"] == "timing":
                    for table in timing["groups"]:
                        tables[(timing["attributes"].get("related_pin"), table["kind"])] = read_table(table)
            pins[pin["args"]] = {
                "direction": pin["attributes"].get("direction"),
                "clock": pin["attributes"].get("clock") == "true",
                "capacitance": float(pin["attributes"].get("capacitance", 0)),
                "max_capacitance": float(pin["attributes"].get("max_capacitance", 0)),
                "tables": tables,
            }
        cells[group["args"]] = {
            "pins": pins,
            "area": float(group["attributes"].get("area", 0)),
            "dont_use": group["attributes"].get("dont_use") == "true",
            "sequential": any(child["kind"] in ("ff", "latch", "statetable") for child in group["groups"]),
        }
    return cells


def read_table(group):
    def numbers(text):
        return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]
    return (numbers(group["complex"].get("index_1", "")), numbers(group["complex"].get("index_2", "")),
            numbers(group["complex"].get("values", "")))


def lookup(table, slew, load):
    first, second, values = table
    grid = numpy.array(values).reshape(len(first), len(second))
    rows = [numpy.interp(load, second, row) for row in grid]
    return float(numpy.interp(slew, first, rows))


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\s*(//[^\n]*|\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])*"
                           r"|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:])")


def tokens_of(path):
    text = open(path).read()
    position = 0
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: unexpected text {text[position:position + 40]!r}")
            return
        position = match.end()
        token = match.group(1)
        if not token.startswith("//"):
            yield token, position, text


def read_netlist(path):
    stream = tokens_of(path)
    token = None
    where = (0, "")

    def advance():
        nonlocal token, where
        try:
            token, position, text = next(stream)
            where = (position, text)
        except StopIteration:
            token = None
        return token

    def fail(message):
        position, text = where
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: {message} at {'the end of the file' if token is None else repr(token)}")

    def expect(value):
        if token != value:
            fail(f"expected {value!r}")
        advance()

    def name():
        if token is None or not re.match(r"[\\A-Za-z_]", token):
            fail("expected a name")
        value = token[1:] if token.startswith("\\") else token
        advance()
        if token == "[":
            advance()
            index = token
            advance()
            expect("]")
            value += f"[{index}]"
        return value

    def expression():
        if token == "{":
            advance()
            nets = expression()
            while token == ",":
                advance()
                nets.extend(expression())
            expect("}")
            return nets
        if token == ")":
            return []
        if re.match(r"\d+'", token):
            value = token
            advance()
            return [value]
        return [name()]

    ports = {}
    instances = []
    advance()
    expect("module")
    module = name()
    expect("(")
    while token != ")":
        advance()
    expect(")")
    expect(";")
    while token != "endmodule":
        if token is None:
            fail("end of file inside the module")
        if token in ("input", "output", "inout", "wire"):
            kind = token
            advance()
            width = None
            if token == "[":
                advance()
                msb = int(token)
                advance()
                expect(":")
                lsb = int(token)
                advance()
                expect("]")
                width = (msb, lsb)
            names = [name()]
            while token == ",":
                advance()
                names.append(name())
            expect(";")
            if kind != "wire":
                for port in names:
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{port}[{bit}]"] = kind
                    else:
                        ports[port] = kind
            continue
        master = name()
        instance = name()
        expect("(")
        connections = {}
        while token == ".":
            advance()
            pin = token
            advance()
            expect("(")
            connections[pin] = expression()
            expect(")")
            if token == ",":
                advance()
        expect(")")
        expect(";")
        instances.append((instance, master, connections))
    return module, ports, instances


# Cell classes

def cell_class(master, name):
    if CLOCK_NAMES.match(name):
        return "clock buffer"
    short = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    for title, pattern in CLASSES:
        if pattern is not None and re.match(pattern, short):
            return title
    return "other"


# Cone tracing

def trace_cones(instances, liberty):
    drivers = {}
    for index, (name, master, connections) in enumerate(instances):
        cell = liberty.get(master)
        if not cell:
            continue
        for pin, nets in connections.items():
            if pin not in cell["pins"]:
                raise Failure(f"{name}: pin {pin} is not a pin of {master}")
            if cell["pins"][pin]["direction"] == "output":
                for net in nets:
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers, {instances[drivers[net]][0]} and {name}")
                    drivers[net] = index

    def combinational(index):
        cell = liberty.get(instances[index][1])
        return cell is not None and not cell["sequential"]

    def cone(registers, pins):
        seen = set()
        frontier = []
        for index in registers:
            cell = liberty[instances[index][1]]
            for pin, nets in instances[index][2].items():
                details = cell["pins"].get(pin)
                if not details or details["direction"] != "input" or details["clock"]:
                    continue
                if (pin in DATA_PINS) == (pins == "data"):
                    frontier.extend(nets)
        while frontier:
            net = frontier.pop()
            index = drivers.get(net)
            if index is None or index in seen or not combinational(index):
                continue
            seen.add(index)
            cell = liberty[instances[index][1]]
            for pin, nets in instances[index][2].items():
                if cell["pins"].get(pin, {}).get("direction") == "input":
                    frontier.extend(nets)
        return seen

    return cone, drivers


# Chip figures from the placed layout

DEF_PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_placed(path, sizes):
    placed = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = DEF_PLACED.match(line)
            if match:
                master = match.group(2)
                if master not in sizes:
                    if master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad"):
                        raise Failure(f"{path}: no LEF size for {master}")
                    continue
                width, height = sizes[master]
                if match.group(6) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(4)) / units + width / 2
                y = int(match.group(5)) / units + height / 2
                placed[match.group(1).replace("\\", "")] = (master, x, y)
    if not placed:
        raise Failure(f"{path}: no placed components")
    return placed


def diamond_kernel(radius):
    span = numpy.arange(-radius, radius + 1)
    return (numpy.abs(span)[:, None] + numpy.abs(span)[None, :] <= radius).astype(float)


class Grid:
    """Bins of the placed logic, for the cluster cover"""

    def __init__(self, points, radius, step):
        self.step = step
        self.x0, self.y0 = points.min(axis=0) - step
        self.columns = int((points[:, 0].max() - self.x0) / step) + 2
        self.rows = int((points[:, 1].max() - self.y0) / step) + 2
        self.occupied = numpy.zeros((self.rows, self.columns), bool)
        self.occupied[self.bin(points[:, 1], self.y0), self.bin(points[:, 0], self.x0)] = True
        # A bin's cells lie within half a bin of its centre on each axis, so the
        # diamond is one bin short of the radius.
        self.reach = int(radius / step) - 1
        self.kernel = diamond_kernel(self.reach)
        self.shape = (self.rows + 2 * self.reach, self.columns + 2 * self.reach)
        self.kernel_fft = numpy.fft.rfft2(self.kernel, self.shape)
        self.sites = numpy.argwhere(self.occupied)

    def bin(self, values, origin):
        return ((values - origin) / self.step).astype(int)

    def footprint(self, site):
        row, column = site
        mask = numpy.zeros_like(self.occupied)
        bottom, top = max(row - self.reach, 0), min(row + self.reach + 1, self.rows)
        left, right = max(column - self.reach, 0), min(column + self.reach + 1, self.columns)
        mask[bottom:top, left:right] = self.kernel[bottom - row + self.reach:top - row + self.reach,
                                                   left - column + self.reach:right - column + self.reach] > 0
        return mask & self.occupied

    # Move a site off SRAMs, halos and the keep-out onto the nearest bin of logic
    def snap(self, row, column):
        distance = numpy.abs(self.sites[:, 0] - row) + numpy.abs(self.sites[:, 1] - column)
        return tuple(self.sites[numpy.argmin(distance)])

    # Add sites greedily until every bin of logic is covered, then drop every
    # site whose bins the others cover as well
    def complete(self, sites):
        sites = list(sites)
        uncovered = self.occupied.copy()
        for site in sites:
            uncovered &= ~self.footprint(site)
        while uncovered.any():
            gain = numpy.fft.irfft2(numpy.fft.rfft2(uncovered.astype(float), self.shape) * self.kernel_fft,
                                    self.shape)
            gain = numpy.rint(gain[self.reach:self.reach + self.rows, self.reach:self.reach + self.columns])
            gain[~self.occupied] = -1
            site = numpy.unravel_index(numpy.argmax(gain), gain.shape)
            sites.append(site)
            uncovered &= ~self.footprint(site)
        footprints = [self.footprint(site) for site in sites]
        count = numpy.sum(footprints, axis=0)
        kept = []
        for site, footprint in reversed(list(zip(sites, footprints))):
            if (count[footprint] >= 2).all():
                count -= footprint
            else:
                kept.append(site)
        return kept

    # Bins of logic pairwise more than two reaches apart need a cluster each,
    # which bounds the cover from below
    def separated(self, radius):
        limit = (2 * radius) / self.step + 2
        best = 0
        by_column = self.sites[numpy.lexsort((self.sites[:, 0], self.sites[:, 1]))]
        for order in (self.sites, self.sites[::-1], by_column, by_column[::-1]):
            chosen = []
            for site in order:
                if all(abs(site[0] - other[0]) + abs(site[1] - other[1]) > limit for other in chosen):
                    chosen.append(site)
            best = max(best, len(chosen))
        return best

    def centre(self, site):
        return (self.x0 + (site[1] + 0.5) * self.step, self.y0 + (site[0] + 0.5) * self.step)


# Diamond lattice at the best of its offsets, each site snapped onto logic and
# the gaps that snapping leaves filled greedily
def lattice_cover(grid, points, radius, offsets):
    best = None
    turned = numpy.stack([points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]], axis=1)
    for du in range(offsets):
        for dv in range(offsets):
            shift = numpy.array([du, dv]) * 2 * radius / offsets
            cells = {tuple(cell) for cell in numpy.floor((turned + shift) / (2 * radius)).astype(int)}
            sites = []
            for u, v in cells:
                centre_u = (u + 0.5) * 2 * radius - shift[0]
                centre_v = (v + 0.5) * 2 * radius - shift[1]
                x, y = (centre_u + centre_v) / 2, (centre_u - centre_v) / 2
                sites.append(grid.snap(int((y - grid.y0) / grid.step), int((x - grid.x0) / grid.step)))
            sites = grid.complete(sites)
            if best is None or len(sites) < len(best):
                best = sites
    return best


# Regular patterns: squares of side R centred on each cluster, and diamonds of
# radius R, each counted at the best offset of the pattern
def pattern_counts(points, radius, offsets=10):
    best_square = best_diamond = None
    turned = numpy.stack([points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]], axis=1)
    for dx in range(offsets):
        for dy in range(offsets):
            shift = numpy.array([dx, dy]) * radius / offsets
            squares = {tuple(cell) for cell in numpy.floor((points + shift) / radius).astype(int)}
            diamonds = {tuple(cell) for cell in numpy.floor((turned + shift * 2) / (2 * radius)).astype(int)}
            best_square = len(squares) if best_square is None else min(best_square, len(squares))
            best_diamond = len(diamonds) if best_diamond is None else min(best_diamond, len(diamonds))
    return best_square, best_diamond


# Flow settings

def dont_use_patterns(paths):
    patterns = []
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for match in re.finditer(r"^\s*export\s+DONT_USE_CELLS\s*[+?:]?=\s*(.*)$", text, flags=re.M):
            patterns.extend(match.group(1).split())
    return patterns


def layer_resistance(path, layers):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match and match.group(1) in layers:
            values[match.group(1)] = float(match.group(2)) * 1000.0
    if set(values) != set(layers):
        raise Failure(f"{path}: no resistance for {sorted(set(layers) - set(values))}")
    return values


def read_recipe(path):
    lines = [line.strip() for line in open(path) if line.strip()]
    if not lines or not lines[0].startswith("#"):
        raise Failure(f"{path}: no title comment on the first line")
    recipe = []
    for line in lines:
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[2].isdigit() or not re.fullmatch(r"[a-z][a-z0-9]*", words[0]):
            raise Failure(f"{path}: line {line!r} is not KIND MASTER COUNT")
        recipe.append((words[0], words[1], int(words[2])))
    return recipe


# Tables

def rst_table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            numeric = column > 0 and re.fullmatch(r"[-+\d.,%]+", value or "-")
            cells.append(value.rjust(widths[column]) if numeric else value.ljust(widths[column]))
        return " ".join(cells).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def section(title):
    return f"\n{title}\n{'-' * len(title)}\n\n"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of the units by class and size the spare clusters")
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("--liberty", default=os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--lefs", help="file that lists every LEF view of the layout, for --def")
    parser.add_argument("--def", dest="def_path", help="placed layout for the cluster cover")
    parser.add_argument("--rc", default=os.path.join(PLATFORM, "setRC.tcl"), help="layer RC of the platform")
    parser.add_argument("--make", nargs="*", default=[os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                                   "flow", "config.mk"),
                                                      os.path.join(PLATFORM, "config.mk")],
                        help="make files whose DONT_USE_CELLS apply")
    parser.add_argument("--recipe", help="spare cluster recipe to check")
    parser.add_argument("--radius", type=float, default=150.0, help="Manhattan reach of a cluster, um")
    parser.add_argument("--offsets", type=int, default=12, help="lattice offsets tried on each axis")
    parser.add_argument("--wire", type=float, default=640.0, help="wire length a spare buffer drives, um")
    parser.add_argument("--wire-cap", type=float, default=0.2, help="wire capacitance, fF/um")
    parser.add_argument("--input-slew", type=float, default=0.2, help="slew at the buffer input, ns")
    parser.add_argument("--share", type=float, default=0.02, help="spare cells per logic cell")
    parser.add_argument("--output", help="file for the tables (default stdout)")
    args = parser.parse_args()

    try:
        # Read the views
        progress(f"reading {args.liberty}")
        liberty = read_liberty(args.liberty)
        progress(f"{len(liberty)} cells in the Liberty view")
        digest = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()
        progress(f"reading {args.netlist} (sha256 {digest[:12]})")
        module, ports, instances = read_netlist(args.netlist)
        progress(f"module {module}: {len(instances)} instances, {len(ports)} port bits")

        standard = [index for index, (_, master, _) in enumerate(instances)
                    if master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad")]
        missing = sorted({instances[index][1] for index in standard if instances[index][1] not in liberty})
        if missing:
            raise Failure(f"standard cells missing from the Liberty view: {', '.join(missing)}")
        blocks = collections.Counter(master for _, master, _ in instances if master not in liberty)
        progress("stops at " + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items())))

        # Sort the registers and the ECO's cells into units
        cone, drivers = trace_cones(instances, liberty)
        progress(f"{len(drivers)} nets driven by standard cells")
        classes = [cell_class(master, name) for name, master, _ in instances]
        registers = {index for index in standard if liberty[instances[index][1]]["sequential"]}
        members = []
        reach = []
        for title, column, prefixes, names in UNITS:
            own = {index for index in registers
                   if instances[index][0].startswith(prefixes) and not instances[index][0].startswith(ECO_NAMES)}
            named = {index for index in standard if names and instances[index][0].startswith(names)}
            if prefixes and not own:
                raise Failure(f"no registers of the {title} ({', '.join(prefixes)})")
            if names and not named:
                raise Failure(f"no cells of the {title} ({', '.join(names)})")
            data = cone(own, "data")
            control = cone(own, "control") - data
            unit = own | data | control | named
            members.append(unit)
            reach.append((len(own | (named & registers)), len(data), len(control), len(named - registers)))
            progress(f"{title}: {len(own | (named & registers))} registers, {len(data)} cells in the D cones, "
                     f"{len(control)} more through scan and reset pins, {len(named - registers)} taken by name")
        union = set().union(*members)

        # Count by class and master
        # Repair cells are counted apart too: hold delay cells on the scan links
        # and rebuffering inverters would otherwise set the mix.
        kept = {index for index in union if not REPAIR_NAMES.match(instances[index][0])}
        columns = [column for _, column, _, _ in UNITS] + ["Four units", "Less repair", "Chip"]
        groups = members + [union, kept, set(standard)]
        by_class = [collections.Counter(classes[index] for index in group) for group in groups]
        by_master = [collections.Counter((classes[index], instances[index][1]) for index in group)
                     for group in groups]

        out = ["Spare cell mix\n==============\n\n",
               f"Generated by scripts/spare_mix.py from {args.netlist} (sha256 {digest[:12]}), "
               f"Liberty {os.path.basename(args.liberty)}.\n"]

        out.append(section("Cells by class"))
        rows = []
        for title, _ in CLASSES:
            counts = [counter[title] for counter in by_class]
            if any(counts):
                rows.append([title] + counts[:-1] + [f"{100.0 * counts[-2] / len(kept):.1f}%", counts[-1]])
        rows.append(["all"] + [len(group) for group in groups[:-1]] + ["100.0%", len(groups[-1])])
        out.append(rst_table(["Class"] + columns[:-1] + ["Share", "Chip"], rows))
        out.append("\nA cell in the cones of several units is counted in each. Four units counts it once, "
                   "and Less repair leaves out the cells that repair named (rebuffer, fanout, load_slew, "
                   "max_cap, hold). Share is of Less repair.\n")

        out.append(section("Masters"))
        rows = []
        for title, _ in CLASSES:
            masters = sorted({master for counter in by_master for (kind, master) in counter if kind == title})
            for master in masters:
                rows.append([title, master] + [counter[(title, master)] for counter in by_master])
        out.append(rst_table(["Class", "Master"] + columns, rows))

        # Sharing between units
        out.append(section("Reach and sharing"))
        rows = []
        for number, (title, _, _, _) in enumerate(UNITS):
            others = set().union(*(members[other] for other in range(len(UNITS)) if other != number))
            eco = {index for index in members[number] if instances[index][0].startswith(ECO_NAMES)}
            repair = {index for index in members[number] if REPAIR_NAMES.match(instances[index][0])}
            rows.append([title] + list(reach[number]) + [len(members[number] & others), len(eco), len(repair)])
        out.append(rst_table(["Unit", "Registers", "D cones", "Scan, reset only", "Taken by name",
                              "Shared", "ECO cells", "Repair cells"], rows))
        cones = cone(registers, "data")
        combinational = [index for index in standard if index not in registers and classes[index] not in
                         ("tie", "clock buffer") and not PHYSICAL.match(instances[index][1])]
        loose = [index for index in combinational if index not in cones]
        out.append(f"\n{len(loose)} of the chip's {len(combinational)} logic gates, buffers and delay cells "
                   "lie in no register's D cone (they feed only pads, SRAM pins, scan links, resets or "
                   "scan enables).\n")
        progress(f"{len(loose)} gates in no register's D cone")

        # Logic cells of the chip
        logic = [index for index in standard
                 if classes[index] != "tie" and not PHYSICAL.match(instances[index][1])]
        clock = [index for index in logic if classes[index] == "clock buffer"]
        repair = [index for index in logic if REPAIR_NAMES.match(instances[index][0])]
        repair_kinds = collections.Counter(classes[index] for index in repair)
        core = len(logic) - len(clock) - len(repair)
        out.append(section("Logic cells of the chip"))
        rows = [["standard cells in the netlist", len(standard), ""],
                ["tie cells", by_class[-1]["tie"], ""],
                ["fill, decap and antenna cells in the netlist",
                 sum(1 for index in standard if PHYSICAL.match(instances[index][1])), ""],
                ["logic cells", len(logic), f"{args.share * len(logic):.0f}"],
                ["of them clock tree and balance cells", len(clock), ""],
                ["of them repair buffers, inverters and delay cells", len(repair), ""],
                ["logic cells without clock and repair cells", core, f"{args.share * core:.0f}"],
                ["registers", len(registers), ""]]
        out.append(rst_table(["Figure", "Cells", f"{100 * args.share:.0f}%"], rows))
        out.append("\nRepair cells by class: " + ", ".join(f"{count} {kind}" for kind, count in
                                                          repair_kinds.most_common()) + ".\n")
        progress(f"{len(logic)} logic cells, {core} without {len(clock)} clock and {len(repair)} repair cells")

        # Buffer over one strip
        resistance = layer_resistance(args.rc, ("Metal3",))
        wire_cap = args.wire * args.wire_cap / 1000.0
        out.append(section("Buffer over one strip"))
        rows = []
        for master in sorted((name for name in liberty if re.fullmatch(r"sg13g2_buf_\d+", name)),
                             key=lambda name: int(name.rsplit("_", 1)[1])):
            pins = liberty[master]["pins"]
            load = wire_cap + pins["A"]["capacitance"]
            tables = pins["X"]["tables"]
            delay = max(lookup(tables[("A", kind)], args.input_slew, load) for kind in ("cell_rise", "cell_fall"))
            slew = max(lookup(tables[("A", kind)], args.input_slew, load)
                       for kind in ("rise_transition", "fall_transition"))
            elmore = resistance["Metal3"] * args.wire * (wire_cap / 2 + pins["A"]["capacitance"]) * 1e-3
            far = math.hypot(slew, math.log(4) * elmore)
            rows.append([master, f"{liberty[master]['area']:.2f}", f"{pins['X']['max_capacitance']:.3f}",
                         f"{load:.3f}", f"{delay:.3f}", f"{slew:.3f}", f"{far:.3f}", f"{delay + elmore:.3f}"])
        out.append(rst_table(["Master", "Area um2", "Max load pF", "Load pF", "Delay ns", "Slew ns",
                              "Far-end slew ns", "Far-end delay ns"], rows))
        out.append(f"\nLoad: {args.wire:.0f} um at {args.wire_cap} fF/um and one buffer input, "
                   f"input slew {args.input_slew} ns, slow corner. The wire is taken as Metal3 "
                   f"({resistance['Metal3']:.2f} ohm/um), and the far end adds ln 4 times the Elmore "
                   "delay to the slew in quadrature (20% to 80%).\n")

        # Cover of the logic by clusters
        picks = []
        if args.def_path:
            lefs = open(args.lefs).read().split() if args.lefs else [args.lef]
            sizes = read_sizes(lefs)
            progress(f"reading {args.def_path}")
            placed = read_placed(args.def_path, sizes)
            points = numpy.array([(x, y) for master, x, y in placed.values()
                                  if master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad")
                                  and master in liberty and not PHYSICAL.match(master)
                                  and not re.match(r"sg13g2_(tie|Filler|Corner)", master)])
            physical = collections.Counter(re.sub(r"_\d+$", "", master) for master, _, _ in placed.values()
                                           if PHYSICAL.match(master))
            progress(f"{len(points)} placed logic cells, covering them at {args.radius:.0f} um")
            grid = Grid(points, args.radius, 5.0)
            greedy = grid.complete([])
            progress(f"greedy cover: {len(greedy)} clusters")
            lattice = lattice_cover(grid, points, args.radius, args.offsets)
            progress(f"lattice cover: {len(lattice)} clusters")
            square, diamond = pattern_counts(points, args.radius)
            bound = grid.separated(args.radius)
            picks = [grid.centre(site) for site in min(lattice, greedy, key=len)]
            area = 2 * args.radius ** 2
            out.append(section("Cluster cover"))
            rows = [["placed logic cells", len(points)],
                    ["logic more than 2R apart, a lower bound", bound],
                    ["box of the logic, um", "({:.0f}, {:.0f}) to ({:.0f}, {:.0f})".format(
                        *points.min(axis=0), *points.max(axis=0))],
                    ["squares of side R that hold logic", square],
                    ["diamonds of radius R that hold logic", diamond],
                    ["greedy cover, clusters on logic", len(greedy)],
                    [f"diamond lattice snapped onto logic, gaps filled, best of {args.offsets ** 2} offsets",
                     len(lattice)]]
            out.append(rst_table(["Figure", "Value"], rows))
            out.append(f"\nR is {args.radius:.0f} um of Manhattan distance, and one cluster reaches at most "
                       f"{area / 1e6:.3f} mm2. The layout also holds "
                       + ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items()))
                       + " cells, which the netlist leaves out.\n\n")
            out.append(rst_table(["Cluster", "x um", "y um"],
                                 [[number + 1, f"{x:.0f}", f"{y:.0f}"] for number, (x, y) in enumerate(picks)]))
            progress(f"cover: {len(picks)} clusters, {square} squares, {diamond} diamonds of the regular patterns")

        # Check the recipe against the kit
        if args.recipe:
            recipe = read_recipe(args.recipe)
            patterns = dont_use_patterns(args.make)
            macros = {line.split()[1] for line in open(args.lef) if line.startswith("MACRO ")}
            problems = []
            for kind, master, count in recipe:
                if master not in macros:
                    problems.append(f"{master} is not in {args.lef}")
                if any(fnmatch.fnmatch(master, pattern) for pattern in patterns) or \
                        liberty.get(master, {}).get("dont_use"):
                    problems.append(f"{master} is a don't-use cell")
                if count < 1:
                    problems.append(f"{kind} has no cells")
            if problems:
                raise Failure(f"{args.recipe}: " + "; ".join(problems))
            size = sum(count for _, _, count in recipe)
            area = sum(count * liberty[master]["area"] for _, master, count in recipe)
            out.append(section("Recipe"))
            out.append(rst_table(["Kind", "Master", "Per cluster", "Area um2"],
                                 [[kind, master, count, f"{count * liberty[master]['area']:.1f}"]
                                  for kind, master, count in recipe] + [["all", "", size, f"{area:.1f}"]]))
            if picks:
                pool = size * len(picks)
                out.append(f"\nAt the {len(picks)} clusters of the cover the pool holds {pool} cells and "
                           f"{pool / size * area / 1e6:.4f} mm2, {100.0 * pool / len(logic):.2f}% of the logic cells "
                           f"and {100.0 * pool / core:.2f}% of those without clock and repair cells.\n")
            progress(f"recipe: {len(recipe)} kinds, {size} cells a cluster, masters in the LEF and usable "
                     f"(don't-use: {' '.join(patterns)})")
    except (Failure, OSError, KeyError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1

    text = "".join(out)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        progress(f"wrote {args.output}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
