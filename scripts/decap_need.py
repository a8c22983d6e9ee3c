#!/usr/bin/env python3
"""Decoupling need of the core"""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

# Gate oxide of the 1.2 V devices, measured by Cox extrapolation: SG13G2
# Process Specification Rev. 1.2, section 2.16, TGOXPW under the NMOS and
# TGOXNW under the PMOS (targets)
OXIDE_NM = {"sg13_lv_nmos": 2.65, "sg13_lv_pmos": 2.45}
EPSILON_OXIDE = 3.9 * 8.8542e-12

CORNERS = {"slow": ("mos_ss", 125, 1.08), "typical": ("mos_tt", 25, 1.20)}
LIBERTY = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")

# Worst CLK edge: every lane reads and every alignment buffer writes at the pop
FUNCTIONAL_EDGE = {"RM_IHPSG13_1P_512x32_c2_bm_bist": "A_MEN  & !A_WEN & A_REN",
                   "RM_IHPSG13_1P_256x32_c2_bm_bist": "A_MEN  & A_WEN  & !A_REN"}
WRITE = "A_MEN  & A_WEN  & !A_REN"

# Cells whose delay sets the voltage sensitivity, and the table point read
# (input slew 0.0966 ns, load 0.0234 pF)
SENSITIVITY_CELLS = [("sg13g2_inv_1", "Y", "A"), ("sg13g2_nand2_1", "Y", "A"), ("sg13g2_nor2_1", "Y", "A"),
                     ("sg13g2_a22oi_1", "Y", "A1"), ("sg13g2_a221oi_1", "Y", "A1"), ("sg13g2_o21ai_1", "Y", "A1"),
                     ("sg13g2_a21oi_1", "Y", "A1"), ("sg13g2_xor2_1", "X", "A"), ("sg13g2_buf_1", "X", "A"),
                     ("sg13g2_sdfrbpq_1", "Q", "CLK")]
POINT = (1, 1)
FLOP = ("sg13g2_sdfrbpq_1", "Q", "CLK")

SITE_UM = 0.48
DECAP_SITES = {"sg13g2_decap_4": 4, "sg13g2_decap_8": 7}
FREQUENCY_AC = 100e6


def supply_pin(pin, supply):
    return supply if pin == "VDD" else "0"


# Bit lines precharged and word lines off
def bit_cell_pin(pin, supply):
    return supply if pin.startswith("BL") or pin in ("VDD", "NW") else "0"


# SRAM cells between the supplies, with the state each holds
SRAM_PARTS = {"FILLCAP4": (supply_pin, {"vdd_r": 1, "vss_r": 0}),
              "FILLCAP8": (supply_pin, {"vdd_r": 1, "vss_r": 0}),
              "BITKIT_CELL": (bit_cell_pin, {"NT": 1, "NC": 0})}


class Failure(Exception):
    pass


def say(text):
    print(f"decap need: {text}", flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="folder of a sign-off run (report.json, power/, layout/)")
    parser.add_argument("--run", required=True, help="name of that run in the runs table")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the measured peak")
    parser.add_argument("--bar", type=float, default=0.05, help="allowed droop, share of the slow supply")
    parser.add_argument("--credit", type=float, default=0.5,
                        help="share of the idle logic and SRAM capacitance that is counted")
    return parser.parse_args()


def environment(name):
    value = os.environ.get(name)
    if not value or not os.path.isdir(value):
        raise Failure(f"{name} is not set to a folder")
    return value


def read_text(path):
    try:
        with open(path, errors="replace") as source:
            return source.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


# Sign-off figures and power table
def read_signoff(folder):
    try:
        figures = json.loads(read_text(os.path.join(folder, "report.json")))["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"report.json of {folder} unread: {error}")
    needed = ["power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "wire_capacitance_slow_1p08V_125C_pf", "period_CLK_ns",
              "clock_arrival_CLK_func_slow_1p08V_125C_ns", "setup_slack_func_slow_1p08V_125C_ns", "ir_drop_mv"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Failure(f"report.json lacks {', '.join(missing)}")

    power = defaultdict(lambda: [0.0, 0.0, 0.0])
    cells = Counter()
    path = os.path.join(folder, "power", "instances.tsv")
    for row in csv.DictReader(read_text(path).splitlines(), delimiter="\t"):
        cell = row["cell"]
        if cell.startswith("RM_IHPSG13_"):
            group = cell
            cells[cell] += 1
        elif cell.startswith(("sg13g2_IOPad", "sg13g2_Filler")) or cell in ("sg13g2_Corner", "bondpad_70x70"):
            group = "pads"
        elif cell.startswith("sg13g2_"):
            group = "logic"
            cells[cell] += 1
        else:
            raise Failure(f"{path}: cell {cell} of no known group")
        for index, kind in enumerate(("internal_w", "switching_w", "leakage_w")):
            try:
                power[group][index] += float(row[kind]) * 1e3
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: unread {kind} of {row.get('instance')}")
    if not any(cell.startswith("sg13g2_") for cell in cells):
        raise Failure(f"{path}: no standard cells")
    return figures, power, cells


# Liberty of the standard cells
def liberty_cells(path):
    text = read_text(path)
    if "capacitive_load_unit (1,pf)" not in text or 'leakage_power_unit : "1pW"' not in text:
        raise Failure(f"{path}: units other than pF and pW")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n  cell \("?(\w+)"?\) \{', text)]
    if not starts:
        raise Failure(f"{path}: no cells")
    cells = {}
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def cell_figures(body):
    area = re.search(r"\n    area : ([\d.]+);", body)
    leakage = re.search(r"\n    cell_leakage_power : ([\d.]+);", body)
    pin_capacitance = 0.0
    for pin in re.finditer(r'\n    pin \("?\w+"?\) \{(.*?)\n    \}', body, re.S):
        if re.search(r'direction : "?input', pin.group(1)):
            capacitance = re.search(r"\n      capacitance : ([\d.eE-]+);", pin.group(1))
            pin_capacitance += float(capacitance.group(1))
    return float(area.group(1)), float(leakage.group(1)) if leakage else None, pin_capacitance


def delay(body, pin, related):
    section = body[body.find(f"pin ({pin})"):]
    tables = []
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(rf'related_pin : "{related}";.*?{kind} \("?\w+"?\) \{{.*?values \((.*?)\);', section, re.S)
        if not match:
            raise Failure(f"no {kind} from {related} to {pin}")
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]
        tables.append(rows[POINT[0]][POINT[1]])
    return sum(tables) / 2


# SRAM energy per access, from the A_CLK pin of its Liberty
def sram_energy(path, accesses):
    text = read_text(path)
    if "1e-12 * J/toggle" not in text:
        raise Failure(f"{path}: internal power in a unit other than pJ")
    clock = text[text.find("pin(A_CLK)"):]
    energy = {}
    for match in re.finditer(r'when : "([^"]*)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\)', clock[:6000]):
        energy[match.group(1)] = float(match.group(2))
    for access in accesses:
        if access not in energy:
            raise Failure(f"{path}: no energy on A_CLK when {access}")
    return energy


def access_time(path):
    match = re.search(r"Clock to Data Out \| Delay\s*\| Rising\s*\| ([\d.e+-]+)", read_text(path))
    if not match:
        raise Failure(f"{path}: no clock to data out delay")
    return float(match.group(1))


# CDL netlists
def read_cdl(path):
    text = read_text(path).replace("\n+", " ")
    circuits = {}
    current = None
    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        head = words[0].upper()
        if head == ".SUBCKT":
            current = words[1]
            circuits[current] = {"pins": words[2:], "devices": [], "instances": []}
        elif head == ".ENDS":
            current = None
        elif current and head[0] == "M":
            values = dict(word.split("=", 1) for word in words[6:] if "=" in word)
            circuits[current]["devices"].append((words[0], words[1:5], words[5], values))
        elif current and head[0] == "X":
            names = [word for word in words[1:] if "=" not in word]
            circuits[current]["instances"].append(names[-1])
    return circuits


def metres(text):
    match = re.fullmatch(r"([\d.eE+-]+)([munpf]?)", text.lower())
    if not match:
        raise Failure(f"unread size {text}")
    return float(match.group(1)) * {"": 1, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[match.group(2)]


def count_instances(circuits, name, counts, times=1):
    for child in circuits[name]["instances"]:
        counts[child] += times
        count_instances(circuits, child, counts, times)
    return counts


def oxide_capacitance(devices):
    total = 0.0
    for _, _, model, values in devices:
        area = metres(values["w"]) * metres(values["l"]) * float(values.get("m", 1))
        total += area * EPSILON_OXIDE / (OXIDE_NM[model] * 1e-9)
    return total


def spice_circuit(name, circuit):
    lines = [f".subckt {name} {' '.join(circuit['pins'])}"]
    for label, nodes, model, values in circuit["devices"]:
        sizes = " ".join(f"{key}={values[key]}" for key in ("w", "l", "ng", "m") if key in values)
        lines.append(f"X{label} {' '.join(nodes)} {model} {sizes}")
    lines.append(".ends")
    return lines


# Small-signal capacitance and leakage between the supplies, from the kit's models
def simulate(pdk, parts, corner, work):
    library, temperature, volts = CORNERS[corner]
    models = os.path.join(pdk, "libs.tech", "ngspice", "models", "cornerMOSlv.lib")
    lines = ["* decoupling cells between the supplies", f".lib {models} {library}", f".temp {temperature}"]
    for name, circuit, _, _ in parts:
        lines += spice_circuit(name, circuit)
    for number, (name, circuit, connect, nodeset) in enumerate(parts):
        nodes = [connect(pin, f"s{number}") for pin in circuit["pins"]]
        lines += [f"V{number} s{number} 0 DC {volts} AC 1", f"X{number} {' '.join(nodes)} {name}"]
        if nodeset:
            lines.append(".nodeset " + " ".join(f"v(X{number}.{node})={value * volts}"
                                                for node, value in nodeset.items()))
    lines += [".control", "op"]
    lines += [f"print -i(V{number})" for number in range(len(parts))]
    lines += [f"ac lin 1 {FREQUENCY_AC} {FREQUENCY_AC}"]
    lines += [f"print imag(-i(V{number}))" for number in range(len(parts))]
    lines += [".endc", ".end"]
    deck = os.path.join(work, f"decaps_{corner}.cir")
    with open(deck, "w") as output:
        output.write("\n".join(lines) + "\n")
    osdi = os.path.join(pdk, "libs.tech", "ngspice", "osdi")
    with open(os.path.join(work, ".spiceinit"), "w") as output:
        output.write(f"osdi '{osdi}/psp103.osdi'\n")
    try:
        result = subprocess.run(["ngspice", "-b", deck], cwd=work, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"ngspice did not run: {error}")
    if result.returncode != 0 or "error" in result.stderr.lower():
        raise Failure(f"ngspice failed on {deck}: {result.stderr.strip()[-400:]}")
    currents = [float(value) for value in re.findall(r"-i\(v\d+\) = ([-\d.e+]+)", result.stdout)]
    imaginary = [float(value) for value in re.findall(r"imag\(-i\(v\d+\)\) = ([-\d.e+]+)", result.stdout)]
    if len(currents) != len(parts) or len(imaginary) != len(parts):
        raise Failure(f"ngspice printed {len(currents)} currents and {len(imaginary)} admittances "
                      f"for {len(parts)} circuits")
    return {name: (imaginary[number] / (2 * math.pi * FREQUENCY_AC), currents[number] * volts)
            for number, (name, _, _, _) in enumerate(parts)}


# Room for decaps: runs of filler sites in each row of the final layout
def filler_runs(path):
    runs = Counter()
    rows = defaultdict(list)
    pattern = re.compile(r"^\s*- \S+ sg13g2_fill_(\d) .*PLACED \( (\d+) (\d+) \)")
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            rows[int(match.group(3))].append((int(match.group(2)), int(match.group(1))))
    if not rows:
        raise Failure(f"{path}: no filler cells")
    step = round(SITE_UM * 1000)
    for fillers in rows.values():
        fillers.sort()
        start, sites = fillers[0][0], fillers[0][1]
        for x, width in fillers[1:]:
            if x == start + sites * step:
                sites += width
            else:
                runs[sites] += 1
                start, sites = x, width
        runs[sites] += 1
    return runs


def best_fill(sites, capacitance):
    best = (0.0, 0, 0)
    for eights in range(sites // DECAP_SITES["sg13g2_decap_8"] + 1):
        fours = (sites - eights * DECAP_SITES["sg13g2_decap_8"]) // DECAP_SITES["sg13g2_decap_4"]
        value = eights * capacitance["sg13g2_decap_8"] + fours * capacitance["sg13g2_decap_4"]
        best = max(best, (value, eights, fours))
    return best


def main():
    args = parse_args()
    try:
        pdk = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2")
        flow = environment("FLOW_HOME")
        platform = os.path.join(flow, "platforms", "ihp-sg13g2")

        figures, power, cells = read_signoff(args.signoff)
        volts = CORNERS["slow"][2]
        frequency = 1e3 / figures["period_CLK_ns"] * 1e6
        period = figures["period_CLK_ns"] * 1e-9
        core = {group: sum(values) for group, values in power.items() if group != "pads"}
        core_mw = sum(core.values())
        reported = figures["power_mw"] - figures["pad_power_mw"]
        if abs(core_mw - reported) > 0.001 * reported:
            raise Failure(f"core power {core_mw:.3f} mW from the table, {reported:.3f} mW in report.json")
        say(f"{args.run}: core {core_mw:.2f} mW at the slow corner, logic {core['logic']:.2f} mW "
            f"(internal {power['logic'][0]:.2f}, switching {power['logic'][1]:.2f}, leakage {power['logic'][2]:.3f})")
        for group in sorted(core):
            if group.startswith("RM_"):
                say(f"  {group}: {core[group]:.2f} mW (internal {power[group][0]:.2f}, "
                    f"switching {power[group][1]:.3f}, leakage {power[group][2]:.4f})")
        say(f"  clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
            f"combinational {figures['combinational_power_mw']:.2f}, SRAMs {figures['macro_power_mw']:.2f} mW, "
            f"pads {figures['pad_power_mw']:.2f} mW left out")

        # charge per cycle
        simple = args.scale * core_mw * 1e-3 / (volts * frequency)
        logic = args.scale * core["logic"] * 1e-3 / (volts * frequency)
        srams = {cell: count for cell, count in cells.items() if cell.startswith("RM_")}
        if set(srams) != set(FUNCTIONAL_EDGE):
            raise Failure(f"SRAMs {', '.join(sorted(srams))} are not those of the worst edge")
        edge = {}
        bist = 0.0
        typical_edge = 0.0
        for name, count in srams.items():
            library = os.path.join(pdk, "libs.ref", "sg13g2_sram", "lib", f"{name}_{LIBERTY['slow']}.lib")
            energy = sram_energy(library, (FUNCTIONAL_EDGE[name], WRITE))
            typical = sram_energy(library.replace(LIBERTY["slow"], LIBERTY["typical"]), (FUNCTIONAL_EDGE[name],))
            edge[name] = (count, energy[FUNCTIONAL_EDGE[name]])
            bist += count * energy[WRITE] * 1e-12 / volts
            typical_edge += count * typical[FUNCTIONAL_EDGE[name]] * 1e-12 / CORNERS["typical"][2]
            datasheet = os.path.join(pdk, "libs.ref", "sg13g2_sram", "doc", f"{name}.txt")
            say(f"  {count} x {name}: {energy[FUNCTIONAL_EDGE[name]]:.2f} pJ an access on the worst edge "
                f"({'write' if FUNCTIONAL_EDGE[name] == WRITE else 'read'}), "
                f"{count * energy[FUNCTIONAL_EDGE[name]] / volts:.1f} pC; write {energy[WRITE]:.2f} pJ; "
                f"clock to output {access_time(datasheet):.2f} ns at the slow corner")
        sram_edge = sum(count * energy * 1e-12 for count, energy in edge.values()) / volts
        cycle = logic + sram_edge
        say(f"charge: {simple * 1e12:.1f} pC a cycle at {args.scale} x the core power, "
            f"{logic * 1e12:.1f} pC logic + {sram_edge * 1e12:.1f} pC SRAMs on the worst edge = "
            f"{cycle * 1e12:.1f} pC (BIST, all six writing: {bist * 1e12:.1f} pC; SRAMs at the typical "
            f"corner: {typical_edge * 1e12:.1f} pC)")

        # window after the edge, in which the whole charge is counted
        stdcells = liberty_cells(os.path.join(platform, "lib", f"sg13g2_stdcell_{LIBERTY['slow']}.lib"))
        clock_to_output = delay(stdcells[FLOP[0]], FLOP[1], FLOP[2])
        latency = figures["clock_arrival_CLK_func_slow_1p08V_125C_ns"]
        window = (latency + clock_to_output) * 1e-9
        mean_current = simple / period
        refill = mean_current * window
        burst = cycle - refill
        say(f"window: {latency:.3f} ns clock latency + {clock_to_output:.3f} ns {FLOP[0]} clock to output = "
            f"{window * 1e9:.2f} ns ({window / period:.0%} of the cycle); mean current {mean_current * 1e3:.1f} mA "
            f"supplies {refill * 1e12:.1f} pC of it, so the capacitance supplies {burst * 1e12:.1f} pC")

        # voltage sensitivity of delay, slow corner at 1.08 V and 1.35 V
        higher = liberty_cells(os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p35V_125C.lib"))
        exponents = sorted(math.log(delay(stdcells[cell], pin, related) / delay(higher[cell], pin, related))
                           / math.log(1.35 / 1.08) for cell, pin, related in SENSITIVITY_CELLS)
        exponent = exponents[len(exponents) // 2]
        droop = args.bar * volts
        say(f"bar: {droop * 1e3:.1f} mV; delay rises {exponent:.2f} % per % of supply (median of "
            f"{len(exponents)} cells, {exponents[0]:.2f} to {exponents[-1]:.2f}), so {exponent * args.bar:.1%} "
            f"at the bottom of the droop; setup slack {figures['setup_slack_func_slow_1p08V_125C_ns']:.3f} ns, "
            f"static drop {figures['ir_drop_mv'] * args.scale:.2f} mV at {args.scale} x")
        need = burst / droop

        # idle logic
        pins = 0.0
        for cell, count in cells.items():
            if cell.startswith("RM_"):
                continue
            if cell not in stdcells:
                raise Failure(f"{cell} is not in the slow Liberty")
            pins += count * cell_figures(stdcells[cell])[2] * 1e-12
        wires = figures["wire_capacitance_slow_1p08V_125C_pf"] * 1e-12
        activity = 2 * power["logic"][1] * 1e-3 / ((pins + wires) * volts ** 2 * frequency)
        idle = 0.5 * (1 - activity) * (pins + wires)
        placed = sum(count for cell, count in cells.items() if cell.startswith("sg13g2_")
                     and not cell.startswith("sg13g2_fill"))
        say(f"idle logic: {placed} cells, input pins {pins * 1e12:.1f} pF, wires {wires * 1e12:.1f} pF, "
            f"{activity:.3f} transitions a net and cycle, half of the rest {idle * 1e12:.1f} pF")

        # decap cells and the SRAMs' own
        cdl = read_cdl(os.path.join(platform, "cdl", "sg13g2_stdcell.cdl"))
        for name in DECAPS:
            for label, _, model, values in cdl[name]["devices"]:
                say(f"  {name} {label}: {model} W {values['w']} L {values['l']} ng {values.get('ng', '1')}")
        say("  oxide " + ", ".join(f"{model} {EPSILON_OXIDE / (nm * 1e-9) * 1e3:.2f} fF/um2"
                                   for model, nm in OXIDE_NM.items()))
        parts = [(name, cdl[name], supply_pin, None) for name in DECAPS]
        sram_counts = {}
        sram_cells = {}
        for name in srams:
            netlist = read_cdl(os.path.join(pdk, "libs.ref", "sg13g2_sram", "cdl", f"{name}.cdl"))
            sram_counts[name] = Counter()
            for child, count in count_instances(netlist, name, Counter()).items():
                for kind in SRAM_PARTS:
                    if child.endswith(kind):
                        sram_counts[name][kind] += count
                        sram_cells.setdefault(kind, netlist[child])
            say(f"  {name}: " + ", ".join(f"{sram_counts[name][kind]} {kind}" for kind in SRAM_PARTS))
        for kind, (connect, nodeset) in SRAM_PARTS.items():
            if kind not in sram_cells:
                raise Failure(f"the SRAM netlists have no {kind}")
            parts.append((kind, sram_cells[kind], connect, nodeset))
        with tempfile.TemporaryDirectory() as work:
            models = {corner: simulate(pdk, parts, corner, work) for corner in CORNERS}
        for kind in SRAM_PARTS:
            say(f"  {kind}: {models['slow'][kind][0] * 1e15:.3f} fF slow, "
                f"{models['typical'][kind][0] * 1e15:.3f} fF typical")
        sram_own = 0.0
        for name, count in srams.items():
            own = sum(sram_counts[name][kind] * models["slow"][kind][0] for kind in SRAM_PARTS)
            sram_own += count * own
            say(f"  {name}: {own * 1e12:.2f} pF each from its fill capacitors and bit cells")

        liberties = {"slow": stdcells}
        for corner in ("typical", "fast"):
            liberties[corner] = liberty_cells(os.path.join(platform, "lib", f"sg13g2_stdcell_{LIBERTY[corner]}.lib"))
        capacitance = {}
        area = {}
        leakage = {}
        for name in DECAPS:
            capacitance[name] = models["slow"][name][0]
            area[name] = cell_figures(stdcells[name])[0]
            leakage[name] = [cell_figures(liberties[corner][name])[1] for corner in ("slow", "typical", "fast")]
            say(f"{name}: {area[name]:.4f} um2, {oxide_capacitance(cdl[name]['devices']) * 1e15:.2f} fF drawn "
                f"(W L Cox), model {capacitance[name] * 1e15:.2f} fF slow, "
                f"{models['typical'][name][0] * 1e15:.2f} fF typical, {capacitance[name] / area[name] * 1e15:.2f} "
                f"fF/um2 slow; leakage slow {leakage[name][0]:.1f} pW, typical {leakage[name][1]:.1f} pW, fast "
                f"{leakage[name][2]:.1f} pW (Liberty), model {models['slow'][name][1] * 1e12:.1f} and "
                f"{models['typical'][name][1] * 1e12:.1f} pW")

        # count
        counted = args.credit * (idle + sram_own)
        missing = max(0.0, need - counted)
        count = math.ceil(missing / capacitance["sg13g2_decap_8"])
        say(f"need: {need * 1e9:.3f} nF for {droop * 1e3:.1f} mV; idle logic {idle * 1e12:.0f} pF and SRAMs "
            f"{sram_own * 1e12:.0f} pF, {args.credit:.0%} counted = {counted * 1e12:.0f} pF; decap cells "
            f"{missing * 1e9:.3f} nF = {count} x sg13g2_decap_8, "
            f"{count * area['sg13g2_decap_8'] / 1e6:.3f} mm2")

        # room in the final layout
        runs = filler_runs(os.path.join(args.signoff, "layout", "final.def"))
        room = 0.0
        eights = fours = 0
        for sites, number in runs.items():
            value, best_eights, best_fours = best_fill(sites, capacitance)
            room += number * value
            eights += number * best_eights
            fours += number * best_fours
        free = sum(sites * number for sites, number in runs.items())
        added = [eights * leakage["sg13g2_decap_8"][index] + fours * leakage["sg13g2_decap_4"][index]
                 for index in range(3)]
        say(f"room: {free} filler sites in {sum(runs.values())} runs of the final layout hold {eights} x "
            f"sg13g2_decap_8 and {fours} x sg13g2_decap_4, {room * 1e9:.3f} nF; their leakage "
            f"{added[0] / 1e6:.1f} uW slow, {added[1] / 1e6:.1f} uW typical, {added[2] / 1e6:.1f} uW fast")

        # droop with the room filled, and the package it needs
        total = counted + room
        reached = burst / total
        # An undamped supply loop droops by the current step times sqrt(L / C)
        step = cycle / window - mean_current
        inductance = (droop / step) ** 2 * total
        say(f"with the room filled: {total * 1e9:.3f} nF counted, droop {reached * 1e3:.1f} mV "
            f"({reached / volts:.1%}) if the package gives only the mean current")
        say(f"a supply loop of at most {inductance * 1e9:.2f} nH keeps the first droop to {droop * 1e3:.1f} mV "
            f"against the {step * 1e3:.1f} mA step above the mean on {total * 1e9:.3f} nF")
    except Failure as error:
        print(f"decap need: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
