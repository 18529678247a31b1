"""The kit's DRC, main and extra rules, over a whole GDS cut into overlapping windows that run side by side.

Sign-off leaves the extra rules out on a design of this size, and they run on one core, so a window
each keeps every core busy. Markers are sorted by where they lie. Those in the kit's cells (pads, bond
pads, SRAMs, standard cells) are counted and shown, and fail nothing. Those in the top cell and in the
flow's via cells are ours and fail the check, unless their rule is named with --listed. A top-cell
marker within a margin of a window's cut edge may come from the cut, so it is taken only from a window
whose inside holds it, and the windows overlap by more than twice that margin.
"""

import argparse
import concurrent.futures
import fnmatch
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

import clip
import drc_compare
import seal_fill

NAME = "drc_windows"

# Cells of the flow, whose markers are ours
OWN_CELLS = ("{top}", "VIA_*", "via*")


def windows(die, size, overlap, grid):
    """Boxes of about size, overlapping by overlap, that cover the die, with edges on the grid.

    A cut off the manufacturing grid would leave every shape that it crosses off the grid too.
    """
    def steps(low, high):
        count = max(1, -(-(high - low - overlap) // (size - overlap)))
        step = -(-(high - low - overlap) // count)
        step = -(-step // grid) * grid
        return [(low + i * step, min(low + (i + 1) * step + overlap, high)) for i in range(count)]
    return [db.Box(x1, y1, x2, y2) for x1, x2 in steps(die.left, die.right) for y1, y2 in steps(die.bottom, die.top)]


def cut_window(source, top_name, window, output):
    layout = db.Layout()
    layout.read(source)
    clip.write_clip(layout, layout.cell(top_name), [window], output)


def run_window(arguments, index, window):
    """Cuts one window and runs the kit's decks on it; returns the report, the seconds taken and the attempts.

    KLayout has crashed while freeing its layout after a deck had finished (signal 11, one window of 49 in
    run release13-02), so a window whose decks stop without finishing runs once more, and fails after that.
    """
    started = time.time()
    name = f"window_{index:02d}"
    gds = os.path.join(arguments.out, name + ".gds")
    folder = os.path.join(arguments.out, name)
    cut_window(arguments.gds, arguments.top, window, gds)
    command = [sys.executable, arguments.deck, f"--path={gds}", f"--topcell={arguments.top}", "--mp=1",
               "--no_density", f"--run_dir={folder}"]
    report = os.path.join(folder, f"{name}_{arguments.top}_full.lyrdb")
    for attempt in (1, 2):
        log = os.path.join(arguments.out, f"{name}.log" if attempt == 1 else f"{name}_{attempt}.log")
        if os.path.exists(report):
            os.remove(report)
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        with open(log) as handle:
            text = handle.read()
        missing = [line for line in ("Running IHP-SG13G2 main checks", "Completed running Sg13g2_maximal checks",
                                     "Total DRC Run time") if line not in text]
        if not missing and os.path.isfile(report):
            os.remove(gds)
            return report, time.time() - started, attempt
    raise RuntimeError(f"{name}: the decks did not finish twice ('{missing[0] if missing else 'report'}' "
                       f"missing), see {log}")


def markers(report, top, die, window, margin):
    """Markers of one window as (rule, cell, box in the cell), less those that the window's cut made.

    A cut shape or a cell that the cut made a variant of (its name carries a '$') gives markers along the
    cut, so such a marker is dropped when its place in the top cell lies within the margin of a cut edge.
    """
    database = rdb.ReportDatabase()
    database.load(report)
    inside = db.DBox(window).enlarged(-margin, -margin)
    die_inside = db.DBox(die).enlarged(-margin, -margin)
    found = []
    for item in database.each_item():
        box = drc_compare.item_box(item)
        if box.empty():
            raise RuntimeError(f"{report}: a marker without a shape")
        cell = database.cell_by_id(item.cell_id())
        rule = database.category_by_id(item.category_id()).name().strip("'")
        if cell.name() == top or "$" in cell.name():
            place = box
            walker = cell
            while walker.name() != top:
                references = list(walker.each_reference())
                if not references:
                    raise RuntimeError(f"{report}: no place given for cell {walker.name()}")
                place = place.transformed(references[0].trans)
                walker = database.cell_by_id(references[0].parent_cell_id)
            if not inside.contains(place.center()) and die_inside.contains(place.center()):
                continue
        found.append((rule, cell.name().split("$")[0], box))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=float, default=460.0, help="window size, um")
    parser.add_argument("--overlap", type=float, default=40.0, help="overlap of neighbouring windows, um")
    parser.add_argument("--margin", type=float, default=5.0, help="band along a cut edge whose markers are dropped, um")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one window")
    parser.add_argument("--listed", action="append", default=[], metavar="RULE=REASON",
                        help="a rule (pattern) whose markers in our cells are shown as listed and fail nothing")
    arguments = parser.parse_args()
    arguments.deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    listed = dict(entry.split("=", 1) for entry in arguments.listed)

    try:
        if arguments.overlap <= 2 * arguments.margin:
            raise RuntimeError("the overlap must exceed twice the margin")
        if not os.path.isfile(arguments.deck):
            raise RuntimeError(f"no kit DRC at {arguments.deck}")
        layout = db.Layout()
        layout.read(arguments.gds)
        if layout.cell(arguments.top) is None:
            raise RuntimeError(f"{arguments.gds} has no cell {arguments.top}")
        die = seal_fill.die_box(layout, layout.cell(arguments.top))
        boxes = windows(die, round(arguments.size / layout.dbu), round(arguments.overlap / layout.dbu),
                        round(1.0 / layout.dbu))
        del layout
        os.makedirs(arguments.out, exist_ok=True)
        started = time.time()
        results = {}
        with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
            futures = {pool.submit(run_window, arguments, index, box): index for index, box in enumerate(boxes)}
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
                report, seconds, attempts = results[futures[future]]
                if attempts > 1:
                    print(f"note: window_{futures[future]:02d} ran again after its decks stopped without finishing")
        found = []
        for index, box in enumerate(boxes):
            found += markers(results[index][0], arguments.top, die.to_dtype(0.001), box.to_dtype(0.001),
                             arguments.margin)
    except (OSError, RuntimeError, subprocess.TimeoutExpired, concurrent.futures.process.BrokenProcessPool) as error:
        print(f"FAIL {NAME}: cannot run: {error}")
        return 1
    print(f"{NAME}: {len(boxes)} windows of {arguments.size:g} um in {time.time() - started:.0f} s "
          f"(longest {max(seconds for report, seconds, attempts in results.values()):.0f} s)")

    # Markers that two windows both hold are counted once
    own_patterns = [pattern.format(top=arguments.top) for pattern in OWN_CELLS]
    unique = {(rule, cell, (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
              for rule, cell, box in found}
    groups = {}
    for rule, cell, box in sorted(unique):
        own = any(fnmatch.fnmatchcase(cell, pattern) for pattern in own_patterns)
        kind = "kit" if not own else next(("listed" for pattern in listed if fnmatch.fnmatchcase(rule, pattern)), "own")
        groups.setdefault((kind, rule, cell), []).append(box)
    failed = 0
    for (kind, rule, cell), places in sorted(groups.items()):
        example = places[0]
        line = f"{kind:6} {rule:16} {cell:36} {len(places):6}  e.g. at {example[0]:.3f},{example[1]:.3f}"
        if kind == "own":
            print(f"problem: {line}")
            failed += len(places)
        else:
            print(f"         {line}")
    for pattern, reason in listed.items():
        print(f"listed {pattern}: {reason}")
    if failed:
        print(f"FAIL {NAME} {arguments.top}: {failed} markers in the top cell and the flow's vias")
        return 1
    print(f"PASS {NAME} {arguments.top}: no marker in the top cell or the flow's vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
