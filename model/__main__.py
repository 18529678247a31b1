"""python3 -m model TRACE: expected output frames, directory state and counters."""

import argparse
import sys

from . import frf9
from .chip import COUNTERS, REGISTERS, ChipModel, Peer
from . import trace
from .trace import TraceError, parse


def run(events, model, out, show_hex=False):
    frames = []
    touched = set()
    names = {address: name for name, address in REGISTERS.items()}

    for event in events:
        if event.kind == "frame":
            result = model.frame(event.data)
            if result is None:
                kind = "runt" if len(event.data) < frf9.MIN_FRAME else "oversize"
                print(f"drop {kind} {len(event.data)} bytes", file=out)
                continue
            frames.append(result)
            touched.add(result.dlci)
            line = f"frame {result.index} dlci {result.dlci} address {result.address.hex()}"
            if result.passthrough:
                line += f" passthrough out {len(result.frame)}"
            else:
                line += (
                    f" compressed R={int(result.reset_ack)} seq={result.sequence}"
                    f" payload {len(result.payload)} stream {len(result.stream)} out {len(result.frame)}"
                )
            print(line, file=out)
            if show_hex:
                print(f"  {result.frame.hex()}", file=out)
        elif event.kind == "aborted":
            model.aborted()
            print("drop aborted", file=out)
        elif event.kind == "enable":
            model.enable(event.dlci)
            touched.add(event.dlci)
        elif event.kind == "disable":
            model.disable(event.dlci)
            touched.add(event.dlci)
        elif event.kind == "reset_req":
            model.reset_request(event.dlci)
            touched.add(event.dlci)
        elif event.kind == "read_dlci":
            print(f"read_dlci {event.dlci} data 0x{model.read_dlci(event.dlci):04x}", file=out)
        elif event.kind == "read_reg":
            name = names.get(event.register, f"0x{event.register:03x}")
            print(f"read_reg {name} data 0x{model.read_register(event.register):04x}", file=out)
        elif event.kind == "reset_core":
            model.reset_core(event.dlcis)
        elif event.kind == "reset_frame":
            model.reset_frame()
        elif event.kind == "reset":
            model.reset_chip()
            touched = set()

    print("directory", file=out)
    print("dlci enable reset seq fill wpos wrapped", file=out)
    for dlci in sorted(touched):
        entry = model.state(dlci)
        print(
            f"{dlci} {int(entry.enable)} {int(entry.resync)}{int(entry.reset_request)} {entry.sequence}"
            f" {entry.fill} {entry.write_position} {int(entry.wrapped)}",
            file=out,
        )
    print("counters", file=out)
    for name in COUNTERS:
        print(f"{name} {model.counters[name]}", file=out)
    return frames


def check(frames, captured_text, out):
    """Compare captured output frames (hex, one a line, in order) with the expected ones."""
    captured = [bytes.fromhex(line.strip()) for line in captured_text.splitlines() if line.strip()]
    peer = Peer()
    passed = 0
    failed = 0
    for index, expected in enumerate(frames):
        if index >= len(captured):
            print(f"frame {expected.index}: missing", file=out)
            failed += 1
            continue
        faults = peer.check(expected, captured[index])
        if faults:
            print(f"frame {expected.index}: " + "; ".join(faults), file=out)
            failed += 1
        else:
            passed += 1
    if len(captured) > len(frames):
        print(f"{len(captured) - len(frames)} frames more than expected", file=out)
        failed += 1
    print(f"{passed} passed, {failed} failed", file=out)
    return failed == 0


def main(argv=None, out=sys.stdout):
    parser = argparse.ArgumentParser(
        prog="python3 -m model",
        description=__doc__,
        epilog=trace.__doc__,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("trace", help="trace file, or - for standard input")
    parser.add_argument("--window", type=int, default=128, help="WINDOW register value")
    parser.add_argument("--hex", action="store_true", help="print every output frame in hex")
    parser.add_argument("--check", metavar="CAPTURE", help="captured output frames to check, hex one a line")
    arguments = parser.parse_args(argv)

    if arguments.trace == "-":
        text = sys.stdin.read()
    else:
        with open(arguments.trace) as handle:
            text = handle.read()
    try:
        events = parse(text)
    except TraceError as error:
        print(f"trace error: {error}", file=sys.stderr)
        return 2

    frames = run(events, ChipModel(arguments.window), out, arguments.hex)
    if arguments.check:
        with open(arguments.check) as capture:
            return 0 if check(frames, capture.read(), out) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
