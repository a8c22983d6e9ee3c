#!/usr/bin/env python3
"""Setup margin by path group"""

import argparse
import os
import re
import sys

MODES = ("func", "bist", "scan", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SETUP_CHECKS = ("setup", "recovery", "output setup")
OTHER = "other"


def is_port(pin):
    return "/" not in pin and "." not in pin


def ends_in(pattern):
    return lambda row: re.search(pattern, row["end"]) is not None


def starts_in(pattern):
    return lambda row: re.search(pattern, row["start"]) is not None


def either(*tests):
    return lambda row: any(test(row) for test in tests)


# Match a register directly in a block, not in a macro or gate below it
def block_register(block):
    return ends_in(r"\." + block + r"\.[^./]+/")


# Match a block's register on the block's own clock
def own_register(block):
    return lambda row: not row["crossing"] and re.search(r"\." + block + r"\.", row["end"]) is not None


# Sort the rows into path groups, first match wins. A row is a crossing when
# its two registers sit on unrelated clocks. The reset synchronisers join the
# reset paths, the port receivers the ports, the BIST mode synchroniser the
# BIST, and the frame counter and output clock divider the encoder, whose
# output they pace.
GROUPS = [
    ("recovery", either(lambda row: row["check"] == "recovery", own_register(r"u_reset_\w+"))),
    ("clock-gate enables", ends_in(r"_gate\.u_cell/GATE$")),
    ("ports", either(lambda row: is_port(row["start"]) or is_port(row["end"]), own_register(r"u_port_[a-z]+"))),
    ("crossings", lambda row: row["crossing"]),
    ("lane SRAM reads",
     either(starts_in(r"\.u_lane_[a-z]+\.u_sram\.u_macro/A_DOUT"), block_register(r"u_lane_[a-z]+"))),
    ("alignment SRAM reads",
     either(starts_in(r"\.u_align_[a-z]+\.u_sram\.u_macro/A_DOUT"), block_register(r"u_align_[a-z]+"))),
    ("SRAM inputs", ends_in(r"\.u_sram\.u_macro/")),
    ("crossbar and group trees", ends_in(r"\.(u_crossbar|u_tree\[\d+\])\.")),
    ("ranking", ends_in(r"\.u_rank\.")),
    ("top-two and encoder", ends_in(r"\.(u_top2|u_output|u_out_clock|u_frame_counter)\.")),
    ("register bank and ring bridge", ends_in(r"\.(u_reg_bank|u_ring_link)\.")),
    ("memory BIST", ends_in(r"\.(u_mbist|u_bist_mode_sync)\.")),
]
GROUP_NAMES = [name for name, _ in GROUPS] + [OTHER]


class Unreadable(Exception):
    pass


def group_of(row):
    for name, test in GROUPS:
        if test(row):
            return name
    return OTHER


def instance(pin):
    return pin.rsplit("/", 1)[0]


# Read the setup rows of one session and the clock of each register
def read_session(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    rows, masters, register_clock = [], {}, {}
    ended = False
    with open(path) as session:
        for number, line in enumerate(session, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if fields[0] == "end":
                ended = True
            elif fields[0] == "clock" and len(fields) >= 4:
                masters[fields[1]] = fields[3]
            elif fields[0] == "sink" and len(fields) >= 3:
                register_clock[instance(fields[2])] = fields[1]
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5] or not fields[6]:
                    raise Unreadable(f"{where}: slack line does not parse: {line.strip()}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise Unreadable(f"{where}: slack '{fields[4]}' is not a number")
                if fields[1] == "min":
                    continue
                if fields[2] not in SETUP_CHECKS:
                    raise Unreadable(f"{where}: unknown max check '{fields[2]}'")
                rows.append({"check": fields[2], "slack": slack, "end": fields[5], "start": fields[6]})
    if not ended:
        raise Unreadable(f"{path} stops before its end line")
    if not rows:
        raise Unreadable(f"{path} has no setup slack lines")
    if not register_clock:
        raise Unreadable(f"{path} has no sink lines, so the clocks of its registers are unknown")

    # Mark the rows between registers of unrelated clocks
    def root(clock):
        while masters.get(clock):
            clock = masters[clock]
        return clock

    for row in rows:
        launch = register_clock.get(instance(row["start"]))
        capture = register_clock.get(instance(row["end"]))
        row["crossing"] = bool(launch and capture and root(launch) != root(capture))
        row["group"] = group_of(row)
    return rows


def simple_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--margin", type=float, default=0.832, help="setup margin in ns")
    parser.add_argument("--tsv", help="file for the worst path of each group")
    args = parser.parse_args()

    sessions, worst, other = [], [], []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
            print(f"margin: reading {path}", flush=True)
            try:
                rows = read_session(path)
            except Unreadable as error:
                print(f"margin: FAIL {error}")
                return 1
            under = [row for row in rows if row["slack"] < args.margin]
            endpoints = {row["end"] for row in rows}
            missed = {row["end"] for row in under}
            sessions.append((mode, corner, len(endpoints), min(row["slack"] for row in rows), len(missed)))
            if not under:
                worst.append((mode, corner, "none", 0, None))
            for name in GROUP_NAMES:
                members = sorted((row for row in under if row["group"] == name), key=lambda row: row["slack"])
                if members:
                    worst.append((mode, corner, name, len({row["end"] for row in members}), members[0]))
            other += [(mode, corner, row) for row in under if row["group"] == OTHER]

    # Print the sessions and the groups under the margin
    print()
    print(simple_table(["Mode", "Corner", "Endpoints", "Worst setup (ns)", f"Under {args.margin:g} ns"],
                       [(mode, corner, count, f"{slack:.3f}", missed)
                        for mode, corner, count, slack, missed in sessions]))
    print()
    lines = []
    for mode, corner, name, count, row in worst:
        if row:
            lines.append((mode, corner, name, count, f"{row['slack']:.3f}", row["end"], row["start"]))
        else:
            lines.append((mode, corner, name, 0, "", "", ""))
    print(simple_table(["Mode", "Corner", "Group", "Endpoints", "Worst slack (ns)", "Endpoint", "Startpoint"],
                       lines))
    print()
    for mode, corner, row in other:
        print(f"margin: other {mode} {corner} {row['slack']:.3f} {row['start']} to {row['end']}")

    if args.tsv:
        with open(args.tsv, "w") as tsv:
            tsv.write("mode\tcorner\tgroup\tslack_ns\tstartpoint\tendpoint\n")
            for mode, corner, name, _, row in worst:
                if row:
                    tsv.write(f"{mode}\t{corner}\t{name}\t{row['slack']:.6f}\t{row['start']}\t{row['end']}\n")
        print(f"margin: wrote {args.tsv}")

    total = sum(missed for *_, missed in sessions)
    groups = {name for _, _, name, _, row in worst if row}
    print(f"margin: {total} endpoints under {args.margin:g} ns in {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
