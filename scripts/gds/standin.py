"""Stand-in for the chip's GDS: the routed engine, the kit's pads, SRAMs and cells at the chip's places."""

import argparse
import os
import sys
import time

import klayout.db as db

ORIENTS = {
    "R0": db.Trans.R0,
    "R90": db.Trans.R90,
    "R180": db.Trans.R180,
    "R270": db.Trans.R270,
    "MX": db.Trans.M0,
    "MY": db.Trans.M90,
    "MXR90": db.Trans.M45,
    "MYR90": db.Trans.M135,
}

FILL_CELLS = [("sg13g2_fill_8", 8), ("sg13g2_fill_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]


def place(top, cell, orient, x, y, width, height):
    # DEF places the lower-left corner of the turned LEF outline, not the cell's origin
    layout = top.layout()
    rotation = db.Trans(ORIENTS[orient], 0, 0)
    outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(rotation)
    shift = db.Vector(round(x / layout.dbu) - outline.left, round(y / layout.dbu) - outline.bottom)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(ORIENTS[orient], shift)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--places", required=True)
    parser.add_argument("--engine-gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="demmin_chip")
    parser.add_argument("--no-rows", action="store_true", help="leave the core rows empty")
    args = parser.parse_args()

    start = time.time()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # Libraries
    # A cell that is already in the layout is kept: the engine's GDS brings its own copy of the
    # standard cells, and reading the kit's copy on top of it would double every shape.
    layout = db.Layout()
    layout.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    sources = [
        args.engine_gds,
        os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
        os.path.join(platform, "gds", "bondpad_70x70.gds"),
    ]
    sram_gds = os.path.join(kit, "sg13g2_sram", "gds")

    lines = [line.split() for line in open(args.places)]
    masters = {fields[2] for fields in lines if fields[0] == "inst"}
    sources += [os.path.join(sram_gds, name + ".gds") for name in sorted(masters) if name.startswith("RM_IHPSG13_")]
    for source in sources:
        layout.read(source, options)

    top = layout.create_cell(args.top)

    # Pads, macros and placed cells
    missing = set()
    rows_taken = {}
    for fields in lines:
        if fields[0] != "inst":
            continue
        name, master, kind, orient = fields[1:5]
        x, y, width, height = (float(value) for value in fields[5:9])
        cell = layout.cell(master)
        if cell is None:
            missing.add(master)
            continue
        place(top, cell, orient, x, y, width, height)
        if kind.startswith("CORE"):
            rows_taken.setdefault(round(y / layout.dbu), []).append((round(x / layout.dbu), round((x + width) / layout.dbu)))
    if missing:
        sys.exit("no layout for: " + " ".join(sorted(missing)))

    # Empty sites get the flow's filler cells, widest first
    filled = 0
    if not args.no_rows:
        for fields in lines:
            if fields[0] != "row":
                continue
            x, y = float(fields[2]), float(fields[3])
            orient = fields[4]
            sites, site_width, height = int(fields[5]), float(fields[6]), float(fields[7])
            step = round(site_width / layout.dbu)
            left = round(x / layout.dbu)
            free = [True] * sites
            for taken_left, taken_right in rows_taken.get(round(y / layout.dbu), []):
                for site in range(max(0, (taken_left - left) // step), min(sites, -(-(taken_right - left) // step))):
                    free[site] = False
            site = 0
            while site < sites:
                if not free[site]:
                    site += 1
                    continue
                for fill_name, fill_sites in FILL_CELLS:
                    if site + fill_sites <= sites and all(free[site:site + fill_sites]):
                        place(top, layout.cell(fill_name), orient, (left + site * step) * layout.dbu, y,
                              fill_sites * site_width, height)
                        site += fill_sites
                        filled += 1
                        break

    # Die outline, as the flow writes it
    die = next(fields for fields in lines if fields[0] == "die")
    outline = layout.layer(189, 4)
    top.shapes(outline).insert(db.DBox(*(float(value) for value in die[1:5])))

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.prune_cell()

    layout.write(args.output)
    print(f"standin: {sum(1 for _ in top.each_inst())} instances, {filled} filler cells, "
          f"{time.time() - start:.0f} s, {args.output}")


if __name__ == "__main__":
    main()
