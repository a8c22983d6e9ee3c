#!/usr/bin/env python3
"""Load conditions of register groups on a VCD"""

import argparse
import bisect
import itertools
import re
import sys


class ActivityError(Exception):
    pass


def report(message):
    print(f"load_activity: {message}", flush=True)


# Group file

BRACES = re.compile(r"\{([^{}]*)\}")


def brace_items(text):
    range_match = re.fullmatch(r"\s*(\d+)\s*\.\.\s*(\d+)\s*", text)
    if range_match:
        first, last = int(range_match.group(1)), int(range_match.group(2))
        step = 1 if last >= first else -1
        return [str(value) for value in range(first, last + step, step)]
    return [item.strip() for item in text.split(",")]


def expand_block(block):
    """Expand every {a,b} or {0..9} of a block into one group per item."""
    lists = [brace_items(match.group(1)) for _, text in block["lines"] for match in BRACES.finditer(text)]
    if not lists:
        return [block]
    count = len(lists[0])
    if any(len(items) != count for items in lists):
        raise ActivityError(f"line {block['line']}: the brace lists of group {block['name']} differ in length")
    groups = []
    for index in range(count):
        copy = {"line": block["line"], "block": block["name"], "lines": []}
        for number, text in block["lines"]:
            copy["lines"].append((number, BRACES.sub(lambda match: brace_items(match.group(1))[index], text)))
        groups.append(copy)
    return groups


def read_groups(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ActivityError(f"cannot read the group file: {error}")
    settings = {}
    blocks = []
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        keyword, _, rest = text.partition(" ")
        rest = rest.strip()
        if keyword in ("top", "clock") and rest and " " not in rest:
            settings[keyword] = rest
        elif keyword == "group" and rest and " " not in rest:
            blocks.append({"line": number, "name": rest, "lines": [(number, f"name {rest}")]})
        elif keyword in ("scope", "registers", "load") and rest and blocks:
            blocks[-1]["lines"].append((number, f"{keyword} {rest}"))
        else:
            raise ActivityError(f"{path} line {number}: cannot parse: {raw.strip()}")
    for keyword in ("top", "clock"):
        if keyword not in settings:
            raise ActivityError(f"{path}: no '{keyword}' line")
    if not blocks:
        raise ActivityError(f"{path}: no group")

    groups = []
    for block in blocks:
        for expanded in expand_block(block):
            group = {"line": block["line"], "block": block["name"], "scope": "", "registers": [], "load": None}
            for number, text in expanded["lines"]:
                keyword, _, rest = text.partition(" ")
                if keyword == "name":
                    group["name"] = rest
                elif keyword == "scope":
                    group["scope"] = rest
                elif keyword == "registers":
                    group["registers"].extend(rest.split())
                elif group["load"] is None:
                    group["load"] = rest
                    group["load_line"] = number
                else:
                    group["load"] = f"({group['load']}) || ({rest})"
            if not group["registers"] or group["load"] is None:
                raise ActivityError(f"{path} line {block['line']}: group {group['name']} needs registers and a load line")
            groups.append(group)
    names = [group["name"] for group in groups]
    for name in names:
        if names.count(name) > 1:
            raise ActivityError(f"{path}: group {name} is named twice")
    return settings, groups


def signal_path(name, scope):
    """Path below the top: names sit in the group's scope, and /name in the top."""
    if name.startswith("/"):
        return name[1:]
    return f"{scope}.{name}" if scope else name


# Load conditions

TOKEN = re.compile(r"\s*(?:(?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-F_]+|\d+)"
                   r"|(?P<name>/?[A-Za-z_][\w$]*(?:\[\d+\])*(?:\.[A-Za-z_][\w$]*(?:\[\d+\])*)*)"
                   r"|(?P<operator>\|\||&&|==|!=|<=|>=|[()!~|&^<>]))")
BINARY = [("||",), ("&&",), ("|",), ("^",), ("&",), ("==", "!="), ("<", "<=", ">", ">=")]


def number_value(text):
    if "'" not in text:
        return int(text), 32
    size, _, rest = text.partition("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest.lstrip("sS")[0].lower()]
    value = int(rest.lstrip("sS")[1:].replace("_", ""), base)
    return value, int(size) if size else 32


def tokenize(text):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ActivityError(f"cannot parse the condition at '{text[position:]}'")
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
        position = match.end()
    return tokens


class Condition:
    """A load condition compiled into nested tuples over signal names."""

    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.names = []
        self.tree = self.binary(0)
        if self.position != len(self.tokens):
            raise ActivityError(f"cannot parse the condition at '{self.tokens[self.position][1]}'")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
        self.position += 1
        return token

    def binary(self, level):
        if level == len(BINARY):
            return self.unary()
        tree = self.binary(level + 1)
        while self.peek() in BINARY[level]:
            operator = self.take()[1]
            tree = ("binary", operator, tree, self.binary(level + 1))
        return tree

    def unary(self):
        kind, text = self.take()
        if text in ("!", "~", "|", "&"):
            return ("unary", text, self.unary())
        if text == "(":
            tree = self.binary(0)
            if self.take()[1] != ")":
                raise ActivityError("a parenthesis is not closed")
            return tree
        if kind == "number":
            return ("constant",) + number_value(text)
        if kind == "name":
            self.names.append(text)
            return ("signal", text)
        raise ActivityError(f"unexpected '{text}'" if text else "the condition ends early")


def evaluate(tree, read):
    """Value and width of a tree; read(name) gives a signal's value and width."""
    kind = tree[0]
    if kind == "constant":
        return tree[1], tree[2]
    if kind == "signal":
        return read(tree[1])
    if kind == "unary":
        value, width = evaluate(tree[2], read)
        mask = (1 << width) - 1
        if tree[1] == "!":
            return int(value == 0), 1
        if tree[1] == "~":
            return ~value & mask, width
        if tree[1] == "|":
            return int(value != 0), 1
        return int(value == mask), 1
    operator = tree[1]
    left, left_width = evaluate(tree[2], read)
    if operator == "||" and left:
        return 1, 1
    if operator == "&&" and not left:
        return 0, 1
    right, right_width = evaluate(tree[3], read)
    width = max(left_width, right_width)
    if operator in ("||", "&&"):
        return int(right != 0), 1
    if operator == "|":
        return left | right, width
    if operator == "^":
        return left ^ right, width
    if operator == "&":
        return left & right, width
    return int({"==": left == right, "!=": left != right, "<": left < right, "<=": left <= right,
                ">": left > right, ">=": left >= right}[operator]), 1


# VCD

def read_header(stream):
    """Scopes and variables up to $enddefinitions."""
    variables = {}
    scope = []
    timescale_ps = None
    words = []
    for line in stream:
        words.extend(line.split())
        if "$end" not in words:
            continue
        command = words
        words = []
        if command[0] == "$scope":
            scope.append(command[2])
        elif command[0] == "$upscope":
            scope.pop()
        elif command[0] == "$var":
            width, code, name = int(command[2]), command[3], command[4]
            lsb = 0
            attached = re.fullmatch(r"(.*?)\[(\d+)(?::(\d+))?\]", name)
            if attached and attached.group(3) is not None:
                name = attached.group(1)
                lsb = int(attached.group(3))
            elif len(command) > 6 and command[5].startswith("["):
                bits = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", command[5])
                if bits:
                    lsb = int(bits.group(2) if bits.group(2) is not None else bits.group(1))
            variables[".".join(scope + [name])] = (code, width, lsb)
        elif command[0] == "$timescale":
            text = "".join(command[1:-1])
            match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise ActivityError(f"cannot read the VCD timescale '{text}'")
            timescale_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0,
                                                   "fs": 1e-3}[match.group(2)]
        elif command[0] == "$enddefinitions":
            if timescale_ps is None:
                raise ActivityError("the VCD has no $timescale")
            return variables, timescale_ps
    raise ActivityError("the VCD ends before $enddefinitions")


class Signals:
    """Names of the group file resolved to VCD variables."""

    def __init__(self, variables, top):
        self.variables = variables
        matches = sorted({path.rsplit(".", 1)[0] for path in variables
                          if ("." + path.rsplit(".", 1)[0]).endswith("." + top)})
        self.top = matches[0] if len(matches) == 1 else None

    def find(self, name, scope):
        """(code, width, bit) of a name; a trailing index is an array word or a bit."""
        path = f"{self.top}.{signal_path(name, scope)}"
        if path in self.variables:
            code, width, _ = self.variables[path]
            return code, width, None
        selected = re.fullmatch(r"(.*)\[(\d+)\]", path)
        if selected and selected.group(1) in self.variables:
            code, width, lsb = self.variables[selected.group(1)]
            if 0 <= int(selected.group(2)) - lsb < width:
                return code, width, int(selected.group(2)) - lsb
        return None

    def registers(self, name, scope):
        """Variables of a register name; an array name takes all its words."""
        found = self.find(name, scope)
        if found:
            return [found]
        words = []
        for index in itertools.count():
            word = self.find(f"{name}[{index}]", scope)
            if not word or word[2] is not None:
                break
            words.append(word)
        return words


def vector_value(text):
    """Integer of a VCD value, or None where a bit is unknown."""
    if text[0] in "bB":
        text = text[1:]
    if any(bit not in "01" for bit in text):
        return None
    return int(text, 2)


def scan_vcd(stream, clock_code, condition_codes, register_codes, timescale_ps):
    """Values of the conditions' signals before each rising clock edge, and the
    edges at which a register changed."""
    state = {}
    pending = {}
    wanted = set(condition_codes) | set(register_codes) | {clock_code}
    time = None
    dump_start = None
    dump_end = None
    edges = []
    samples = []
    changed = []
    in_dumpvars = False
    closed = False

    def close_time():
        if time is None:
            return
        rising = state.get(clock_code) == "0" and pending.get(clock_code) == "1"
        if rising and not in_dumpvars:
            edges.append(time * timescale_ps)
            samples.append({code: state.get(code) for code in condition_codes})
            changed.append(frozenset(code for code in register_codes
                                     if code in pending and pending[code] != state.get(code)))
        state.update(pending)
        pending.clear()

    for line in stream:
        line = line.strip()
        if not line:
            continue
        if line[0] == "#":
            close_time()
            time = int(line[1:])
            if dump_start is None:
                dump_start = time * timescale_ps
            continue
        if line.startswith("$dumpvars"):
            in_dumpvars = True
            continue
        if line.startswith("$dumpoff"):
            close_time()
            dump_end = time * timescale_ps
            closed = True
            break
        if line.startswith("$end"):
            if in_dumpvars:
                state.update(pending)
                pending.clear()
                in_dumpvars = False
            continue
        if line[0] == "$":
            continue
        if line[0] in "bBrR":
            value, _, code = line.partition(" ")
            code = code.strip()
        else:
            value, code = line[0], line[1:]
        if code in wanted:
            if value[0] in "bB":
                width = register_codes.get(code) or condition_codes.get(code) or 1
                value = value[1:]
                value = value.rjust(width, "x" if value[0] in "xXzZ" else "0" if value[0] in "01" else value[0])
            pending[code] = value
    else:
        close_time()
        dump_end = time * timescale_ps if time is not None else None
    return dump_start, dump_end, closed, edges, samples, changed


# Liberty

def liberty_group(text, header, start=0, end=None):
    """Body of the first group whose header matches, between its braces."""
    match = re.compile(header).search(text, start, end if end is not None else len(text))
    if not match:
        return None
    depth = 0
    for position in range(text.index("{", match.start()), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    raise ActivityError(f"the Liberty group '{header}' has no closing brace")


def liberty_groups(text, name):
    """Bodies of every group with this name at the top level of text."""
    bodies = []
    position = 0
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return bodies
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        bodies.append(text[match.end():end])
        position = end + 1


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace("\\", " "))]


def interpolate(points, values, point):
    if len(points) == 1:
        return values[0]
    index = max(1, min(bisect.bisect_left(points, point), len(points) - 1))
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def table_energy(body, slew, load):
    """Energy of a rise_power or fall_power table at an input slew and a load."""
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body[body.index("values"):])]
    if not index_1:
        return rows[0][0]
    slews = numbers(index_1.group(1))
    if index_2:
        loads = numbers(index_2.group(1))
        return interpolate(slews, [interpolate(loads, row, load) for row in rows], slew)
    return interpolate(slews, rows[0], slew)


def pin_energies(library, cell, pin, slew, load=0.0):
    """(when, related pin, rise energy, fall energy) of a pin's internal power groups."""
    cell_body = liberty_group(library, r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{")
    if cell_body is None:
        raise ActivityError(f"the Liberty has no cell {cell}")
    pin_body = liberty_group(cell_body, r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{")
    if pin_body is None:
        raise ActivityError(f"the Liberty cell {cell} has no pin {pin}")
    energies = []
    for body in liberty_groups(pin_body, "internal_power"):
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", body)
        related = re.search(r"related_pin\s*:\s*\"([^\"]*)\"", body)
        rise = liberty_groups(body, "rise_power")
        fall = liberty_groups(body, "fall_power")
        if not rise or not fall:
            raise ActivityError(f"{cell} pin {pin}: an internal power group lacks rise or fall power")
        energies.append((when.group(1) if when else "", related.group(1) if related else "",
                         table_energy(rise[0], slew, load), table_energy(fall[0], slew, load)))
    if not energies:
        raise ActivityError(f"the Liberty cell {cell} has no internal power on pin {pin}")
    return energies


def literals(when):
    return set(re.findall(r"!?\w+", when))


def cell_energies(path, flop, gate, slew, gate_load):
    try:
        library = open(path).read()
    except OSError as error:
        raise ActivityError(f"cannot read the Liberty: {error}")

    # flop clock pin with its data held, functional mode, out of reset
    held = {}
    for when, _, rise, fall in pin_energies(library, flop, "CLK", slew):
        state = literals(when)
        if {"RESET_B", "!SCE"} <= state and ({"D", "Q"} <= state or {"!D", "!Q"} <= state):
            held["1" if "D" in state else "0"] = rise + fall
    if set(held) != {"0", "1"}:
        raise ActivityError(f"{flop} pin CLK has no internal power for data held at 0 and at 1")

    # gate: its clock pin every cycle, its output when enabled, its enable pin on a toggle
    clock_pin = [rise + fall for when, _, rise, fall in pin_energies(library, gate, "CLK", slew) if not when]
    output = [rise + fall for when, related, rise, fall in pin_energies(library, gate, "GCLK", slew, gate_load)
              if related == "CLK"]
    enable = [(rise + fall) / 2 for when, _, rise, fall in pin_energies(library, gate, "GATE", slew) if not when]
    if not clock_pin or not output or not enable:
        raise ActivityError(f"{gate} lacks internal power on CLK, on GCLK from CLK or on GATE")
    return {"held_1": held["1"], "held_0": held["0"], "flop": (held["0"] + held["1"]) / 2,
            "gate_clock": clock_pin[0], "gate_output": output[0], "gate_enable": enable[0]}


# Window

def figure_window(path):
    figures = {}
    try:
        for line in open(path, errors="replace"):
            match = re.match(r"FIGURE (workload_start_ns|workload_end_ns) ([-+0-9.eE]+)\s*$", line)
            if match:
                figures[match.group(1)] = round(float(match.group(2)) * 1e3)
    except OSError as error:
        raise ActivityError(f"cannot read the log: {error}")
    for name in ("workload_start_ns", "workload_end_ns"):
        if name not in figures:
            raise ActivityError(f"{path} has no line FIGURE {name}")
    return figures["workload_start_ns"], figures["workload_end_ns"]


# Dump list for the harness

def dump_names(settings, groups):
    """Hierarchical names to dump, array words and bits by their whole variable."""
    top = settings["top"]
    names = {f"{top}.{settings['clock']}"}
    for group in groups:
        for name in group["registers"] + group["condition"].names:
            path = re.sub(r"(\[\d+\])+$", "", signal_path(name, group["scope"]))
            names.add(f"{top}.{path}")
    return sorted(names)


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("groups", help="group file")
    parser.add_argument("vcd", nargs="?", help="VCD of the workload window")
    parser.add_argument("--dump-list", metavar="SVH", help="write the $dumpvars lines of the group file and stop")
    parser.add_argument("--log", help="simulation log with the FIGURE lines of the workload window")
    parser.add_argument("--liberty", help="Liberty of the flop and the gate")
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--slew-ns", type=float, default=0.0186, help="clock slew at which the tables are read")
    parser.add_argument("--gate-load-pf", type=float, default=0.039, help="load on the gate's output")
    parser.add_argument("--strict", action="store_true",
                        help="fail where a register changes at an edge with its load condition false")
    args = parser.parse_args()

    try:
        settings, groups = read_groups(args.groups)
        for group in groups:
            try:
                group["condition"] = Condition(group["load"])
            except ActivityError as error:
                raise ActivityError(f"{args.groups} line {group['load_line']}: {error}")
        report(f"{args.groups}: {len(groups)} groups, top {settings['top']}, clock {settings['clock']}")

        if args.dump_list:
            names = dump_names(settings, groups)
            with open(args.dump_list, "w") as output:
                output.write(f"// Written by scripts/load_activity.py from {args.groups}\n")
                for name in names:
                    output.write(f"$dumpvars(0, {name});\n")
            report(f"wrote {len(names)} $dumpvars lines to {args.dump_list}")
            return 0

        if not args.vcd or not args.liberty:
            raise ActivityError("give the VCD and --liberty, or --dump-list")
        energies = cell_energies(args.liberty, args.flop, args.gate, args.slew_ns, args.gate_load_pf)

        try:
            stream = open(args.vcd, errors="replace")
        except OSError as error:
            raise ActivityError(f"cannot read the VCD: {error}")
        with stream:
            variables, timescale_ps = read_header(stream)
            signals = Signals(variables, settings["top"])
            if signals.top is None:
                raise ActivityError(f"the VCD has no single scope ending in {settings['top']}")
            clock = signals.find(settings["clock"], "")
            missing = [] if clock else [f"clock {settings['clock']}"]
            condition_codes = {}
            register_codes = {}
            for group in groups:
                group["words"] = []
                for name in group["registers"]:
                    words = signals.registers(name, group["scope"])
                    if not words:
                        missing.append(f"register {name} of group {group['name']} (line {group['line']})")
                    for code, width, bit in words:
                        if bit is not None:
                            missing.append(f"register {name} of group {group['name']} is a bit of a variable")
                        group["words"].append((code, width))
                        register_codes[code] = width
                group["reads"] = {}
                for name in group["condition"].names:
                    found = signals.find(name, group["scope"])
                    if not found:
                        missing.append(f"signal {name} in the load of group {group['name']} "
                                       f"(line {group['load_line']})")
                        continue
                    group["reads"][name] = found
                    condition_codes[found[0]] = found[1]
            if missing:
                raise ActivityError("the VCD lacks " + "; ".join(missing))
            dump_start, dump_end, dump_closed, edges, samples, changed = scan_vcd(
                stream, clock[0], condition_codes, register_codes, timescale_ps)
        if dump_start is None:
            raise ActivityError("the VCD holds no values")
        report(f"{args.vcd}: dumped from {dump_start / 1e3:.1f} to {dump_end / 1e3:.1f} ns")

        # window
        if args.log:
            window_start, window_end = figure_window(args.log)
            if window_start < dump_start or window_end > dump_end:
                raise ActivityError(f"the workload window {window_start / 1e3:.1f} to {window_end / 1e3:.1f} ns "
                                    f"of {args.log} is not inside the dump")
            source = args.log
        elif dump_closed:
            window_start, window_end = dump_start, dump_end
            source = "the dump"
        else:
            raise ActivityError("the VCD ends without $dumpoff, so the dump may be cut short: give --log")
        inside = [index for index, time in enumerate(edges) if window_start < time <= window_end]
        if not inside:
            raise ActivityError(f"no rising edge of {settings['clock']} in the window "
                                f"{window_start / 1e3:.1f} to {window_end / 1e3:.1f} ns")
        count = len(inside)
        period_ps = (edges[inside[-1]] - edges[inside[0]]) / (count - 1) if count > 1 else None
        if not period_ps:
            raise ActivityError("the window holds one edge, too few for the clock period")
        frequency = 1e12 / period_ps
        report(f"window {window_start / 1e3:.1f} to {window_end / 1e3:.1f} ns from {source}: {count} rising edges "
               f"of {settings['clock']}, period {period_ps / 1e3:.4f} ns ({frequency / 1e6:.2f} MHz)")
        report(f"{args.flop} CLK, data held, at {args.slew_ns * 1e3:.1f} ps: {energies['held_1']:.5f} pJ with D and Q "
               f"at 1, {energies['held_0']:.5f} pJ at 0, mean {energies['flop']:.5f} pJ, "
               f"{energies['flop'] * frequency * 1e-6:.3f} uW")
        report(f"{args.gate}: CLK {energies['gate_clock']:.5f} pJ a cycle, GCLK {energies['gate_output']:.5f} pJ an "
               f"enabled cycle at {args.gate_load_pf * 1e3:.0f} fF, GATE {energies['gate_enable']:.5f} pJ a toggle")

        # conditions at each edge
        notes = []
        rows = []
        for group in groups:
            loads = 0
            toggles = 0
            changes = 0
            outside = 0
            first_outside = None
            previous = None
            codes = {code for code, _ in group["words"]}
            for index in inside:
                sample = samples[index]

                def read(name, sample=sample, group=group, index=index):
                    code, width, bit = group["reads"][name]
                    text = sample.get(code)
                    value = vector_value(text) if text is not None else None
                    if value is None:
                        raise ActivityError(f"{name} is unknown at {edges[index] / 1e3:.3f} ns, in the load of "
                                            f"group {group['name']}")
                    return ((value >> bit) & 1, 1) if bit is not None else (value, width)

                enabled = evaluate(group["condition"].tree, read)[0] != 0
                loads += enabled
                toggles += previous is not None and enabled != previous
                previous = enabled
                if codes & changed[index]:
                    changes += 1
                    if not enabled:
                        outside += 1
                        if first_outside is None:
                            first_outside = edges[index]
            flops = sum(width for _, width in group["words"])
            share = loads / count
            toggle_rate = toggles / count
            clock_power = flops * energies["flop"] * frequency * 1e-6
            gate_power = (energies["gate_clock"] + share * energies["gate_output"]
                          + toggle_rate * energies["gate_enable"]) * frequency * 1e-6
            saving = (1 - share) * clock_power - gate_power
            rows.append((group, flops, share, changes / count, toggle_rate, clock_power, gate_power, saving, outside))
            if outside:
                notes.append(f"registers of group {group['name']} changed at {outside} edges with the load "
                             f"condition false, first at {first_outside / 1e3:.3f} ns")

        print()
        print(f"{'group':32} {'flops':>6} {'loads':>7} {'changes':>8} {'outside':>8} {'toggles':>8} "
              f"{'clock pin uW':>13} {'gate uW':>8} {'saving uW':>10}")
        for group, flops, share, change_share, toggle_rate, clock_power, gate_power, saving, outside in rows:
            print(f"{group['name']:32} {flops:6d} {share:7.4f} {change_share:8.4f} {outside:8d} {toggle_rate:8.4f} "
                  f"{clock_power:13.1f} {gate_power:8.2f} {saving:10.1f}")
        print(f"{'total':32} {sum(row[1] for row in rows):6d} {'':7} {'':8} {sum(row[8] for row in rows):8d} "
              f"{'':8} {sum(row[5] for row in rows):13.1f} {sum(row[6] for row in rows):8.2f} "
              f"{sum(row[7] for row in rows):10.1f}")

        # one line per group block
        print()
        print(f"{'gates':>5} {'flops':>6} {'loads':>13} {'saving uW':>10}  block")
        for block, members in itertools.groupby(rows, key=lambda row: row[0]["block"]):
            members = list(members)
            shares = [row[2] for row in members]
            share_text = f"{min(shares):.4f}" if max(shares) - min(shares) < 5e-5 else \
                f"{min(shares):.4f}-{max(shares):.4f}"
            print(f"{len(members):5d} {sum(row[1] for row in members):6d} {share_text:>13} "
                  f"{sum(row[7] for row in members):10.1f}  {block}")
        print()

        for note in notes:
            report(f"{'FAIL' if args.strict else 'note'}: {note}")
        if notes and args.strict:
            return 1
        report(f"PASS: {len(groups)} groups, {sum(row[1] for row in rows)} flops, "
               f"saving {sum(row[7] for row in rows) / 1e3:.3f} mW in the flops' clock pins less the gates")
        return 0
    except ActivityError as error:
        report(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
