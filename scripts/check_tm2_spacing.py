#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the only top cell")
    parser.add_argument("--report", help="write the markers here, one per line")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"tm2 spacing: FAIL no top cell in {args.gds}")
        return 1
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"tm2 spacing: FAIL no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {args.gds}")
        return 1
    dbu = layout.dbu

    # merge every TopMetal2 shape of the hierarchy
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    print(f"tm2 spacing: {args.gds}, top cell {top.name}, {metal.count()} merged TopMetal2 shapes")

    # the parts of lines wider than the limit
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    print(f"tm2 spacing: {wide.count()} shapes wider than {WIDE_UM} um")

    # space to any TopMetal2 line over a parallel run beyond the limit
    # The wide parts overlap the lines that they come from, so shielding is
    # off: with it on, a line's own wide part hides its neighbour.
    markers = metal.separation_check(
        wide,
        int(round(SPACE_UM / dbu)),
        metrics=db.Metrics.Projection,
        min_projection=int(round(RUN_UM / dbu)) + 1,
        shielded=False,
    )
    count = markers.count()
    if args.report:
        with open(args.report, "w") as report:
            for pair in markers.each():
                first = pair.first.bbox()
                report.write(
                    f"{first.left * dbu:.3f} {first.bottom * dbu:.3f} "
                    f"{first.right * dbu:.3f} {first.top * dbu:.3f} "
                    f"{pair.distance() * dbu:.3f}\n"
                )
    for pair in list(markers.each())[:5]:
        box = pair.bbox()
        print(
            f"tm2 spacing: marker at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
            f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), {pair.distance() * dbu:.3f} um"
        )
    if count:
        print(f"TM2 SPACING FAIL: {count} places under {SPACE_UM} um beside a line wider "
              f"than {WIDE_UM} um over more than {RUN_UM} um")
        return 1
    print(f"TM2 SPACING PASS: no TopMetal2 line closer than {SPACE_UM} um to a line wider "
          f"than {WIDE_UM} um over more than {RUN_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
