#!/usr/bin/env python3
"""Planted spare cluster faults in copies of a good DEF"""

import argparse
import os
import re
import sys

LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                   "sg13g2_stdcell.lef")
CLUSTER_CELL = re.compile(r"spare_c(\d\d)_([A-Za-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_c(\d\d)_low_(\d+)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class PlantError(Exception):
    pass


def read_outputs(path):
    outputs = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            tokens = line.split()
            if tokens[:1] == ["MACRO"]:
                macro = tokens[1]
            elif tokens[:1] == ["PIN"]:
                pin = tokens[1]
            elif tokens[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(macro, []).append(pin)
    return outputs


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.components = {}
        self.nets = {}
        section = None
        start = None
        for index, line in enumerate(self.lines):
            text = line.strip()
            if text.startswith("COMPONENTS ") or text.startswith("NETS "):
                section = text.split()[0]
                setattr(self, section.lower() + "_header", index)
            elif text == f"END {section}":
                setattr(self, section.lower() + "_end", index)
                section = None
            elif section and text.startswith("- "):
                start = index
            if section and start is not None and text.endswith(";"):
                tokens = self.lines[start].split()
                if section == "COMPONENTS":
                    self.components[tokens[1]] = (tokens[2], start, index)
                else:
                    self.nets[tokens[1]] = (start, index)
                start = None
        if not self.components or not self.nets:
            raise PlantError(f"{path} has no COMPONENTS or no NETS section")
        self.index = None
        self.cells = {name: CLUSTER_CELL.match(name) for name in self.components if CLUSTER_CELL.match(name)}
        self.tie_nets = sorted(net for net in self.nets if TIE_NET.match(net))
        if not self.cells or not self.tie_nets:
            raise PlantError(f"{path} has no spare cluster to plant faults in")

    def text(self, net):
        start, end = self.nets[net]
        return "\n".join(self.lines[start:end + 1])

    def pins(self, net):
        head = self.text(net).split(" + ")[0]
        return PIN.findall(head)

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.pins(net)
                if not (pin == "L_LO" and "_tie_" in instance)]

    def nets_of(self, instance):
        if self.index is None:
            self.index = {}
            for net in self.nets:
                for name, pin in self.pins(net):
                    self.index.setdefault(name, {})[pin] = net
        return self.index.get(instance, {})

    def place(self, instance):
        _, start, end = self.components[instance]
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(self.lines[start:end + 1]))
        if not found:
            raise PlantError(f"{instance} is not placed")
        return int(found.group(1)), int(found.group(2))

    def free(self, instance):
        nets = self.nets_of(instance)
        return bool(nets) and all(TIE_NET.match(net) for net in nets.values())

    def find_net(self, test):
        for net in self.nets:
            if test(net, self.text(net)):
                return net
        raise PlantError("no net fits the case")


# Copy of the lines that one case edits
class Case:
    def __init__(self, layout):
        self.layout = layout
        self.lines = list(layout.lines)
        self.components_dropped = 0
        self.nets_dropped = 0
        self.nets_added = []

    def replace_net(self, net, text):
        start, end = self.layout.nets[net]
        self.lines[start] = text
        for index in range(start + 1, end + 1):
            self.lines[index] = None

    def drop_net(self, net):
        self.replace_net(net, None)
        self.nets_dropped += 1

    def drop_component(self, name):
        _, start, end = self.layout.components[name]
        for index in range(start, end + 1):
            self.lines[index] = None
        self.components_dropped += 1

    def take_pin(self, net, instance, pin):
        text = self.current(net)
        pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
        if not pattern.search(text):
            raise PlantError(f"{instance} {pin} is not on {net}")
        self.replace_net(net, pattern.sub("", text, count=1))

    def add_pin(self, net, instance, pin):
        text = self.current(net)
        name = text.split()[1]
        self.replace_net(net, text.replace(f"- {name} ", f"- {name} ( {instance} {pin} ) ", 1))

    def new_net(self, net, pins):
        self.nets_added.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
                               + " + USE SIGNAL ;")

    def move_pin(self, instance, pin, net):
        old = self.layout.nets_of(instance).get(pin)
        if old:
            self.take_pin(old, instance, pin)
        if net:
            self.add_pin(net, instance, pin)

    def current(self, net):
        start, _ = self.layout.nets[net]
        if self.lines[start] is None:
            raise PlantError(f"{net} was dropped")
        return "\n".join(line for line in self.lines[start:self.layout.nets[net][1] + 1] if line is not None)

    def write(self, path):
        for header, dropped in ((self.layout.components_header, self.components_dropped),
                                (self.layout.nets_header, self.nets_dropped)):
            section, count = self.layout.lines[header].split()[:2]
            added = len(self.nets_added) if header == self.layout.nets_header else 0
            self.lines[header] = f"{section} {int(count) - dropped + added} ;"
        if self.nets_added:
            end = self.layout.nets_end
            self.lines[end] = "\n".join(self.nets_added + [self.layout.lines[end]])
        with open(path, "w") as output:
            output.write("\n".join(line for line in self.lines if line is not None))


def floating_input(layout, case):
    net = layout.tie_nets[0]
    instance, pin = layout.sinks(net)[0]
    case.take_pin(net, instance, pin)
    return f"{instance} {pin} taken off {net}"


def scan_input(layout, case):
    net = layout.tie_nets[0]
    instance, pin = layout.sinks(net)[-1]
    scan = layout.find_net(lambda name, text: re.search(r"\(\s*(?!spare_)\S+\s+SCE\s*\)", text.split(" + ")[0]))
    case.take_pin(net, instance, pin)
    case.add_pin(scan, instance, pin)
    return f"{instance} {pin} moved from {net} to scan net {scan}"


def clock_input(layout, case):
    flops = [(net, instance, pin) for net in layout.tie_nets for instance, pin in layout.sinks(net) if pin == "CLK"]
    if not flops:
        raise PlantError("no spare CLK pin on a tie net")
    net, instance, pin = flops[0]
    clock = layout.find_net(lambda name, text: "+ USE CLOCK" in text
                            and re.search(r"\(\s*\S+\s+CLK\s*\)", text.split(" + ")[0]))
    case.take_pin(net, instance, pin)
    case.add_pin(clock, instance, pin)
    return f"{instance} {pin} moved from {net} to clock net {clock}"


def missing_cluster(layout, case):
    numbers = sorted({int(match.group(1)) for match in layout.cells.values()})
    if len(numbers) < 3:
        raise PlantError("fewer than three clusters")
    cluster = numbers[len(numbers) // 2]
    prefix = f"spare_c{cluster:02d}_"
    for name in layout.cells:
        if name.startswith(prefix):
            case.drop_component(name)
    for net in layout.tie_nets:
        if net.startswith(prefix):
            case.drop_net(net)
    return f"cluster c{cluster:02d} removed, {case.components_dropped} cells and {case.nets_dropped} tie nets"


def no_clusters(layout, case):
    for name in layout.cells:
        case.drop_component(name)
    for net in layout.tie_nets:
        case.drop_net(net)
    return f"every cluster removed, {case.components_dropped} cells and {case.nets_dropped} tie nets"


def output_connected(layout, case, outputs):
    spares = [name for name, match in sorted(layout.cells.items()) if match.group(2) != "tie"]
    instance = spares[0]
    pin = outputs[layout.components[instance][0]][0]
    victim = layout.find_net(lambda name, text: not name.startswith("spare_") and "+ USE SIGNAL" in text
                             and not re.search(r"\s(SCD|SCE)\s*\)", text.split(" + ")[0])
                             and len(layout.pins(name)) >= 2)
    case.add_pin(victim, instance, pin)
    return f"{instance} {pin} added to {victim}"


def tie_on_metal3(layout, case):
    net = layout.tie_nets[0]
    text = case.current(net)
    point = re.search(r"\+ ROUTED \S+ \( (\d+) (\d+)", text)
    if not point:
        raise PlantError(f"{net} has no routed wiring")
    x, y = int(point.group(1)), int(point.group(2))
    wires = f"\n      NEW Metal2 ( {x} {y} ) Via2_XY\n      NEW Metal3 ( {x} {y} ) ( {x + 1920} * ) ;"
    case.replace_net(net, text.rstrip().rstrip(";").rstrip() + wires)
    return f"{net} given a Via2 and a 1.92 um Metal3 wire at ({x / 1000}, {y / 1000}) um"


def cross_cluster_tie(layout, case):
    net = layout.tie_nets[0]
    cluster = TIE_NET.match(net).group(1)
    instance, pin = layout.sinks(net)[0]
    others = [other for other in layout.tie_nets if TIE_NET.match(other).group(1) != cluster]
    target = min(others, key=lambda other: len(layout.sinks(other)))
    case.take_pin(net, instance, pin)
    case.add_pin(target, instance, pin)
    return f"{instance} {pin} moved from {net} to {target}"


def tie_fanout(layout, case):
    clusters = {}
    for net in layout.tie_nets:
        clusters.setdefault(TIE_NET.match(net).group(1), []).append(net)
    for nets in clusters.values():
        target = nets[0]
        spare = [(net, sink) for net in nets[1:] for sink in layout.sinks(net)]
        needed = 9 - len(layout.sinks(target))
        if len(spare) >= needed:
            for net, (instance, pin) in spare[:needed]:
                case.take_pin(net, instance, pin)
                case.add_pin(target, instance, pin)
            moved = "1 spare input" if needed == 1 else f"{needed} spare inputs"
            return f"{moved} moved onto {target}, which now drives 9"
    raise PlantError("no cluster with 9 tied spare inputs")


def decaps(layout):
    names = [name for name, (master, _, _) in layout.components.items()
             if name.startswith("decap_") or master in ("sg13g2_decap_4", "sg13g2_decap_8")]
    if not names:
        raise PlantError("no decap cell")
    return names


def no_decaps(layout, case):
    names = decaps(layout)
    for name in names:
        case.drop_component(name)
    return f"{len(names)} decap cells removed"


def misnamed_decap(layout, case):
    name = sorted(decaps(layout))[0]
    _, start, _ = layout.components[name]
    case.lines[start] = case.lines[start].replace(f"- {name} ", f"- FILLER_{name} ", 1)
    return f"{name} renamed FILLER_{name}"


def truncated(layout, case):
    start, _ = layout.nets[layout.tie_nets[0]]
    middle = (layout.nets_header + start) // 2
    for index in range(middle, len(case.lines)):
        case.lines[index] = None
    return f"cut after line {middle}, inside NETS"


# Spares of the used layout, which the planted faults of the first case list leave alone
USED_KINDS = ("flop_0", "aoi_0", "inv_0")
USED_CLUSTER = 23
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")


def plain(name):
    return name.replace("\\", "")


def pick_cluster(layout):
    numbers = sorted({int(match.group(1)) for match in layout.cells.values()})
    middle = numbers[len(numbers) // 2]
    start = min(range(len(numbers)), key=lambda at: abs(numbers[at] - USED_CLUSTER))
    for number in numbers[start:] + numbers[:start]:
        names = [f"spare_c{number:02d}_{kind}" for kind in USED_KINDS + ("buf_0",)]
        if number not in (numbers[0], middle) and all(name in layout.cells and layout.free(name) for name in names):
            return number
    raise PlantError("no cluster with a free flop, aoi, inv and buf")


def neighbours(layout, flop):
    x, y = layout.place(flop)
    registers = []
    for name, (master, _, _) in layout.components.items():
        if not SCAN_FLOP.match(master) or name in layout.cells:
            continue
        nets = layout.nets_of(name)
        if not all(nets.get(pin) for pin in ("CLK", "RESET_B", "SCE", "SCD", "D", "Q")):
            continue
        if "+ USE CLOCK" not in layout.text(nets["CLK"]):
            continue
        px, py = layout.place(name)
        registers.append((abs(px - x) + abs(py - y), name))
    if len(registers) < 2:
        raise PlantError("fewer than two scanned registers with a clock net")
    return [name for _, name in sorted(registers)[:2]]


# Use a spare flop as a register stitched ahead of its nearest neighbour, with an aoi making its D
# and an inverter driving the D pin of the next neighbour
def used_good(layout, case):
    cluster = pick_cluster(layout)
    flop, aoi, inverter = (f"spare_c{cluster:02d}_{kind}" for kind in USED_KINDS)
    target, other = neighbours(layout, flop)
    nets = layout.nets_of(target)
    for pin in ("CLK", "RESET_B", "SCE"):
        case.move_pin(flop, pin, nets[pin])
    case.move_pin(flop, "SCD", nets["SCD"])
    case.move_pin(flop, "D", None)
    case.move_pin(target, "SCD", None)
    case.move_pin(aoi, "A1", nets["D"])
    case.move_pin(aoi, "A2", nets["Q"])
    case.move_pin(aoi, "B1", None)
    case.move_pin(inverter, "A", None)
    case.move_pin(other, "D", None)

    # Remove the wiring of a tie net left without a load, as the router leaves it
    for net in layout.tie_nets:
        sinks = layout.sinks(net)
        if sinks and net.startswith(f"spare_c{cluster:02d}_") and {name for name, _ in sinks} <= {flop, aoi, inverter}:
            driver = [name for name, pin in layout.pins(net) if pin == "L_LO"]
            case.replace_net(net, f"    - {net} " + "".join(f"( {name} L_LO ) " for name in driver) + "+ USE SIGNAL ;")
    case.new_net(f"{flop}_q", [(flop, "Q"), (target, "SCD"), (aoi, "B1"), (inverter, "A")])
    case.new_net(f"{aoi}_y", [(aoi, "Y"), (flop, "D")])
    case.new_net(f"{inverter}_y", [(inverter, "Y"), (other, "D")])
    used = [f"{flop} sg13g2_sdfrbpq_1 register ahead of {plain(target)} on its scan chain",
            f"{aoi} sg13g2_a21oi_1 logic, D of {flop}",
            f"{inverter} sg13g2_inv_1 logic, D of {plain(other)}"]
    change = f"{flop} stitched ahead of {plain(target)}, {aoi} on its D, {inverter} on the D of the next register"
    return change, used


# Put a buffer that is not listed into the used flop's scan link
def unlisted_scan_gate(layout, case, used):
    flop = used[0].split()[0]
    buffer = flop.replace("flop_0", "buf_0")
    link = f"{flop}_q"
    target = next(instance for instance, pin in layout.pins(link) if pin == "SCD")
    case.take_pin(link, target, "SCD")
    case.move_pin(buffer, "A", link)
    case.new_net(f"{buffer}_x", [(buffer, "X"), (target, "SCD")])
    return f"{buffer} put unlisted between {flop} Q and {plain(target)} SCD", used


def listed_not_spare(layout, case, used):
    flop = used[0].split()[0]
    target = next(instance for instance, pin in layout.pins(f"{flop}_q") if pin == "SCD")
    master = layout.components[target][0]
    return f"{target} listed as used", used + [f"{target} {master} register named by mistake"]


def listed_unused(layout, case, used):
    spare = used[0].split()[0].replace("flop_0", "nor_0")
    return f"{spare} listed but left tied", used + [f"{spare} sg13g2_nor2_1 logic not wired"]


# Cut every load of a tie net in a cluster that has no used spare
def idle_tie(layout, case, used):
    net = layout.tie_nets[-1]
    for instance, pin in layout.sinks(net):
        case.take_pin(net, instance, pin)
    return f"every load of {net} taken off", used


def unlisted_use(layout, case, used):
    return "the used layout checked without its list", []


# case, edit, line the check must print, on the layout with the used spares
USED_CASES = [
    ("used_unlisted", unlisted_use, r"FAIL spare outputs: .*, \d+ connected"),
    ("unlisted_scan_gate", unlisted_scan_gate, r"FAIL clock and scan nets: 1 cluster pin on scan nets"),
    ("listed_not_spare", listed_not_spare, r"^spare check: +\S+ \(sg13g2_\w+\) is not a spare cluster cell$"),
    ("listed_unused", listed_unused, r"^spare check: +spare_c\d\d_nor_0 is listed as used but its output drives nothing"),
    ("idle_tie", idle_tie, r"FAIL tie fanout: .*, 1 drive nothing in a cluster without used spares"),
]


def read_list(path):
    if not path:
        return []
    with open(path) as listed:
        return [line.rstrip("\n") for line in listed if line.strip()]


# Write the used layout with its list, then its own cases
def plant_used(args):
    layout = Layout(args.good)
    earlier = read_list(args.used)
    case = Case(layout)
    change, used = used_good(layout, case)
    good = os.path.join(args.folder, "used_good.def")
    case.write(good)
    with open(os.path.join(args.folder, "used_good.txt"), "w") as listed:
        listed.write("\n".join(earlier + used) + "\n")
    print(f"plant: wrote used_good.def, {change}", flush=True)

    layout = Layout(good)
    with open(os.path.join(args.folder, "expected.txt"), "w") as expected:
        expected.write(f"used_good\tSPARE CHECK (PASS|OPEN)\t{change}\tused_good.txt\n")
        for name, edit, line in USED_CASES:
            case = Case(layout)
            try:
                change, listed = edit(layout, case, used)
            except PlantError as error:
                print(f"plant: FAIL {name}: {error}")
                return 1
            case.write(os.path.join(args.folder, f"{name}.def"))
            list_name = ""
            if listed:
                list_name = f"{name}.txt"
                with open(os.path.join(args.folder, list_name), "w") as listing:
                    listing.write("\n".join(earlier + listed) + "\n")
            expected.write(f"{name}\t{line}\t{change}\t{list_name}\n")
            print(f"plant: wrote {name}.def, {change}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write planted spare cluster faults from a good DEF.")
    parser.add_argument("good", help="good routed DEF")
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--lef", default=LEF, help="standard-cell LEF")
    parser.add_argument("--used-cases", action="store_true",
                        help="write the layout with used spares and its own cases instead")
    parser.add_argument("--used", help="spares that the good DEF already uses, kept in every list")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    if args.used_cases:
        print(f"plant: reading {args.good} for the used spare cases", flush=True)
        try:
            return plant_used(args)
        except (OSError, PlantError, StopIteration, KeyError) as error:
            print(f"plant: FAIL used spare cases: {error!r}")
            return 1

    print(f"plant: reading {args.good}", flush=True)
    try:
        layout = Layout(args.good)
        outputs = read_outputs(args.lef)
    except (OSError, PlantError) as error:
        print(f"plant: FAIL {error}")
        return 1
    print(f"plant: {len(layout.cells)} cluster cells and {len(layout.tie_nets)} tie nets")

    # case, edit, line the check must print
    cases = [
        ("floating_input", floating_input, r"FAIL tie inputs: .*, 1 floating"),
        ("scan_input", scan_input, r"FAIL clock and scan nets: 1 cluster pin on scan nets"),
        ("clock_input", clock_input, r"FAIL clock and scan nets: 0 cluster pins on scan nets and 1 on clock nets"),
        ("missing_cluster", missing_cluster, r"FAIL clusters: .*, 1 missing \(c\d\d\)"),
        ("no_clusters", no_clusters, r"FAIL clusters: no cell named"),
        ("output_connected", lambda layout, case: output_connected(layout, case, outputs),
         r"FAIL spare outputs: .*, 1 connected"),
        ("tie_on_metal3", tie_on_metal3, r"FAIL tie net layers: .*, 1 also on Metal3, Via2"),
        ("cross_cluster_tie", cross_cluster_tie, r"FAIL tie inputs: .*, 1 on another cluster's tie net"),
        ("tie_fanout", tie_fanout, r"FAIL tie fanout: .* to 9 spare inputs each"),
        ("no_decaps", no_decaps, r"FAIL decap cells: no cell of sg13g2_decap_4 or sg13g2_decap_8"),
        ("misnamed_decap", misnamed_decap, r"FAIL decap cells: .*, 1 not named decap_<n>"),
        ("truncated", truncated, r"FAIL read: .* ends inside NETS"),
    ]

    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "expected.txt"), "w") as expected:
        for name, edit, line in cases:
            case = Case(layout)
            try:
                change = edit(layout, case)
            except PlantError as error:
                print(f"plant: FAIL {name}: {error}")
                return 1
            case.write(os.path.join(args.folder, f"{name}.def"))
            expected.write(f"{name}\t{line}\t{change}\n")
            print(f"plant: wrote {name}.def, {change}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
