#!/usr/bin/env python3
# Metal-only edit plan of the lost-crossing flag and the metal revision

import argparse
import collections
import json
import random
import re
import sys

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
LOAD_LIMIT = 8
SCAN_BUFFER_REACH = 200.0
# Release 1.2's edit moved 255 old nets for 325 nets with changed pins
NEIGHBOUR_SHARE = 255 / 325
REG = "u_core.u_reg_bank."
PORTS = "abc"
BRIDGE_DECODE = 1
RUN_READY = 2
RUN_RUNNING = 5
STATUS = 0x006
ID = 0x007
OVERRUNS = (0x016, 0x017, 0x018)
CLEAR_KINDS = {"nand": "sg13g2_nand2_1", "nor": "sg13g2_nor2_1", "aoi": "sg13g2_a21oi_1",
               "mux": "sg13g2_mux2_1", "buf": "sg13g2_buf_4", "flop": "sg13g2_sdfrbpq_1"}
SPARE = re.compile(r"^spare_c(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_c(\d\d)_low_(\d+)$")


def fail(message):
    print(f"metal plan: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty functions of the standard cells
def read_liberty(path):
    text = open(path).read()
    cells = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        sequential = "ff (" in body or "latch (" in body
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            block = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
            function = re.search(r'function\s*:\s*"([^"]*)"', block.split("\n    }")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\(([^()]*)\)'", r"(~(\1))", expression)
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)


# Components and connections of the routed DEF
def read_def(path):
    components = {}
    nets = {}
    units = 1000.0
    section = None
    current = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "components":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    stripped = stripped[len(current) + 2:]
                if current is None:
                    continue
                if stripped.startswith("+") or stripped.startswith("NEW"):
                    if "ROUTED" in stripped or "NEW" in stripped or stripped.startswith("+ USE"):
                        pass
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]):
                    if instance != "*" and not re.match(r"^-?\d+$", instance):
                        nets[current].append((instance, pin))
                if stripped.endswith(";"):
                    current = None
    if not components or not nets:
        fail(f"{path} has no components or nets")
    return components, nets


# Wire area and via count of some nets' routes, by layer
WIDTHS = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2}
VIA_CUT = 0.19 * 0.19


def route_areas(path, wanted):
    areas = collections.Counter()
    units = 1000.0
    section = False
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS"):
                section = True
            elif line.startswith("END NETS"):
                break
            elif section:
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1] if stripped.split()[1] in wanted else None
                if current is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
                if match:
                    layer, rest = match.groups()
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                    if len(points) >= 2 and layer in WIDTHS:
                        (x1, y1), (x2, y2) = points[0], points[1]
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
                        areas[layer] += length * WIDTHS[layer]
                    via = re.search(r"\bVia(\d)", rest)
                    if via:
                        areas[f"Via{via.group(1)}"] += VIA_CUT
                if stripped.endswith(";"):
                    current = None
    return areas


class Design:
    def __init__(self, components, nets, liberty):
        self.components = components
        self.nets = nets
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                master = components.get(instance, (None,))[0]
                cell = liberty.get(master)
                direction = cell["pins"].get(pin, ("", None))[0] if cell else ""
                self.pins[instance][pin] = net
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.code = {}
        for net, (instance, pin) in self.driver.items():
            if instance == "PIN":
                continue
            cell = liberty.get(components[instance][0])
            if cell and not cell["sequential"] and cell["pins"][pin][1] is not None:
                self.code[net] = (instance, compile(python_expression(cell["pins"][pin][1]), net, "eval"))

    def place(self, instance):
        return self.components[instance][1:3]

    def box(self, net):
        points = [self.place(instance) for instance, _ in [self.driver.get(net, ("PIN", ""))] + self.loads[net]
                  if instance != "PIN" and instance in self.components]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (min(xs), min(ys), max(xs), max(ys))

    def distance(self, net, point):
        left, bottom, right, top = self.box(net)
        x = min(max(point[0], left), right)
        y = min(max(point[1], bottom), top)
        return abs(x - point[0]) + abs(y - point[1])

    def flop(self, name):
        found = [instance for instance in self.components
                 if instance.replace("\\", "").startswith(name.replace("\\", "") + "$")]
        if len(found) != 1:
            fail(f"register {name}: {len(found)} flip-flops")
        return found[0]

    def cone(self, net, depth=14):
        seen = set()
        front = [net]
        for _ in range(depth):
            following = []
            for item in front:
                if item in seen:
                    continue
                seen.add(item)
                if item in self.code:
                    instance = self.code[item][0]
                    following += [other for pin, other in self.pins[instance].items() if other != item]
            front = following
        return seen


# Bit-parallel simulation of the combinational logic, registers as free inputs
class Simulation:
    def __init__(self, design, seed, forced):
        self.design = design
        self.seed = seed
        self.values = {}
        self.forced = forced

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.forced:
            result = self.forced[net]
            if callable(result):
                result = result(self)
        elif net in self.design.code:
            instance, code = self.design.code[net]
            inputs = {pin: self.value(other) for pin, other in self.design.pins[instance].items() if other != net}
            result = eval(code, {}, {"v": collections.defaultdict(int, inputs)}) & MASK
        else:
            result = random.Random(f"{self.seed}-{net}").getrandbits(PATTERNS)
        self.values[net] = result
        return result


def bits(values, test):
    word = 0
    for index, value in enumerate(values):
        if test(value):
            word |= 1 << index
    return word


def main():
    parser = argparse.ArgumentParser(description="Plan the metal-only edit on the spare cells")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    print("metal plan: reading the layout")
    liberty = read_liberty(options.liberty)
    components, nets = read_def(options.layout)
    design = Design(components, nets, liberty)
    chains = json.load(open(options.chains))
    print(f"metal plan: {len(components)} cells, {len(nets)} nets")

    def q_net(register):
        return design.pins[design.flop(register)]["Q"]

    # Stimulus: offsets of the register page, the bridge in its decode state
    stimulus = random.Random(5)
    offsets = [stimulus.choice([STATUS, ID, *OVERRUNS, 0x10 + stimulus.randrange(16), stimulus.randrange(32),
                                stimulus.randrange(512)]) for _ in range(PATTERNS)]
    lanes = [3 if stimulus.random() < 0.7 else stimulus.randrange(3) for _ in range(PATTERNS)]
    bridge = [BRIDGE_DECODE if stimulus.random() < 0.5 else stimulus.randrange(8) for _ in range(PATTERNS)]
    run_state = [stimulus.choice([RUN_READY, RUN_RUNNING, stimulus.randrange(8)]) for _ in range(PATTERNS)]
    run = [stimulus.randrange(2) for _ in range(PATTERNS)]
    write = [stimulus.randrange(2) for _ in range(PATTERNS)]
    address = [(lane << 9) | offset for lane, offset in zip(lanes, offsets)]

    control = {}
    for bit in range(11):
        control[q_net(f"{REG}command_address\\[{bit}\\]")] = bits(address, lambda a, bit=bit: (a >> bit) & 1)
    for bit in range(3):
        control[q_net(f"{REG}bridge_state\\[{bit}\\]")] = bits(bridge, lambda s, bit=bit: (s >> bit) & 1)
        control[q_net(f"{REG}run_state\\[{bit}\\]")] = bits(run_state, lambda s, bit=bit: (s >> bit) & 1)
    control[q_net(f"{REG}run")] = bits(run, bool)
    control[q_net(f"{REG}command_write")] = bits(write, bool)

    def offset_is(value):
        return bits(address, lambda a: (a & 0x1FF) == value)

    settled = bits(range(PATTERNS), lambda k: (run_state[k] == RUN_READY and not run[k])
                   or (run_state[k] == RUN_RUNNING and run[k]))
    decode = bits(bridge, lambda s: s == BRIDGE_DECODE) & settled
    register_page = bits(lanes, lambda lane: lane == 3)
    writes = bits(write, bool)
    targets = {
        "status": offset_is(STATUS),
        "id": offset_is(ID),
    }
    for port, offset in zip(PORTS, OVERRUNS):
        targets[f"clear_{port}"] = offset_is(offset) & decode & register_page & writes

    base = Simulation(design, 1, dict(control))
    for net in design.code:
        base.value(net)

    # Nets by function, with their polarity
    found = collections.defaultdict(list)
    allowed = set(control)

    def support(net):
        return {item for item in design.cone(net, depth=30) if item not in design.code}

    for name, target in targets.items():
        for net, value in base.values.items():
            if value not in (target, ~target & MASK) or not support(net) <= allowed:
                continue
            if value == target:
                found[name].append((net, 1))
            elif value == (~target & MASK):
                found[name].append((net, 0))
        if not found[name]:
            fail(f"no net gives {name}")
    # Overrun events and their copies through buffers and inverters alone
    for port in PORTS:
        event = q_net(f"u_core.u_datapath.u_port_{port}.overrun")
        front = [(event, 1)]
        while front:
            net, polarity = front.pop()
            found[f"overrun_{port}"].append((net, polarity))
            for instance, pin in design.loads[net]:
                master = components[instance][0]
                inverting = re.search(r"_inv_", master) is not None
                if re.search(r"_(buf|inv)_", master) and pin == "A":
                    output = [other for other_pin, other in design.pins[instance].items() if other_pin != "A"]
                    front.append((output[0], polarity ^ inverting))

    for name in sorted(found):
        listed = ", ".join(f"{net}{'' if polarity else ' (inverted)'} {len(design.loads[net])}" for net, polarity in found[name])
        print(f"metal plan: {name}: {listed}")

    plan = {"edits": [], "used": [], "nets": {}, "joins": [], "taps": [], "scan": {}, "ties": []}
    used_cells = set()
    added_loads = collections.Counter()
    removed_loads = collections.Counter()

    clusters = collections.defaultdict(dict)
    for instance, (master, x, y, _) in components.items():
        match = SPARE.match(instance)
        if match:
            clusters[int(match.group(1))][f"{match.group(2)}_{match.group(3)}"] = (instance, master, x, y)
    if not clusters:
        fail("the layout has no spare clusters")

    def spare(kind, point, why):
        best = None
        for number, cells in clusters.items():
            for label, (instance, master, x, y) in cells.items():
                inputs = [net for pin, net in design.pins[instance].items()
                          if liberty[master]["pins"].get(pin, ("",))[0] == "input"]
                free = all(TIE_NET.match(net) for net in inputs)
                if label.startswith(kind + "_") and instance not in used_cells and free:
                    distance = abs(x - point[0]) + abs(y - point[1])
                    if best is None or distance < best[0]:
                        best = (distance, instance, master, number, (x, y))
        if best is None:
            fail(f"no free spare {kind}")
        distance, instance, master, number, place = best
        used_cells.add(instance)
        plan["used"].append({"instance": instance, "master": master, "cluster": number, "kind": kind,
                             "role": why, "distance_um": round(distance, 1), "place": place})
        return instance

    def tap(name, point, polarity=1):
        choices = [(design.distance(net, point), net) for net, sense in found[name] if sense == polarity
                   and len(design.loads[net]) + added_loads[net] - removed_loads[net] < LOAD_LIMIT]
        if not choices:
            fail(f"no copy of {name} with fewer than {LOAD_LIMIT} loads")
        distance, net = min(choices)
        added_loads[net] += 1
        plan["taps"].append({"signal": name, "net": net, "polarity": polarity,
                             "loads_before": len(design.loads[net]), "distance_um": round(distance, 1)})
        return net

    def connect(instance, pin, net, old=None):
        plan["edits"].append({"instance": instance, "pin": pin, "net": net,
                              "old": old if old is not None else design.pins[instance].get(pin)})

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def net_centre(net):
        left, bottom, right, top = design.box(net)
        return ((left + right) / 2, (bottom + top) / 2)

    # Join points on the read multiplexer's data side
    # A join is a net of the reply word's fan-in that no bridge control
    # reaches; forcing its new value must give exactly the new read value
    # and leave every other case of the reply as it was.
    reply = {bit: design.pins[design.flop(f"{REG}reply_data\\[{bit}\\]")]["D"] for bit in (8, 9, 13)}
    flag_value = random.Random(9).getrandbits(PATTERNS)
    status = targets["status"]
    ident = targets["id"]

    def controlled(net):
        return any(control_net in design.cone(net) for control_net in
                   [q_net(f"{REG}command_write"), q_net(f"{REG}run")] +
                   [q_net(f"{REG}bridge_state\\[{bit}\\]") for bit in range(3)])

    def reply_with(bit, forced):
        simulation = Simulation(design, 1, {**control, **forced})
        return simulation.value(reply[bit])

    reading = decode & register_page & ~writes & MASK

    def levels(net, depth=8):
        found_levels = {net: 0}
        front = [net]
        for level in range(1, depth + 1):
            following = []
            for item in front:
                if item in design.code:
                    instance = design.code[item][0]
                    for pin, other in design.pins[instance].items():
                        if other != item and other not in found_levels:
                            found_levels[other] = level
                            following.append(other)
            front = following
        return found_levels

    # Candidates are ranked: active high, not a buffer's output (so that the
    # buffer keeps driving its wire), nearest the register
    def join(bit, change, expected):
        old = base.values[reply[bit]]
        want = (old & ~reading) | (expected(old) & reading)
        candidates = []
        for net, level in levels(reply[bit]).items():
            if net not in design.code or net == reply[bit] or controlled(net):
                continue
            value = base.values[net]
            for polarity in (1, 0):
                if reply_with(bit, {net: change(value, polarity)}) == want:
                    buffered = re.search(r"_(buf|dlygate)", components[design.driver[net][0]][0]) is not None
                    candidates.append((1 - polarity, buffered, level, net, polarity))
        if not candidates:
            return None, None
        for item in sorted(candidates):
            print(f"metal plan: bit {bit} join candidate {item[3]}, {'active high' if item[4] else 'active low'}, "
                  f"level {item[2]}{', buffer output' if item[1] else ''}")
        best = min(candidates)
        return best[3], best[4]

    # bit 13 reads the flag in STATUS, bit 9 sets and bit 8 clears in ID
    join_13, polarity_13 = join(13, lambda v, p: (v & ~status | flag_value & status) if p else
                                (v & ~status | ~flag_value & status) & MASK,
                                lambda old: (old & ~status) | (flag_value & status))
    join_9, polarity_9 = join(9, lambda v, p: (v | ident) if p else (v & ~ident & MASK),
                              lambda old: old | ident)
    if join_13 is None or join_9 is None:
        fail("no join point on the data side for bit 13 or bit 9")

    # bit 8: an input that brings ID's one in is tied low
    tie_8 = None
    old_8 = base.values[reply[8]]
    want_8 = (old_8 & ~reading) | (old_8 & ~ident & reading)
    for net, polarity in found["id"]:
        if polarity != 1:
            continue
        for instance, pin in design.loads[net]:
            output = [other for other_pin, other in design.pins[instance].items()
                      if liberty[components[instance][0]]["pins"].get(other_pin, ("",))[0] == "output"]
            if not output or output[0] not in design.cone(reply[8], depth=8):
                continue
            forced = {}
            cell = liberty[components[instance][0]]
            function = cell["pins"][[p for p in design.pins[instance] if design.pins[instance][p] == output[0]][0]][1]
            code = compile(python_expression(function), "pin", "eval")
            values = {other_pin: base.values.get(other, 0) for other_pin, other in design.pins[instance].items()}
            values[pin] = 0
            forced[output[0]] = eval(code, {}, {"v": collections.defaultdict(int, values)}) & MASK
            if reply_with(8, forced) == want_8:
                tie_8 = (instance, pin, net)
                break
        if tie_8:
            break
    if tie_8 is None:
        fail("no input of bit 8's fan-in carries ID's one alone")
    print(f"metal plan: joins bit 13 {join_13} ({'active high' if polarity_13 else 'active low'}), "
          f"bit 9 {join_9} ({'active high' if polarity_9 else 'active low'}), bit 8 ties {tie_8[0]}/{tie_8[1]} low")

    # Spare cells and their connections
    # The flag logic, with c_a, c_b, c_c the clears and o_a, o_b, o_c the events:
    #   either = nand(~o_b, ~o_c)            (o_b | o_c)
    #   clear_bc = nand(~c_b, ~c_c)          (c_b | c_c)
    #   kept = nor(clear_bc, c_a)            (no clear)
    #   quiet = nor(o_a, either)             (no event)
    #   hold = nand(flag, kept)
    #   next = nand(quiet, hold)             (any event, or the flag and no clear)
    def point(*signals):
        return centre([net_centre(found[s][0][0]) for s in signals])

    names = {}
    east = point("clear_b", "clear_c")
    west = point("clear_a")
    names["either"] = spare("nand", east, "overrun of port B or C")
    names["clear_bc"] = spare("nand", east, "write to OVERRUNS_B or OVERRUNS_C")
    names["kept"] = spare("nor", west, "no write to an OVERRUNS register")
    names["quiet"] = spare("nor", west, "no overrun event")

    # The flag sits by the join of bit 13, near its scan neighbours
    join_place = net_centre(join_13)
    names["flag"] = spare("flop", join_place, f"register {REG}lost_crossing")
    flag_place = design.place(names["flag"])
    names["hold"] = spare("nand", flag_place, "flag and no clear")
    names["next"] = spare("nand", flag_place, "next value of the flag")
    names["mux_13"] = spare("mux", join_place, "STATUS[13] into the read value")
    names["mux_9"] = spare("mux", net_centre(join_9), "ID[9] into the read value")

    new_net = {key: f"eco_lost_{key}" for key in ("either", "clear_bc", "kept", "quiet", "flag", "hold", "next",
                                                   "read_13", "read_9", "scan_out")}
    at = design.place
    connect(names["either"], "A", tap("overrun_b", at(names["either"]), 0))
    connect(names["either"], "B", tap("overrun_c", at(names["either"]), 0))
    connect(names["either"], "Y", new_net["either"])
    connect(names["clear_bc"], "A", tap("clear_b", at(names["clear_bc"]), 0))
    connect(names["clear_bc"], "B", tap("clear_c", at(names["clear_bc"]), 0))
    connect(names["clear_bc"], "Y", new_net["clear_bc"])
    connect(names["kept"], "A", new_net["clear_bc"])
    connect(names["kept"], "B", tap("clear_a", at(names["kept"]), 1))
    connect(names["kept"], "Y", new_net["kept"])
    connect(names["quiet"], "A", tap("overrun_a", at(names["quiet"]), 1))
    connect(names["quiet"], "B", new_net["either"])
    connect(names["quiet"], "Y", new_net["quiet"])
    connect(names["hold"], "A", new_net["flag"])
    connect(names["hold"], "B", new_net["kept"])
    connect(names["hold"], "Y", new_net["hold"])
    connect(names["next"], "A", new_net["quiet"])
    connect(names["next"], "B", new_net["hold"])
    connect(names["next"], "Y", new_net["next"])
    connect(names["flag"], "D", new_net["next"])
    connect(names["flag"], "Q", new_net["flag"])

    # Read value: the multiplexer passes the flag on STATUS and ID's bit
    # otherwise the old value
    select_13 = tap("status", at(names["mux_13"]), 1)
    consumer_13 = design.loads[join_13]
    connect(names["mux_13"], "S", select_13)
    connect(names["mux_13"], "A0", join_13)
    connect(names["mux_13"], "A1", new_net["flag"] if polarity_13 else fail("bit 13 joins active low"))
    connect(names["mux_13"], "X", new_net["read_13"])
    for instance, pin in consumer_13:
        connect(instance, pin, new_net["read_13"])
    plan["joins"].append({"bit": 13, "net": join_13, "cell": names["mux_13"], "loads": consumer_13})

    select_9 = tap("id", at(names["mux_9"]), 1)
    consumer_9 = design.loads[join_9]
    connect(names["mux_9"], "S", select_9)
    connect(names["mux_9"], "A0", join_9)
    if polarity_9:
        connect(names["mux_9"], "A1", select_9)
        added_loads[select_9] += 1
    else:
        plan["ties"].append({"instance": names["mux_9"], "pin": "A1"})
    connect(names["mux_9"], "X", new_net["read_9"])
    for instance, pin in consumer_9:
        connect(instance, pin, new_net["read_9"])
    plan["joins"].append({"bit": 9, "net": join_9, "cell": names["mux_9"], "loads": consumer_9})

    removed_loads[tie_8[2]] += 1
    plan["ties"].append({"instance": tie_8[0], "pin": tie_8[1], "old": tie_8[2]})
    plan["joins"].append({"bit": 8, "net": tie_8[2], "cell": tie_8[0], "pin": tie_8[1]})

    # Clock leaf, reset and scan enable of the flag, from nets that already
    # serve the register bank and have room for one more load
    reference = design.flop(f"{REG}counter\\[6\\]\\[0\\]")

    def root(net):
        while True:
            instance, pin = design.driver.get(net, ("PIN", net))
            if instance == "PIN":
                return net
            master = components[instance][0]
            if not re.search(r"_(buf|inv|dlygate)", master):
                return instance
            net = design.pins[instance]["A"]

    for pin, pattern in (("CLK", None), ("RESET_B", None), ("SCE", None)):
        wanted = root(design.pins[reference][pin])
        choices = []
        for net in nets:
            if not design.loads[net] or len(design.loads[net]) + added_loads[net] >= LOAD_LIMIT:
                continue
            if not all(p == pin for _, p in design.loads[net]):
                continue
            if root(net) != wanted:
                continue
            choices.append((design.distance(net, flag_place), net))
        if not choices:
            fail(f"no {pin} net of the register bank with room")
        distance, net = min(choices)
        added_loads[net] += 1
        connect(names["flag"], pin, net)
        plan["taps"].append({"signal": pin, "net": net, "polarity": 1, "loads_before": len(design.loads[net]),
                             "distance_um": round(distance, 1)})

    # Scan: the flag joins the shortest chain between two rising-edge registers
    def predecessor(instance):
        net = design.pins[instance]["SCD"]
        while True:
            driver, pin = design.driver.get(net, ("PIN", net))
            if driver == "PIN":
                return None
            if pin == "Q":
                return driver
            net = design.pins[driver]["A"]

    shortest = min(chain["length"] for chain in chains["chains"])
    best = None
    for chain in chains["chains"]:
        if chain["length"] != shortest:
            continue
        order = []
        instance = [name for name in components if name.replace("\\", "") == chain["last"].replace("\\", "")]
        instance = instance[0] if instance else None
        while instance:
            order.append(instance)
            instance = predecessor(instance)
        order.reverse()
        if len(order) != chain["length"]:
            fail(f"chain {chain['index']} traces to {len(order)} registers, not {chain['length']}")
        for index in range(len(order) - 1):
            if chain["edges"][index] != "r" or chain["edges"][index + 1] != "r":
                continue
            before = design.place(order[index])
            after = design.place(order[index + 1])
            distance = (abs(before[0] - flag_place[0]) + abs(before[1] - flag_place[1])
                        + abs(after[0] - flag_place[0]) + abs(after[1] - flag_place[1])
                        - abs(after[0] - before[0]) - abs(after[1] - before[1]))
            if best is None or distance < best[0]:
                best = (distance, chain["index"], index, order[index], order[index + 1])
    distance, chain_index, position, before, after = best
    # The later register's scan pin moves to the flag, and the flag takes
    # the earlier register's value from the nearest net of the old link with
    # room; a buffer of the link may drive functional loads too, so it stays
    hop = (after, "SCD")
    path = [design.pins[after]["SCD"]]
    while design.driver[path[-1]][0] != before:
        path.append(design.pins[design.driver[path[-1]][0]]["A"])
    choices = [(design.distance(net, flag_place), net) for net in path
               if len(design.loads[net]) + added_loads[net] < LOAD_LIMIT or net == path[0]]
    link = min(choices)[1]
    if link != path[0]:
        added_loads[link] += 1
    connect(names["flag"], "SCD", link)
    hop_place = design.place(hop[0])
    reach = abs(hop_place[0] - flag_place[0]) + abs(hop_place[1] - flag_place[1])
    scan_driver = None
    if reach > SCAN_BUFFER_REACH:
        scan_driver = spare("buf", flag_place, "scan path from the flag, a long link")
        connect(scan_driver, "A", new_net["flag"])
        connect(scan_driver, "X", new_net["scan_out"])
        connect(hop[0], hop[1], new_net["scan_out"])
    else:
        connect(hop[0], hop[1], new_net["flag"])
    plan["scan"] = {"chain": chain_index, "length_before": shortest, "after_register": before,
                    "before_register": after, "position": position + 1, "link_net": link, "moved_pin": list(hop),
                    "distance_um": round(distance, 1), "reach_um": round(reach, 1), "buffer": scan_driver}

    # Ties of the used cells' inputs are cut, and bit 8's input goes to a tie
    tie_loads = collections.Counter()
    for net, pins in nets.items():
        if TIE_NET.match(net):
            tie_loads[net] = len([p for p in pins if p[0] != "PIN"]) - 1
    for edit in plan["edits"]:
        if edit["old"] and TIE_NET.match(edit["old"]):
            tie_loads[edit["old"]] -= 1
    instance, pin, old = tie_8
    place = design.place(instance)
    choices = sorted((design.distance(net, place), net) for net in tie_loads if 0 < tie_loads[net] < LOAD_LIMIT)
    distance, tie = choices[0]
    tie_loads[tie] += 1
    connect(instance, pin, tie, old)
    plan["ties"][-1].update({"net": tie, "distance_um": round(distance, 1)})
    if not polarity_9:
        instance = names["mux_9"]
        place = design.place(instance)
        distance, tie = sorted((design.distance(net, place), net) for net in tie_loads if 0 < tie_loads[net] < LOAD_LIMIT)[0]
        tie_loads[tie] += 1
        connect(instance, "A1", tie)
    plan["tie_loads"] = {net: count for net, count in tie_loads.items()
                         if any(edit["old"] == net or edit["net"] == net for edit in plan["edits"])}

    # Checks of the plan
    pins_of = collections.defaultdict(set)
    for edit in plan["edits"]:
        key = (edit["instance"], edit["pin"])
        if key in pins_of:
            fail(f"{key} is edited twice")
        pins_of[key].add(edit["net"])
    for net in set(added_loads) | set(removed_loads):
        total = len(design.loads[net]) + added_loads[net] - removed_loads[net]
        if total > LOAD_LIMIT:
            fail(f"{net} would drive {total} loads")
        plan["nets"][net] = {"loads_before": len(design.loads[net]), "loads_after": total}
    changed = {edit["net"] for edit in plan["edits"]} | {edit["old"] for edit in plan["edits"] if edit["old"]}
    plan["changed_nets"] = sorted(changed)
    plan["names"] = names
    # Masks expected to change: the old wires of every changed net go, and as
    # much comes back, with new nets at their half perimeter on Metal2 and
    # Metal3 and two Via1 cuts a pin
    existing = {net for net in changed if net in nets}
    old_areas = route_areas(options.layout, existing)
    estimate = collections.Counter({layer: 2 * area for layer, area in old_areas.items()})
    new_nets = {}
    for edit in plan["edits"]:
        if edit["net"] not in nets:
            new_nets.setdefault(edit["net"], []).append(design.place(edit["instance"]))
    for net, points in new_nets.items():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        estimate["Metal2"] += (max(ys) - min(ys)) * WIDTHS["Metal2"]
        estimate["Metal3"] += (max(xs) - min(xs)) * WIDTHS["Metal3"]
        estimate["Via1"] += 2 * len(points) * VIA_CUT
        estimate["Via2"] += 2 * VIA_CUT
    # Metal fill is drawn again around the changed wires: the fill where a
    # new wire runs goes, and the old wire's place is filled
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        estimate[f"{layer}.filler"] = estimate[layer]
    plan["mask_estimate_um2"] = {layer: round(area, 1) for layer, area in sorted(estimate.items())}
    for layer in ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"):
        plan["mask_estimate_um2"].setdefault(layer, 0.0)
    plan["nets_rerouted_estimate"] = len(changed) + round(NEIGHBOUR_SHARE * len(changed))
    with open(f"{options.out}/mask_estimate.json", "w") as out:
        json.dump(plan["mask_estimate_um2"], out, indent=1)
    with open(f"{options.out}/chain_insert.txt", "w") as out:
        ahead = plan["scan"]["before_register"].replace("\\", "")
        out.write(f"{chain_index} before {ahead} {names['flag']}\n")
    print("metal plan: changed area expected, um2: " +
          ", ".join(f"{layer} {area}" for layer, area in plan["mask_estimate_um2"].items()))
    print(f"metal plan: about {plan['nets_rerouted_estimate']} nets routed again "
          f"({len(changed)} with changed pins and their share of moved neighbours)")
    with open(f"{options.out}/plan.json", "w") as out:
        json.dump(plan, out, indent=1)
    with open(f"{options.out}/edits.tcl", "w") as out:
        out.write("# Edits of the metal-only change, written by eco/metal_plan.py\n")
        for edit in plan["edits"]:
            out.write(f"edit {{{edit['instance']}}} {edit['pin']} {{{edit['net']}}} {{{edit['old'] or ''}}}\n")
    with open(f"{options.out}/points.tcl", "w") as out:
        out.write("# Join points and taps of the metal-only change, written by eco/metal_plan.py\n")
        for item in plan["joins"]:
            out.write(f"joined {item['bit']} {{{item['net']}}} {{{item['cell']}}}\n")
        for item in plan["taps"]:
            if item["signal"] not in ("CLK", "RESET_B", "SCE"):
                out.write(f"tapped {item['signal']} {{{item['net']}}}\n")
        out.write(f"register {{{names['flag']}}}\n")
        out.write(f"scan_moved {{{plan['scan']['moved_pin'][0]}}} {plan['scan']['moved_pin'][1]}\n")
    with open(f"{options.out}/used_spares.txt", "w") as out:
        out.write("# Spare cells used by the metal-only change, written by eco/metal_plan.py\n")
        for cell in plan["used"]:
            out.write(f"{cell['instance']} {cell['master']} {cell['role']}\n")
        for item in plan["ties"]:
            if "net" in item:
                tie = TIE_NET.sub(lambda m: f"spare_c{m.group(1)}_tie_{m.group(2)}", item["net"])
                out.write(f"{tie} sg13g2_tielo tie {item['instance']}/{item['pin']}, ID bit 8 held low\n")
    for cell in plan["used"]:
        print(f"metal plan: {cell['instance']} ({cell['kind']}, cluster {cell['cluster']}) {cell['role']}, "
              f"{cell['distance_um']} um from its target")
    for item in plan["taps"]:
        print(f"metal plan: tap {item['signal']} on {item['net']}, {item['loads_before']} loads, {item['distance_um']} um")
    print(f"metal plan: scan chain {chain_index} ({shortest} registers), flag after {before}, link {reach:.0f} um"
          f"{' through ' + scan_driver if scan_driver else ''}")
    print(f"metal plan: {len(plan['edits'])} pin edits, {len(changed)} nets with changed pins")


if __name__ == "__main__":
    main()
