"""Markers of a sealed and filled window that the same window without seal ring and fill does not have."""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

import clip

DBU = 0.001


def item_box(item):
    """The bounding box of a report item's shapes, empty if it has none."""
    box = db.DBox()
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge", "path"):
            if getattr(value, "is_" + kind)():
                box += getattr(value, kind)().bbox()
    return box


def markers(path, top, cuts, margin):
    """Bounding boxes of each rule's markers by cell, less those of the top cell at a cut edge.

    Markers inside a cell are given in that cell's coordinates, and the same cells stand in both
    windows, so only the top cell's markers are taken as placed.
    """
    database = rdb.ReportDatabase()
    database.load(path)
    found = {}
    for item in database.each_item():
        box = item_box(item)
        if box.empty():
            continue
        cell = database.cell_by_id(item.cell_id()).qname()
        near = db.Region(box.enlarged(margin, margin).to_itype(DBU))
        if cell == top and not cuts.interacting(near).is_empty():
            continue
        rule = database.category_by_id(item.category_id()).name()
        found.setdefault(rule, {}).setdefault(cell, []).append(box)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plain", required=True)
    parser.add_argument("--sealed", required=True)
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--die", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--band", type=float, default=0.0, help="as given to clip.py")
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--top", default="demmin_chip")
    args = parser.parse_args()

    # Shapes cut at the window's edge make markers of their own there, unless the edge is the die's
    window = db.DBox(*(float(value) for value in args.window.split(","))).to_itype(DBU)
    die = db.DBox(*(float(value) for value in args.die.split(","))).to_itype(DBU)
    kept = db.Region(clip.pieces(window, die, round(args.band / DBU)))
    cuts = kept.edges() - db.Region(die).edges()

    plain = markers(args.plain, args.top, cuts, args.margin)
    sealed = markers(args.sealed, args.top, cuts, args.margin)

    added = 0
    print(f"{'rule':<28} {'plain':>7} {'sealed':>7} {'added':>7}")
    for rule in sorted(set(plain) | set(sealed)):
        before = plain.get(rule, {})
        after = sealed.get(rule, {})
        new = []
        for cell, boxes in after.items():
            old = before.get(cell, [])
            new += [(cell, box) for box in boxes if not any(box.overlaps(other) or box == other for other in old)]
        added += len(new)
        print(f"{rule:<28} {sum(map(len, before.values())):>7} {sum(map(len, after.values())):>7} {len(new):>7}")
        for cell, box in new[:5]:
            print(f"    in {cell} at {box}")
    print(f"drc_compare: {added} markers added by seal ring and fill")
    sys.exit(1 if added else 0)


if __name__ == "__main__":
    main()
