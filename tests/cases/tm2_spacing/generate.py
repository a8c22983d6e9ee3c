#!/usr/bin/env python3
"""Write the TopMetal2 spacing cases: two 10 um lines over 60 um, 4 um and 6 um apart."""

import sys

import klayout.db as db


def write(path, gap_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(db.DBox(0, 0, 60, 10))
    top.shapes(layer).insert(db.DBox(0, 10 + gap_um, 60, 20 + gap_um))
    # a short wide pair, 3 um apart over 40 um, which the rule allows
    top.shapes(layer).insert(db.DBox(100, 0, 140, 10))
    top.shapes(layer).insert(db.DBox(100, 13, 140, 23))
    layout.write(path)


if __name__ == "__main__":
    folder = sys.argv[1]
    write(f"{folder}/tm2_close.gds", 4.0)
    write(f"{folder}/tm2_apart.gds", 6.0)
