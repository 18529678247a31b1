"""Seal ring and fill for the chip's GDS, flattened into its top cell."""

import argparse
import fnmatch
import json
import multiprocessing
import sys
import time

import klayout.db as db

# Rules and values are those of the kit's DRC decks and sg13g2_tech_default.json.

# Seal ring
SEAL_CLEARANCE = 4.9     # Seal.b: Activ to the seal ring's shapes, kept by fill on every layer
PAD_SEAL_SPACE = 25.0    # Pad.dR: pad opening to the seal ring (Pad.d asks for 7.5)

# Activ and GatPoly fill keep this far from every cell outline, so that no device layer lies over a
# cell: AFil.i (1.5 to PWell:block) is the widest of AFil.c 1.1, AFil.c1 0.42, AFil.d 1.0, AFil.e 1.0,
# GFil.d 1.1, GFil.e 1.1 and GFil.f 1.1.
FEOL_CELL_SPACE = 1.5

# Activ fill with a GatPoly bar across it, as the kit's own fill draws them. Within a unit the bar
# overhangs the Activ by its end cap.
#   Activ: AFil.a1 1.0 <= width <= AFil.a 5.0, space >= AFil.b 0.42
#   GatPoly: GFil.b 0.7 <= width <= GFil.a 5.0, space >= GFil.c 0.8, end cap over Activ >= GFil.j 0.18
FEOL_UNITS = [
    # unit width, height, space; Activ box; GatPoly box (um, from the unit's lower left)
    {"size": (5.0, 4.6), "space": 1.0, "activ": (0.2, 0.0, 4.8, 4.6), "gatpoly": (0.0, 1.3, 5.0, 3.3)},
    {"size": (2.4, 2.0), "space": 1.0, "activ": (0.2, 0.0, 2.2, 2.0), "gatpoly": (0.0, 0.5, 2.4, 1.5)},
]

# Metal1 to Metal5: MFil.a1 1.0 <= width, box <= MFil.a2 5.0, space >= MFil.b 0.42, to metal >= MFil.c 0.42
METAL_SPACE = {"Metal1": 0.42, "Metal2": 0.6, "Metal3": 0.6, "Metal4": 0.6, "Metal5": 0.6}
METAL_UNITS = [
    {"size": (5.0, 5.0), "space": 1.2},
    {"size": (2.0, 2.0), "space": 0.42},
    {"size": (1.2, 1.2), "space": 0.42},
]

# TopMetal1 and TopMetal2: TM1Fil.a 5.0 <= width <= TM1Fil.a1 10.0, space >= TM1Fil.b 3.0,
# to TopMetal1 >= TM1Fil.c 3.0 (TM2Fil.* alike)
TOP_METAL_SPACE = 3.0
TOP_METAL_UNITS = [
    {"size": (10.0, 5.0), "space": 3.0},
    {"size": (5.0, 5.0), "space": 3.0},
]

TRANS_SPACE = {"feol": 1.1, "metal": 1.0, "top": 4.9}  # GFil.f, MFil.d, TM1Fil.d

# Least space between two fill shapes of a layer, measured corner to corner as the rules measure it:
# AFil.b, GFil.c, MFil.b, TM1Fil.b and TM2Fil.b
FILL_SPACE = {"Activ": 0.42, "GatPoly": 0.8, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42,
              "Metal5": 0.42, "TopMetal1": 3.0, "TopMetal2": 3.0}

# Metal fill aims each tile at the middle of the global limits: M1.j and Mn.j 35%, M1.k and Mn.k 60%,
# TM1.c and TM2.c 25%, TM1.d and TM2.d 70%. Where a tile's own metal already reaches that, it gets no
# fill. Activ and GatPoly are filled wherever they fit, since cells give most of their density.
METAL_TARGET = (0.35 + 0.60) / 2
TOP_METAL_TARGET = (0.25 + 0.70) / 2

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD_block": (7, 21), "pSD": (14, 0),
    "TRANS": (26, 0), "SalBlock": (28, 0), "NWell": (31, 0), "nBuLay": (32, 0), "PWell_block": (46, 21),
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
    "TopMetal1": (126, 0), "TopMetal2": (134, 0), "NoMetFiller": (160, 0), "EdgeSeal": (39, 0),
    "EdgeSeal_boundary": (39, 4), "prBoundary": (189, 4),
}
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
PIN_DATATYPE = 2

# Kit cells that take no metal fill over them on the layers they draw: pads, their fillers and corners,
# bond pads and SRAMs. Our own engine is filled like the rest of the top.
HARD_CELLS = ("sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*", "bondpad*", "RM_IHPSG13_*")

layout = None
top = None
groups = []
fill_area = None
corner_space = False


def box_um(box):
    return db.DBox(*box).to_itype(layout.dbu)


def layer_index(name, datatype=None):
    number, drawn = LAYERS[name]
    return layout.find_layer(number, drawn if datatype is None else datatype)


def define_groups():
    """Each group fills one free region with its units, after subtracting its keep-outs."""
    feol_layers = ["Activ", "GatPoly", "Cont", "nSD_block", "pSD", "SalBlock", "NWell", "nBuLay", "PWell_block"]
    feol = {
        "name": "Activ+GatPoly",
        "shapes": [(layer_index(name), FEOL_CELL_SPACE, "top") for name in feol_layers]
                  + [(layer_index("TRANS"), TRANS_SPACE["feol"], "all")]
                  + [(layer_index(name, NOFILL_DATATYPE), 0.0, "all") for name in ("Activ", "GatPoly")]
                  + [(layer_index(name, FILL_DATATYPE), max(unit["space"] for unit in FEOL_UNITS), "all")
                     for name in ("Activ", "GatPoly")],
        "cell_outlines": FEOL_CELL_SPACE,
        "hard_outlines": db.Region(),
        "target": None,
        "units": [],
        "space": max(unit["space"] for unit in FEOL_UNITS),
    }
    for unit in FEOL_UNITS:
        feol["units"].append({"size": unit["size"], "space": unit["space"], "shapes": [
            (LAYERS["Activ"][0], unit["activ"]), (LAYERS["GatPoly"][0], unit["gatpoly"])]})
    groups.append(feol)

    for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
        top_metal = name.startswith("Top")
        space = TOP_METAL_SPACE if top_metal else METAL_SPACE[name]
        units = TOP_METAL_UNITS if top_metal else METAL_UNITS
        drawn = layer_index(name)
        groups.append({
            "name": name,
            "shapes": [(drawn, space, "soft"), (layer_index(name, PIN_DATATYPE), space, "soft"),
                       (layer_index(name, FILL_DATATYPE), space, "all"),
                       (layer_index(name, NOFILL_DATATYPE), 0.0, "all"),
                       (layer_index(name, SLIT_DATATYPE), space, "all"),
                       (layer_index("NoMetFiller"), 0.0, "all"),
                       (layer_index("TRANS"), TRANS_SPACE["top" if top_metal else "metal"], "all")],
            "cell_outlines": None,
            "hard_outlines": hard_outlines(drawn).sized(round(space / layout.dbu)),
            "drawn": [drawn, layer_index(name, FILL_DATATYPE)],
            "slit": layer_index(name, SLIT_DATATYPE),
            "target": TOP_METAL_TARGET if top_metal else METAL_TARGET,
            "units": [{"size": unit["size"], "space": unit["space"],
                       "shapes": [(LAYERS[name][0], (0.0, 0.0) + unit["size"])]} for unit in units],
            "space": max(unit["space"] for unit in units),
        })


def is_hard(cell):
    return any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in HARD_CELLS)


def hard_outlines(drawn):
    outlines = db.Region()
    if drawn is None:
        return outlines
    for inst in top.each_inst():
        cell = inst.cell
        if is_hard(cell) and (cell.name.startswith("bondpad") or not cell.bbox(drawn).empty()):
            outlines.insert(inst.bbox())
    return outlines


def keepout(group, window):
    """Keep-out of a group inside a window, from shapes and from cell outlines.

    Shapes are taken from the top cell alone, from every cell but the kit's pads and SRAMs (whose
    outlines stand in for them), or from all cells.
    """
    blocked = db.Region()
    for layer, space, scope in group["shapes"]:
        if layer is None:
            continue
        grow = round(space / layout.dbu)
        search = window.enlarged(grow, grow)
        shapes = top.begin_shapes_rec_overlapping(layer, search)
        if scope == "soft":
            for pattern in HARD_CELLS:
                shapes.unselect_cells(pattern)
        elif scope == "top":
            shapes.max_depth = 0
        region = db.Region(shapes)
        if not region.is_empty():
            blocked += region.sized(grow) if grow else region
    if group["cell_outlines"] is not None:
        grow = round(group["cell_outlines"] / layout.dbu)
        outlines = db.Region()
        for inst in top.each_overlapping_inst(window.enlarged(grow, grow)):
            outlines.insert(inst.bbox())
        blocked += outlines.sized(grow)
    if not group["hard_outlines"].is_empty():
        blocked += group["hard_outlines"] & db.Region(window)
    return blocked


def drawn_area(group, window):
    """Area of a layer's own shapes in a window, as the density rules count it."""
    drawn = db.Region()
    for layer in group["drawn"]:
        drawn += db.Region(top.begin_shapes_rec_touching(layer, window))
    drawn &= db.Region(window)
    if group["slit"] is not None:
        drawn -= db.Region(top.begin_shapes_rec_touching(group["slit"], window))
    return drawn.area()


def thin(units, keep):
    """Keeps a share of the units, spread evenly over the tile."""
    kept = []
    share = 0.0
    for unit in sorted(units, key=lambda item: (item[0][1].bottom, item[0][1].left)):
        share += keep
        if share >= 1.0:
            share -= 1.0
            kept.append(unit)
    return kept


def drop_corner_pairs(units):
    """Drops the later of two units whose shapes on one layer come closer than its fill space.

    fill_region_multi keeps its margin between passes along x and y but not across a corner, so two
    boxes of different passes can meet corner to corner closer than the rule (0.41 um on Metal2 in
    release 1.2). Units are in pass order, so the later one is dropped.
    """
    dropped = set()
    for name, space in FILL_SPACE.items():
        number = LAYERS[name][0]
        boxes = [(index, box) for index, unit in enumerate(units) for shape, box in unit if shape == number]
        if not boxes:
            continue
        close = db.Region([box for index, box in boxes]).space_check(
            round(space / layout.dbu), False, db.Metrics.Euclidian)
        for pair in close.each():
            owners = []
            for edge in (pair.first, pair.second):
                owners += [index for index, box in boxes
                           if box.contains(edge.p1) and box.contains(edge.p2)][:1]
            if len(set(owners)) == 2:
                dropped.add(max(owners))
    return [unit for index, unit in enumerate(units) if index not in dropped]


def fill_tile(tile):
    """Fill boxes of every group inside one tile, by layer."""
    started = time.time()
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    scratch_top = scratch.create_cell("tile")
    results = {}
    for group in groups:
        # Fill stays half a space inside the tile, so that units of neighbouring tiles keep their space
        margin = round(group["space"] / 2 / layout.dbu)
        window = tile.enlarged(-margin, -margin)
        free = (db.Region(window) & fill_area) - keepout(group, window)
        units = []
        for unit in group["units"]:
            if free.is_empty():
                break
            unit_cell = scratch.create_cell("unit")
            shapes = [(number, box_um(shape)) for number, shape in unit["shapes"]]
            for number, box in shapes:
                unit_cell.shapes(scratch.layer(number, FILL_DATATYPE)).insert(box)
            width, height = (round(value / layout.dbu) for value in unit["size"])
            space = round(unit["space"] / layout.dbu)
            remaining = db.Region()
            scratch_top.fill_region_multi(free, unit_cell.cell_index(), db.Box(0, 0, width, height),
                                          db.Vector(width + space, 0), db.Vector(0, height + space),
                                          db.Vector(space, space), remaining, db.Box())
            for inst in scratch_top.each_inst():
                for trans in inst.cell_inst.each_trans():
                    units.append([(number, box.transformed(trans)) for number, box in shapes])
            scratch_top.clear_insts()
            free = remaining

        if corner_space:
            units = drop_corner_pairs(units)
        if group["target"] is not None and units:
            filled = sum(box.area() for unit in units for number, box in unit)
            wanted = group["target"] * window.area() - drawn_area(group, window)
            units = thin(units, wanted / filled) if wanted < filled else units
        for unit in units:
            for number, box in unit:
                results.setdefault(number, []).append((box.left, box.bottom, box.right, box.top))
    return results, time.time() - started


def die_box(layout, top):
    """The die, from the outline the flow draws in the top cell."""
    outline = db.Region(top.shapes(layout.layer(*LAYERS["prBoundary"])))
    return outline.bbox() if not outline.is_empty() else top.bbox()


def main():
    global layout, top, fill_area, corner_space

    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--seal", help="the kit's seal ring, as sealring.py writes it")
    parser.add_argument("--output")
    parser.add_argument("--print-die", action="store_true", help="print the die's size and stop")
    parser.add_argument("--box", action="store_true", help="with --print-die, print its corners instead")
    parser.add_argument("--top", default="demmin_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0)
    parser.add_argument("--summary")
    parser.add_argument("--corner-space", action="store_true",
                        help="hold fill shapes to the fill space corner to corner too (release 1.3 on)")
    args = parser.parse_args()

    started = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.input}: no cell {args.top}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        sys.exit(f"{args.input}: top cells besides {args.top}: {' '.join(others)}")
    for name, (number, datatype) in LAYERS.items():
        layout.layer(number, datatype)
    for name in ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        layout.layer(LAYERS[name][0], FILL_DATATYPE)

    die = die_box(layout, top).to_dtype(layout.dbu)
    if args.print_die:
        print(f"{die.left:g},{die.bottom:g},{die.right:g},{die.top:g}" if args.box else f"{die.width():g} {die.height():g}")
        return
    if not args.seal or not args.output:
        sys.exit("seal_fill: --seal and --output are needed")
    die = die.to_itype(layout.dbu)
    print(f"seal_fill: die {die.to_dtype(layout.dbu)}, read in {time.time() - started:.0f} s")

    # Seal ring, flattened into the top
    for name in ("EdgeSeal", "EdgeSeal_boundary"):
        if not db.Region(top.begin_shapes_rec(layer_index(name))).is_empty():
            sys.exit(f"{args.input} has a seal ring already")
    seal = db.Layout()
    seal.read(args.seal)
    seal_top = seal.top_cell()
    seal_box = db.Region(seal_top.begin_shapes_rec(seal.find_layer(*LAYERS["EdgeSeal_boundary"]))).bbox()
    if seal_box.width() != die.width() or seal_box.height() != die.height():
        sys.exit(f"seal ring {seal_box.to_dtype(seal.dbu)} does not match the die {die.to_dtype(layout.dbu)}")
    shift = db.ICplxTrans(die.left - seal_box.left, die.bottom - seal_box.bottom)
    seal_shapes = db.Region()
    for seal_layer in seal.layer_indexes():
        info = seal.get_info(seal_layer)
        target = layout.layer(info.layer, info.datatype)
        top.shapes(target).insert(seal_top.begin_shapes_rec(seal_layer), shift)
        if (info.layer, info.datatype) != LAYERS["EdgeSeal_boundary"]:
            seal_shapes += db.Region(seal_top.begin_shapes_rec(seal_layer)).transformed(shift)
    seal_shapes.merge()

    # Every cell must lie a pad's distance inside the ring
    inside = seal_shapes.holes()
    clearance = round(PAD_SEAL_SPACE / layout.dbu)
    cells = db.Region([inst.bbox() for inst in top.each_inst()])
    crowded = cells - inside.sized(-clearance)
    if not crowded.is_empty():
        sys.exit(f"cells within {PAD_SEAL_SPACE} um of the seal ring: {crowded.bbox().to_dtype(layout.dbu)}")
    fill_area = inside.sized(-round(SEAL_CLEARANCE / layout.dbu))

    # Fill, tile by tile
    corner_space = args.corner_space
    define_groups()
    step = round(args.tile / layout.dbu)
    tiles = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    fill_started = time.time()
    boxes = {}
    busy = 0.0
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for results, seconds in pool.imap_unordered(fill_tile, tiles):
            busy += seconds
            for number, items in results.items():
                boxes.setdefault(number, []).extend(items)
    print(f"seal_fill: {len(tiles)} tiles filled in {time.time() - fill_started:.0f} s ({busy:.0f} s of work)")

    summary = {"die_um2": die.to_dtype(layout.dbu).area(), "fill_um2": {}}
    for number, items in sorted(boxes.items()):
        target = layout.layer(number, FILL_DATATYPE)
        shapes = top.shapes(target)
        area = 0
        for item in items:
            box = db.Box(*item)
            shapes.insert(box)
            area += box.area()
        summary["fill_um2"][f"{number}/{FILL_DATATYPE}"] = area * layout.dbu ** 2
        print(f"seal_fill: {number}/{FILL_DATATYPE}: {len(items)} shapes, "
              f"{100 * area * layout.dbu ** 2 / summary['die_um2']:.2f}% of the die")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.output, options)
    summary["seconds"] = time.time() - started
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
    print(f"seal_fill: {args.output} in {summary['seconds']:.0f} s")


if __name__ == "__main__":
    main()
