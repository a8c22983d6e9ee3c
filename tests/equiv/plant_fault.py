#!/usr/bin/env python3
# Planted fault in the placed netlist

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]

# Pin-compatible cells of another function
SWAPS = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "p2c"}
INSTANCE = re.compile(r"^ (\S+) (\S+) \((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    return instances, drivers


# Walk back from an output pad to the first gate that can be swapped
def find_gate(instances, drivers, start):
    if start not in instances:
        sys.exit(f"plant: no instance {start} in the netlist")
    net = instances[start][1].get("c2p", "")
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            break
        cell, pins, _ = instances[name]
        if cell in SWAPS:
            return name
        if cell.startswith("sg13g2_mux2"):
            net = pins["A0"]
        else:
            inputs = [other for pin, other in sorted(pins.items()) if pin not in OUTPUT_PINS]
            if not inputs:
                break
            net = inputs[0]
    sys.exit(f"plant: no gate to swap behind {start}")


def plant(clean, faulted, instance, start):
    text = clean.read_text()
    instances, drivers = read_instances(text)
    if instance is None:
        instance = find_gate(instances, drivers, start)
    if instance not in instances:
        sys.exit(f"plant: no instance {instance} in the netlist")
    cell, pins, offset = instances[instance]
    if cell not in SWAPS:
        sys.exit(f"plant: {instance} is a {cell}, which has no swap")
    swapped = SWAPS[cell]
    faulted.write_text(text[:offset] + swapped + text[offset + len(cell):])
    print(f"plant: {instance} changed from {cell} to {swapped} in {faulted}")


# Run the check on one netlist and compare its verdict
def check(make, name, netlist, work, expected):
    print(f"case {name}: expecting {expected}")
    command = make + ["equiv-place", f"EQUIV_PLACE_NETLIST={netlist}", f"EQUIV_PLACE_DIR={work}"]
    log = work.with_suffix(".log")
    with open(log, "w") as out:
        status = subprocess.run(command, cwd=REPO, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text().splitlines() if line.startswith("equiv-place: ")]
    verdict = lines[-1][len("equiv-place: "):] if lines else "no line from the check"
    print(f"  {verdict}")
    if expected == "equivalent":
        passed = status == 0 and verdict == "equivalent"
    else:
        passed = status != 0 and verdict.startswith("not equivalent")
    print(f"case {name}: {'as expected' if passed else f'unexpected, exit {status}, log in {log}'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Plant a fault in a copy of the placed netlist and check that the equivalence check finds it.")
    parser.add_argument("--netlist", type=Path, help="placed netlist; made by 'make place-netlist' when left out")
    parser.add_argument("--instance", help="gate to swap; by default the first swappable gate behind u_pad_out_data_0")
    parser.add_argument("--start", default="u_pad_out_data_0", help="output pad to walk back from")
    parser.add_argument("--build", type=Path, default=REPO / "build" / "equiv-place" / "fault")
    parser.add_argument("--make", default="make --no-print-directory", help="make command, with its options")
    args = parser.parse_args()
    make = shlex.split(args.make)

    # Write the placed netlist
    netlist = args.netlist
    if netlist is None:
        print("plant: make place-netlist")
        if subprocess.run(make + ["place-netlist"], cwd=REPO).returncode != 0:
            sys.exit("plant: the placed netlist could not be written")
        netlist = REPO / "build" / "flow" / "3_5_place_dp.v"

    # Copy it and plant the fault
    build = args.build.resolve()
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)
    clean = build / "clean.v"
    faulted = build / "faulted.v"
    shutil.copyfile(netlist, clean)
    plant(clean, faulted, args.instance, args.start)

    results = [
        check(make, "clean", clean, build / "clean", "equivalent"),
        check(make, "fault", faulted, build / "faulted", "not equivalent"),
    ]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
