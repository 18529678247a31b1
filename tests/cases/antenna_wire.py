"""Writes two small layouts for the antenna check: an inverter whose input carries a 100 um Metal2 wire
(about 400 times its gate area), and the same with an antenna diode joined to the wire on Metal2."""

import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)


def landing(top, layout, x, y):
    """Via1 at x, y with its Metal1 and Metal2 enclosures."""
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))


def write(path, with_diode):
    kit = db.Layout()
    kit.read(KIT_GDS)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_wire")
    for name, x in (("sg13g2_inv_1", 0.0),) + ((("sg13g2_antennanp", 4.8),) if with_diode else ()):
        cell = layout.create_cell(name)
        cell.copy_tree(kit.cell(name))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    # Inverter input A (Metal1, 0.31 to 0.625 by 1.52 to 1.85) and the wire to the east
    landing(top, layout, 0.47, 1.685)
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.17, 1.185, 100.17, 2.185))
    if with_diode:
        # Diode pin A (Metal1, 0.38 to 0.63 by 1.13 to 2.68)
        landing(top, layout, 4.8 + 0.505, 1.685)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_wire.py BARE.gds WITH_DIODE.gds")
    write(sys.argv[1], False)
    write(sys.argv[2], True)
