#!/usr/bin/env python3
# Planted unknown value in a netlist copy

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
TIED_PIN_ORDER = ["A", "A0", "D", "A1", "B"]

# One instance: cell, name (escaped names end in a space), connections
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+ |[A-Za-z_][\w$]*)[ \t]*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        yield match


def replace_connection(text, match, pin, value):
    body_start = match.start(3)
    body = match.group(3)
    connection = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % re.escape(pin), body)
    if connection is None:
        return None, None
    start = body_start + connection.start()
    end = body_start + connection.end()
    return text[:start] + ".%s(%s)" % (pin, value) + text[end:], connection.group(1)


def plant_reset(text, flop):
    found = [match for match in instances(text) if flop in match.group(2)
             and ".RESET_B(" in match.group(3)]
    if len(found) != 1:
        names = ", ".join(match.group(2).strip() for match in found) or "none"
        sys.exit(f"plant: expected one flop with RESET_B matching {flop}, found {names}")
    match = found[0]
    text, old = replace_connection(text, match, "RESET_B", "")
    print(f"plant: RESET_B of {match.group(2).strip()} ({match.group(1)}) left floating, was {old}")
    return text


def plant_gate(text, gate, cell):
    found = [match for match in instances(text) if match.group(1) == cell and gate in match.group(2)]
    if len(found) != 1:
        names = ", ".join(match.group(2).strip() for match in found) or "none"
        sys.exit(f"plant: expected one {cell} matching {gate}, found {names}")
    match = found[0]
    text, old = replace_connection(text, match, "GATE", "")
    if text is None:
        sys.exit(f"plant: {match.group(2).strip()} has no named GATE connection")
    print(f"plant: GATE of {match.group(2).strip()} ({cell}) left floating, was {old}")
    return text


def plant_driver(text, pad):
    by_name = {match.group(2).strip(): match for match in instances(text)}
    if pad not in by_name:
        sys.exit(f"plant: no pad instance {pad}")
    pad_pins = dict(CONNECTION.findall(by_name[pad].group(3)))
    if "c2p" not in pad_pins:
        sys.exit(f"plant: {pad} has no c2p input, so it is not an output pad")
    net = pad_pins["c2p"]

    # find the cell whose output drives the pad
    drivers = []
    for match in by_name.values():
        pins = dict(CONNECTION.findall(match.group(3)))
        if any(pin in OUTPUT_PINS and value == net for pin, value in pins.items()):
            drivers.append((match, pins))
    if len(drivers) != 1:
        sys.exit(f"plant: expected one driver of {net}, found {len(drivers)}")
    match, pins = drivers[0]
    tied = next((pin for pin in TIED_PIN_ORDER if pin in pins), None)
    if tied is None:
        sys.exit(f"plant: {match.group(2).strip()} ({match.group(1)}) has no input to tie")
    text, old = replace_connection(text, match, tied, "1'bx")
    print(f"plant: {tied} of {match.group(2).strip()} ({match.group(1)}), driver of {pad}, "
          f"tied to x, was {old}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one planted unknown value")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--kind", choices=["reset", "driver", "gate"], default="reset",
                        help="float a divider flop's reset, tie an output driver's input to x, "
                             "or float a clock gate's enable")
    parser.add_argument("--flop", default="u_out_clock.high_rise",
                        help="part of the flop's name, for --kind reset")
    parser.add_argument("--pad", default="u_pad_ring_dout",
                        help="output pad whose driver is tied, for --kind driver")
    parser.add_argument("--gate", default="u_mbist.u_engine_gate",
                        help="part of the clock gate's name, for --kind gate")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1",
                        help="clock gate cell, for --kind gate")
    args = parser.parse_args()

    print(f"plant: reading {args.netlist}")
    text = args.netlist.read_text()
    if args.kind == "reset":
        planted = plant_reset(text, args.flop)
    elif args.kind == "gate":
        planted = plant_gate(text, args.gate, args.gate_cell)
    else:
        planted = plant_driver(text, args.pad)

    changed = sum(1 for old, new in zip(text.splitlines(), planted.splitlines()) if old != new)
    if changed != 1:
        sys.exit(f"plant: {changed} lines changed, expected exactly one")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(planted)
    print(f"plant: wrote {args.output}")


if __name__ == "__main__":
    main()
