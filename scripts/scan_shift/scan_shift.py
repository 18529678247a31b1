#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist through every chain (Verilator, zero-delay cell models)."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PERIOD_NS = 40


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name on the summary line")
    parser.add_argument("--top", required=True, help="top module of the first netlist")
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, top first")
    parser.add_argument("--model", action="append", default=[], help="further Verilog models (SRAM, pads)")
    parser.add_argument("--empty-cell", action="append", default=[],
                        help="cell without function (bond pad), modelled as pins only")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty for the cell models")
    parser.add_argument("--chains", action="append", required=True,
                        help="scan_chains.txt; the lengths of several reports add up per chain index")
    parser.add_argument("--scan-in", required=True, help="bus port of the chain inputs")
    parser.add_argument("--scan-out", required=True, help="bus port of the chain outputs")
    parser.add_argument("--clock", required=True, help="shift clock port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    return parser.parse_args()


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def top_ports(text, top):
    """Direction and width of each port of the top module, from its declarations."""
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise CannotRun(f"no module {top} in the netlist")
    end = text.find("endmodule", start.start())
    body = text[start.start():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w$]+|\\\S+)\s*;",
                             body, re.M):
        direction, _, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = (direction, None)
        else:
            if int(lsb) != 0:
                raise CannotRun(f"port {name} does not start at bit 0")
            ports[name] = (direction, int(msb) + 1)
    if not ports:
        raise CannotRun(f"no port declarations in module {top}")
    return ports


def chain_lengths(paths):
    """Expected length of each chain: the sum, over the reports, of the lengths listed for its index."""
    lengths = {}
    for path in paths:
        listed = 0
        for line in read_text(path).splitlines():
            match = re.match(r"^chain\s+(\d+)\s+length\s+(\d+)\b", line)
            if match:
                index, length = int(match.group(1)), int(match.group(2))
                lengths[index] = lengths.get(index, 0) + length
                listed += 1
        if listed == 0:
            raise CannotRun(f"no chain lines in {path}")
    return lengths


def cell_models(liberty, work):
    """Cell models from the Liberty functions, with our own clock gates in place of the missing ones."""
    models = os.path.join(work, "sg13g2_cells.v")
    own = os.path.join(HERE, "clock_gate_cells.v")
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(models):
        raise CannotRun("yosys could not write the cell models: " + result.stderr.strip()[-300:])

    # our clock gate models replace any that the import makes
    replaced = set(re.findall(r"^module\s+(\w+)", read_text(own), re.M))
    text = read_text(models)
    for cell in replaced:
        text = re.sub(r"^module\s+" + cell + r"\b.*?^endmodule\n", "", text, flags=re.M | re.S)
    with open(models, "w") as handle:
        handle.write(text)
    return [models, own]


def module_bodies(paths):
    bodies = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            bodies[match.group(1)] = match.group(2)
    return bodies


def check_models(netlists, model_paths, empty_cells, work):
    """Every cell of the netlists must have a model, and a model with outputs must drive them.

    Cells named as empty (bond pads and the like) get a model without function, with the pins of their instances.
    """
    bodies = module_bodies(model_paths)
    netlist_modules = set()
    used = {}
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    for path in netlists:
        text = read_text(path)
        netlist_modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if match.group(1) not in keywords:
                pins = set(re.findall(r"\.(\w+)\s*\(", match.group(2)))
                used.setdefault(match.group(1), set()).update(pins)
    extra = []
    for cell in empty_cells:
        if cell in used and cell not in bodies:
            pins = sorted(used[cell])
            extra.append(f"module {cell} ({', '.join(pins)});\n" + "".join(f"  input {pin};\n" for pin in pins)
                         + "endmodule\n")
    empty_path = os.path.join(work, "empty_cells.v")
    with open(empty_path, "w") as handle:
        handle.write("\n".join(extra))

    missing = sorted(cell for cell in used if cell not in bodies and cell not in netlist_modules
                     and cell not in empty_cells)
    if missing:
        raise CannotRun("no model for " + " ".join(missing))
    empty = []
    for cell in sorted(used):
        body = bodies.get(cell, "")
        drives = re.search(r"\b(assign|always|initial)\b", body) or \
            re.search(r"^\s*(?!(input|output|inout|wire|reg)\b)[A-Za-z_]\w*\s+(#|[\\\w]\S*\s*\()", body, re.M)
        if re.search(r"\boutput\b", body) and not drives:
            empty.append(cell)
    if empty:
        raise CannotRun("empty model for " + " ".join(empty))
    return sorted(used), empty_path


def stimulus(chains, cycles, longest, seed):
    """Per chain: a 16-bit signature, alternating bits over twice the longest chain, then random bits."""
    streams = []
    for index in range(chains):
        generator = random.Random(seed * 1009 + index)
        bits = [generator.randint(0, 1) for _ in range(16)]
        bits += [(cycle + index) % 2 for cycle in range(2 * longest)]
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        streams.append(bits)
    return streams


def write_bench(path, top, ports, scan_in, scan_out, clock, held, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  reg {clock} = 1'b0;")
    lines.append(f"  reg [{chains - 1}:0] chain_in = {chains}'d0;")
    lines.append(f"  wire [{chains - 1}:0] chain_out;")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer response;")
    lines.append("")

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == clock:
            connections.append(f".{name}({clock})")
        elif name == scan_in:
            connections.append(f".{name}(chain_in)")
        elif name == scan_out:
            connections.append(f".{name}(chain_out)")
        elif direction == "input":
            value = held.get(name, 0)
            size = width or 1
            connections.append(f".{name}({size}'d{value})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("")

    # The input changes and the output is read a quarter period after the falling edge, so lockup latches, which
    # are open while the clock is low, have settled.
    lines += [
        "  initial begin",
        "    $readmemb(\"stimulus.txt\", pattern);",
        "    response = $fopen(\"response.txt\", \"w\");",
        f"    #{PERIOD_NS // 4};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {clock} = 1'b1;",
        f"      #{PERIOD_NS // 2};",
        f"      {clock} = 1'b0;",
        f"      #{PERIOD_NS // 4};",
        "      $fwrite(response, \"%b\\n\", chain_out);",
        "      chain_in = pattern[cycle];",
        f"      #{PERIOD_NS // 4};",
        "    end",
        "    $fclose(response);",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"{command[0]}: {error.strerror}")
    if result.returncode != 0:
        raise CannotRun(f"{os.path.basename(command[0])} failed with status {result.returncode}, see {log}")


def delay_of(output, stream, start_limit, cycles):
    """Smallest shift d at which output[t] equals stream[t - d] for every t from d on, or None."""
    for delay in range(1, start_limit + 1):
        if all(output[cycle] == stream[cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


def shift(arguments):
    name = arguments.name
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} not found")
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    # chains from the netlist's ports, lengths from the flow's reports
    ports = top_ports(read_text(arguments.netlist[0]), arguments.top)
    for port in (arguments.scan_in, arguments.scan_out, arguments.clock):
        if port not in ports:
            raise CannotRun(f"{arguments.top} has no port {port}")
    chains = ports[arguments.scan_in][1]
    if chains is None or ports[arguments.scan_out][1] != chains:
        raise CannotRun(f"{arguments.scan_in} and {arguments.scan_out} are not buses of one width")
    # A hold on a port that this level lacks (test_mode of the engine) is dropped. A wrong one cannot pass, because
    # the chains do not shift without their mode.
    held = {}
    absent = []
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if port in ports:
            held[port] = int(value)
        else:
            absent.append(port)
    expected = chain_lengths(arguments.chains)
    known = [expected[index] for index in range(chains) if index in expected]
    if not known:
        raise CannotRun("the reports list none of the netlist's chains")

    # No chain can be longer than the scan flops of all netlists, which bounds the search for each length.
    scan_flops = sum(len(re.findall(r"\.SCD\s*\(", read_text(path))) for path in arguments.netlist)
    if scan_flops == 0:
        raise CannotRun("no scan flop in the netlists")
    longest = max(known)
    search = scan_flops + 16
    cycles = 16 + 4 * longest + search + 16

    # models, bench and stimulus
    models = cell_models(arguments.liberty, arguments.work) + arguments.model
    used, empty_models = check_models(arguments.netlist, models, arguments.empty_cell, arguments.work)
    models.append(empty_models)
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    write_bench(bench, arguments.top, ports, arguments.scan_in, arguments.scan_out, arguments.clock, held,
                chains, cycles)
    streams = stimulus(chains, cycles, longest, arguments.seed)
    with open(os.path.join(arguments.work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(chains))) + "\n")

    # build and shift
    started = time.time()
    objects = os.path.join(arguments.work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "-Wno-ASSIGNIN",
               "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift_tb",
               bench] + models + arguments.netlist
    run(command, os.path.join(arguments.work, "build.log"), arguments.timeout)
    built = time.time()
    response_path = os.path.join(arguments.work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    run([os.path.join(objects, "scan_shift_tb")], os.path.join(arguments.work, "run.log"), arguments.timeout,
        cwd=arguments.work)
    finished = time.time()

    lines = read_text(response_path).split()
    if len(lines) != cycles or any(re.fullmatch(r"[01]{%d}" % chains, line) is None for line in lines):
        raise CannotRun(f"unreadable response in {response_path}")
    outputs = [[int(line[chains - 1 - index]) for line in lines] for index in range(chains)]

    # each chain must return its own stream after exactly its length
    print(f"{name}: {arguments.top}, {chains} chains, {scan_flops} scan flops, {cycles} shift cycles, "
          f"{len(used)} cell types, "
          f"build {built - started:.0f} s, shift {finished - built:.0f} s")
    if absent:
        print(f"{name}: no port {', '.join(absent)} to hold")
    failures = []
    measured = []
    for index in range(chains):
        delay = delay_of(outputs[index], streams[index], search, cycles)
        target = expected.get(index)
        measured.append(str(delay) if delay is not None else "none")
        if delay is not None and delay == target:
            print(f"chain {index}: length {delay}, as the reports give")
            continue
        if delay is not None:
            note = f"length {delay}, " + (f"reports give {target}" if target is not None else "no length in the reports")
        else:
            other = [(source, delay_of(outputs[index], streams[source], search, cycles))
                     for source in range(chains) if source != index]
            other = [(source, found) for source, found in other if found is not None]
            if other:
                note = "carries chain {}'s input at length {}".format(*other[0])
            elif len(set(outputs[index][search:])) == 1:
                note = f"output stuck at {outputs[index][-1]}"
            else:
                note = "its own input never comes back"
            if target is None:
                note += ", no length in the reports"
        print(f"chain {index}: {note}")
        failures.append(f"chain {index} {note}")

    extra = sorted(index for index in expected if index >= chains)
    if extra:
        failures.append(f"the reports list {len(extra)} chains more than the netlist's {chains}")
    summary = f"chains {chains} lengths {','.join(measured)}"
    if failures:
        print(f"FAIL {name}: {summary}: " + "; ".join(failures))
        return 1
    print(f"PASS {name}: {summary}")
    return 0


def main():
    arguments = parse_arguments()
    try:
        return shift(arguments)
    except CannotRun as reason:
        print(f"FAIL {arguments.name}: cannot run: {reason}")
    except Exception as error:
        print(f"FAIL {arguments.name}: cannot run: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
