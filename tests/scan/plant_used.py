#!/usr/bin/env python3
"""Used spare flops in a copy of a scan netlist"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_shift import parse_netlist  # noqa: E402

TIE_NET = re.compile(r"spare_c(\d\d)_low_\d+$")
USED_KINDS = ("flop_0", "aoi_0", "inv_0")
USED_CLUSTER = 23
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "p2c", "L_LO", "L_HI")


class PlantError(Exception):
    pass


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = parse_netlist(path)
        self.loads = {}
        for name, (_, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads[net] = self.loads.get(net, 0) + 1

    def free(self, name):
        pins = self.cells.get(name, (None, {}))[1]
        return bool(pins) and all(TIE_NET.match(net) for net in pins.values())


# Copy of the netlist with some instances connected anew
class Edit:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = {}
        self.wires = []

    def connect(self, instance, pin, net):
        if instance not in self.pins:
            self.pins[instance] = dict(self.netlist.cells[instance][1])
        self.pins[instance][pin] = net

    def wire(self, net):
        self.wires.append(net)

    def write(self, path):
        text = self.netlist.text
        for instance, pins in self.pins.items():
            master = self.netlist.cells[instance][0]
            token = re.escape(verilog_name(instance).rstrip())
            found = re.search(rf"\n\s*{re.escape(master)}\s+{token}\s*\(.*?\)\s*\)\s*;", text, re.S)
            if not found:
                raise PlantError(f"{instance} not found in the netlist text")
            body = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
            text = text[:found.start()] + f"\n {master} {verilog_name(instance)} ({body});" + text[found.end():]
        if self.wires:
            first = re.search(r"\n\s*wire\s", text)
            if not first:
                raise PlantError("no wire declaration to add the new nets after")
            declared = "".join(f"\n wire {verilog_name(net)};" for net in self.wires)
            text = text[:first.start()] + declared + text[first.start():]
        Path(path).write_text(text)


def pick_cluster(netlist):
    numbers = sorted({int(match.group(1)) for name in netlist.cells
                      for match in [re.match(r"spare_c(\d\d)_flop_0$", name)] if match})
    if not numbers:
        raise PlantError("no spare flop in the netlist")
    start = min(range(len(numbers)), key=lambda at: abs(numbers[at] - USED_CLUSTER))
    for number in numbers[start:] + numbers[:start]:
        if all(netlist.free(f"spare_c{number:02d}_{kind}") for kind in USED_KINDS):
            return number
    raise PlantError("no cluster with a free flop, aoi and inv")


# Pick a rising-edge register whose scan enable net can take one more pin
def pick_register(netlist, chain, fanout_limit):
    for position, (name, edge) in enumerate(zip(chain["registers"], chain["edges"])):
        pins = netlist.cells[name][1]
        if edge == "r" and position + 1 < chain["length"] and netlist.loads.get(pins["SCE"], 0) < fanout_limit:
            return position
    raise PlantError(f"no register of chain {chain['index']} with room on its enable net")


# Wire a spare flop as a register, its D from a spare aoi, and an inverter of its Q on the next register's D
def wire_used(netlist, edit, cluster, target, after, stitched):
    flop, aoi, inverter = (f"spare_c{cluster:02d}_{kind}" for kind in USED_KINDS)
    pins = netlist.cells[target][1]
    flop_q, aoi_y, inverter_y = f"{flop}_q", f"{aoi}_y", f"{inverter}_y"
    for net in (flop_q, aoi_y, inverter_y):
        edit.wire(net)
    for pin in ("CLK", "RESET_B", "SCE"):
        edit.connect(flop, pin, pins[pin])
    edit.connect(flop, "D", aoi_y)
    edit.connect(flop, "Q", flop_q)
    if stitched:
        edit.connect(flop, "SCD", pins["SCD"])
        edit.connect(target, "SCD", flop_q)
    edit.connect(aoi, "A1", pins["D"])
    edit.connect(aoi, "A2", pins["Q"])
    edit.connect(aoi, "B1", flop_q)
    edit.connect(aoi, "Y", aoi_y)
    edit.connect(inverter, "A", flop_q)
    edit.connect(inverter, "Y", inverter_y)
    edit.connect(after, "D", inverter_y)
    place = f"ahead of {target} on its scan chain" if stitched else f"beside {target}, on no chain"
    return [f"{flop} sg13g2_sdfrbpq_1 register {place}",
            f"{aoi} sg13g2_a21oi_1 logic, D of {flop}",
            f"{inverter} sg13g2_inv_1 logic, D of {after}"]


def stitch(chains, index, position, flop):
    chains = json.loads(json.dumps(chains))
    chain = next(chain for chain in chains["chains"] if chain["index"] == index)
    chain["registers"].insert(position, flop)
    chain["edges"] = chain["edges"][:position] + "r" + chain["edges"][position:]
    chain["length"] += 1
    chain["first"], chain["last"] = chain["registers"][0], chain["registers"][-1]
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write netlists and chain lists with a used spare flop.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--used", help="spares that the netlist already uses, kept in every list")
    parser.add_argument("--fanout-limit", type=int, default=8)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    earlier = [line for line in Path(args.used).read_text().splitlines() if line.strip()] if args.used else []
    print(f"plant: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    chains = json.loads(Path(args.chains).read_text())
    lengths = {chain["index"]: chain["length"] for chain in chains["chains"]}
    shortest = min(lengths, key=lambda index: (lengths[index], index))
    longest = max(lengths, key=lambda index: (lengths[index], -index))
    cluster = pick_cluster(netlist)
    flop = f"spare_c{cluster:02d}_flop_0"

    def write_list(name, lines):
        (out / name).write_text("\n".join(earlier + lines) + "\n")
        return name

    # case, netlist, chain list, used list, verdict, line, change
    cases = []
    for name, index, stitched in (("used_good", shortest, True), ("used_long", longest, True),
                                  ("used_unchained", shortest, False)):
        chain = next(chain for chain in chains["chains"] if chain["index"] == index)
        position = pick_register(netlist, chain, args.fanout_limit)
        target, after = chain["registers"][position], chain["registers"][position + 1]
        edit = Edit(netlist)
        used = wire_used(netlist, edit, cluster, target, after, stitched)
        edit.write(out / f"{name}.v")
        chain_list = f"{name}.json"
        if stitched:
            (out / chain_list).write_text(json.dumps(stitch(chains, index, position, flop), indent=1) + "\n")
            change = f"{flop} stitched into chain {index} of {chain['length']} ahead of {target}"
        else:
            (out / chain_list).write_text(json.dumps(chains, indent=1) + "\n")
            change = f"{flop} wired as a register beside {target}, its SCD left tied and the chain list as it was"
        write_list(f"{name}.txt", used)
        print(f"plant: wrote {name}, {change}", flush=True)
        if name == "used_good":
            good_used = used
            cases.append((name, f"{name}.v", chain_list, f"{name}.txt", "PASS", r"^chains: 16 passed, 0 failed",
                          change))
            cases.append(("used_unlisted", f"{name}.v", chain_list, "-", "FAIL",
                          r"spare flops are in a chain, such as " + re.escape(flop),
                          "the good used netlist without its list"))
            cases.append(("listed_not_spare", f"{name}.v", chain_list,
                          write_list("listed_not_spare.txt",
                                     used + [f"{target} {netlist.cells[target][0]} register named by mistake"]),
                          "FAIL", r"used spare " + re.escape(target) + " is not a spare cell", f"{target} listed"))
        elif name == "used_long":
            length = lengths[index]
            cases.append((name, f"{name}.v", chain_list, f"{name}.txt", "FAIL",
                          rf"chain lengths run from {min(lengths.values())} to {length + 1}", change))
        else:
            cases.append((name, f"{name}.v", chain_list, f"{name}.txt", "FAIL",
                          r"1 scan flops are in no chain, such as " + re.escape(flop), change))
    (out / "cases.txt").write_text("".join("\t".join(case) + "\n" for case in cases))
    print(f"plant: {len(cases)} cases, used spares {', '.join(line.split()[0] for line in good_used)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, PlantError, KeyError, StopIteration) as error:
        print(f"plant: FAIL {error!r}")
        sys.exit(1)
