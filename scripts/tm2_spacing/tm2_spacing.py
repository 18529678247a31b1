"""TM2.bR: space beside TopMetal2 lines wider than 5 um where they run side by side for more than 50 um."""

import argparse
import sys

NAME = "tm2_spacing"

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL {NAME}: cannot run: {error}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell to check")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space beside them, um")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run above which the rule holds, um")
    parser.add_argument("--required", action="store_true",
                        help="fail when the top cell has no shape on the layer")
    parser.add_argument("--report", help="file for every violation")
    return parser.parse_args()


def check(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        raise RuntimeError(f"{arguments.gds} has no cell {arguments.top}")
    layer, datatype = (int(number) for number in arguments.layer.split("/"))
    dbu = layout.dbu

    lines = db.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        lines = db.Region(top.begin_shapes_rec(index))
        lines.merge()
    if lines.is_empty():
        message = f"{arguments.top} has no shape on {arguments.layer}"
        if arguments.required:
            return False, message, []
        return True, message + ", which the rule then does not concern", []

    # Wide lines
    # Shrinking by half the width and growing back leaves exactly the parts wider than the width.
    half = round(arguments.width / 2 / dbu)
    wide = lines.sized(-half).sized(half)

    # Space
    # Every close pair with a long enough run is found on the merged layer, notches included, and
    # kept where one of its edges lies on a wide line. The run must exceed the limit, so the least
    # projection is one database unit over it.
    pairs = lines.space_check(round(arguments.space / dbu), False, db.Metrics.Euclidian, None,
                              round(arguments.run / dbu) + 1, None)
    wide_edges = wide.edges()
    violations = []
    for pair in pairs.each():
        if all((db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            continue
        box = pair.bbox()
        lengths = sorted((pair.first.length(), pair.second.length()))
        violations.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                           pair.distance() * dbu, lengths[0] * dbu, lengths[1] * dbu))
    violations.sort()

    summary = (f"{arguments.top}: {lines.count()} {arguments.layer} shapes, {wide.count()} wider than "
               f"{arguments.width:g} um, {len(violations)} places under {arguments.space:g} um "
               f"over a run of more than {arguments.run:g} um")
    return not violations, summary, violations


def main():
    arguments = parse_arguments()
    try:
        passed, summary, violations = check(arguments)
    except Exception as error:
        print(f"FAIL {NAME}: cannot run: {error}")
        return 1

    lines = [f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}  space {space:.3f} um, edges {short:.3f} and {long:.3f} um"
             for left, bottom, right, top, space, short, long in violations]
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"# {arguments.gds}\n# {summary}\n# box of each pair (um): left bottom right top\n")
            report.write("".join(line + "\n" for line in lines))
    for line in lines[:20]:
        print("  " + line)
    if len(lines) > 20:
        print(f"  ... {len(lines) - 20} more in {arguments.report}")
    print(f"{'PASS' if passed else 'FAIL'} {NAME} {summary}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
