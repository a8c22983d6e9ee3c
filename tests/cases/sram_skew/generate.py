#!/usr/bin/env python3
"""SRAM clock skew cases."""

import argparse
import os
import re
import sys

MACRO = "u_core.u_datapath.u_lane_c.u_sram.u_macro"
PIN_OHMS = 20000.0


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def nets_section(lines):
    first = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    last = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if first is None or last is None:
        sys.exit("generate: the DEF has no NETS section")
    return first, last


def moved_def(lines, macro, target, path):
    # A_BIST_CLK of the macro taken off its leaf net and put on another
    # Only the connections change. The wire stays with the old net, so the
    # timer drops that pin from the old net's parasitics and finds none for it
    # on the new one.
    first, last = nets_section(lines)
    pin = f"( {macro} A_BIST_CLK ) "
    heads = {}
    memory_nets = set()
    sources = []
    name = None
    for index in range(first + 1, last):
        match = re.match(r"\s*- (\S+) ", lines[index])
        if match:
            name = match.group(1)
            heads[name] = index
        if re.search(r"\( \S+ A_(BIST_)?CLK \)", lines[index]):
            memory_nets.add(name)
        if pin in lines[index]:
            sources.append((name, index))
    if len(sources) != 1:
        sys.exit(f"generate: {macro} A_BIST_CLK is on {len(sources)} nets, expected one")
    source, line = sources[0]
    # prefer a leaf of the same tree, whose nets share the root's suffix
    if target is None:
        leaves = [net for net in heads if net.startswith("clknet_leaf_") and net not in memory_nets]
        root = re.sub(r"^clknet_leaf_\d+", "", source)
        target = next((net for net in leaves if net.endswith(root)), leaves[0] if leaves else None)
    if target is None or target not in heads or target == source:
        sys.exit(f"generate: no leaf net to move A_BIST_CLK to (asked for {target})")
    lines[line] = lines[line].replace(pin, "", 1)
    head = heads[target]
    lines[head] = re.sub(r"^(\s*- \S+ )", lambda match: match.group(1) + pin, lines[head], count=1)
    with open(path, "w") as handle:
        handle.writelines(lines)
    return source, target


def resistive_spef(spef, macro, net, path):
    # The wire into A_BIST_CLK given a resistance of 20 kOhm, as a bad via would
    names = {}
    with open(spef) as handle:
        lines = handle.readlines()
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line.strip():
                continue
            match = re.match(r"(\*\d+) (\S+)$", line.strip())
            if not match:
                break
            names[plain(match.group(2))] = match.group(1)
    macro, net = plain(macro), plain(net)
    if macro not in names or net not in names:
        sys.exit(f"generate: the SPEF does not name {macro} or {net}")
    pin = f"{names[macro]}:A_BIST_CLK"
    start = next((i for i, line in enumerate(lines) if line.startswith(f"*D_NET {names[net]} ")), None)
    if start is None:
        sys.exit(f"generate: the SPEF has no parasitics for {net}")
    changed = 0
    in_res = False
    for index in range(start, len(lines)):
        text = lines[index].strip()
        if text.startswith("*END"):
            break
        if text.startswith("*RES"):
            in_res = True
            continue
        fields = text.split()
        if in_res and len(fields) == 4 and pin in fields[1:3]:
            lines[index] = f"{fields[0]} {fields[1]} {fields[2]} {PIN_OHMS}\n"
            changed += 1
    if changed == 0:
        sys.exit(f"generate: no resistor of {net} reaches {pin}")
    with open(path, "w") as handle:
        handle.writelines(lines)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Write SRAM clock skew cases from a final layout")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("--target", help="leaf net to move A_BIST_CLK to (default: a leaf of the same tree without an SRAM)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Move A_BIST_CLK to another leaf net
    print(f"generate: reading {args.def_file}", flush=True)
    with open(args.def_file) as handle:
        lines = handle.readlines()
    moved = os.path.join(args.out, "bist_clock_moved.def")
    source, target = moved_def(lines, args.macro, args.target, moved)
    print(f"generate: bist_clock_moved {args.macro} A_BIST_CLK from {source} to {target}")

    # Slow the wire into A_BIST_CLK on its own net
    print(f"generate: reading {args.spef}", flush=True)
    resistive = os.path.join(args.out, "bist_clock_resistive.spef")
    count = resistive_spef(args.spef, args.macro, source, resistive)
    print(f"generate: bist_clock_resistive {count} resistor(s) of {source} into A_BIST_CLK set to {PIN_OHMS:.0f} ohm")

    # List the cases with the fault each must show
    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        handle.write(f"bist_clock_moved {moved} {args.spef} {args.macro} not on A_CLK's net\n")
        handle.write(f"bist_clock_resistive {args.def_file} {resistive} {args.macro} ps from A_CLK, over\n")


if __name__ == "__main__":
    main()
