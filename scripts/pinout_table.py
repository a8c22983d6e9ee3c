#!/usr/bin/env python3
"""Pinout table from a DEF"""

import argparse
import re
import sys

START = ".. pinout table:"
END = ".. end of the pinout table"
SIDES = ("West", "North", "East", "South")
SWAPPED = {"E", "W", "FE", "FW"}
PAD_MASTER = re.compile(r"^sg13g2_IOPad")


def fail(text):
    print(f"pinout table: FAIL {text}")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


# Words of each statement of a section, up to its first '+' where only the
# head is needed (a net's connections ahead of its wires)
def statements(layout, head_only):
    words = None
    keep = True
    for line in layout:
        if line.startswith("END "):
            return
        for word in line.split():
            if words is None:
                if word == "-":
                    words = []
                    keep = True
            elif word == ";":
                yield words
                words = None
            elif keep:
                if head_only and word == "+":
                    keep = False
                else:
                    words.append(word)


def connections(words):
    found = []
    for index, word in enumerate(words[:-3]):
        if word == "(" and words[index + 3] == ")":
            found.append((words[index + 1], words[index + 2]))
    return found


def read_def(path):
    units = None
    die = None
    components = {}
    nets = {}
    ports = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS "):
                for words in statements(layout, False):
                    for index, word in enumerate(words):
                        if word in ("FIXED", "PLACED", "COVER") and words[index + 1] == "(":
                            components[words[0]] = (words[1], int(words[index + 2]), int(words[index + 3]),
                                                    words[index + 5])
            elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                for words in statements(layout, True):
                    for inst, pin in connections(words):
                        if inst == "PIN":
                            ports[words[0]] = pin
                        else:
                            nets[(inst, pin)] = words[0]
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no placed COMPONENTS")
    if not nets:
        fail(f"{path} has no NETS")
    return units, die, components, nets, ports


def pad_rows(def_path, lefs):
    sizes = read_sizes(lefs)
    units, die, components, nets, ports = read_def(def_path)
    die_x0, die_y0, die_x1, die_y1 = die

    rows = {side: [] for side in SIDES}
    for name, (master, x, y, orient) in components.items():
        if not PAD_MASTER.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orient in SWAPPED:
            width, height = height, width
        centre_x2 = 2 * x + width
        centre_y2 = 2 * y + height

        distances = {
            "West": centre_x2 - 2 * die_x0,
            "East": 2 * die_x1 - centre_x2,
            "South": centre_y2 - 2 * die_y0,
            "North": 2 * die_y1 - centre_y2,
        }
        side = min(SIDES, key=lambda key: distances[key])

        # the bond pad's net names the port or the supply that the pad serves
        bond = f"IO_BOND_{name}"
        if bond not in components:
            fail(f"no bond pad {bond} for {name}")
        net = nets.get((bond, "pad"))
        if net is None:
            fail(f"bond pad {bond} is on no net")
        port = ports.get(net, net)

        along = centre_y2 if side in ("West", "East") else centre_x2
        rows[side].append((along, name, port, master, centre_x2 / (2 * units), centre_y2 / (2 * units)))

    table = []
    for side in SIDES:
        for order, (_, name, port, master, x, y) in enumerate(sorted(rows[side]), start=1):
            table.append((side, order, name, port, master, x, y))
    if not table:
        fail(f"{def_path} has no pads")
    return table


def microns(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def render(table, source):
    header = ("Side", "Order", "Pad instance", "Port", "Cell", "X (um)", "Y (um)")
    cells = [header] + [
        (side, str(order), f"``{name}``", f"``{port}``", f"``{master}``", microns(x), microns(y))
        for side, order, name, port, master, x, y in table
    ]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    lines = [f"{START} generated by scripts/pinout_table.py from {source}", ""]
    lines += [rule, line(header), rule]
    lines += [line(row) for row in cells[1:]]
    lines += [rule, "", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pinout table of a DEF into a document")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, I/O and bond pad LEFs")
    parser.add_argument("--doc", required=True, help="document that holds the table between its markers")
    parser.add_argument("--source", help="name of the DEF in the table's comment (default: its path)")
    args = parser.parse_args()

    # find the markers first, so a broken document fails before the long read
    with open(args.doc) as document:
        text = document.read()
    start = text.find(START)
    end = text.find(END)
    if start < 0 or end < start:
        fail(f"{args.doc} lacks the lines '{START}' and '{END}'")
    end = text.index("\n", end) + 1 if "\n" in text[end:] else len(text)

    print(f"pinout table: reading {args.def_path}")
    table = pad_rows(args.def_path, args.lefs)
    counts = {side: sum(1 for row in table if row[0] == side) for side in SIDES}
    print("pinout table: " + ", ".join(f"{counts[side]} pads on {side}" for side in SIDES))

    with open(args.doc, "w") as document:
        document.write(text[:start] + render(table, args.source or args.def_path) + text[end:])
    print(f"pinout table: wrote {len(table)} rows into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
