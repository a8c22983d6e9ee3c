#!/usr/bin/env python3
"""Scan shift test"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
RESULTS = REPO / "build/flow/results/ihp-sg13g2/tcc/base"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CHAINS = 16
FIRST_STAGE = re.compile(r"(^|[./])stage1([\[_.$]|$)")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
CLOCK_GATES = {"sg13g2_slgcp_1"}
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")


def expected_ports(index):
    scan_in = f"A_DATA[{index}]" if index < 13 else f"B_DATA[{index - 13}]"
    return scan_in, f"OUT_DATA[{index}]"


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = {}
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S)
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_used(path):
    entries = []
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3:
            problems.append(f"{path} line {number} is not '<instance> <master> <role>': {text[:80]}")
        else:
            entries.append(fields)
    return entries, problems


def is_spare(name, spare_patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in spare_patterns)


# a used spare must be a spare cell of the netlist, and a used spare flop is an ordinary register
def check_used(cells, used, spare_patterns):
    problems = []
    flops = set()
    seen = set()
    for name, master, role in used:
        if name in seen:
            problems.append(f"used spare {name} is listed twice")
        elif name not in cells or not is_spare(name, spare_patterns):
            problems.append(f"used spare {name} is not a spare cell of the netlist")
        elif cells[name][0] != master:
            problems.append(f"used spare {name} is {cells[name][0]}, listed as {master}")
        elif SCAN_FLOP.match(master):
            flops.add(name)
            print(f"used spare flop {name}: {role}")
        seen.add(name)
    print(f"used spares: {len(used)} listed, {len(flops)} flops among them shift as ordinary registers")
    return flops, problems


def check_structure(cells, chains, fanout_limit, spare_patterns=(), used=None):
    problems = []
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    listed = []
    for chain in chains:
        listed.extend(chain["registers"])
    used_flops = set()
    if used is not None:
        used_flops, problems = check_used(cells, used, spare_patterns)

    # spare flops stand in no chain, held in reset with every input tied low
    spares = {name for name in scan_flops if is_spare(name, spare_patterns)} - used_flops
    if spares:
        tied_low = {pins.get("L_LO") for master, pins in cells.values() if master == "sg13g2_tielo"}
        untied = []
        for name in sorted(spares):
            pins = cells[name][1]
            untied += [f"{name}/{pin}" for pin in ("CLK", "D", "RESET_B", "SCD", "SCE") if pins.get(pin) not in tied_low]
        chained = sorted(spares & set(listed))
        if untied:
            problems.append(f"{len(untied)} spare flop inputs are not tied low, such as {untied[0]}")
        if chained:
            problems.append(f"{len(chained)} spare flops are in a chain, such as {chained[0]}")
        print(f"spare flops: {len(spares)} out of the chains, {len(untied)} inputs not tied low")
        scan_flops -= spares
    missing = [name for name in listed if name not in scan_flops]
    unlisted = scan_flops - set(listed)
    duplicated = len(listed) - len(set(listed))
    print(f"netlist: {len(cells)} cells, {len(scan_flops)} scan flops, {len(listed)} in the chain list")
    if missing:
        problems.append(f"{len(missing)} listed registers are no scan flop of the netlist, such as {missing[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain, such as {sorted(unlisted)[0]}")
    if duplicated:
        problems.append(f"{duplicated} registers are listed twice")
    for chain in chains:
        if FIRST_STAGE.search(chain["registers"][-1]):
            problems.append(f"chain {chain['index']} ends on a synchroniser first stage")
    scanned_first = sorted(name for name in scan_flops if FIRST_STAGE.search(name))
    if scanned_first:
        print(f"note: {len(scanned_first)} scan flops are named like a first stage, such as {scanned_first[0]}")

    # follow the enable from its port through pads and buffers
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, master, pin))
    nets = [("SCAN_EN", False)]
    seen = set()
    worst = 0
    enable_pins = 0
    inverted_pins = 0
    gate_pins = 0
    inverted_gates = 0
    while nets:
        net, inverted = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        fanout = 0
        for name, master, pin in loads.get(net, []):
            pins = cells[name][1]
            if master.startswith("sg13g2_IOPad") and pin == "pad":
                nets.append((pins.get("p2c", ""), inverted))
            elif BUFFER.match(master) and pin == "A":
                output = "Y" if "Y" in pins else "X"
                nets.append((pins[output], inverted != (output == "Y")))
                fanout += 1
            elif pin not in ("X", "Y", "Q", "Q_N", "p2c", "GCLK"):
                fanout += 1
                # a clock gate's test enable opens it for shift
                if master in CLOCK_GATES:
                    gate_pins += pin == "SCE" and not inverted
                    inverted_gates += pin == "SCE" and inverted
                else:
                    enable_pins += pin == "SCE" and not inverted and name in scan_flops
                    inverted_pins += pin == "SCE" and inverted
        worst = max(worst, fanout)
    gates = sum(master in CLOCK_GATES for master, _ in cells.values())
    print(f"scan enable: {len(seen)} nets, {enable_pins} SCE pins of scan flops and {gate_pins} of {gates} clock gates, "
          f"largest fanout {worst}")
    if inverted_pins:
        problems.append(f"{inverted_pins} scan flops get the enable inverted")
    if inverted_gates:
        problems.append(f"{inverted_gates} clock gates get the enable inverted")
    if enable_pins != len(scan_flops):
        problems.append(f"the enable reaches {enable_pins} of {len(scan_flops)} scan flops")
    if gate_pins != gates:
        problems.append(f"the enable reaches the test pin of {gate_pins} of {gates} clock gates")
    if fanout_limit and worst > fanout_limit:
        problems.append(f"an enable net drives {worst} pins, over the limit of {fanout_limit}")
    return problems


def model_files(cells, build):
    # flops need a Q delay, or a clock behind a buffer takes the new value
    source = PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    text = source.read_text()
    text = text.replace("buf (Q, int_fwire_IQ);", "buf #0.1 (Q, int_fwire_IQ);")
    text = text.replace("buf (Q_N, int_fwire_IQN);", "buf #0.1 (Q_N, int_fwire_IQN);")
    cell_copy = build / "sg13g2_stdcell_q_delay.v"
    cell_copy.write_text(text)
    files = [cell_copy, PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
    masters = {master for master, _ in cells.values()}
    if any(master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner") for master in masters):
        files.append(PDK / "sg13g2_io/verilog/sg13g2_io.v")
    memories = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
    for memory in memories:
        files.append(PDK / f"sg13g2_sram/verilog/{memory}.v")
    if memories:
        files.append(PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    # the platform's bond pads are drawn only
    bond_pads = sorted(master for master in masters if master.startswith("bondpad_"))
    if bond_pads:
        stubs = build / "bond_pads.v"
        stubs.write_text("".join(f"module {master} (input pad);\nendmodule\n" for master in bond_pads))
        files.append(stubs)
    return files


def state_list(chains, build):
    # the testbench reads every chain register's Q by its instance name
    names = [name for chain in sorted(chains, key=lambda chain: chain["index"]) for name in chain["registers"]]
    lines = [f"localparam integer REGISTERS = {len(names)};", "wire [REGISTERS-1:0] state;"]
    lines += [f"assign state[{number}] = dut.\\{name} .Q;" for number, name in enumerate(names)]
    (build / "chain_state.vh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--chains", default=str(RESULTS / "scan_chains.json"))
    parser.add_argument("--build", default=str(REPO / "build/scan/shift"))
    parser.add_argument("--fanout-limit", type=int, default=8, help="0 skips the enable fanout check")
    parser.add_argument("--spare", action="append", default=[],
                        help="name pattern of spare flops, which stand in no chain with every input tied low")
    parser.add_argument("--used", help="spares that a change has used, '<instance> <master> <role>' a line")
    parser.add_argument("--extra-cycles", type=int, default=256, help="random cycles after the two loads")
    args = parser.parse_args()

    args.netlist = str(Path(args.netlist).resolve())
    args.chains = str(Path(args.chains).resolve())
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains) + ((args.used,) if args.used else ()):
        if not Path(path).is_file():
            print(f"missing {path}")
            print("FAIL")
            return 1

    # check the chain list against the pins
    print(f"chain list: {args.chains}")
    chains = json.loads(Path(args.chains).read_text())["chains"]
    problems = []
    order_problems = []
    if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        problems.append(f"the chain list holds {len(chains)} chains, not 0 to {CHAINS - 1}")
    for chain in chains:
        index = chain["index"]
        scan_in, scan_out = expected_ports(index)
        if (chain["scan_in"], chain["scan_out"]) != (scan_in, scan_out):
            problems.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if len(chain["registers"]) != chain["length"] or len(chain["edges"]) != chain["length"]:
            problems.append(f"chain {index}: length {chain['length']} disagrees with its lists")
        if chain["length"] < 1:
            problems.append(f"chain {index} is empty")
        link = chain["edges"].find("rf")
        if link >= 0:
            order_problems.append(f"chain {index} has a falling-edge flop behind a rising-edge one, at"
                                  f" position {link + 1}; the pair holds one bit")
    lengths = [chain["length"] for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    print(f"chains: {len(chains)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")

    print(f"netlist: {args.netlist}")
    cells = parse_netlist(args.netlist)
    used = None
    if args.used:
        print(f"used spares: {args.used}")
        used, unparsed = read_used(args.used)
        problems += unparsed
    problems += check_structure(cells, chains, args.fanout_limit, args.spare, used)
    for problem in problems + order_problems:
        print(f"error: {problem}")
    if problems:
        print("FAIL")
        return 1

    # simulate a bad order as well, to show the registers that lose their bit
    if order_problems:
        print("simulating even so, to show the registers that lose their bit")

    # compile and run the testbench
    chains = sorted(chains, key=lambda chain: chain["index"])
    (build / "lengths.mem").write_text("".join(f"{chain['length']:x}\n" for chain in chains))
    state_list(chains, build)
    command = ["iverilog", "-g2012", "-I", str(build), "-o", str(build / "shift.vvp"), "-s", "scan_shift_tb",
               str(Path(__file__).with_name("scan_shift_tb.v")), args.netlist]
    command += [str(path) for path in model_files(cells, build)]
    print("compiling the netlist with the kit's cell models")
    compiled = subprocess.run(command, cwd=build, capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("FAIL")
        return 1
    longest = max(chain["length"] for chain in chains)
    print(f"shifting {3 * longest + args.extra_cycles} cycles: two loads of {longest} and a random flush")
    run = subprocess.Popen(["vvp", "-n", str(build / "shift.vvp"), f"+extra={args.extra_cycles}"],
                           cwd=build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdict = None
    for line in run.stdout:
        line = line.rstrip()
        found = re.match(r"chain (\d+) position (\d+):", line)
        if found and int(found.group(1)) < len(chains):
            registers = chains[int(found.group(1))]["registers"]
            if int(found.group(2)) < len(registers):
                line += f" ({registers[int(found.group(2))]})"
        print(line, flush=True)
        if line in ("PASS", "FAIL"):
            verdict = line
    if run.wait() != 0 or verdict != "PASS" or order_problems:
        if verdict is None:
            print("the testbench ended without a verdict")
        elif verdict == "PASS":
            print("the shift passed, but the chain list has the errors above")
        if verdict != "FAIL":
            print("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
