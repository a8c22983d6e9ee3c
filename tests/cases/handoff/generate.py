#!/usr/bin/env python3
"""Hand-off Liberty cases."""

import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def group_end(lines, first):
    depth = 0
    for index in range(first, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"generate: the group at line {first + 1} does not close")


def pin_group(lines, pin):
    for index, line in enumerate(lines):
        if line.strip() == f'pin("{pin}") {{':
            return index, group_end(lines, index)
    sys.exit(f"generate: the model has no pin {pin}")


def timing_group(lines, pin, related, timing_type):
    first, last = pin_group(lines, pin)
    for index in range(first, last):
        if lines[index].strip() == "timing() {":
            end = group_end(lines, index)
            body = "\n".join(lines[index:end + 1])
            if f'related_pin : "{related}";' in body and f"timing_type : {timing_type};" in body:
                return index, end
    sys.exit(f"generate: {pin} has no {timing_type} arc from {related}")


def drop_arc(lines):
    # the falling-edge arc of OUT_DATA[7] removed
    first, last = timing_group(lines, "OUT_DATA[7]", "CLK", "falling_edge")
    return lines[:first] + lines[last + 1:]


def self_arc(lines):
    # OUT_CLK related to itself, as the model was before the output link's session
    first, last = pin_group(lines, "OUT_CLK")
    body = [line.replace('related_pin : "CLK";', 'related_pin : "OUT_CLK";') for line in lines[first:last + 1]]
    return lines[:first] + body + lines[last + 1:]


def scan_arc(lines):
    # a setup and hold of A_DATA[12] against C_CLK, as the scan input gave before
    first, last = pin_group(lines, "A_DATA[12]")
    copies = []
    for timing_type in ("setup_rising", "hold_rising"):
        start, end = timing_group(lines, "A_DATA[12]", "A_CLK", timing_type)
        copies += [line.replace('related_pin : "A_CLK";', 'related_pin : "C_CLK";') for line in lines[start:end + 1]]
    return lines[:last] + copies + lines[last:]


# name, edit, expected exit status of the check, the line that it must print
CASES = [
    ("good", None, 0, r"^handoff check: PASS \S+ arcs:"),
    ("drop_arc", drop_arc, 1, r"^handoff check: OUT_DATA\[7\]: missing CLK/out_f/rise fall$"),
    ("self_arc", self_arc, 1, r"^handoff check: OUT_CLK: missing CLK/out_r/rise, missing CLK/out_f/fall"),
    ("scan_arc", scan_arc, 1, r"^handoff check: A_DATA\[12\]: unexpected C_CLK/"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: generate.py GOOD_LIBERTY OUTPUT_FOLDER")
    good, out = sys.argv[1], sys.argv[2]
    lines = read(good)
    with open(f"{out}/expected.txt", "w") as expected:
        for name, edit, status, pattern in CASES:
            case = lines if edit is None else edit(lines)
            if edit is not None and case == lines:
                sys.exit(f"generate: the edit of {name} changed nothing")
            text = "\n".join(case)
            text = re.sub(r"^library \((\w+)\)", rf"library (\1_{name})", text)
            with open(f"{out}/{name}.lib", "w") as handle:
                handle.write(text)
            expected.write(f"{name} {status} {pattern}\n")
            print(f"handoff cases: wrote {out}/{name}.lib")


if __name__ == "__main__":
    main()
