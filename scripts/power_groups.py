#!/usr/bin/env python3
"""Power of the register groups in two sign-off runs, from their instance tables"""

import argparse
import csv
import re
import sys

from load_activity import ActivityError, read_groups

FLOP = re.compile(r"^sg13g2_s?df")
GATE = "sg13g2_slgcp_1"


def read_instances(path):
    rows = []
    try:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                rows.append((row["instance"], row["cell"], float(row["total_w"])))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power groups: FAIL cannot read {path}: {error}")
    if not rows:
        sys.exit(f"power groups: FAIL {path} has no instance")
    return rows


# Each register instance carries its RTL name, such as
# u_core.u_datapath.u_crossbar.energy[10]$_DFF_PN0_, so a group's registers
# are the flops whose name starts with the scope and one of the register names.
def group_patterns(groups):
    patterns = []
    for group in groups:
        scope = re.escape("u_core." + group["scope"] + ".") if group["scope"] else re.escape("u_core.")
        names = "|".join(re.escape(name) for name in group["registers"])
        patterns.append((group, re.compile(rf"^{scope}(?:{names})(?:\[|\$|$)")))
    return patterns


def sum_groups(rows, patterns):
    totals = {group["name"]: [0, 0.0] for group, _ in patterns}
    gates = [0, 0.0]
    for instance, cell, watts in rows:
        if cell == GATE:
            gates[0] += 1
            gates[1] += watts
            continue
        if not FLOP.match(cell):
            continue
        name = instance.replace("\\", "")
        for group, pattern in patterns:
            if pattern.match(name):
                totals[group["name"]][0] += 1
                totals[group["name"]][1] += watts
                break
    return totals, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("groups", help="group file, as the load script reads it")
    parser.add_argument("before", help="instances.tsv of the earlier run")
    parser.add_argument("after", help="instances.tsv of the later run")
    args = parser.parse_args()

    try:
        _, groups = read_groups(args.groups)
    except ActivityError as error:
        sys.exit(f"power groups: FAIL {error}")
    patterns = group_patterns(groups)
    before, _ = sum_groups(read_instances(args.before), patterns)
    after, gates = sum_groups(read_instances(args.after), patterns)

    # Add the groups of one block up, as the power document's table does
    blocks = {}
    for group in groups:
        entry = blocks.setdefault(group["block"], [0, 0, 0.0, 0.0])
        entry[0] += before[group["name"]][0]
        entry[1] += after[group["name"]][0]
        entry[2] += before[group["name"]][1]
        entry[3] += after[group["name"]][1]
    failures = [name for name, (flops_before, flops_after, _, _) in blocks.items()
                if flops_before == 0 or flops_after == 0 or flops_before != flops_after]
    print(f"{'block':40s} {'flops':>6s} {'before uW':>10s} {'after uW':>10s} {'saved uW':>10s}")
    for name, (flops_before, flops_after, watts_before, watts_after) in blocks.items():
        flops = flops_before if flops_before == flops_after else f"{flops_before}/{flops_after}"
        print(f"{name:40s} {flops!s:>6s} {watts_before * 1e6:10.1f} {watts_after * 1e6:10.1f} "
              f"{(watts_before - watts_after) * 1e6:10.1f}")
    total_before = sum(entry[2] for entry in blocks.values())
    total_after = sum(entry[3] for entry in blocks.values())
    print(f"{'gated registers':40s} {sum(entry[1] for entry in blocks.values()):6d} {total_before * 1e6:10.1f} "
          f"{total_after * 1e6:10.1f} {(total_before - total_after) * 1e6:10.1f}")
    print(f"{'clock gates':40s} {gates[0]:6d} {0.0:10.1f} {gates[1] * 1e6:10.1f} {-gates[1] * 1e6:10.1f}")
    if failures:
        print(f"power groups: FAIL the runs' flip-flops differ from the group file in {', '.join(failures)}")
        return 1
    print(f"power groups: PASS {len(blocks)} blocks, saving {(total_before - total_after - gates[1]) * 1e3:.3f} mW "
          f"in the gated registers less the gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
