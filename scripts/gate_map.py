#!/usr/bin/env python3
"""Clock gates and their register groups over the core"""

import argparse
import colorsys
import re
import sys

from congestion_map import read_sizes, write_png

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
FLOP = re.compile(r"^sg13g2_s?df")
GATE = "sg13g2_slgcp_1"


def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    net_name = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x) / units, int(y) / units, orient)
        elif section == "nets":
            if line.lstrip().startswith("- "):
                net_name = line.split()[1]
                nets[net_name] = []
            if net_name is not None:
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                    if instance != "PIN":
                        nets[net_name].append((instance, pin))
            if line.rstrip().endswith(";"):
                net_name = None
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True, help="file that lists the LEF views")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pixel", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    # Read the layout and find each pin's net
    sizes = read_sizes(open(args.lefs).read().split())
    components, nets = read_def(args.def_path)
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    gates = sorted(name for name, (master, *_) in components.items() if master == GATE)
    if not gates:
        sys.exit("gate map: FAIL no clock gate in " + args.def_path)

    # Walk each gate's clock down through the tree to its registers
    groups = {}
    for gate in gates:
        registers = []
        todo = [net_of.get((gate, "GCLK"))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.get(net, []):
                master = components.get(instance, ("",))[0]
                if BUFFER.match(master) and pin == "A":
                    todo.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
                elif FLOP.match(master) and pin == "CLK":
                    registers.append(instance)
        if not registers:
            sys.exit(f"gate map: FAIL {gate} clocks no register")
        groups[gate] = registers

    # Paint the cells grey, the SRAMs blue, each group in a colour of its own
    # and each gate as a black square with a white rim
    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) / args.pixel)
    height = int((y1 - y0) / args.pixel)
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x, y, w, h, colour):
        left = max(0, int((x - x0) / args.pixel))
        right = min(width, int((x + w - x0) / args.pixel) + 1)
        bottom = max(0, int((y - y0) / args.pixel))
        top = min(height, int((y + h - y0) / args.pixel) + 1)
        for row in range(bottom, top):
            offset = ((height - 1 - row) * width) * 3
            for column in range(left, right):
                pixels[offset + column * 3:offset + column * 3 + 3] = bytes(colour)

    for name, (master, x, y, orient) in components.items():
        if master not in sizes or "fill" in master or "decap" in master:
            continue
        w, h = sizes[master]
        if master.startswith("RM_"):
            paint(x, y, w, h, (150, 170, 215))
        elif not master.startswith(("sg13g2_IOPad", "bondpad", "sg13g2_Corner", "sg13g2_Filler")):
            paint(x, y, w, h, (215, 215, 215))
    for index, gate in enumerate(gates):
        hue = (index * 0.618034) % 1.0
        colour = [int(255 * value) for value in colorsys.hsv_to_rgb(hue, 0.85, 0.85)]
        for register in groups[gate]:
            master, x, y, orient = components[register]
            w, h = sizes.get(master, (5.0, 3.78))
            paint(x, y, w, h, colour)
    for gate in gates:
        master, x, y, orient = components[gate]
        paint(x - 4, y - 4, 12, 12, (255, 255, 255))
        paint(x - 2, y - 2, 8, 8, (0, 0, 0))

    write_png(args.png, width, height, pixels)
    flops = sum(len(registers) for registers in groups.values())
    print(f"gate map: {len(gates)} gates and {flops} gated registers drawn into {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
