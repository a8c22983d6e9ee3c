#!/usr/bin/env python3
"""Grid current cases."""

import json
import os
import sys

# (layer, x0, y0, layer, x1, y1, amperes) in um; the grid is that of grid.def
VDD_PASS = [
    ("TopMetal2", 0.0, 100.0, "TopMetal2", 50.0, 100.0, 5.0e-3),
    ("TopMetal2", 50.0, 100.0, "TopMetal2", 200.0, 100.0, 1.0e-3),
    ("TopMetal2", 50.0, 100.0, "TopMetal1", 50.0, 100.0, 4.0e-3),
    ("TopMetal1", 50.0, 100.0, "TopMetal1", 50.0, 20.0, 3.0e-3),
    ("TopMetal1", 50.0, 100.0, "TopMetal1", 50.0, 180.0, 1.0e-3),
    ("TopMetal1", 50.0, 20.0, "Metal5", 50.0, 20.0, 2.0e-4),
    ("Metal5", 50.0, 20.0, "Metal4", 50.0, 20.0, 2.0e-4),
    ("Metal4", 50.0, 20.0, "Metal3", 50.0, 20.0, 2.0e-4),
    ("Metal3", 50.0, 20.0, "Metal2", 50.0, 20.0, 2.0e-4),
    ("Metal2", 50.0, 20.0, "Metal1", 48.5, 20.0, 2.0e-4),
    ("Metal1", 48.5, 20.0, "Metal1", 20.0, 20.0, 5.0e-5),
    ("Metal1", 48.5, 20.0, "Metal1", 120.0, 20.0, 1.5e-4),
    ("TopMetal2", 135.0, 155.0, "TopMetal2", 200.0, 155.0, 2.0e-3),
]
VSS_PASS = [
    ("TopMetal1", 150.0, 10.0, "TopMetal1", 150.0, 190.0, 2.0e-3),
    ("Metal1", 0.0, 40.0, "Metal1", 200.0, 40.0, 1.0e-4),
]

CASES = {
    # every load within its limit, the report agrees with the tables
    "pass": {"expect": 0},
    # 60 mA on the 6 um TopMetal1 strap: 12.5 mA/um at 1.25 x against 10.5
    "wire_over": {"expect": 1, "replace": {3: ("TopMetal1", 50.0, 100.0, "TopMetal1", 50.0, 20.0, 60.0e-3)}},
    # 100 mA through the 15 cuts of the strap via: 8.3 mA a cut against 7.0
    "via_over": {"expect": 1, "replace": {2: ("TopMetal2", 50.0, 100.0, "TopMetal1", 50.0, 100.0, 100.0e-3)}},
    # a wire where the layout has none and a via where it has no array
    "unmatched": {"expect": 1, "add": [("TopMetal1", 100.0, 30.0, "TopMetal1", 100.0, 60.0, 1.0e-3),
                                       ("Metal1", 120.0, 20.0, "Metal2", 120.0, 20.0, 1.0e-5)]},
    # 18 mV on VDD: 22.5 mV at 1.25 x against 21.6
    "drop_over": {"expect": 1, "vdd_low": 1.062},
    # the report's drop is not that of the tables
    "report_mismatch": {"expect": 1, "reported_mv": 3.0},
}


def write_def(path):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN grid_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 250000 250000 ) ;",
        "VIAS 6 ;",
        "    - via1_case + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2"
        " + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 4 ;",
        "    - via2_case + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3"
        " + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 4 ;",
        "    - via3_case + VIARULE via3Array + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4"
        " + CUTSPACING 220 220 + ENCLOSURE 50 5 5 50 + ROWCOL 1 4 ;",
        "    - via4_case + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5"
        " + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 4 ;",
        "    - via5_case + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1"
        " + CUTSPACING 420 420 + ENCLOSURE 100 100 1530 420 + ROWCOL 1 4 ;",
        "    - via6_case + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2"
        " + CUTSPACING 1060 1060 + ENCLOSURE 590 500 500 630 + ROWCOL 5 3 ;",
        "END VIAS",
        "COMPONENTS 1 ;",
        "    - bond_vdd bondpad_70x70 + FIXED ( 130000 120000 ) FW ;",
        "END COMPONENTS",
        "SPECIALNETS 2 ;",
        "    - VDD ( bond_vdd pad ) + USE POWER",
        "      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )",
        "      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 0 ) ( 50000 200000 )",
        "      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 200000 20000 )",
        "      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 100000 ) via6_case",
        "      NEW Metal5 0 + SHAPE STRIPE ( 50000 20000 ) via5_case",
        "      NEW Metal4 0 + SHAPE STRIPE ( 50000 20000 ) via4_case",
        "      NEW Metal3 0 + SHAPE STRIPE ( 50000 20000 ) via3_case",
        "      NEW Metal2 0 + SHAPE STRIPE ( 50000 20000 ) via2_case",
        "      NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via1_case ;",
        "    - VSS + USE GROUND",
        "      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 150000 0 ) ( 150000 200000 )",
        "      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 40000 ) ( 200000 40000 ) ;",
        "END SPECIALNETS",
        "END DESIGN",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_current(path, rows):
    with open(path, "w") as handle:
        handle.write("Node0 Layer,Node0 X location,Node0 Y location,"
                     "Node1 Layer,Node1 X location,Node1 Y location,Current\n")
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            handle.write(f"{layer0},{x0:.4f},{y0:.4f},{layer1},{x1:.4f},{y1:.4f},{amperes:.3e}\n")


def write_voltage(path, points):
    with open(path, "w") as handle:
        handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
        for name, x, y, volts in points:
            handle.write(f"{name},VDD,Metal1,{x:.4f},{y:.4f},{volts:.6f}\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write_def(os.path.join(folder, "grid.def"))
    expected = {}
    for name, case in CASES.items():
        ir = os.path.join(folder, name)
        os.makedirs(ir, exist_ok=True)
        vdd = list(VDD_PASS)
        for number, row in case.get("replace", {}).items():
            vdd[number] = row
        vdd += case.get("add", [])
        write_current(os.path.join(ir, "VDD.current.csv"), vdd)
        write_current(os.path.join(ir, "VSS.current.csv"), VSS_PASS)
        low = case.get("vdd_low", 1.075)
        write_voltage(os.path.join(ir, "VDD.voltage.csv"),
                      [("cell_a", 20.0, 20.0, 1.079), ("cell_b", 120.0, 20.0, low)])
        write_voltage(os.path.join(ir, "VSS.voltage.csv"),
                      [("cell_a", 20.0, 40.0, 0.001), ("cell_b", 120.0, 40.0, 0.004)])
        drop_mv = round((1.08 - low) * 1e3, 3)
        with open(os.path.join(ir, "report.json"), "w") as handle:
            json.dump({"figures": {"ir_drop_mv": case.get("reported_mv", drop_mv)}}, handle)
        expected[name] = case["expect"]
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        for name, status in expected.items():
            handle.write(f"{name} {status}\n")
    print(f"grid cases: wrote {len(CASES)} cases and grid.def to {folder}")


if __name__ == "__main__":
    main()
