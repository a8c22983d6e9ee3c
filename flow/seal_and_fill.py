#!/usr/bin/env python3
# Seal ring and metal fill

import argparse
import os
import pathlib
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--width", type=float, required=True)
parser.add_argument("--height", type=float, required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
scripts = kit / "libs.tech/klayout/tech/scripts"
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit / "libs.tech/klayout"))
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
sealed = work / "sealed.gds"


def run_klayout(name, arguments):
    started = time.time()
    log = work / f"{name}.log"
    print(f"seal and fill: {name}, log in {log}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(["klayout", "-n", "sg13g2", "-zz", *arguments],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"seal and fill: {name} failed with exit code {result.returncode}, see {log}")
    print(f"seal and fill: {name} took {time.time() - started:.0f} s", flush=True)


# Add the seal ring around the whole die
run_klayout("sealring", ["-r", str(scripts / "sealring.py"),
                         "-rd", f"width={args.width}", "-rd", f"height={args.height}",
                         "-rd", f"input={args.input}", "-rd", f"output={sealed}"])

# Fill the metals inside the seal ring
# The kit's Activ and GatPoly fill had not ended after half an hour on a die of
# this size, so it is left out here and those two layers stay unfilled.
run_klayout("filler", ["-r", str(scripts / "filler.py"), "-rd", f"output_file={args.output}",
                       "-rd", "no_activ", str(sealed)])

# Check the result opens, with the seal ring at the die edge and fill on each metal
layout = db.Layout()
layout.read(args.output)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"seal and fill: FAIL {len(tops)} top cells")
top = tops[0]
seal_cells = [cell for cell in layout.each_cell() if cell.name.lower().startswith("sealring")]
if not seal_cells:
    sys.exit("seal and fill: FAIL no seal ring cell")
seal_box = seal_cells[0].dbbox()
die = db.DBox(0, 0, args.width, args.height)
if abs(seal_box.width() - die.width()) > 1.0 or abs(seal_box.height() - die.height()) > 1.0:
    sys.exit(f"seal and fill: FAIL seal ring {seal_box} does not span the die {die}")
print(f"seal and fill: PASS {top.name} opens, seal ring cell {seal_cells[0].name} spans {seal_box}")

# Count the fill shapes by layer (datatype 22 on the kit's metals)
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
empty = []
for name, number in metals.items():
    index = layout.find_layer(number, 22)
    count = 0
    if index is not None:
        count = sum(1 for _ in top.begin_shapes_rec(index))
    print(f"seal and fill: {name} fill shapes {count}")
    if count == 0:
        empty.append(name)
if empty:
    sys.exit(f"seal and fill: FAIL no fill on {' '.join(empty)}")
print(f"seal and fill: wrote {args.output}")
