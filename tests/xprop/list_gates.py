#!/usr/bin/env python3
# Clock gate list of a netlist

import argparse
import re
import sys
from pathlib import Path

from plant_x import instances

MODULE = re.compile(r"^[ \t]*module[ \t]+(\\\S+ |[A-Za-z_][\w$]*)(.*?)^[ \t]*endmodule\b",
                    re.MULTILINE | re.DOTALL)


def find_gates(modules, module, path, cell, found):
    for match in instances(modules[module]):
        name = match.group(2)
        # keep an escaped name's trailing space, which ends it in a reference
        step = path + [name if name.startswith("\\") else name.strip()]
        if match.group(1) == cell:
            found.append(step)
        elif match.group(1) in modules:
            find_gates(modules, match.group(1), step, cell, found)


def reference(path, pin):
    return "dut." + ".".join(path) + "." + pin


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's list of clock gates in a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", default="tcc_chip")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--enable-pin", default="GATE")
    parser.add_argument("--clock-pin", default="CLK")
    args = parser.parse_args()

    print(f"gates: reading {args.netlist}")
    text = args.netlist.read_text()

    # read every module of the netlist
    modules = {match.group(1).strip(): match.group(2) for match in MODULE.finditer(text)}
    if args.top not in modules:
        sys.exit(f"gates: no module {args.top} in {args.netlist}")

    # walk the hierarchy from the top
    found = []
    find_gates(modules, args.top, [], args.cell, found)

    # Refuse a netlist without gates, because synthesis or the flow lost them.
    if not found:
        sys.exit(f"gates: no {args.cell} under {args.top} in {args.netlist}, "
                 f"but the RTL instantiates clock gates")
    print(f"gates: {len(found)} {args.cell} instances under {args.top}")

    # write the declarations, assignments and names
    lines = [f"// Clock gates of {args.netlist.name}, written by tests/xprop/list_gates.py",
             "",
             f"localparam int GATE_COUNT = {len(found)};",
             "wire [GATE_COUNT-1:0] gate_clock;",
             "wire [GATE_COUNT-1:0] gate_enable;",
             ""]
    for index, path in enumerate(found):
        lines.append(f"assign gate_clock[{index}] = {reference(path, args.clock_pin)};")
        lines.append(f"assign gate_enable[{index}] = {reference(path, args.enable_pin)};")
    lines += ["",
              "function automatic string gate_name(int index);",
              "  case (index)"]
    for index, path in enumerate(found):
        name = ".".join(step.strip().lstrip("\\") for step in path)
        lines.append(f"    {index}: return \"{name}\";")
    lines += ["    default: return \"?\";",
              "  endcase",
              "endfunction",
              ""]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    print(f"gates: wrote {args.output}")


if __name__ == "__main__":
    main()
