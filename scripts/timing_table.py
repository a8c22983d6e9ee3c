#!/usr/bin/env python3
"""Timing tables of a sign-off run"""

import argparse
import json
import math
import os
import re
import sys
import textwrap

START = ".. timing table:"
END = ".. end of the timing table"
MODES = ("func", "bist", "scan", "capture")
ROLES = ("slow", "typ", "fast")
SETUP_KINDS = ("setup", "output setup")
HOLD_KINDS = ("hold", "output hold")
ITEM_TEXT = re.compile(r"^(\S+) ns \(at least [^)]*\), (\S+) to (\S+?)"
                       r"(?:; (\d+) of (\d+) endpoints miss, by (\S+) ns in all)?$")

# Port budgets: label, direction, port, clock, edge of the budget in the SDC
# (rise, fall or both), and for an input the registers that take its half-word.
# The rising-edge half of a front-end port is taken by first_half on the falling
# edge, and the falling-edge half by the FIFO on the next rising edge, so the
# setup and the hold of each half are both checked at its own registers.
BUDGETS = [
    ("A_DATA, rising-edge half", "input", r"A_DATA\[\d+\]", "A_CLK", "rise", r"\.u_port_a\.first_half\[.*/D$"),
    ("A_DATA, falling-edge half", "input", r"A_DATA\[\d+\]", "A_CLK", "fall", r"\.u_port_a\.u_fifo\.storage\[.*/D$"),
    ("B_DATA, rising-edge half", "input", r"B_DATA\[\d+\]", "B_CLK", "rise", r"\.u_port_b\.first_half\[.*/D$"),
    ("B_DATA, falling-edge half", "input", r"B_DATA\[\d+\]", "B_CLK", "fall", r"\.u_port_b\.u_fifo\.storage\[.*/D$"),
    ("C_DATA, rising-edge half", "input", r"C_DATA\[\d+\]", "C_CLK", "rise", r"\.u_port_c\.first_half\[.*/D$"),
    ("C_DATA, falling-edge half", "input", r"C_DATA\[\d+\]", "C_CLK", "fall", r"\.u_port_c\.u_fifo\.storage\[.*/D$"),
    ("OUT_DATA against OUT_CLK", "output", r"OUT_DATA\[\d+\]", "OUT_CLK_PORT", "both", None),
    ("RING_DIN", "input", r"RING_DIN", "RING_CLK", "rise", r"\.u_ring_link\."),
    ("RING_DOUT", "output", r"RING_DOUT", "RING_CLK", "rise", None),
]


# The enable pin of each clock gate, whose setup and hold are the gating checks
GATE_PIN = re.compile(r"gate\.u_cell/GATE$")


class Missing(Exception):
    pass


def ns(value):
    return f"{value:+.3f}" if value != 0 else "0.000"


# The report prints its figures to a few significant digits
def close(value, printed, significant=5):
    digits = significant - 1 - int(math.floor(math.log10(abs(value)))) if value else 6
    return abs(value - printed) <= 0.6 * 10 ** -digits + 1e-9


# Read the run's report: one item a kind, mode and corner
def read_report(run_dir):
    path = os.path.join(run_dir, "report.json")
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        raise Missing(f"{path} has no items of the slack check")

    items = {}
    corners = set()
    for item in slack["items"]:
        parts = item.get("name", "").split("/")
        if len(parts) != 3:
            raise Missing(f"{path}: slack item '{item.get('name')}' is not KIND/MODE/CORNER")
        kind, mode, corner = parts
        items[(kind, mode, corner)] = item.get("text", "")
        corners.add(corner)

    by_role = {}
    for corner in sorted(corners):
        role = corner.split("_")[0]
        if role not in ROLES or role in by_role:
            raise Missing(f"{path}: corner {corner} is not the one slow, typical or fast corner")
        by_role[role] = corner
    for role in ROLES:
        if role not in by_role:
            raise Missing(f"{path}: no {role} corner in the slack check")
    ordered = [by_role[role] for role in ROLES]

    for mode in MODES:
        for corner in ordered:
            for kind in ("setup", "hold", "output_setup", "output_hold"):
                if (kind, mode, corner) not in items:
                    raise Missing(f"{path}: no slack item {kind}/{mode}/{corner}")
    return report, items, ordered


# Worst slack and endpoint of a report item, and its misses if it has any
def read_item(items, kind, mode, corner):
    text = items[(kind, mode, corner)]
    match = ITEM_TEXT.match(text)
    if not match:
        raise Missing(f"report.json: unparsed slack item {kind}/{mode}/{corner}: '{text}'")
    misses = None
    if match.group(4):
        misses = (int(match.group(4)), int(match.group(5)), float(match.group(6)))
    return float(match.group(1)), match.group(3), misses


# Read the slack of every endpoint and the port delays that the session held
def read_session(run_dir, mode, corner):
    path = os.path.join(run_dir, "timing", mode, corner, "sta.tsv")
    slacks = []
    delays = []
    try:
        with open(path) as session:
            for line in session:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack":
                    if len(fields) != 7:
                        raise Missing(f"{path}: unparsed slack line '{line.strip()}'")
                    slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
                elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                    delays.append(fields[1:])
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    for kind in SETUP_KINDS + HOLD_KINDS:
        if not any(row[0] == kind for row in slacks):
            raise Missing(f"{path} has no {kind} slack")
    return slacks, delays


def endpoint_slacks(slacks, kinds):
    by_endpoint = {}
    for kind, slack, endpoint, _ in slacks:
        if kind in kinds and (endpoint not in by_endpoint or slack < by_endpoint[endpoint]):
            by_endpoint[endpoint] = slack
    return by_endpoint


# Delay values of one budget as the session read them, or None where it has none
def budget_delays(delays, direction, port, clock, edge):
    found = {}
    for fields in delays:
        if fields[0] != f"set_{direction}_delay" or f"clocks:{clock}" not in fields:
            continue
        target = fields[-1]
        if not (target.startswith("ports:") and re.fullmatch(port, target[len("ports:"):])):
            continue
        fall = "-clock_fall" in fields
        if (edge == "rise" and fall) or (edge == "fall" and not fall):
            continue
        for limit in ("-max", "-min"):
            if limit in fields or ("-max" not in fields and "-min" not in fields):
                found.setdefault(limit, set()).add(float(fields[1]))
    if not found:
        return None
    if set(found) != {"-max", "-min"} or any(len(values) != 1 for values in found.values()):
        raise Missing(f"{port} on {clock} ({edge}) has no single -max and -min delay")
    return f"max {found['-max'].pop():.1f}, min {found['-min'].pop():.1f}"


# Worst slack of a budget, and whether it is exact. The session keeps the
# worst path of each endpoint alone, so where another path at one of the
# port's registers has less slack than the port's worst, that slack is given
# as a lower bound instead.
def budget_slack(slacks, direction, port, registers, kinds, where):
    if direction == "output":
        rows = [row for row in slacks if row[0] in kinds and re.fullmatch(port, row[2])]
        if not rows:
            raise Missing(f"{where}: no {kinds[0]} path to {port}")
        return min(row[1] for row in rows), True, len({row[2] for row in rows})

    kinds_all = SETUP_KINDS + HOLD_KINDS
    endpoints = {row[2] for row in slacks if row[0] in kinds_all and re.fullmatch(port, row[3])
                 and re.search(registers, row[2])}
    rows = [row for row in slacks if row[0] in kinds and row[2] in endpoints]
    if not rows:
        raise Missing(f"{where}: no {kinds[0]} path from {port} to registers {registers}")
    own = [row[1] for row in rows if re.fullmatch(port, row[3])]
    least = min(row[1] for row in rows)
    return least, bool(own) and least == min(own), len(endpoints)


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Write the timing tables of a sign-off run into a document")
    parser.add_argument("run_dir", help="folder of a full sign-off run (build/signoff/NAME)")
    parser.add_argument("--run", required=True, help="name of the run in runs/ (signoff_4)")
    parser.add_argument("--commit", required=True, help="commit that the run signed off")
    parser.add_argument("--doc", required=True, help="document that holds the tables between its markers")
    args = parser.parse_args()

    with open(args.doc) as document:
        text = document.read()
    start = text.find(START)
    end = text.find(END)
    if start < 0 or end < start:
        print(f"timing table: FAIL {args.doc} lacks the lines '{START}' and '{END}'")
        return 1
    end = text.find("\n", end) + 1 or len(text)

    try:
        print(f"timing table: reading {args.run_dir}/report.json")
        report, items, corners = read_report(args.run_dir)
        mode_rows = []
        gate_rows = []
        budget_rows = []
        bounds = 0
        for mode in MODES:
            budgets = {}
            for corner in corners:
                print(f"timing table: reading {args.run_dir}/timing/{mode}/{corner}/sta.tsv")
                slacks, delays = read_session(args.run_dir, mode, corner)
                figures = []
                for kinds, names in ((SETUP_KINDS, ("setup", "output_setup")), (HOLD_KINDS, ("hold", "output_hold"))):
                    by_endpoint = endpoint_slacks(slacks, kinds)
                    wns = min(by_endpoint.values())
                    tns = sum(min(0.0, slack) for slack in by_endpoint.values())

                    # the report names the worst endpoint, and its items and the session's rows must agree
                    reported = [read_item(items, name, mode, corner) for name in names]
                    for name, kind, (value, _, misses) in zip(names, kinds, reported):
                        own = endpoint_slacks(slacks, (kind,))
                        least = min(own.values())
                        if not close(least, value):
                            raise Missing(f"{name}/{mode}/{corner}: report.json gives {value} ns, "
                                          f"sta.tsv {least} ns")
                        missed = [slack for slack in own.values() if slack < 0]
                        if misses and (misses[0] != len(missed) or not close(-sum(missed), misses[2], 4)):
                            raise Missing(f"{name}/{mode}/{corner}: report.json gives {misses[0]} misses by "
                                          f"{misses[2]} ns, sta.tsv {len(missed)} by {-sum(missed)} ns")
                    endpoint = min(reported, key=lambda item: item[0])[1]
                    if endpoint not in by_endpoint or by_endpoint[endpoint] != wns:
                        raise Missing(f"{names[0]}/{mode}/{corner}: report.json names {endpoint}, which is not "
                                      f"at the worst slack of sta.tsv ({wns} ns)")
                    figures += [ns(wns), ns(tns), f"``{endpoint}``"]
                mode_rows.append([mode, f"``{corner}``"] + figures)

                # the gating checks, at every clock gate's enable pin
                gate_figures = []
                gates = set()
                for kinds in (SETUP_KINDS, HOLD_KINDS):
                    at_gates = {endpoint: slack for endpoint, slack in endpoint_slacks(slacks, kinds).items()
                                if GATE_PIN.search(endpoint)}
                    if not at_gates:
                        raise Missing(f"{mode}/{corner}: sta.tsv has no {kinds[0]} slack at a clock gate's enable")
                    gates |= set(at_gates)
                    worst = min(at_gates, key=at_gates.get)
                    gate_figures += [ns(at_gates[worst]), f"``{worst}``"]
                gate_rows.append([mode, f"``{corner}``", str(len(gates))] + gate_figures)

                for label, direction, port, clock, edge, registers in BUDGETS:
                    delay = budget_delays(delays, direction, port, clock, edge)
                    if delay is None:
                        continue
                    where = f"{mode}/{corner} {label}"
                    entry = budgets.setdefault(label, {"delay": delay, "setup": [], "hold": [], "ends": set()})
                    for kinds, column in ((SETUP_KINDS, "setup"), (HOLD_KINDS, "hold")):
                        slack, exact, ends = budget_slack(slacks, direction, port, registers, kinds, where)
                        entry[column].append(ns(slack) + ("" if exact else "*"))
                        entry["ends"].add(ends)
                        bounds += not exact

            if budgets and len(budgets) != len(BUDGETS):
                absent = [label for label, *_ in BUDGETS if label not in budgets]
                raise Missing(f"mode {mode} sets some port budgets but not {', '.join(absent)}")
            if mode == MODES[0] and not budgets:
                raise Missing(f"mode {mode} sets no port budget")
            for label, *_ in BUDGETS:
                if label in budgets:
                    entry = budgets[label]
                    if len(entry["setup"]) != len(corners):
                        raise Missing(f"mode {mode}: {label} is not set at every corner")
                    if len(entry["ends"]) != 1:
                        raise Missing(f"mode {mode}: {label} ends at {sorted(entry['ends'])} endpoints "
                                      f"at the corners and in setup and hold")
                    budget_rows.append([mode, label, entry["delay"], str(entry["ends"].pop())]
                                       + entry["setup"] + entry["hold"])
            print(f"timing table: {mode}: {len(budgets)} port budgets")
    except Missing as error:
        print(f"timing table: FAIL {error}")
        return 1

    source = f"{args.run_dir} (run {args.run}, commit {args.commit})"
    lines = [f"{START} generated by scripts/timing_table.py from {source}", ""]
    lines += textwrap.wrap(f"Generated by ``scripts/timing_table.py`` from ``{args.run_dir}``, run {args.run} "
                           f"at commit {args.commit}, whose verdict is SIGNOFF {report.get('verdict', '?')}.", 76)
    lines.append("")
    lines += table(["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Worst setup endpoint",
                    "Hold WNS (ns)", "Hold TNS (ns)", "Worst hold endpoint"], mode_rows)
    lines += ["", "Clock-gate enables, the gating checks of the kit's cell, worst slack in ns:", ""]
    lines += table(["Mode", "Corner", "Gates", "Setup WNS (ns)", "Worst setup enable", "Hold WNS (ns)",
                    "Worst hold enable"], gate_rows)
    lines += ["", "Port budgets, worst slack in ns:", ""]
    roles = {"slow": "slow", "typ": "typical", "fast": "fast"}
    corner_names = [roles[corner.split("_")[0]] for corner in corners]
    lines += table(["Mode", "Budget", "Delay (ns)", "Endpoints"] + [f"Setup, {name}" for name in corner_names]
                   + [f"Hold, {name}" for name in corner_names], budget_rows)
    if bounds:
        lines += [""] + textwrap.wrap("A figure with * is a lower bound. At one of the port's registers "
                                      "another path has less slack than the port's own, and the run keeps "
                                      "only the worst path of each endpoint.", 76)
    lines += ["", END]

    with open(args.doc, "w") as document:
        document.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    print(f"timing table: wrote {len(mode_rows)} mode and corner rows and {len(budget_rows)} "
          f"port budget rows into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
