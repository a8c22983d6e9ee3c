#!/usr/bin/env python3
# Seal ring and fill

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
parser.add_argument("--keepout-def", help="final DEF whose Metal2 routing blockage is the core keep-out")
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

# Fill Activ and GatPoly inside the seal ring
# The kit's own Activ and GatPoly fill had not ended after half an hour on a
# die of this size, so one tile is stepped over the free area here instead.
started = time.time()
print("seal and fill: front-end fill", flush=True)
layout = db.Layout()
layout.read(str(sealed))
if len(layout.top_cells()) != 1:
    sys.exit(f"seal and fill: FAIL {len(layout.top_cells())} top cells in {sealed}")
top = layout.top_cells()[0]


def um(value):
    return round(value / layout.dbu)


# Clearance of the fill to drawn front-end layers (AFil.c, c1, d, e, i and GFil.d, e, f)
clearances = {(1, 0): 1.1, (5, 0): 1.1, (6, 0): 1.1, (7, 21): 1.1, (14, 0): 1.1, (26, 0): 1.1,
              (28, 0): 1.1, (31, 0): 1.1, (32, 0): 1.1, (46, 21): 1.5, (1, 23): 0.0, (5, 23): 0.0}
routing = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
cell_clearances = {}


# Give each cell the widest clearance its layers need, or none for a routing via
# Any front-end shape may reach the outline, so no cell gets less than 1.1 um.
def cell_clearance(cell):
    if cell.cell_index() not in cell_clearances:
        layers = [layout.get_info(index) for index in layout.layer_indexes()
                  if not cell.bbox(index).empty()]
        clearance = None
        if any(info.layer not in routing for info in layers):
            clearance = max([1.1] + [clearances.get((info.layer, info.datatype), 0.0)
                                     for info in layers])
        cell_clearances[cell.cell_index()] = clearance
    return cell_clearances[cell.cell_index()]


# Collect cell outlines and the EdgeSeal ring
outlines = {}
edge_seal = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.lower().startswith("sealring"):
        edge_seal.insert(db.Region(cell.begin_shapes_rec(layout.layer(39, 0)))
                         .transformed(instance.cplx_trans))
        continue
    clearance = cell_clearance(cell)
    if clearance is not None:
        outlines.setdefault(clearance, db.Region()).insert(instance.bbox())
if edge_seal.is_empty():
    sys.exit("seal and fill: FAIL no EdgeSeal shapes in the seal ring")
keepout = db.Region()
for clearance, boxes in outlines.items():
    keepout += boxes.sized(um(clearance))
for (number, datatype), clearance in clearances.items():
    index = layout.find_layer(number, datatype)
    if index is not None:
        keepout += db.Region(top.shapes(index)).sized(um(clearance))

# Keep the fill as far inside the EdgeSeal ring as drawn Activ (Seal.b, 4.9 um)
free = edge_seal.merged().holes().sized(um(-4.9)) - keepout
print(f"seal and fill: {sum(len(boxes) for boxes in outlines.values())} cell outlines, "
      f"free area {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2", flush=True)

# Step the tile over the free area on a 5 um grid
# The empty keep-out of the core is part of the free area and takes the same plain
# tiles, since density fill is all that may go there.
# Activ 3.6 um square, spaced 1.4 um (AFil.a, a1, b). GatPoly 4.1 x 2.8 um across it,
# with 0.25 um end caps (GFil.j) and spaced 0.9 um (GFil.a, b, c).
tile = layout.create_cell("frontend_fill")
tile.shapes(layout.layer(1, 22)).insert(db.DBox(0.7, 0.7, 4.3, 4.3))
tile.shapes(layout.layer(5, 22)).insert(db.DBox(0.45, 1.1, 4.55, 3.9))
pitch = um(5.0)
top.fill_region(free, tile.cell_index(), db.Box(0, 0, pitch, pitch), db.Vector(pitch, 0),
                db.Vector(0, pitch), db.Point(0, 0), None, db.Vector(), None)
tiles = sum(instance.cell_inst.size() for instance in top.each_inst()
            if instance.cell_index == tile.cell_index())
frontend = work / "frontend.gds"
layout.write(str(frontend))
print(f"seal and fill: front-end fill placed {tiles} tiles, took {time.time() - started:.0f} s",
      flush=True)

# Fill the metals inside the seal ring
run_klayout("filler", ["-r", str(scripts / "filler.py"), "-rd", f"output_file={args.output}",
                       "-rd", "no_activ", str(frontend)])

# Fill Metal2 to Metal4 of the keep-out more densely
# The kit's metal fill covers about half of the empty keep-out. Beside the
# SRAMs of the L, two 800 um windows that take in part of the keep-out stayed
# just under the 25% that MnFil.h asks of Metal2 and Metal4, so its tiles
# there are replaced by 5 x 4 um tiles spaced 0.8 um (72%), inside MnFil.k's
# 75% for a window that lies in the keep-out alone. The keep-out holds no
# other shape on these layers.
if args.keepout_def:
    blockage = None
    units = None
    with open(args.keepout_def) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:4] == ["-", "LAYER", "Metal2", "RECT"]:
                blockage = [float(words[index]) / units for index in (5, 6, 9, 10)]
                break
    if blockage is None:
        sys.exit(f"seal and fill: FAIL no Metal2 blockage in {args.keepout_def}")
    started = time.time()
    layout = db.Layout()
    layout.read(args.output)
    top = layout.top_cells()[0]
    inner_box = db.DBox(*blockage).enlarged(-5.0, -5.0).to_itype(layout.dbu)
    inner = db.Region(inner_box)
    pitch_x = round(5.8 / layout.dbu)
    pitch_y = round(4.8 / layout.dbu)
    for level, number in ((2, 10), (3, 30), (4, 50)):
        filler = layout.layer(number, 22)
        drawn = layout.layer(number, 0)

        # Take out the kit's fill cells that lie wholly inside the inner keep-out
        # The kit places them as arrays along the rows, so those that reach into
        # the keep-out are broken up first.
        def kit_fill(instance):
            name = instance.cell.name
            return name.startswith(f"Met{level}_") and name.endswith("_FILL_CELL")

        arrays = [instance for instance in top.each_inst()
                  if kit_fill(instance) and instance.is_regular_array() and instance.bbox().overlaps(inner_box)]
        for instance in arrays:
            instance.explode()
        inside = [instance for instance in top.each_inst()
                  if kit_fill(instance) and instance.bbox().inside(inner_box)]
        for instance in inside:
            instance.delete()

        # Step the dense tile over what is left free
        kept = db.Region(top.begin_shapes_rec(filler)) + db.Region(top.begin_shapes_rec(drawn))
        space = inner - kept.sized(round(0.8 / layout.dbu))
        tile = layout.create_cell(f"keepout_fill_{number}")
        tile.shapes(filler).insert(db.DBox(0.4, 0.4, 5.4, 4.4))
        top.fill_region(space, tile.cell_index(), db.Box(0, 0, pitch_x, pitch_y), db.Vector(pitch_x, 0),
                        db.Vector(0, pitch_y), db.Point(0, 0), None, db.Vector(), None)
        tiles = sum(instance.cell_inst.size() for instance in top.each_inst()
                    if instance.cell_index == tile.cell_index())
        print(f"seal and fill: keep-out fill on Metal{level}: {len(inside)} kit fill cells out, "
              f"{tiles} dense tiles in", flush=True)
        if tiles == 0:
            sys.exit(f"seal and fill: FAIL no dense fill on Metal{level} in the keep-out")
    layout.write(args.output)
    print(f"seal and fill: keep-out fill took {time.time() - started:.0f} s", flush=True)

# Check the result opens, with the seal ring at the die edge and fill on each layer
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

# Count the fill shapes by layer (datatype 22 on the kit's layers)
fills = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
         "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
empty = []
for name, number in fills.items():
    index = layout.find_layer(number, 22)
    count = 0
    if index is not None:
        count = sum(1 for _ in top.begin_shapes_rec(index))
    print(f"seal and fill: {name} fill shapes {count}")
    if count == 0:
        empty.append(name)
if empty:
    sys.exit(f"seal and fill: FAIL no fill on {' '.join(empty)}")


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, box, area, dbu, clip):
        self.areas[(column, row)] = area * dbu * dbu


# Measure Activ and GatPoly density on a 20 um grid of the die
# Windows of 800 um step by 400 um and end flush with the top and right edges,
# as the kit's density rules count them, so the die must be a multiple of the grid.
grid = 20
if args.width % grid or args.height % grid:
    sys.exit(f"seal and fill: FAIL die {args.width} x {args.height} um "
             f"is off the {grid} um density grid")
columns = round(args.width / grid)
rows = round(args.height / grid)
span = 800 // grid


def window_starts(count):
    starts = list(range(0, count - span + 1, 400 // grid))
    if starts[-1] != count - span:
        starts.append(count - span)
    return starts


# Report the densities that the fill reached; the kit's deck judges them
densities = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)]}
for name, layers in densities.items():
    processor = db.TilingProcessor()
    inputs = []
    for number, datatype in layers:
        if layout.find_layer(number, datatype) is not None:
            processor.input(f"layer{number}_{datatype}", layout, top.cell_index(),
                            db.LayerInfo(number, datatype))
            inputs.append(f"layer{number}_{datatype}")
    receiver = TileAreas()
    processor.output("area", receiver)
    processor.tile_origin(0, 0)
    processor.tile_size(grid, grid)
    processor.tiles(columns, rows)
    processor.threads = 4
    processor.queue(f"_output(area, (({' + '.join(inputs)}) & _tile).area)")
    processor.execute(f"{name} density")
    overall = sum(receiver.areas.values()) / (args.width * args.height)
    windows = [sum(receiver.areas.get((column, row), 0.0)
                   for column in range(left, left + span) for row in range(bottom, bottom + span))
               / (800.0 * 800.0)
               for left in window_starts(columns) for bottom in window_starts(rows)]
    print(f"seal and fill: {name} density {100 * overall:.1f}%, 800 um windows "
          f"{100 * min(windows):.1f}% to {100 * max(windows):.1f}%")
print(f"seal and fill: wrote {args.output}")
