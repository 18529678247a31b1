"""Density table of the kit's density deck, and its markers; fails on any marker."""

import argparse
import re
import sys

import klayout.rdb as rdb

ROW = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s*(.*)$")


def densities(log):
    table = {}
    for line in open(log, encoding="utf-8", errors="replace"):
        match = ROW.search(line)
        if match:
            table[match.group(1)] = (float(match.group(2)), match.group(3).strip())
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the density deck")
    parser.add_argument("--report", required=True, help="its marker database")
    parser.add_argument("--before", help="log of a run on the GDS without fill, for comparison")
    args = parser.parse_args()

    after = densities(args.log)
    if not after:
        sys.exit(f"{args.log}: no density table")
    before = densities(args.before) if args.before else {}

    print(f"{'layer':<10} {'before':>8} {'after':>8}  limits" if before else f"{'layer':<10} {'density':>8}  limits")
    for layer, (value, limits) in after.items():
        if before:
            previous = f"{before[layer][0]:.2f}%" if layer in before else "-"
            print(f"{layer:<10} {previous:>8} {value:>7.2f}%  {limits}")
        else:
            print(f"{layer:<10} {value:>7.2f}%  {limits}")

    database = rdb.ReportDatabase()
    database.load(args.report)
    counts = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"marker {rule}: {count}")
    total = sum(counts.values())
    print(f"density: {total} markers")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
