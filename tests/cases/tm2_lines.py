"""Two 10 um TopMetal2 lines side by side over 100 um, too close (3 um) and far enough (6 um)."""

import sys

import klayout.db as db

TOP = "tm2_lines"
LAYER = (134, 0)


def write(path, space):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    shapes = top.shapes(layout.layer(*LAYER))
    shapes.insert(db.DBox(0, 0, 100, 10))
    shapes.insert(db.DBox(0, 10 + space, 100, 20 + space))

    # A narrow line 3 um beside a narrow one is legal, and must stay so.
    shapes.insert(db.DBox(0, 60, 100, 64))
    shapes.insert(db.DBox(0, 67, 100, 71))
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: tm2_lines.py BAD.gds GOOD.gds")
    write(sys.argv[1], 3.0)
    write(sys.argv[2], 6.0)
