#!/usr/bin/env python3
# Planted mask changes in copies of a sealed and filled GDS

import argparse
import json
import pathlib
import sys

import klayout.db as db

STANDARD_CELLS = ["sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_buf_1"]
FILL_TILE = "frontend_fill"
SITE = 0.48

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def say(message):
    print(f"plant: {message}", flush=True)


def stop(message):
    print(f"plant: FAIL {message}", flush=True)
    sys.exit(1)


def read():
    layout = db.Layout()
    layout.read(args.reference)
    if len(layout.top_cells()) != 1:
        stop(f"{args.reference} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cells()[0]


# Measure the flat XOR of one layer inside a window, before against after
def local_xor(before, after, layer, window):
    regions = []
    for layout in (before, after):
        index = layout.find_layer(*layer)
        region = db.Region()
        if index is not None:
            top = layout.top_cells()[0]
            region = db.Region(top.begin_shapes_rec_overlapping(index, window))
        regions.append(region)
    area = ((regions[0] ^ regions[1]) & db.Region(window)).area()
    return area * before.dbu ** 2


reference = read()[0]
dbu = reference.dbu
cases = []


def write(name, layout, expect, layer, area, estimate=None):
    path = work / f"{name}.gds"
    layout.write(str(path))
    case = {"name": name, "gds": str(path), "expect": expect, "layer": layer,
            "area_um2": round(area, 6)}
    if estimate is not None:
        estimate_path = work / f"{name}.estimate.txt"
        estimate_path.write_text("".join(f"{key} {value:.6f}\n" for key, value in estimate.items()))
        case["estimate"] = str(estimate_path)
    cases.append(case)
    say(f"{name}: {path}, {layer} changes by {area:.4f} um2, expected to {expect}")


# Move one standard cell by one site
layout, top = read()
instance = None
for name in STANDARD_CELLS:
    cell = layout.cell(name)
    if cell is None:
        continue
    placed = [item for item in top.each_inst()
              if item.cell_index == cell.cell_index() and not item.is_regular_array()]
    if placed:
        instance = min(placed, key=lambda item: (item.trans.disp.x, item.trans.disp.y))
        break
if instance is None:
    stop(f"none of {' '.join(STANDARD_CELLS)} is placed in the top cell")
old_box = instance.bbox()
say(f"moving {instance.cell.name} at {instance.trans} by {SITE} um")
instance.transform(db.Trans(db.Vector(round(SITE / dbu), 0)))
window = (old_box + instance.bbox()).enlarged(round(2 / dbu), round(2 / dbu))
area = local_xor(reference, layout, (1, 0), window)
if area <= 0:
    stop("moving the cell leaves Activ unchanged")
write("moved_cell", layout, "fail", "Activ.drawing", area)

# Narrow the Activ shape of one front-end fill tile by 0.2 um
layout, top = read()
tile = layout.cell(FILL_TILE)
if tile is None:
    stop(f"no {FILL_TILE} cell")
placed = [item for item in top.each_inst() if item.cell_index == tile.cell_index()]
if not placed:
    stop(f"no {FILL_TILE} instance in the top cell")
instance = min(placed, key=lambda item: (item.trans.disp.x, item.trans.disp.y))

# Split an array of tiles into single instances, keeping the first
instance.explode()
transform = instance.cplx_trans
box = instance.bbox()
for index in layout.layer_indexes():
    for shape in tile.shapes(index).each():
        polygon = shape.polygon.transformed(transform)
        if (layout.get_info(index).layer, layout.get_info(index).datatype) == (1, 22):
            polygon_box = polygon.bbox()
            polygon = db.Polygon(db.Box(polygon_box.left, polygon_box.bottom,
                                        polygon_box.right - round(0.2 / dbu), polygon_box.top))
        top.shapes(index).insert(polygon)
say(f"flattening {FILL_TILE} at {instance.trans} with its Activ fill narrowed")
instance.delete()
window = box.enlarged(round(1 / dbu), round(1 / dbu))
area = local_xor(reference, layout, (1, 22), window)
if area <= 0:
    stop("narrowing the fill tile leaves Activ fill unchanged")
if local_xor(reference, layout, (5, 22), window) != 0:
    stop("flattening the fill tile changed GatPoly fill")
write("activ_fill", layout, "fail", "Activ.filler", area)

# Cut 1 um off one end of a TopMetal2 strap or box of the top cell
# Most ends lie on other TopMetal2, so the ends are tried until a cut shows.
def shape_ends(box, step):
    if box.width() >= box.height():
        return [db.Box(box.left, box.bottom, box.left + step, box.top),
                db.Box(box.right - step, box.bottom, box.right, box.top)]
    return [db.Box(box.left, box.bottom, box.right, box.bottom + step),
            db.Box(box.left, box.top - step, box.right, box.top)]


layout, top = read()
index = layout.find_layer(134, 0)
if index is None:
    stop("no TopMetal2 in the reference")
step = round(1 / dbu)
area = 0
candidates = sorted(top.shapes(index).each(), key=lambda item: (item.bbox().left, item.bbox().bottom))
for shape in candidates:
    box = shape.bbox()
    original = shape.polygon
    shape.delete()
    for end in shape_ends(box, step):
        trial = [top.shapes(index).insert(polygon)
                 for polygon in (db.Region(original) - db.Region(end)).each()]
        area = local_xor(reference, layout, (134, 0), box.enlarged(step, step))
        if area > 0:
            say(f"cutting 1 um off TopMetal2 shape {box.to_dtype(dbu)} at {end.to_dtype(dbu)}")
            break
        for piece in trial:
            piece.delete()
    if area > 0:
        break
    top.shapes(index).insert(original)
if area <= 0:
    stop("no TopMetal2 shape of the top cell could be cut without being covered")
write("topmetal2", layout, "fail", "TopMetal2.drawing", area)

# Add a Metal2 wire, a metal-only change that must pass with its area reported
# The estimate is set below the area to show that exceeding it is reported, not failed,
# and names the layer bare, as the edit plan writes it.
layout, top = read()
wire = db.DBox(1500.0, 1500.0, 1500.2, 1520.0)
top.shapes(layout.layer(10, 0)).insert(wire)
window = wire.to_itype(dbu).enlarged(round(1 / dbu), round(1 / dbu))
area = local_xor(reference, layout, (10, 0), window)
if area <= 0:
    stop("the added Metal2 wire lies on Metal2 already")
write("metal2_wire", layout, "pass", "Metal2.drawing", area,
      estimate={"Metal2": area / 2, "Metal3.drawing": 1.0})
cases[-1]["estimate_um2"] = round(area / 2, 6)

# Move one TopMetal2 text of the top cell by 1 um, which the XOR cannot see
layout, top = read()
index = layout.find_layer(134, 25)
texts = [] if index is None else sorted(top.shapes(index).each(db.Shapes.STexts),
                                        key=lambda item: (item.text.x, item.text.y))
if not texts:
    stop("no TopMetal2 text in the top cell")
text = texts[0].text
say(f"moving TopMetal2 text {text.string} at {text.x * dbu:.3f},{text.y * dbu:.3f} by 1 um")
texts[0].text = text.moved(db.Vector(round(1 / dbu), 0))
write("topmetal2_text", layout, "fail", "TopMetal2.text", 0.0)
cases[-1]["texts"] = 2

# Add a shape on a layer that is not in the kit's map
layout, top = read()
top.shapes(layout.layer(255, 0)).insert(db.DBox(1500.0, 1400.0, 1501.0, 1401.0))
write("unknown_layer", layout, "fail", "255/0", 1.0)

# Give an estimate for a base layer, which no metal-only change may have
bad_estimate = work / "bad_estimate.estimate.txt"
bad_estimate.write_text("Metal2 4.0\nActiv.drawing 1.0\n")
cases.append({"name": "bad_estimate", "gds": str(work / "metal2_wire.gds"), "expect": "fail",
              "estimate": str(bad_estimate), "message": "not metal layers"})
say(f"bad_estimate: {bad_estimate} gives Activ.drawing an estimate")

# Cut the GDS short, and name a file that does not exist
broken = work / "broken.gds"
with open(args.reference, "rb") as stream:
    broken.write_bytes(stream.read(65536))
cases.append({"name": "broken", "gds": str(broken), "expect": "fail", "message": "unreadable"})
say(f"broken: {broken}, the first 64 kB of the reference")
missing = work / "missing.gds"
missing.unlink(missing_ok=True)
cases.append({"name": "missing", "gds": str(missing), "expect": "fail", "message": "not found"})
say(f"missing: {missing}")

(work / "cases.json").write_text(json.dumps({"reference": args.reference, "cases": cases},
                                            indent=2) + "\n")
say(f"{len(cases)} cases in {work / 'cases.json'}")
