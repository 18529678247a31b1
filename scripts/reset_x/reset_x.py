#!/usr/bin/env python3
"""Four-state reset check of the chip RTL (Icarus): no control output unknown after rst_n."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MINIMUM_SAMPLES = 2400
KIT_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
]

# The failing run drops the reset of the ring shift register, so ring_out shifts out unknown bits after rst_n.
BROKEN_FILE = "rtl/core/ring_if.v"
BROKEN_LINE = r"^\s*ring_shift <= 32'd0;\s*\n"


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"{command[0]}: {error.strerror}")
    if result.returncode != 0:
        raise CannotRun(f"{os.path.basename(command[0])} failed with status {result.returncode}, see {log}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="repository root, which the design's file paths start from")
    parser.add_argument("--design", default="design.json", help="design description, from --root unless absolute")
    parser.add_argument("--kit", required=True, help="libs.ref folder of the PDK")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--name", default="reset_x")
    parser.add_argument("--no-ring-reset", action="store_true",
                        help="simulate a copy of ring_if.v without the reset of its shift register")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def check(arguments):
    name = arguments.name

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} not found")
        # Icarus 12 runs this bench differently (the read calibration never ends), so the check asks for 13.
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
        major = re.search(r"Icarus Verilog version (\d+)", version)
        if not major or int(major.group(1)) < 13:
            raise CannotRun("needs Icarus Verilog 13 or later, found " + (version.splitlines() or ["nothing"])[0])
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        try:
            with open(os.path.join(arguments.root, arguments.design)) as handle:
                design = json.load(handle)
            files = design["files"]
            sources = [os.path.join(arguments.root, path) for path in files]
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"cannot read the file list of {arguments.design}: {error}")

        # A patched design may list its own copy of ring_if.v, which is the one to break.
        if arguments.no_ring_reset:
            listed = [path for path in files if path == BROKEN_FILE or path.endswith("/" + BROKEN_FILE)]
            if len(listed) != 1:
                raise CannotRun(f"{BROKEN_FILE} is listed {len(listed)} times in {arguments.design}")
            original = os.path.join(arguments.root, listed[0])
            with open(original) as handle:
                text, count = re.subn(BROKEN_LINE, "", handle.read(), flags=re.M)
            if count != 1:
                raise CannotRun(f"found the ring shift register's reset {count} times in {BROKEN_FILE}")
            patched = os.path.join(work, os.path.basename(BROKEN_FILE))
            with open(patched, "w") as handle:
                handle.write(text)
            sources = [patched if path == original else path for path in sources]

        models = [os.path.join(arguments.kit, path) for path in KIT_MODELS]
        for path in sources + models:
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")

        started = time.time()
        image = os.path.join(work, "reset_x.vvp")
        if os.path.exists(image):
            os.remove(image)
        run(["iverilog", "-g2005-sv", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", image,
             os.path.join(HERE, "reset_x_tb.v")] + models + sources, os.path.join(work, "build.log"),
            arguments.timeout)
        built = time.time()
        log = os.path.join(work, "run.log")
        run(["vvp", "-n", image], log, arguments.timeout)
        finished = time.time()

        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.startswith("RESET_X ")]
        done = [line for line in lines if line.startswith("RESET_X done:")]
        counts = [line for line in lines if line.startswith("RESET_X counts ")]
        if len(done) != 1 or len(counts) != 1:
            raise CannotRun(f"no summary in {log}")
        unknown = int(re.search(r"(\d+) unknown$", done[0]).group(1))

        # every core_clk edge of the window is a sample, so fewer means the clocks or the checks did not run
        samples = int(re.search(r"done: (\d+) samples", done[0]).group(1))
        if samples < MINIMUM_SAMPLES:
            raise CannotRun(f"only {samples} samples in {log}")
    except CannotRun as reason:
        print(f"FAIL {name}: cannot run: {reason}")
        return 1

    print(f"{name}: build {built - started:.0f} s, simulation {finished - built:.0f} s")
    for line in lines:
        print(line[len("RESET_X "):])
    per_output = dict(re.findall(r"(\w+) (\d+)", counts[0][len("RESET_X counts "):]))
    bad = [output for output, count in per_output.items() if int(count) > 0]
    if unknown > 0 or bad:
        print(f"FAIL {name}: unknown or floating control outputs after rst_n: {' '.join(bad)}")
        return 1
    print(f"PASS {name}: {done[0][len('RESET_X done: '):]}")
    return 0


def main():
    arguments = parse_arguments()
    try:
        return check(arguments)
    except Exception as error:
        print(f"FAIL {arguments.name}: cannot run: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
