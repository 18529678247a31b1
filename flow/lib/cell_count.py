#!/usr/bin/env python3
"""Logic cell count of a synthesized netlist, from Yosys's stat report.

Logic cells are all cells but buffers and ties, as the size plan counts them.
"""

import re
import sys

BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"sg13g2_s?dfr")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
ROW = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$")


def read_sections(path):
    """Cell counts by module, and the whole design's under the key None."""
    sections = {}
    module = None
    counts = None
    hierarchy = False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line)
            if header:
                module = header.group(1)
                hierarchy = module == "design hierarchy"
                counts = {}
                sections[None if hierarchy else module] = counts
                continue
            if counts is None:
                continue
            row = ROW.match(line)
            if row and row.group(2).startswith("sg13g2_"):
                counts[row.group(2)] = int(row.group(1))
            elif hierarchy and "submodules" in line and counts:
                counts = None
    return sections


def summary(counts):
    total = sum(counts.values())
    buffers = sum(n for cell, n in counts.items() if BUFFER.match(cell))
    ties = sum(n for cell, n in counts.items() if TIE.match(cell))
    flops = sum(n for cell, n in counts.items() if FLOP.match(cell))
    gates = sum(n for cell, n in counts.items() if GATE.match(cell))
    return total, buffers, ties, total - buffers - ties, flops, gates


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py synth_stat.txt")
    sections = read_sections(sys.argv[1])
    if None not in sections:
        sys.exit(f"cell_count: no design hierarchy section in {sys.argv[1]}")

    print(f"{'module':40s} {'cells':>7s} {'buffers':>7s} {'ties':>5s} {'logic':>7s} {'flops':>6s} {'gates':>5s}")
    for module in sorted(m for m in sections if m is not None):
        name = re.sub(r"^\$paramod\\([^\\]+)\\.*$", r"\1", module)
        print(f"{name:40s} " + " ".join(f"{v:>{w}d}" for v, w in zip(summary(sections[module]), (7, 7, 5, 7, 6, 5))))
    total = summary(sections[None])
    print(f"{'total':40s} " + " ".join(f"{v:>{w}d}" for v, w in zip(total, (7, 7, 5, 7, 6, 5))))
    print(f"logic_cells {total[3]}")


if __name__ == "__main__":
    main()
