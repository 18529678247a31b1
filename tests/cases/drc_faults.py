"""Writes a small layout with two faults that the kit's DRC finds only in the top cell: two Metal2 fill
squares 0.3 um apart corner to corner (M2Fil.b) and a TopVia2 cut 1.0 um wide under TopMetal1 and
TopMetal2 (TV2.a)."""

import sys

import klayout.db as db

METAL2_FILL = (10, 22)
TOPMETAL1, TOPVIA2, TOPMETAL2 = (126, 0), (133, 0), (134, 0)
BOUNDARY = (189, 4)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drc_faults.py OUTPUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_faults")
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, 40, 40))

    # Fill squares whose corners are 0.21 um apart in x and y
    fill = top.shapes(layout.layer(*METAL2_FILL))
    fill.insert(db.DBox(10.0, 10.0, 12.0, 12.0))
    fill.insert(db.DBox(12.21, 12.21, 14.21, 14.21))

    # A TopVia2 cut of the wrong width, enclosed on both metals
    top.shapes(layout.layer(*TOPVIA2)).insert(db.DBox(25.0, 25.0, 26.0, 26.0))
    top.shapes(layout.layer(*TOPMETAL1)).insert(db.DBox(22.0, 22.0, 29.0, 29.0))
    top.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(22.0, 22.0, 29.0, 29.0))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
