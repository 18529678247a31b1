#!/usr/bin/env python3
"""Copy of a scan-stitched netlist with one chain cut or two chains' inputs swapped, for the failing run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("cut", "swap"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scan-in", default="scan_in", help="bus port of the chain inputs")
    parser.add_argument("--chains", default="0,1", help="the two chains whose inputs are swapped")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"break_chains: cannot read {arguments.netlist}: {error.strerror}")

    if arguments.mode == "swap":
        first, second = (int(index) for index in arguments.chains.split(","))
        names = {first: second, second: first}
        pattern = re.compile(r"(?<![\w\\])" + re.escape(arguments.scan_in) + r"\[(\d+)\](?=\s*\))")
        swapped = 0

        def exchange(match):
            nonlocal swapped
            index = int(match.group(1))
            if index not in names:
                return match.group(0)
            swapped += 1
            return f"{arguments.scan_in}[{names[index]}]"

        text = pattern.sub(exchange, text)
        if swapped < 2:
            sys.exit(f"break_chains: found {swapped} loads of {arguments.scan_in}[{first}] and [{second}], need both")
        print(f"break_chains: {arguments.scan_in}[{first}] and [{second}] swapped at {swapped} loads")
    else:
        # tie the scan data input of the middle scan flop, in file order, to 0
        loads = list(re.finditer(r"\.SCD\(\s*([^()]*?)\s*\)", text))
        if not loads:
            sys.exit("break_chains: no scan flop in the netlist")
        middle = loads[len(loads) // 2]
        text = text[:middle.start()] + ".SCD(1'b0)" + text[middle.end():]
        print(f"break_chains: scan input {middle.group(1)} cut at scan flop {len(loads) // 2} of {len(loads)}")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
