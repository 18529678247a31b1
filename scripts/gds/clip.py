"""A window of a GDS and, with --band, the band along the die's edge that holds the seal ring."""

import argparse

import klayout.db as db

import seal_fill


def pieces(window, die, band):
    """The window, and the die's edge band outside it, as boxes that do not overlap."""
    boxes = [window]
    if band > 0:
        inner = die.enlarged(-band, -band)
        strips = [db.Box(die.left, die.bottom, die.right, inner.bottom),
                  db.Box(die.left, inner.top, die.right, die.top),
                  db.Box(die.left, inner.bottom, inner.left, inner.top),
                  db.Box(inner.right, inner.bottom, die.right, inner.top)]
        rest = db.Region(strips) - db.Region(window)
        for polygon in rest.decompose_trapezoids_to_region().each():
            boxes.append(polygon.bbox())
    return boxes


def write_clip(layout, top, boxes, output):
    """Writes the boxes of the top cell as a cell of the top's name, its first level flattened."""
    name = top.name
    clips = layout.multi_clip(top.cell_index(), boxes)
    top.name = name + "_full"
    clipped = layout.create_cell(name)
    for index in clips:
        clipped.insert(db.CellInstArray(index, db.Trans()))
    clipped.flatten(1, True)
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    options.write_context_info = False
    layout.write(output, options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="demmin_chip")
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--band", type=float, default=0.0, help="width of the die's edge band in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    window = db.DBox(*(float(value) for value in args.window.split(","))).to_itype(layout.dbu)
    die = seal_fill.die_box(layout, top)
    boxes = pieces(window, die, round(args.band / layout.dbu))
    write_clip(layout, top, boxes, args.output)
    print(f"clip: {args.output}, " + " ".join(str(box.to_dtype(layout.dbu)) for box in boxes))


if __name__ == "__main__":
    main()
