"""Antenna ratios on the whole GDS, with the metal and gates inside macros, by a stricter copy of the kit's
antenna deck.

The kit's deck counts a diode or driver on a net at every layer once any metal joins it. The copy made
here counts it only from the layer that joins it, as the charge builds up layer by layer, and so also
finds a gate that a diode reaches only through a higher metal.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

NAME = "antenna_gds"

# Edits to the kit's antenna.drc, each of which must match exactly once
EDITS = [
    # no net is excused as a whole because a diode lies somewhere on it
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each layer's evaluation also sees the diodes joined up to that layer
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # and a layer whose net already reaches a diode adds nothing
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
    # the deck's own folder, for its includes and rule values
    (r"^ *script_dir = .*$", None),
]


def strict_deck(kit_deck, output):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{os.path.dirname(kit_deck)}'"
        text, count = re.subn(pattern, lambda match, value=replacement: value, text, flags=re.MULTILINE)
        if count != 1:
            raise RuntimeError(f"{kit_deck}: '{pattern}' matched {count} times, not once")
    with open(output, "w") as handle:
        handle.write(text)


def markers(report):
    """Each marker's rule, place and the cumulative ratio that broke it."""
    root = ElementTree.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        place = next((value for value in values if value.startswith("polygon:")), "")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        found.append((rule, place, ratios))
    return found


def cumulative(rule, ratios):
    """The ratio that the rule compares, named as the deck names it."""
    layers = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    return ratios.get(layers.get(layer, ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, its log and report")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--stand", type=float, default=None, metavar="RATIO",
                        help="markers whose ratio is at most this are shown as standing and fail nothing")
    arguments = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "antenna_strict.drc")
    report = os.path.join(arguments.out, f"{arguments.top}_antenna.lyrdb")
    log = os.path.join(arguments.out, f"{arguments.top}_antenna.log")
    try:
        if not os.path.isfile(arguments.gds):
            raise RuntimeError(f"{arguments.gds} does not exist")
        strict_deck(kit_deck, deck)
        if os.path.exists(report):
            os.remove(report)
        with open(log, "w") as handle:
            result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}",
                                     "-rd", f"topcell={arguments.top}", "-rd", f"report={report}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if result.returncode != 0:
            raise RuntimeError(f"klayout stopped with code {result.returncode}, see {log}")
        if not os.path.isfile(report):
            raise RuntimeError(f"the deck wrote no report, see {log}")
        with open(log) as handle:
            if "Ant.b" not in handle.read():
                raise RuntimeError(f"the deck ran no Ant.b rule, see {log}")
        found = markers(report)
    except (OSError, RuntimeError, subprocess.TimeoutExpired, ElementTree.ParseError) as error:
        print(f"FAIL {NAME}: cannot run: {error}")
        return 1

    # One line for each gate, at the lowest layer that breaks the rule there, and its highest ratio
    gates = {}
    for rule, place, ratios in found:
        gates.setdefault(place, []).append((rule, cumulative(rule, ratios)))
    failed = {}
    standing = 0
    for place, broken in sorted(gates.items()):
        rule = broken[0][0]
        ratios = [ratio for name, ratio in broken if ratio is not None]
        worst = max(ratios) if len(ratios) == len(broken) else None
        shown = "no ratio given" if worst is None else f"ratio {worst:.0f}"
        line = (f"{rule} at {place.removeprefix('polygon: ')}: {shown}"
                f"{f' (and {len(broken) - 1} higher layers)' if len(broken) > 1 else ''}")
        if arguments.stand is not None and worst is not None and worst <= arguments.stand:
            print(f"stands: {line}")
            standing += 1
        else:
            print(f"problem: {line}")
            failed[place] = broken
    if failed:
        rules = sorted({rule for broken in failed.values() for rule, ratio in broken})
        print(f"FAIL {NAME} {arguments.top}: {len(failed)} gates over the limit ({', '.join(rules)}), "
              f"report {report}")
        return 1
    if standing:
        print(f"PASS {NAME} {arguments.top}: {standing} gates over 200 but at most {arguments.stand:g}, "
              f"none above, report {report}")
    else:
        print(f"PASS {NAME} {arguments.top}: no antenna marker, report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
