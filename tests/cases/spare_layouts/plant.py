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

    def current(self, net):
        start, _ = self.layout.nets[net]
        if self.lines[start] is None:
            raise PlantError(f"{net} was dropped")
        return "\n".join(line for line in self.lines[start:self.layout.nets[net][1] + 1] if line is not None)

    def write(self, path):
        for header, dropped in ((self.layout.components_header, self.components_dropped),
                                (self.layout.nets_header, self.nets_dropped)):
            section, count = self.layout.lines[header].split()[:2]
            self.lines[header] = f"{section} {int(count) - dropped} ;"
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


def main():
    parser = argparse.ArgumentParser(description="Write planted spare cluster faults from a good DEF.")
    parser.add_argument("good", help="good routed DEF")
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--lef", default=LEF, help="standard-cell LEF")
    args = parser.parse_args()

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
