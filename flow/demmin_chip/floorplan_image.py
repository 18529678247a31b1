#!/usr/bin/env python3
"""Small PNG of the chip floorplan or placement: pads, SRAMs, engine, power straps and cells."""
import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--size", type=int, default=900)
args = parser.parse_args()

# DEF from the database
work = tempfile.mkdtemp()
def_file = os.path.join(work, "chip.def")
script = os.path.join(work, "write_def.tcl")
with open(script, "w") as f:
    f.write("read_db %s\nwrite_def %s\n" % (args.odb, def_file))
subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)

# Layout with the cells' LEF outlines
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_obstructions = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Colours by layer: cell outlines, and the Metal5 straps over the SRAMs. The TopMetal grid is too
# dense to read at this size and is left out.
style = {
    "OUTLINE": 0x606060,
    "Metal5": 0x3070ff,
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    visible = False
    for key, color in style.items():
        if node.source.startswith(key):
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 1 if key == "OUTLINE" else 0
            visible = True
    node.visible = visible
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(args.png, args.size, args.size)
print("written", args.png, os.path.getsize(args.png), "bytes")
