#!/usr/bin/env python3
"""Small PNG of the routed top: the top's and the engine's cells, SRAMs and pads by role, power straps."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="routed top")
parser.add_argument("png")
parser.add_argument("--engine-odb", help="routed engine, by default 6_final.odb beside the engine's LEF")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the run, among them the engine's")
parser.add_argument("--engine-instance", default="u_core/u_engine")
parser.add_argument("--size", type=int, default=800)
parser.add_argument("--title", default="")
args = parser.parse_args()

# Boxes from the databases
# Fill, filler and antenna cells, Metal1 followpins and metal fill are left out.
DUMP = r"""
read_db {%(odb)s}
set block [ord::get_db_block]
set out [open {%(out)s} w]
proc box {out kind rect {name ""}} {
  puts $out [list $kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
}
box $out die [$block getDieArea] [$block getName]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {$type eq "CORE"} {
    box $out cell [$inst getBBox]
  } elseif {$type eq "BLOCK"} {
    box $out block [$inst getBBox] "$name [$master getName] [$inst getOrient]"
  } elseif {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
    set port ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set port [$bterm getName]
        }
      }
    }
    box $out pad [$inst getBBox] $port
  } elseif {$type eq "PAD_POWER"} {
    box $out supply [$inst getBBox] [$master getName]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ni {STRIPE RING}} continue
      box $out "strap [[$wire getTechLayer] getName]" $wire [$net getName]
    }
  }
}
close $out
"""

work = tempfile.mkdtemp()


def dump(odb, name):
    out = os.path.join(work, name + ".txt")
    script = os.path.join(work, name + ".tcl")
    with open(script, "w") as f:
        f.write(DUMP % {"odb": os.path.abspath(odb), "out": out})
    subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", script], check=True,
                   stdout=subprocess.DEVNULL)
    shapes = []
    with open(out) as f:
        for line in f:
            shapes.append(parse(line))
    return shapes


def parse(line):
    # A Tcl list of kind, four coordinates and a name, either part possibly braced
    words = re.findall(r"\{[^}]*\}|\S+", line)
    words = [w[1:-1] if w.startswith("{") else w for w in words]
    kind = words[0]
    x0, y0, x1, y1 = (int(w) for w in words[1:5])
    name = words[5] if len(words) > 5 else ""
    return kind, db.Box(x0, y0, x1, y1), name


top = dump(args.odb, "top")
engine_master = next((name.split()[1] for kind, _, name in top
                      if kind == "block" and name.split()[0] == args.engine_instance), None)
if engine_master is None:
    sys.exit("no instance %s in the top" % args.engine_instance)
engine_odb = args.engine_odb
if engine_odb is None:
    lefs = [lef for lef in args.lef if os.path.basename(lef) == engine_master + ".lef"]
    if not lefs:
        sys.exit("no --engine-odb and no %s.lef among the LEF files" % engine_master)
    engine_odb = os.path.join(os.path.dirname(lefs[0]), "6_final.odb")
engine = dump(engine_odb, "engine")
engine_design = next(name for kind, _, name in engine if kind == "die")
if engine_design != engine_master:
    sys.exit("%s holds %s, not %s" % (engine_odb, engine_design, engine_master))

# SRAM roles
ROLES = [
    (r"u_bank(\d)/u_hist/", "slot {0} history"),
    (r"u_bank(\d)/u_head/", "slot {0} head"),
    (r"u_in_buffer/", "input buffer"),
    (r"u_out_buffer/", "output buffer"),
    (r"u_directory/", "directory"),
]


def role(instance):
    for pattern, label in ROLES:
        match = re.search(pattern, instance)
        if match:
            return label.format(*match.groups())
    sys.exit("no role for SRAM %s" % instance)


# Layout
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("demmin_chip")
layers = {}
STYLE = [
    # name, fill, frame, dither pattern (0 solid, 1 hollow)
    ("die", 0xffffff, 0x404040, 1),
    ("top cells", 0x7fa87f, 0x7fa87f, 0),
    ("engine cells", 0xe89a3c, 0xe89a3c, 0),
    ("engine outline", 0xffffff, 0xa05a10, 1),
    ("SRAM", 0xa9c7ee, 0x2d5a9a, 0),
    ("signal pad", 0xc8c8c8, 0x606060, 0),
    ("supply pad", 0xd05050, 0x802020, 0),
    ("TopMetal1 strap", 0x8a5cd0, 0x8a5cd0, 0),
    ("TopMetal2 strap", 0x505050, 0x505050, 0),
    ("Metal5 strap", 0x2d5a9a, 0x2d5a9a, 0),
    ("text", 0x000000, 0x000000, 1),
    ("frame", 0xffffff, 0xffffff, 1),
]
for index, (name, _, _, _) in enumerate(STYLE):
    layers[name] = layout.layer(index + 1, 0, name)


def add(layer, box):
    cell.shapes(layers[layer]).insert(box)


# The bitmap font ignores the text's alignment, so each label is moved by its estimated size:
# halign 0 starts at x, 1 is centred on it, 2 ends at it.
def label(text, x, y, halign=1):
    left = x - len(text) * CHAR * halign / 2
    shape = db.Text(text, db.Trans(int(left), int(y - LINE / 2)))
    cell.shapes(layers["text"]).insert(shape)


# A strap is drawn as a line along its middle, so that the grid stays readable at this scale and
# the cells under it stay visible.
def hairline(box):
    c = box.center()
    if box.height() > box.width():
        return db.Box(c.x - 500, box.bottom, c.x + 500, box.top)
    return db.Box(box.left, c.y - 500, box.right, c.y + 500)


die = next(box for kind, box, _ in top if kind == "die")

# The picture spans the die with margins for the labels. KLayout draws text in a fixed bitmap font,
# so label widths are estimated in pixels and converted at the picture's scale.
MARGIN_SIDE = 480000
MARGIN_NORTH = 260000
MARGIN_SOUTH = 600000
frame = db.Box(die.left - MARGIN_SIDE, die.bottom - MARGIN_SOUTH, die.right + MARGIN_SIDE, die.top + MARGIN_NORTH)
scale = frame.width() / args.size
CHAR = 7 * scale
LINE = 13 * scale
engine_box = None
pad_groups = {}
for kind, box, name in top:
    if kind == "die":
        add("die", box)
    elif kind == "cell":
        add("top cells", box)
    elif kind == "block":
        instance, master, orient = name.split()
        if instance == args.engine_instance:
            if orient != "R0":
                sys.exit("the engine is drawn only unrotated, it is %s" % orient)
            engine_box = box
            add("engine outline", box)
        else:
            add("SRAM", box)
            label(role(instance), box.center().x, box.center().y)
    elif kind == "pad":
        add("signal pad", box)
    elif kind == "supply":
        add("supply pad", box)
    elif kind.startswith("strap"):
        layer = kind.split()[1]
        if layer in ("TopMetal1", "TopMetal2", "Metal5"):
            add(layer + " strap", hairline(box))
if engine_box is None:
    sys.exit("no instance %s in the top" % args.engine_instance)

engine_die = next(box for kind, box, _ in engine if kind == "die")
shift = db.Trans(engine_box.left - engine_die.left, engine_box.bottom - engine_die.bottom)
for kind, box, name in engine:
    if kind == "cell":
        add("engine cells", box.transformed(shift))
label("lzs_engine", engine_box.center().x, engine_box.center().y)

# Pad labels, one per run of pads of one bus or one group of pins along a side
pads = [(box, name) for kind, box, name in top if kind == "pad"]


def side(box):
    c = box.center()
    distances = {"north": die.top - c.y, "south": c.y - die.bottom, "east": die.right - c.x, "west": c.x - die.left}
    return min(distances, key=distances.get)


# Pads of one bus form one label, and so do neighbouring single pins of one interface (ring_*).
# Clock pins keep their own label.
def group(name):
    bus = re.match(r"(.+)\[(\d+)\]$", name)
    if bus:
        return bus.group(1), int(bus.group(2))
    if name.endswith("_clk") or "_" not in name:
        return name, None
    return name.split("_")[0] + "_*", None


runs = []
for box, name in sorted(pads, key=lambda item: (side(item[0]), item[0].center().x, item[0].center().y)):
    base, index = group(name)
    here = side(box)
    if runs and runs[-1]["side"] == here and runs[-1]["base"] == base:
        runs[-1]["boxes"].append(box)
        runs[-1]["indices"] += [] if index is None else [index]
        runs[-1]["count"] += 1
    else:
        runs.append({"side": here, "base": base, "boxes": [box], "indices": [] if index is None else [index],
                     "count": 1, "name": name})

GAP = 40000
rows = {"north": [], "south": []}
for run in runs:
    if run["indices"]:
        text = "%s[%d:%d]" % (run["base"], max(run["indices"]), min(run["indices"]))
    elif run["count"] == 1:
        text = run["name"]
    else:
        text = run["base"]
    area = run["boxes"][0]
    for box in run["boxes"][1:]:
        area = area + box
    c = area.center()
    if run["side"] in rows:
        # The first row clear of earlier labels on that side
        half = len(text) * CHAR / 2 + 8 * scale
        row = 0
        while any(abs(c.x - x) < half + other for r, x, other in rows[run["side"]] if r == row):
            row += 1
        rows[run["side"]].append((row, c.x, half))
        offset = GAP + LINE * (row + 0.5)
        y = die.top + offset if run["side"] == "north" else die.bottom - offset
        label(text, c.x, y)
    elif run["side"] == "east":
        label(text, die.right + GAP, c.y, halign=0)
    else:
        label(text, die.left - GAP, c.y, halign=2)

# Legend below the die, wrapped to the picture's width
legend_y = die.bottom - MARGIN_SOUTH + 3.5 * LINE
x = frame.left + 2 * LINE
for name, text in (("top cells", "top cells"), ("engine cells", "engine cells"), ("SRAM", "SRAM"),
                   ("signal pad", "signal pad"), ("supply pad", "supply pad"),
                   ("TopMetal1 strap", "TopMetal1 strap"), ("TopMetal2 strap", "TopMetal2 strap")):
    width = 3 * LINE + len(text) * CHAR
    if x + width > frame.right:
        x = frame.left + 2 * LINE
        legend_y -= 1.6 * LINE
    add(name, db.Box(int(x), int(legend_y - LINE / 2), int(x + LINE), int(legend_y + LINE / 2)))
    label(text, x + 1.5 * LINE, legend_y, halign=0)
    x += width
if args.title:
    label(args.title, frame.left + 2 * LINE, frame.top - LINE, halign=0)
add("frame", frame)

# Picture
layout_file = os.path.join(work, "layout.oas")
layout.write(layout_file)
view = lay.LayoutView()
view.load_layout(layout_file, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    _, fill, outline, dither = STYLE[node.source_layer - 1]
    node.fill_color = fill
    node.frame_color = outline
    node.dither_pattern = dither
    node.visible = node.source_layer != len(STYLE)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.zoom_fit()
view.save_image(args.png, args.size, int(args.size * frame.height() / frame.width()))
shutil.rmtree(work)
print("written", args.png, os.path.getsize(args.png), "bytes")
