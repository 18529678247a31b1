#!/usr/bin/env python3
"""core_clk edges from an address on the engine's hist_/head_rd_addr port to its word on rd_data, per active slot."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
# Cycles 1 and 2 of the four: the engine's input register takes the word at the next edge and compares it in cycle 4.
DESIGNED = 2
MINIMUM_READS = 100
KIT_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
]

# The failing run gives each bank read register one more stage, under a define, in a copy of slot_bank.v.
BANK_FILE = "rtl/core/slot_bank.v"
EXTRA_STAGE = """`ifdef SLOT_LATENCY_EXTRA_STAGE
  reg  [31:0] hist_data_late;
  reg  [15:0] head_data_late;

  always @(posedge clk) begin
    hist_data_late <= hist_data_q;
    head_data_late <= head_data_q;
  end

  assign hist_rd_data = hist_data_late;
  assign head_rd_data = head_data_late;
`else
  assign hist_rd_data = hist_data_q;
  assign head_rd_data = head_data_q;
`endif
"""


class CannotRun(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"{command[0]}: {error.strerror}")
    return result.returncode


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="repository root, which the design's file paths start from")
    parser.add_argument("--design", default="design.json", help="design description, from --root unless absolute")
    parser.add_argument("--kit", required=True, help="libs.ref folder of the PDK")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--name", default="slot_latency")
    parser.add_argument("--run", default="+test=workload +board_delay_ns=3.0 +period_ns=10",
                        help="plusargs of the bench run that drives the traffic")
    parser.add_argument("--extra-stage", action="store_true",
                        help="build with a copy of slot_bank.v that has one more read register stage")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def measure(arguments):
    name = arguments.name

    try:
        if shutil.which("verilator") is None:
            raise CannotRun("verilator not found")
        root = os.path.abspath(arguments.root)
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        try:
            with open(os.path.join(root, arguments.design)) as handle:
                design = json.load(handle)
            files = design["files"]
            sources = [os.path.join(root, path) for path in files]
            bench = [os.path.join(root, path) for path in design["bench"]["files"]]
            includes = [os.path.join(root, path) for path in design["bench"]["inc"]]
            top = design["bench"]["top"]
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"cannot read the file lists of {arguments.design}: {error}")

        defines = ["-DFUNCTIONAL"]
        if arguments.extra_stage:
            listed = [path for path in files if path == BANK_FILE or path.endswith("/" + BANK_FILE)]
            if len(listed) != 1:
                raise CannotRun(f"{BANK_FILE} is listed {len(listed)} times in {arguments.design}")
            original = os.path.join(root, listed[0])
            with open(original) as handle:
                text = handle.read()
            pattern = r"^\s*assign hist_rd_data = hist_data_q;\s*\n\s*assign head_rd_data = head_data_q;\s*\n"
            text, count = re.subn(pattern, EXTRA_STAGE, text, flags=re.M)
            if count != 1:
                raise CannotRun(f"found the read data assignments {count} times in {BANK_FILE}")
            patched = os.path.join(work, os.path.basename(BANK_FILE))
            with open(patched, "w") as handle:
                handle.write(text)
            sources = [patched if path == original else path for path in sources]
            defines.append("-DSLOT_LATENCY_EXTRA_STAGE")

        models = [os.path.join(arguments.kit, path) for path in KIT_MODELS]
        probe = os.path.join(HERE, "slot_latency_probe.sv")
        for path in sources + bench + models + [probe]:
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")

        # build and run
        started = time.time()
        objects = os.path.join(work, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", top, "--Mdir", objects, "-o", "bench"] + defines
        command += [f"-I{path}" for path in includes] + [f"-I{os.path.join(root, 'rtl/lib')}"]
        command += models + sources + bench + [probe]
        build_log = os.path.join(work, "build.log")
        if run(command, build_log, arguments.timeout) != 0:
            raise CannotRun(f"verilator failed, see {build_log}")
        built = time.time()
        log = os.path.join(work, "run.log")
        run([os.path.join(objects, "bench")] + arguments.run.split(), log, arguments.timeout, cwd=work)
        finished = time.time()

        with open(log) as handle:
            text = handle.read()
        rows = re.findall(r"^SLOT_LATENCY (hist|head) slot (\d) reads (\d+) judged (\d+) latencies ([01]+)$", text, re.M)
        if len(rows) != 6 or "SLOT_LATENCY done" not in text:
            raise CannotRun(f"no latency table in {log}")
        bench_result = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    except CannotRun as reason:
        print(f"FAIL {name}: cannot run: {reason}")
        return 1

    print(f"{name}: build {built - started:.0f} s, run {finished - built:.0f} s, bench run "
          f"'{arguments.run}' ended {bench_result[-1] if bench_result else 'without a result'}")
    failures = []
    figures = []
    for table, slot, reads, judged, latencies in rows:
        # latencies is printed from the longest distance down to 1
        fitting = [len(latencies) - position for position, bit in enumerate(latencies) if bit == "1"]
        if int(judged) < MINIMUM_READS:
            measured = "too few reads"
        elif len(fitting) == 1:
            measured = str(fitting[0])
        elif not fitting:
            measured = "no single latency fits every read"
        else:
            measured = "ambiguous, " + " or ".join(str(value) for value in sorted(fitting))
        print(f"{table} slot {slot}: {reads} reads, {judged} judged, latency {measured}")
        figures.append(f"{table}{slot}={measured if measured.isdigit() else 'none'}")
        if measured != str(DESIGNED):
            failures.append(f"{table} slot {slot} latency {measured}")

    summary = " ".join(figures)
    if failures:
        print(f"FAIL {name}: {summary}: " + "; ".join(failures) + f" (designed {DESIGNED})")
        return 1
    print(f"PASS {name}: {summary} (edges from address port to data port; designed {DESIGNED})")
    return 0


def main():
    arguments = parse_arguments()
    try:
        return measure(arguments)
    except Exception as error:
        print(f"FAIL {arguments.name}: cannot run: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
