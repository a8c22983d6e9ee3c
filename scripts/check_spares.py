#!/usr/bin/env python3
"""Spare clusters and decap cells of a routed DEF"""

import argparse
import csv
import json
import os
import re
import sys
import time
import traceback

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
IO_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_io", "lef",
                      "sg13g2_io.lef")

CLUSTER_CELL = re.compile(r"spare_c(\d\d)_([A-Za-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_c(\d\d)_low_(\d+)$")
DECAP = re.compile(r"decap_\d+$")
DECAP_MASTERS = ("sg13g2_decap_4", "sg13g2_decap_8")
TIE_KIND = "tie"
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
TIE_LAYERS = ("Metal1", "Via1", "Metal2")
SCAN_PINS = ("SCD", "SCE")
SCAN_PORT = "SCAN_EN"
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
REGIONS = ("west", "elbow", "south")


class ReadError(Exception):
    pass


class Macro:
    def __init__(self):
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, *directions):
        return [pin for pin, direction in self.pins.items() if direction in directions]


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.net_pins = {}
        self.net_use = {}
        self.special_nets = set()
        self.instance_pins = {}
        self.wiring = {}
        self.ended = False


class Report:
    def __init__(self):
        self.checks = []
        self.figures = {}
        self.pending = {}
        self.pending_path = None
        self.used = None

    def note(self, text):
        print(f"spare check: {text}", flush=True)

    # Print a result, marked open or stale when the pending file has its row
    def result(self, name, passed, text, details=(), pendable=True):
        key = pending_key(name)
        row = pendable and key in self.pending
        status = "PASS" if passed and not row else "FAIL"
        self.note(f"{status} {name}: {text}")
        check = {"check": name, "status": status, "result": text}
        if pendable:
            check["key"] = key
        if row and passed:
            self.note(f"    pending row {key} has nothing open; remove it")
            check["stale"] = key
        elif row:
            self.note(f"OPEN {name}: held open by pending row {key} of {self.pending_path}")
            check["open"] = key
        details = list(details)
        for detail in details[:10]:
            self.note(f"    {detail}")
        if len(details) > 10:
            self.note(f"    and {len(details) - 10} more")
        self.checks.append(check)

    def failed(self):
        return [check["check"] for check in self.checks if check["status"] == "FAIL"]

    def open(self):
        return [check["check"] for check in self.checks if "open" in check]


def pending_key(name):
    return "spare_" + name.replace(" ", "_")


# Keys of the coverage checks that a run with a used list makes
def after_use_keys(recipe_path):
    try:
        return {pending_key(f"coverage after use {kind}") for kind in read_recipe(recipe_path)}
    except (ReadError, OSError):
        return set()


# Read the spare rows of the pending file
def read_pending(path):
    rows = {}
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            if not line.strip() or not line.startswith("spare_"):
                continue
            key, _, reason = line.rstrip("\n").partition("  ")
            if not re.fullmatch(r"spare_[a-z0-9_]+", key) or not reason.strip():
                raise ReadError(f"{path} line {number} is not '<key>  <reason>': {line.strip()[:80]}")
            rows[key] = reason.strip()
    return rows


# Read the used spares, one '<instance> <master> <role>' a line
def read_used(path):
    entries = []
    unparsed = []
    with open(path) as used:
        for number, line in enumerate(used, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                unparsed.append(f"{path} line {number} is not '<instance> <master> <role>': {text[:80]}")
                continue
            entries.append((number, fields[0], fields[1], fields[2]))
    return entries, unparsed


def read_recipe(path):
    recipe = {}
    with open(path) as recipe_file:
        for number, line in enumerate(recipe_file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or not re.fullmatch(r"[a-z0-9]+", fields[0]) or not fields[2].isdigit() \
                    or fields[0] == TIE_KIND or fields[0] in recipe or int(fields[2]) == 0:
                raise ReadError(f"{path} line {number} is not '<kind> <master> <count>': {text}")
            recipe[fields[0]] = (fields[1], int(fields[2]))
    if not recipe:
        raise ReadError(f"{path} names no spare kind")
    return recipe


# Read one LEF's macros, sites and vias
def read_lef(path, macros, sites, vias):
    block = None
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            tokens = line.replace(";", " ; ").split()
            if not tokens:
                continue
            keyword = tokens[0].upper()
            if block is None:
                if keyword == "PROPERTYDEFINITIONS":
                    block = name = keyword
                elif keyword in ("MACRO", "SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE") and len(tokens) > 1:
                    block, name = keyword, tokens[1]
                    if block == "MACRO":
                        macros[name] = Macro()
                    elif block == "VIA":
                        vias[name] = set()
                continue
            if keyword == "END" and tokens[1:2] == [name]:
                block = name = pin = None
            elif block == "SITE" and keyword == "SIZE":
                sites[name] = (float(tokens[1]), float(tokens[3]))
            elif block == "VIA" and keyword == "LAYER":
                vias[name].add(tokens[1])
            elif block == "MACRO":
                macro = macros[name]
                if keyword == "PIN":
                    pin = tokens[1]
                    macro.pins[pin] = None
                elif keyword == "END" and tokens[1:2] == [pin]:
                    pin = None
                elif pin is None and keyword == "CLASS":
                    macro.kind = " ".join(token for token in tokens[1:] if token != ";")
                elif pin is None and keyword == "SIZE":
                    macro.width, macro.height = float(tokens[1]), float(tokens[3])
                elif pin and keyword == "DIRECTION":
                    if macro.pins[pin] != "SUPPLY":
                        macro.pins[pin] = tokens[1]
                elif pin and keyword == "USE" and tokens[1] in ("POWER", "GROUND"):
                    macro.pins[pin] = "SUPPLY"
    if block is not None:
        raise ReadError(f"{path} ends inside {block} {name}")


# Yield one section's statements
def statements(numbered, section, path):
    lines = []
    for number, line in numbered:
        text = line.strip()
        if not text:
            continue
        if not lines:
            if text.startswith("END ") and text.split()[1] == section:
                return
            if not text.startswith("- "):
                raise ReadError(f"{path} line {number}: unparsed line in {section}: {text[:80]}")
        lines.append(text)
        if text.endswith(";"):
            yield number, lines
            lines = []
    raise ReadError(f"{path} ends inside {section}")


def read_component(layout, number, lines, path):
    tokens = " ".join(lines).split()
    if len(tokens) < 4 or tokens[-1] != ";":
        raise ReadError(f"{path} line {number}: unparsed component")
    name, master = tokens[1], tokens[2]
    place = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            at = tokens.index(status, 3)
            if tokens[at + 1] != "(" or tokens[at + 4] != ")" or tokens[at + 5] not in ORIENTATIONS \
                    or not tokens[at + 2].lstrip("-").isdigit() or not tokens[at + 3].lstrip("-").isdigit():
                raise ReadError(f"{path} line {number}: unparsed placement of {name}")
            place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            break
    layout.components[name] = (master, place)


# Read a net's pins and wiring
def read_net(layout, number, lines, path, special, wanted):
    tokens = " ".join(lines).split()
    name = tokens[1]
    at = 2
    pins = []
    while tokens[at] == "(":
        close = tokens.index(")", at)
        if close < at + 3:
            raise ReadError(f"{path} line {number}: unparsed pin of net {name}")
        instance, pin = tokens[at + 1], tokens[at + 2]
        if instance != "*":
            pins.append((instance, pin))
            layout.instance_pins.setdefault(instance, {})[pin] = name
        at = close + 1
    if tokens[at] not in ("+", ";") or tokens[-1] != ";":
        raise ReadError(f"{path} line {number}: unparsed net {name} at '{tokens[at]}'")
    layout.net_pins[name] = pins
    if special:
        layout.special_nets.add(name)
    use = tokens.index("USE", at) if "USE" in tokens else None
    if use and tokens[use - 1] == "+":
        layout.net_use[name] = tokens[use + 1]
    if not special and wanted(name, pins):
        layout.wiring[name] = read_wiring(tokens, at, name, path, number)


# List the wiring's layers and vias
def read_wiring(tokens, at, name, path, number):
    layers = []
    vias = []
    in_wiring = False
    expect_layer = False
    while at < len(tokens):
        token = tokens[at]
        if expect_layer:
            layers.append(token)
            expect_layer = False
        elif token == "+":
            in_wiring = tokens[at + 1] in WIRING
            expect_layer = in_wiring
            at += 1
        elif not in_wiring or token == ";":
            pass
        elif token == "NEW":
            expect_layer = True
        elif token == "(":
            at = tokens.index(")", at)
        elif token in ("RECT", "VIRTUAL"):
            at = tokens.index(")", at)
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            at += 1
        elif token == "DO":
            at += 5
        elif token in ("TAPER",) or token in ORIENTATIONS:
            pass
        elif token.lstrip("-").isdigit() or token == "*":
            raise ReadError(f"{path} line {number}: unparsed wiring of net {name} at '{token}'")
        else:
            vias.append(token)
        at += 1
    return layers, vias


def read_def(path, wanted):
    layout = Layout()
    declared = {}
    counted = {}
    readers = {
        "COMPONENTS": lambda number, lines: read_component(layout, number, lines, path),
        "NETS": lambda number, lines: read_net(layout, number, lines, path, False, wanted),
        "SPECIALNETS": lambda number, lines: read_net(layout, number, lines, path, True, wanted),
        "VIAS": lambda number, lines: read_def_via(layout, lines),
    }
    with open(path) as handle:
        numbered = enumerate(handle, 1)
        for number, line in numbered:
            tokens = line.split()
            if not tokens:
                continue
            keyword = tokens[0]
            try:
                if keyword == "UNITS":
                    layout.units = int(tokens[3])
                elif keyword == "ROW":
                    read_row(layout, tokens)
                elif keyword in readers:
                    declared[keyword] = int(tokens[1])
                    counted[keyword] = 0
                    for number, lines in statements(numbered, keyword, path):
                        readers[keyword](number, lines)
                        counted[keyword] += 1
                elif keyword == "END" and tokens[1:2] == ["DESIGN"]:
                    layout.ended = True
            except (ValueError, IndexError) as error:
                raise ReadError(f"{path} line {number}: unparsed {keyword} statement ({error})")
    if not layout.ended:
        raise ReadError(f"{path} has no END DESIGN line, so it is cut short")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise ReadError(f"{path} has no {section} section")
    for section in declared:
        if declared[section] != counted[section]:
            raise ReadError(f"{path} declares {declared[section]} {section} but holds {counted[section]}")
    if layout.units is None or not layout.rows:
        raise ReadError(f"{path} has no UNITS line or no ROW")
    return layout


def read_row(layout, tokens):
    x, y = int(tokens[3]), int(tokens[4])
    columns = rows = 1
    step_x = step_y = 0
    if "DO" in tokens:
        at = tokens.index("DO")
        columns, rows = int(tokens[at + 1]), int(tokens[at + 3])
        if "STEP" in tokens:
            step_x, step_y = int(tokens[at + 5]), int(tokens[at + 6])
    layout.rows.append((tokens[2], x, y, columns, rows, step_x, step_y))


def read_def_via(layout, lines):
    tokens = " ".join(lines).split()
    layers = set()
    for at, token in enumerate(tokens):
        if token == "LAYERS":
            layers.update(tokens[at + 1:at + 4])
        elif token in ("RECT", "POLYGON"):
            layers.add(tokens[at + 1])
    layout.vias[tokens[1]] = layers


def centre(place, macro, units):
    x, y, orientation = place
    width, height = macro.width * units, macro.height * units
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# Find the core regions
def find_regions(layout, sites, report):
    units = layout.units
    left = bottom = right = top = None
    for site, x, y, columns, rows, step_x, step_y in layout.rows:
        if site not in sites:
            raise ReadError(f"site {site} of the rows is in no LEF")
        site_width, site_height = sites[site][0] * units, sites[site][1] * units
        x_end = x + (columns - 1) * step_x + site_width
        y_end = y + (rows - 1) * step_y + site_height
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = x_end if right is None else max(right, x_end)
        top = y_end if top is None else max(top, y_end)
    west_edge = left + 0.4 * (right - left)
    south_edge = bottom + 0.4 * (top - bottom)
    report.note(f"core ({left / units:.2f}, {bottom / units:.2f}) to ({right / units:.2f}, {top / units:.2f}) um "
                f"from {len(layout.rows)} rows, west strip x < {west_edge / units:.2f} um, "
                f"south strip y < {south_edge / units:.2f} um")

    def region(x, y):
        if not (left <= x <= right and bottom <= y <= top):
            return None
        if x < west_edge:
            return "elbow" if y < south_edge else "west"
        return "south" if y < south_edge else None
    return region


# Collect the scan nets
def find_scan_nets(layout, macros, spare_names, report):
    flops = set()
    reach = set()
    for net, pins in layout.net_pins.items():
        for instance, pin in pins:
            if pin in SCAN_PINS and instance not in spare_names and instance in layout.components:
                macro = macros.get(layout.components[instance][0])
                if macro and pin in macro.pins:
                    reach.add(net)
                    flops.add(instance)

    starts = [net for net, pins in layout.net_pins.items() if ("PIN", SCAN_PORT) in pins]
    tree = set(starts)
    waiting = list(starts)
    while waiting:
        net = waiting.pop()
        for instance, pin in layout.net_pins[net]:
            if instance == "PIN" or instance not in layout.components:
                continue
            macro = macros.get(layout.components[instance][0])
            if macro is None or pin not in macro.pins:
                continue
            inputs = macro.signal_pins("INPUT")
            outputs = macro.signal_pins("OUTPUT")
            if macro.kind.startswith("PAD") and macro.pins[pin] == "INOUT":
                follow = outputs
            elif inputs == [pin] and len(outputs) == 1:
                follow = outputs
            else:
                continue
            for output in follow:
                driven = layout.instance_pins.get(instance, {}).get(output)
                if driven and driven not in tree:
                    tree.add(driven)
                    waiting.append(driven)
    report.note(f"scan nets: {len(reach)} reach an SCD or SCE pin of {len(flops)} flip-flops, "
                f"{len(tree)} in the {SCAN_PORT} tree, {len(reach | tree)} in all")
    return reach | tree, bool(starts), len(flops)


class Design:
    def __init__(self, layout, macros, standard_cells, vias):
        self.layout = layout
        self.macros = macros
        self.standard_cells = standard_cells
        self.vias = vias
        self.units = layout.units
        self.clusters = {}
        self.strays = []
        for name, (master, place) in layout.components.items():
            match = CLUSTER_CELL.match(name)
            if match and master not in standard_cells:
                self.strays.append(f"{name} is {master}, which is not a standard cell")
            elif match:
                cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
                self.clusters.setdefault(cluster, {}).setdefault(kind, []).append((index, name, master, place))
            elif name.startswith("spare_"):
                self.strays.append(f"{name} ({master}) does not follow spare_c<kk>_<kind>_<i>")
        self.cluster_cells = {cell[1]: (cluster, kind, cell[2], cell[3]) for cluster, kinds in self.clusters.items()
                              for kind, cells in kinds.items() for cell in cells}
        self.spare_cells = {name: cell for name, cell in self.cluster_cells.items() if cell[1] != TIE_KIND}
        self.tie_cells = {name: cell for name, cell in self.cluster_cells.items() if cell[1] == TIE_KIND}
        self.used = {}
        self.tied_pins = {}
        self.tie_nets = {}
        self.candidates = {net for net in layout.net_pins if TIE_NET.match(net)}
        self.candidates |= {layout.instance_pins[name][TIE_PIN] for name in self.tie_cells
                            if TIE_PIN in layout.instance_pins.get(name, {})}

    def net_of(self, instance, pin):
        return self.layout.instance_pins.get(instance, {}).get(pin)

    def loads(self, instance, pin):
        net = self.net_of(instance, pin)
        return len(self.layout.net_pins.get(net, [])) - 1 if net else 0

    def unused_spares(self):
        return {name: cell for name, cell in self.spare_cells.items() if name not in self.used}

    def used_note(self, what):
        if not self.used:
            return ""
        cells = "spare" if len(self.used) == 1 else "spares"
        return f", {what} of {len(self.used)} used {cells} not checked"


def check_clusters(design, report, expected):
    numbers = sorted(design.clusters)
    report.figures["clusters"] = len(numbers)
    if not numbers:
        report.result("clusters", False, "no cell named spare_c<kk>_<kind>_<i> in the layout", design.strays)
        return
    missing = [f"c{number:02d}" for number in range(numbers[-1] + 1) if number not in design.clusters]
    problems = list(design.strays)
    if missing:
        problems.append("missing " + ", ".join(missing))
    if expected is not None and len(numbers) != expected:
        problems.append(f"{len(numbers)} clusters, {expected} expected")
    text = f"{len(numbers)} clusters, c{numbers[0]:02d} to c{numbers[-1]:02d}"
    if missing:
        text += f", {len(missing)} missing ({', '.join(missing[:5])})"
    report.result("clusters", not problems, text, problems)


def check_recipe(design, report, recipe):
    if not design.clusters:
        report.result("recipe", False, "no cluster to compare with the recipe")
        return
    problems = []
    for cluster, kinds in sorted(design.clusters.items()):
        for kind in sorted(set(kinds) - set(recipe) - {TIE_KIND}):
            problems.append(f"c{cluster:02d}: kind '{kind}' is not in the recipe")
        for kind, (master, count) in recipe.items():
            cells = kinds.get(kind, [])
            indices = sorted(cell[0] for cell in cells)
            if indices != list(range(count)):
                problems.append(f"c{cluster:02d}: {kind} cells numbered {indices}, recipe has {count}")
            problems += [f"{cell[1]} is {cell[2]}, recipe has {master}" for cell in cells if cell[2] != master]
        ties = kinds.get(TIE_KIND, [])
        if not ties:
            problems.append(f"c{cluster:02d}: no tie cell")
        problems += [f"{cell[1]} is {cell[2]}, not {TIE_MASTER}" for cell in ties if cell[2] != TIE_MASTER]
    report.figures["spare_cells"] = len(design.spare_cells)
    report.figures["tie_cells"] = len(design.tie_cells)
    per_cluster = sum(count for _, count in recipe.values())
    report.result("recipe", not problems,
                  f"{len(design.spare_cells)} spare cells and {len(design.tie_cells)} tie cells in "
                  f"{len(design.clusters)} clusters, recipe {per_cluster} spare cells per cluster", problems)


def check_regions(design, report, recipe, region):
    table = {}
    problems = []
    units = design.units
    for name, (_, kind, master, place) in sorted(design.cluster_cells.items()):
        where = None
        if place is None:
            problems.append(f"{name} is not placed")
        else:
            where = region(*centre(place, design.macros[master], units))
            if where is None:
                problems.append(f"{name} at ({place[0] / units:.2f}, {place[1] / units:.2f}) um is outside the "
                                f"three regions")
        table.setdefault(kind, dict.fromkeys(REGIONS + (None,), 0))[where] += 1

    # Print the count table
    report.note(f"{'kind':6} {'west':>6} {'elbow':>6} {'south':>6} {'total':>6}")
    for kind in list(recipe) + [TIE_KIND] + sorted(set(table) - set(recipe) - {TIE_KIND}):
        counts = table.get(kind, dict.fromkeys(REGIONS + (None,), 0))
        report.note(f"{kind:6} " + " ".join(f"{counts[where]:6d}" for where in REGIONS)
                    + f" {sum(counts.values()):6d}")
        for where in REGIONS:
            report.figures[f"{kind}_{where}"] = counts[where]

    if not design.cluster_cells:
        report.result("regions", False, "no cluster cell", problems)
        return
    in_regions = {where: sum(counts[where] for counts in table.values()) for where in REGIONS}
    text = ", ".join(f"{in_regions[where]} {where}" for where in REGIONS)
    report.result("regions", not problems, f"{len(design.cluster_cells)} cluster cells, {text}", problems)


def check_used(design, report, recipe, entries, unparsed):
    problems = list(unparsed)
    seen = set()
    for number, name, master, role in entries:
        cell = design.cluster_cells.get(name)
        if name in seen:
            problems.append(f"{name} is listed twice (line {number})")
            continue
        seen.add(name)
        if name not in design.layout.components:
            problems.append(f"{name} is not in the layout")
        elif cell is None:
            problems.append(f"{name} ({design.layout.components[name][0]}) is not a spare cluster cell")
        elif cell[1] == TIE_KIND:
            # A tie cell is listed only to hold a design pin low, named as 'tie INSTANCE/PIN'
            tied = re.fullmatch(r"tie (\S+)/(\S+)\b.*", role)
            if master != TIE_MASTER or not tied:
                problems.append(f"{name} is a tie cell, listed without 'tie INSTANCE/PIN' as its role")
            elif tied.group(2) not in design.layout.instance_pins.get(tied.group(1), {}):
                problems.append(f"{name} ties {tied.group(1)}/{tied.group(2)}, which the layout does not have")
            else:
                design.tied_pins.setdefault(name, set()).add((tied.group(1), tied.group(2)))
                report.note(f"used {name} {master}: {role}")
        elif cell[2] != master:
            problems.append(f"{name} is {cell[2]}, listed as {master}")
        elif not any(design.loads(name, pin) for pin in design.macros[master].signal_pins("OUTPUT", "INOUT")):
            problems.append(f"{name} is listed as used but its output drives nothing")
        else:
            design.used[name] = cell
            report.note(f"used {name} {master}: {role}")

    # Count the used spares by cluster and kind
    by_cluster = {}
    by_kind = dict.fromkeys(recipe, 0)
    for name, (cluster, kind, _, _) in sorted(design.used.items(), key=lambda item: list(by_kind).index(item[1][1])):
        counts = by_cluster.setdefault(f"c{cluster:02d}", {})
        counts[kind] = counts.get(kind, 0) + 1
        by_kind[kind] += 1
    for cluster, counts in sorted(by_cluster.items()):
        report.note(f"used in {cluster}: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
        report.figures[f"used_{cluster}"] = ", ".join(f"{kind} {count}" for kind, count in counts.items())
    for kind, count in by_kind.items():
        report.figures[f"used_{kind}"] = count
    report.figures["used_spares"] = len(design.used)
    report.used = {"by_cluster": by_cluster, "by_kind": by_kind,
                   "cells": [{"instance": name, "master": master, "role": role, "line": number}
                             for number, name, master, role in entries if name in design.used]}

    kinds = ", ".join(f"{kind} {count}" for kind, count in by_kind.items() if count)
    clusters = "cluster" if len(by_cluster) == 1 else "clusters"
    text = f"{len(design.used)} of {len(entries)} listed names are used spare cells in {len(by_cluster)} " \
           f"{clusters}" + (f" ({kinds})" if kinds else "")
    if problems:
        text += f", {len(problems)} wrong"
    report.result("used spares", not problems, text, problems, pendable=False)


def check_tie_nets(design, report):
    problems = []
    reaching = 0
    for net in sorted(design.candidates):
        match = TIE_NET.match(net)
        pins = design.layout.net_pins[net]
        drivers = [instance for instance, pin in pins if instance in design.tie_cells and pin == TIE_PIN]
        if not match:
            problems.append(f"{net} is driven by {', '.join(drivers)} but is not named spare_c<kk>_low_<j>")
            continue
        cluster = int(match.group(1))
        if net in design.layout.special_nets:
            problems.append(f"{net} is a special net")
        if len(drivers) != 1 or design.tie_cells[drivers[0]][0] != cluster:
            problems.append(f"{net} is driven by {', '.join(drivers) or 'no tie cell'}")
            continue

        # Check the other pins
        others = []
        for instance, pin in pins:
            if instance == drivers[0] or (instance, pin) in design.tied_pins.get(drivers[0], ()):
                continue
            cell = design.spare_cells.get(instance)
            if cell is None or design.macros[cell[2]].pins.get(pin) != "INPUT":
                others.append(f"{instance} {pin}")
            elif cell[0] != cluster:
                others.append(f"{instance} {pin} of cluster c{cell[0]:02d}")
        if others:
            reaching += 1
            problems.append(f"{net} also reaches " + ", ".join(others))
        design.tie_nets[net] = (cluster, drivers[0])

    report.figures["tie_nets"] = len(design.candidates)
    if not design.candidates:
        report.result("tie nets", False, "no tie net in the layout")
    elif not problems:
        report.result("tie nets", True, f"{len(design.candidates)} tie nets, each driven by one tie cell of its own "
                                        f"cluster and reaching only spare inputs of that cluster")
    else:
        undriven = len(design.candidates) - len(design.tie_nets)
        report.result("tie nets", False, f"{len(problems)} of {len(design.candidates)} tie nets wrong, {undriven} "
                                         f"without a tie cell of their own cluster as driver, {reaching} reaching "
                                         f"other pins", problems)


def check_tie_inputs(design, report):
    counts = {"floating": 0, "on another cluster's tie net": 0, "on another net": 0}
    problems = []
    inputs = 0
    for name, (cluster, _, master, _) in sorted(design.unused_spares().items()):
        for pin in design.macros[master].signal_pins("INPUT"):
            inputs += 1
            net = design.net_of(name, pin)
            if net is None:
                reason = "floating"
            elif net not in design.tie_nets:
                reason = "on another net"
            elif design.tie_nets[net][0] != cluster:
                reason = "on another cluster's tie net"
            else:
                continue
            counts[reason] += 1
            problems.append(f"{name} {pin} {reason}" + (f" ({net})" if net else ""))
    report.figures["spare_inputs"] = inputs
    if not inputs:
        report.result("tie inputs", False, "no spare input pin to check")
        return
    text = f"{inputs - len(problems)} of {inputs} spare input pins on a tie net of their own cluster"
    if problems:
        text += ", " + ", ".join(f"{count} {reason}" for reason, count in counts.items() if count)
    text += design.used_note("the inputs")
    report.result("tie inputs", not problems, text, problems)


def check_tie_fanout(design, report):
    if not design.tie_cells:
        report.result("tie fanout", False, "no tie cell in the layout")
        return
    fanout = {}
    for name in design.tie_cells:
        net = design.net_of(name, TIE_PIN)
        fanout[name] = len(design.layout.net_pins[net]) - 1 if net else 0
    loads = sorted(fanout.values())
    over = [f"{name} drives {load}" for name, load in sorted(fanout.items()) if load > TIE_FANOUT]
    report.figures["tie_fanout_max"] = loads[-1]

    # A tie cell left without a load is accepted only where a used spare of its cluster took the loads
    used_clusters = {cell[0] for cell in design.used.values()}
    idle = [name for name, load in sorted(fanout.items()) if load == 0]
    freed = [name for name in idle if design.tie_cells[name][0] in used_clusters]
    stray = [f"{name} drives nothing, and no spare of c{design.tie_cells[name][0]:02d} is used"
             for name in idle if name not in freed]
    if idle or design.used:
        report.figures["tie_cells_idle"] = len(idle)
    text = f"{len(fanout)} tie cells, {loads[0]} to {loads[-1]} spare inputs each, limit {TIE_FANOUT}"
    if freed:
        text += f", {len(freed)} drive nothing in a cluster with used spares ({', '.join(freed[:5])})"
    if stray:
        text += f", {len(stray)} drive nothing in a cluster without used spares"
    report.result("tie fanout", not over and not stray, text, over + stray)


def check_outputs(design, report):
    outputs = 0
    problems = []
    for name, (_, _, master, _) in sorted(design.unused_spares().items()):
        for pin in design.macros[master].signal_pins("OUTPUT", "INOUT"):
            outputs += 1
            net = design.net_of(name, pin)
            if net is not None:
                problems.append(f"{name} {pin} on {net}")
    if not outputs:
        report.result("spare outputs", False, "no spare output pin to check")
        return
    report.result("spare outputs", not problems,
                  f"{outputs - len(problems)} of {outputs} spare output pins open"
                  + (f", {len(problems)} connected" if problems else "") + design.used_note("the outputs"),
                  problems)


def check_clock_and_scan(design, report):
    unused = {name for name in design.cluster_cells if name not in design.used}
    scan_nets, port_found, scan_flops = find_scan_nets(design.layout, design.macros, unused, report)
    clock_nets = {net for net, use in design.layout.net_use.items() if use == "CLOCK"}
    problems = []
    on_clock = on_scan = 0
    for name in sorted(unused):
        for pin, net in sorted(design.layout.instance_pins.get(name, {}).items()):
            if net in clock_nets:
                on_clock += 1
                problems.append(f"{name} {pin} on clock net {net}")
            if net in scan_nets:
                on_scan += 1
                problems.append(f"{name} {pin} on scan net {net}")
    if not port_found or not scan_flops:
        report.result("clock and scan nets", False,
                      f"no scan nets to compare with ({SCAN_PORT} port found: {'yes' if port_found else 'no'}, "
                      f"{scan_flops} flip-flops with scan pins)")
    elif not design.cluster_cells:
        report.result("clock and scan nets", False, "no cluster cell to check")
    else:
        pins = "pin" if on_scan == 1 else "pins"
        report.result("clock and scan nets", not problems,
                      f"{on_scan} cluster {pins} on scan nets and {on_clock} on clock nets "
                      f"({len(scan_nets)} scan nets, {len(clock_nets)} clock nets)" + design.used_note("the pins"),
                      problems)


def check_tie_layers(design, report):
    if not design.candidates:
        report.result("tie net layers", False, "no tie net to check")
        return
    problems = []
    unrouted = 0
    off_layers = set()
    shapes = 0
    empty = 0
    for net in sorted(design.candidates):
        layers, via_names = design.layout.wiring.get(net, ([], []))
        if not layers and len(design.layout.net_pins[net]) < 2:
            empty += 1
            continue
        if not layers:
            unrouted += 1
            problems.append(f"{net} has no routed wiring")
            continue
        used = set(layers)
        for via in via_names:
            if via not in design.vias:
                raise ReadError(f"via {via} of {net} is defined neither in the DEF nor in a LEF")
            used |= design.vias[via]
        shapes += len(layers) + len(via_names)
        outside = used - set(TIE_LAYERS)
        if outside:
            off_layers |= outside
            problems.append(f"{net} on {', '.join(sorted(outside))}")
    routable = len(design.candidates) - empty
    text = f"{routable - len(problems)} of {routable} tie nets routed on " \
           f"{', '.join(TIE_LAYERS)} only ({shapes} wires and vias)"
    if empty:
        text += f", {empty} with no load and no wiring not counted"
    if off_layers:
        text += f", {len(problems) - unrouted} also on {', '.join(sorted(off_layers))}"
    if unrouted:
        text += f", {unrouted} not routed"
    report.result("tie net layers", not problems, text, problems)


def check_coverage(design, report, recipe, limit):
    units = design.units
    logic = []
    unplaced = []
    for name, (master, place) in design.layout.components.items():
        unused = name in design.cluster_cells and name not in design.used
        if unused or DECAP.match(name) or master not in design.standard_cells:
            continue
        macro = design.macros[master]
        if not macro.kind.startswith("CORE") or macro.kind in ("CORE SPACER", "CORE ANTENNACELL"):
            continue
        if place is None:
            unplaced.append(name)
            continue
        logic.append((name,) + centre(place, macro, units))
    report.figures["logic_cells"] = len(logic)
    report.note(f"coverage of {len(logic)} logic cells, centre to centre"
                + (f", by the {len(design.unused_spares())} spare cells not used" if design.used else ""))
    if unplaced or not logic:
        report.result("coverage", False, f"{len(logic)} logic cells placed, {len(unplaced)} not placed", unplaced)
        return
    logic_x = numpy.array([cell[1] for cell in logic])
    logic_y = numpy.array([cell[2] for cell in logic])

    for kind in recipe:
        places = [(name,) + centre(cell[3], design.macros[cell[2]], units)
                  for name, cell in sorted(design.unused_spares().items()) if cell[1] == kind and cell[3]]
        name = f"coverage after use {kind}" if design.used else f"coverage {kind}"
        if not places:
            report.result(name, False, f"no placed spare {kind} in the layout")
            continue

        # Find the nearest spare, in blocks of logic cells to bound the memory
        spare_x = numpy.array([place[1] for place in places])
        spare_y = numpy.array([place[2] for place in places])
        nearest = numpy.empty(len(logic))
        which = numpy.empty(len(logic), dtype=int)
        for first in range(0, len(logic), 4096):
            block = slice(first, first + 4096)
            distance = numpy.abs(logic_x[block, None] - spare_x[None, :]) \
                + numpy.abs(logic_y[block, None] - spare_y[None, :])
            which[block] = distance.argmin(axis=1)
            nearest[block] = distance.min(axis=1)
        nearest /= units
        worst = int(nearest.argmax())
        beyond = int((nearest > limit).sum())
        report.figures[f"coverage_{kind}_worst_um"] = round(float(nearest[worst]), 2)
        text = f"worst {nearest[worst]:.1f} um at {logic[worst][0]} (nearest {places[which[worst]][0]}), " \
               f"limit {limit:g} um"
        if beyond:
            text += f", {beyond} of {len(logic)} logic cells beyond it"
        report.result(name, beyond == 0, text)


def check_decaps(design, report):
    decaps = {}
    area = 0.0
    problems = []
    misnamed = 0
    for name, (master, place) in sorted(design.layout.components.items()):
        if not name.startswith("decap_") and master not in DECAP_MASTERS:
            continue
        if master not in DECAP_MASTERS:
            problems.append(f"{name} is {master}")
            continue
        if not DECAP.match(name):
            misnamed += 1
            problems.append(f"{name} ({master}) is not named decap_<n>")
        if place is None:
            problems.append(f"{name} is not placed")
        decaps[master] = decaps.get(master, 0) + 1
        macro = design.macros[master]
        area += macro.width * macro.height
        for pin, net in design.layout.instance_pins.get(name, {}).items():
            if macro.pins.get(pin) != "SUPPLY":
                problems.append(f"{name} {pin} on {net}")
    for master, count in decaps.items():
        report.figures[f"decap_{master}"] = count
    report.figures["decap_area_um2"] = round(area, 2)
    if not decaps:
        report.result("decap cells", False, f"no cell of {' or '.join(DECAP_MASTERS)} in the layout", problems)
        return
    counted = ", ".join(f"{master} {count}" for master, count in sorted(decaps.items()))
    text = f"{sum(decaps.values())} ({counted}), {area:.1f} um2"
    if misnamed:
        text += f", {misnamed} not named decap_<n>"
    report.result("decap cells", not problems, text, problems)


def run(args, report):
    started = time.time()

    # Read the recipe and LEFs
    recipe = read_recipe(args.recipe)
    report.note(f"recipe {args.recipe}: " + ", ".join(f"{kind} {master} x{count}"
                                                        for kind, (master, count) in recipe.items()))
    if args.used:
        entries, unparsed = read_used(args.used)
        report.note(f"used spares {args.used}: {len(entries)} listed")
    macros, sites, vias = {}, {}, {}
    read_lef(args.lef, macros, sites, vias)
    standard_cells = set(macros)
    for path in (args.tech_lef, args.io_lef):
        read_lef(path, macros, sites, vias)
    for kind, (master, _) in list(recipe.items()) + [(TIE_KIND, (TIE_MASTER, 0))]:
        if master not in standard_cells:
            raise ReadError(f"master {master} of kind {kind} is not in {args.lef}")

    # Read the DEF, with the wiring of cluster nets
    def wanted(net, pins):
        return TIE_NET.match(net) or any(CLUSTER_CELL.match(instance) for instance, _ in pins)

    report.note(f"reading {args.layout}")
    layout = read_def(args.layout, wanted)
    vias.update(layout.vias)
    report.note(f"read {len(layout.components)} components, {len(layout.net_pins) - len(layout.special_nets)} "
                f"nets and {len(layout.special_nets)} special nets in {time.time() - started:.1f} s")
    for name, (master, _) in layout.components.items():
        if master not in macros and master.startswith("sg13g2_"):
            raise ReadError(f"master {master} of {name} is in no LEF")
    region = find_regions(layout, sites, report)

    design = Design(layout, macros, standard_cells, vias)
    check_clusters(design, report, args.clusters)
    check_recipe(design, report, recipe)
    check_regions(design, report, recipe, region)
    if args.used:
        check_used(design, report, recipe, entries, unparsed)
    check_tie_nets(design, report)
    check_tie_inputs(design, report)
    check_tie_fanout(design, report)
    check_outputs(design, report)
    check_clock_and_scan(design, report)
    check_tie_layers(design, report)
    check_coverage(design, report, recipe, args.limit)
    check_decaps(design, report)

    report.figures["run_time_s"] = round(time.time() - started, 1)
    report.note(f"checked in {time.time() - started:.1f} s")


def write_summary(path, args, report, verdict):
    if path.endswith(".csv"):
        with open(path, "w", newline="") as summary:
            writer = csv.writer(summary)
            writer.writerow(["name", "status", "value", "pending"])
            writer.writerow(["verdict", verdict, args.layout, args.pending or ""])
            if args.used:
                writer.writerow(["used_file", "", args.used, ""])
            for check in report.checks:
                row = f"open {check['open']}" if "open" in check else \
                    f"stale {check['stale']}" if "stale" in check else ""
                writer.writerow([check["check"], check["status"], check["result"], row])
            for name, value in report.figures.items():
                writer.writerow([name, "", value, ""])
        return
    opened = [{"check": check["check"], "pending": check["open"], "reason": report.pending[check["open"]]}
              for check in report.checks if "open" in check]
    contents = {"layout": args.layout, "recipe": args.recipe, "coverage_limit_um": args.limit,
                "pending_file": args.pending, "verdict": verdict, "open": opened,
                "checks": report.checks, "figures": report.figures}
    if args.used:
        contents["used_file"] = args.used
        contents["used"] = report.used
    with open(path, "w") as summary:
        json.dump(contents, summary, indent=2)
        summary.write("\n")


def verdict_of(report):
    failed = report.failed()
    if not failed:
        return "PASS"
    return "OPEN" if set(failed) <= set(report.open()) else "FAIL"


def main():
    parser = argparse.ArgumentParser(description="Check the spare clusters and decap cells of a routed DEF.")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("recipe", nargs="?", default=os.path.join(ROOT, "flow", "spare_cluster.txt"),
                        help="spare cluster recipe")
    parser.add_argument("lef", nargs="?", default=os.path.join(LEF_FOLDER, "sg13g2_stdcell.lef"),
                        help="standard-cell LEF")
    parser.add_argument("--tech-lef", default=os.path.join(LEF_FOLDER, "sg13g2_tech.lef"))
    parser.add_argument("--io-lef", default=IO_LEF)
    parser.add_argument("--limit", type=float, default=150.0, help="coverage limit in um")
    parser.add_argument("--clusters", type=int, help="expected number of clusters")
    parser.add_argument("--pending", help="pending file whose spare_<check> rows hold failed checks open")
    parser.add_argument("--summary", help="figures for the run record, JSON or (.csv) CSV")
    parser.add_argument("--used", help="spares that a change has used, '<instance> <master> <role>' a line")
    args = parser.parse_args()

    report = Report()
    if args.pending:
        report.pending_path = args.pending
        try:
            report.pending = read_pending(args.pending)
            report.note(f"pending file {args.pending}: " + (", ".join(report.pending) or "no spare row"))
        except (ReadError, OSError, ValueError) as error:
            report.result("pending", False, f"pending file not read: {error}", pendable=False)

    stopped = True
    try:
        run(args, report)
        stopped = False
    except (ReadError, OSError, ValueError, IndexError) as error:
        report.result("read", False, str(error), pendable=False)
    except Exception:
        traceback.print_exc()
        report.result("run", False, "the check stopped on an internal error", pendable=False)

    # Rows for a check that never reported
    # Coverage after use is checked only with a used list, so its rows are
    # left aside in a run without one.
    reported = {check.get("key") for check in report.checks}
    for key in sorted(set(report.pending) - reported):
        if stopped:
            report.note(f"pending row {key} not compared, the check stopped early")
        elif not args.used and key in after_use_keys(args.recipe):
            report.note(f"pending row {key} is for a layout with used spares, not compared without --used")
        else:
            report.result("pending", False, f"pending row {key} names no check of this script; remove it",
                          pendable=False)

    verdict = verdict_of(report)
    if args.summary:
        try:
            write_summary(args.summary, args, report, verdict)
        except OSError as error:
            report.result("summary", False, str(error), pendable=False)
            verdict = "FAIL"
    failed = report.failed()
    opened = report.open()
    if failed and verdict == "OPEN":
        report.note(f"{len(failed)} of {len(report.checks)} checks failed, all open in {args.pending}: "
                    f"{', '.join(failed)}")
    elif failed:
        report.note(f"{len(failed)} of {len(report.checks)} checks failed: {', '.join(failed)}"
                    + (f" ({len(opened)} of them open: {', '.join(opened)})" if opened else ""))
    print(f"SPARE CHECK {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
