#!/usr/bin/env python3
# Mask XOR against a reference GDS

import argparse
import collections
import hashlib
import json
import pathlib
import sys
import time
import tomllib

import klayout.db as db

# Layer numbers of the kit's KLayout layer map and their group
# A difference on a base, upper or grid layer fails. The changed area of a
# metal layer is measured and held against the estimate.
LAYERS = {
    # Metal1 to Metal5 and their vias
    8: ("Metal1", "metal"), 19: ("Via1", "metal"), 10: ("Metal2", "metal"),
    29: ("Via2", "metal"), 30: ("Metal3", "metal"), 49: ("Via3", "metal"),
    50: ("Metal4", "metal"), 66: ("Via4", "metal"), 67: ("Metal5", "metal"),

    # Power grid
    125: ("TopVia1", "grid"), 126: ("TopMetal1", "grid"),
    133: ("TopVia2", "grid"), 134: ("TopMetal2", "grid"),

    # Above Metal5, other than the grid
    9: ("Passiv", "upper"), 36: ("MIM", "upper"), 41: ("dfpad", "upper"),
    98: ("Polimide", "upper"), 129: ("Vmim", "upper"),

    # Front end
    1: ("Activ", "base"), 3: ("BiWind", "base"), 5: ("GatPoly", "base"), 6: ("Cont", "base"),
    7: ("nSD", "base"), 13: ("BasPoly", "base"), 14: ("pSD", "base"), 15: ("NLDB", "base"),
    28: ("SalBlock", "base"), 31: ("NWell", "base"), 32: ("nBuLay", "base"),
    33: ("EmWind", "base"), 35: ("DeepCo", "base"), 44: ("ThickGateOx", "base"),
    45: ("PLDB", "base"), 46: ("PWell", "base"), 55: ("EmPoly", "base"),
    70: ("Varicap", "base"), 90: ("EmWind3", "base"), 91: ("EmWiHV3", "base"),
    92: ("RedBuLay", "base"), 101: ("ColOpen", "base"), 112: ("NLDD", "base"),
    113: ("PLDD", "base"), 114: ("NExt", "base"), 115: ("PExt", "base"),
    116: ("NExtHV", "base"), 117: ("PExtHV", "base"), 127: ("INLDPWL", "base"),
    128: ("PolyRes", "base"), 131: ("nBuLayCut", "base"), 139: ("ColWind", "base"),
    156: ("EmWiHV", "base"), 257: ("isoNWell", "base"),

    # Seal ring, markers and recognition layers
    16: ("DigiBnd", "base"), 24: ("RES", "base"), 25: ("SRAM", "base"), 26: ("TRANS", "base"),
    27: ("IND", "base"), 39: ("EdgeSeal", "base"), 40: ("Substrate", "base"),
    48: ("IC", "base"), 51: ("HeatTrans", "base"), 52: ("HeatRes", "base"),
    60: ("DigiSub", "base"), 62: ("NoDRC", "base"), 63: ("TEXT", "base"),
    68: ("RadHard", "base"), 69: ("MemCap", "base"), 93: ("SMOS", "base"),
    99: ("Recog", "base"), 111: ("EXTBlock", "base"), 146: ("ThinFilmRes", "base"),
    148: ("NoRCX", "base"), 160: ("NoMetFiller", "base"), 189: ("prBoundary", "base"),
    190: ("Exchange0", "base"), 191: ("Exchange1", "base"), 192: ("Exchange2", "base"),
    193: ("Exchange3", "base"), 194: ("Exchange4", "base"),

    # Process options and back side
    20: ("BackMetal1", "base"), 23: ("BackPassiv", "base"), 54: ("FBE", "base"),
    72: ("IntBondVia", "base"), 73: ("IntBondMet", "base"), 74: ("DevBondVia", "base"),
    75: ("DevBondMet", "base"), 76: ("DevTrench", "base"), 77: ("Redist", "base"),
    78: ("GraphBot", "base"), 79: ("GraphTop", "base"), 83: ("AntVia1", "base"),
    84: ("AntMetal2", "base"), 85: ("GraphCont", "base"), 86: ("SiWG", "base"),
    87: ("SiGrating", "base"), 88: ("SiNGrating", "base"), 89: ("GraphPas", "base"),
    97: ("GraphPad", "base"), 109: ("GraphMetal1", "base"), 110: ("GraphMet1L", "base"),
    118: ("GraphGate", "base"), 119: ("SiNWG", "base"), 124: ("MEMPAD", "base"),
    132: ("AntMetal1", "base"), 135: ("SNSRing", "base"), 136: ("Sensor", "base"),
    137: ("SNSArms", "base"), 138: ("SNSCMOSVia", "base"), 142: ("FLM", "base"),
    143: ("HafniumOx", "base"), 145: ("MEMVia", "base"), 147: ("RFMEM", "base"),
    149: ("SNSBotVia", "base"), 151: ("SNSTopVia", "base"), 152: ("DeepVia", "base"),
    153: ("FGEtch", "base"), 154: ("CtrGat", "base"), 155: ("FGImp", "base"),
    157: ("LBE", "base"), 159: ("AlCuStop", "base"),

    # Boundary layer of the SRAM macros' own GDS, not in the kit's map
    235: ("SRAMBoundary235", "base"),
}

# Datatype names of the kit's map
PURPOSES = {0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 10: "drawing0",
            19: "lvs", 20: "mask", 21: "block", 22: "filler", 23: "nofill", 24: "slit",
            25: "text", 26: "OPC", 27: "iOPC", 28: "noqrc", 29: "res", 30: "esd",
            31: "diode", 32: "tsv", 33: "iprobe", 34: "diffprb", 35: "pillar", 36: "sbump",
            37: "otp", 38: "pdiode", 39: "mom", 40: "pdl", 100: "pcm"}

# Datatypes that the kit's map gives the metal and via layers
# Any other datatype on these layers is unknown and fails.
METAL_PURPOSES = {0, 1, 2, 3, 4, 20, 22, 23, 24, 25, 26, 28, 29, 33, 34}
VIA_PURPOSES = {0, 3, 4}
VIAS = {19, 29, 49, 66}

FROZEN = {"base", "upper", "grid"}

parser = argparse.ArgumentParser(description="XOR a sealed and filled GDS against a reference")
parser.add_argument("reference", help="sealed and filled GDS of the release the change starts from")
parser.add_argument("new", help="sealed and filled GDS of the changed release")
parser.add_argument("--estimate", required=True,
                    help="layer name (Metal2.drawing, or Metal2 for its drawing) to expected "
                         "changed area in um2, as .json, .toml or text lines")
parser.add_argument("--report", required=True, help="folder for mask_xor.txt and mask_xor.json")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
args = parser.parse_args()

started = time.time()
report_folder = pathlib.Path(args.report)
failures = []
notes = []
results = []
inputs = {}


def say(message):
    print(f"mask xor: {message}", flush=True)


def classify(number, datatype):
    if number not in LAYERS:
        return f"L{number}", f"{number}/{datatype}", "unknown"
    base, group = LAYERS[number]
    purpose = PURPOSES.get(datatype, f"dt{datatype}")
    name = f"{base}.{purpose}"
    if group == "metal":
        allowed = VIA_PURPOSES if number in VIAS else METAL_PURPOSES
        if datatype not in allowed:
            return base, name, "unknown"
    return base, name, group


def write_report(verdict):
    report_folder.mkdir(parents=True, exist_ok=True)
    summary = {"verdict": verdict, "inputs": inputs, "threads": args.threads,
               "tile_um": args.tile, "seconds": round(time.time() - started, 1),
               "layers": results, "failures": failures, "notes": notes}
    (report_folder / "mask_xor.json").write_text(json.dumps(summary, indent=2) + "\n")

    lines = [f"Mask XOR, {verdict}", ""]
    for role in ("reference", "new"):
        if role in inputs:
            entry = inputs[role]
            lines.append(f"{role:10} {entry['path']}")
            if "sha256" in entry:
                lines.append(f"{'':10} sha256 {entry['sha256']}, top cell {entry.get('top')}, "
                             f"dbu {entry.get('dbu')}")
    lines.append(f"{'estimate':10} {args.estimate}")
    lines.append(f"{'':10} {args.threads} threads, tiles of {args.tile:g} um, "
                 f"{summary['seconds']} s")
    lines.append("")
    if results:
        lines.append(f"{'layer':9} {'name':22} {'group':8} {'xor um2':>14} {'estimate um2':>14} "
                     f"{'texts':>6}  status")
        for entry in results:
            estimate = entry.get("estimate_um2")
            estimate_text = "" if estimate is None else f"{estimate:.3f}"
            lines.append(f"{entry['layer']:9} {entry['name']:22} {entry['group']:8} "
                         f"{entry['xor_area_um2']:14.3f} {estimate_text:>14} "
                         f"{entry['text_changes']:6}  {entry['status']}")
        lines.append("")
    for note in notes:
        lines.append(f"note: {note}")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    (report_folder / "mask_xor.txt").write_text("\n".join(lines) + "\n")


def finish():
    verdict = "FAIL" if failures else "PASS"
    try:
        write_report(verdict)
        say(f"report in {report_folder}")
    except OSError as error:
        failures.append(f"report not written: {error}")
        verdict = "FAIL"
    for failure in failures:
        say(f"FAIL {failure}")
    say(f"took {time.time() - started:.0f} s")
    print(f"MASK XOR {verdict}", flush=True)
    sys.exit(1 if failures else 0)


# Read the estimate
def read_estimate(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"estimate file {path} not found")
    if path.suffix == ".json":
        table = json.loads(path.read_text())
    elif path.suffix == ".toml":
        table = tomllib.loads(path.read_text())
    else:
        table = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: expected a layer name and an area: {line!r}")
            if words[0] in table:
                raise ValueError(f"{path}:{number}: {words[0]} given twice")
            table[words[0]] = words[1]
    if not isinstance(table, dict):
        raise ValueError(f"{path}: expected a table of layer names and areas")

    # Join nested tables, so that Metal2.drawing may be written as a dotted TOML key
    def flatten(table, prefix):
        for key, value in table.items():
            if isinstance(value, dict):
                yield from flatten(value, f"{prefix}{key}.")
            else:
                yield f"{prefix}{key}", value

    estimate = {}
    for name, value in flatten(table, ""):
        try:
            area = float(value)
        except (TypeError, ValueError):
            raise ValueError(f"{path}: area of {name} is not a number: {value!r}")
        if area < 0:
            raise ValueError(f"{path}: area of {name} is negative")
        # Read a bare layer name as its drawing datatype, which carries the routed wires
        if "." not in name:
            name = f"{name}.drawing"
        if name in estimate:
            raise ValueError(f"{path}: {name} given twice")
        estimate[name] = area
    return estimate


# Only Metal1 to Metal5 and their vias may carry an estimate
def metal_names():
    names = set()
    for number, (base, group) in LAYERS.items():
        if group == "metal":
            for datatype in (VIA_PURPOSES if number in VIAS else METAL_PURPOSES):
                names.add(f"{base}.{PURPOSES[datatype]}")
    return names


# Read both layouts
def read_layout(role, path):
    path = pathlib.Path(path)
    inputs[role] = {"path": str(path)}
    if not path.is_file():
        raise ValueError(f"{role} GDS {path} not found")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"{role} GDS {path} unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{role} GDS {path} has {len(tops)} top cells, expected one")
    top = tops[0]
    box = top.dbbox()
    inputs[role].update(sha256=digest.hexdigest(), top=top.name, dbu=layout.dbu,
                        bbox_um=[round(value, 3) for value in
                                 (box.left, box.bottom, box.right, box.top)])
    say(f"read {role} {path}, top cell {top.name}, {layout.cells()} cells")
    return layout, top


def layer_pairs(layout):
    return {(info.layer, info.datatype) for info in
            (layout.get_info(index) for index in layout.layer_indexes())}


# Collect the texts of each cell, by cell name
def local_texts(layout):
    texts = collections.defaultdict(collections.Counter)
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                texts[(info.layer, info.datatype)][(cell.name, text.string, str(text.trans))] += 1
    return texts


class TileDifferences(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.tiles = 0
        self.box = db.Box()

    def put(self, column, row, tile, region, output_dbu, clip):
        area = region.area()
        if area:
            self.area += area
            self.tiles += 1
            self.box += region.bbox()


def xor_layer(number, datatype, layouts, extent, dbu):
    columns = -(-extent.width() // round(args.tile / dbu))
    rows = -(-extent.height() // round(args.tile / dbu))
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    processor.tile_size(args.tile, args.tile)
    processor.tile_origin(extent.left * dbu, extent.bottom * dbu)
    processor.tiles(columns, rows)
    empty = db.Region()
    for variable, (layout, top) in zip(("a", "b"), layouts):
        index = layout.find_layer(number, datatype)
        if index is None:
            processor.input(variable, empty)
        else:
            processor.input(variable, layout, top.cell_index(), index)
    differences = TileDifferences()
    processor.output("xor", differences)
    processor.queue("_output(xor, (a ^ b) & _tile)")
    processor.execute(f"xor {number}/{datatype}")
    return differences


def compare():
    try:
        estimate = read_estimate(args.estimate)
    except (ValueError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        failures.append(f"estimate unreadable: {error}")
        return
    bad_names = sorted(set(estimate) - metal_names())
    if bad_names:
        failures.append(f"estimate names layers that are not metal layers of the map: "
                        f"{' '.join(bad_names)}")
        return
    say(f"estimate for {len(estimate)} layers from {args.estimate}")

    try:
        reference_layout, reference_top = read_layout("reference", args.reference)
        new_layout, new_top = read_layout("new", args.new)
    except ValueError as error:
        failures.append(str(error))
        return
    if new_layout.dbu != reference_layout.dbu:
        failures.append(f"database units differ: new {new_layout.dbu}, "
                        f"reference {reference_layout.dbu}")
        return
    if new_top.bbox().empty() or reference_top.bbox().empty():
        failures.append("a top cell is empty")
        return
    if new_top.name != reference_top.name:
        notes.append(f"top cells are named differently: new {new_top.name}, "
                     f"reference {reference_top.name}")
    dbu = reference_layout.dbu

    # Texts make no mask and the XOR does not see them, so the texts of each
    # cell are held against those of the same cell of the reference instead.
    new_texts = local_texts(new_layout)
    reference_texts = local_texts(reference_layout)

    pairs = sorted(layer_pairs(new_layout) | layer_pairs(reference_layout))
    extent = new_top.bbox() + reference_top.bbox()
    say(f"{len(pairs)} layers in either file, xor over tiles of {args.tile:g} um "
        f"with {args.threads} threads")

    for number, datatype in pairs:
        layer_started = time.time()
        _, name, group = classify(number, datatype)
        differences = xor_layer(number, datatype,
                                ((new_layout, new_top), (reference_layout, reference_top)),
                                extent, dbu)
        area = differences.area * dbu * dbu
        new_counter = new_texts[(number, datatype)]
        reference_counter = reference_texts[(number, datatype)]
        text_changes = sum(((new_counter - reference_counter)
                            + (reference_counter - new_counter)).values())
        entry = {"layer": f"{number}/{datatype}", "name": name, "group": group,
                 "xor_area_um2": round(area, 6), "tiles_changed": differences.tiles,
                 "text_changes": text_changes}
        if differences.tiles:
            box = differences.box.to_dtype(dbu)
            entry["changed_bbox_um"] = [round(value, 3) for value in
                                        (box.left, box.bottom, box.right, box.top)]

        # Judge the layer by its group
        changed = differences.tiles > 0 or text_changes > 0
        if group == "unknown":
            entry["status"] = "FAIL unknown layer"
            failures.append(f"{number}/{datatype} is not a layer of the kit's map, "
                            f"xor {area:.3f} um2")
        elif group in FROZEN:
            entry["status"] = "FAIL changed" if changed else "same"
            if changed:
                failures.append(f"{name} ({number}/{datatype}, {group}) changed: "
                                f"xor {area:.3f} um2 in {differences.tiles} tiles, "
                                f"{text_changes} texts")
        else:
            # Exceeding the estimate is reported and not failed, because the estimate
            # is a plan figure.
            expected = estimate.get(name, 0.0)
            entry["estimate_um2"] = expected
            if area > expected + 1e-6:
                entry["status"] = "OVER ESTIMATE"
                notes.append(f"{name} changed {area:.3f} um2, "
                             f"over its estimate of {expected:.3f} um2")
            elif differences.tiles:
                entry["status"] = "changed, within estimate"
            else:
                entry["status"] = "same"
            if text_changes:
                entry["status"] += f", {text_changes} texts changed"
        results.append(entry)
        say(f"{number}/{datatype} {name} ({group}) xor {area:.3f} um2 in {differences.tiles} "
            f"tiles, {text_changes} texts, {entry['status']}, "
            f"{time.time() - layer_started:.1f} s")

    for name in sorted(set(estimate) & metal_names() - {entry["name"] for entry in results}):
        notes.append(f"{name} has an estimate of {estimate[name]:.3f} um2 but is in neither file")
    over = [entry["name"] for entry in results if entry["status"].startswith("OVER ESTIMATE")]
    if over:
        say(f"{len(over)} metal layers over their estimate, reported and not failed: "
            f"{' '.join(over)}")


# Any stop of the check is a failure
try:
    compare()
except Exception as error:
    failures.append(f"check stopped: {error!r}")
finish()
