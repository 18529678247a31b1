"""Text traces for the reference model.

One event a line, # starts a comment:

    frame DLCI PART...     a frame on DLCI (decimal or 0x hex) with the payload parts in order
    raw HEX                a whole input frame, address included (runts, oversize, odd addresses)
    aborted                a frame cut short by the next fin_sof
    enable DLCI
    disable DLCI
    reset_req DLCI
    read_dlci DLCI
    read_reg NAME|ADDRESS
    reset_core [DLCI...]   core-side reset, optionally naming the DLCIs held in slots
    reset_frame
    reset                  rst_n

Payload parts: hex:0a0b0c, rep:BYTE:COUNT (BYTE in hex), rand:SEED:COUNT, text:WORD.
"""

import random
from dataclasses import dataclass

from . import frf9
from .chip import REGISTERS


class TraceError(ValueError):
    pass


@dataclass
class Event:
    line: int
    kind: str
    dlci: int = None
    data: bytes = b""
    register: int = None
    dlcis: tuple = None


def _number(text, line):
    try:
        return int(text, 0)
    except ValueError:
        raise TraceError(f"line {line}: {text!r} is not a number") from None


def _dlci(text, line):
    value = _number(text, line)
    if not 0 <= value < 1024:
        raise TraceError(f"line {line}: DLCI {value} out of range")
    return value


def _payload(parts, line):
    payload = bytearray()
    for part in parts:
        kind, _, rest = part.partition(":")
        if kind == "hex":
            payload += bytes.fromhex(rest)
        elif kind == "rep":
            byte, _, count = rest.partition(":")
            payload += bytes([int(byte, 16)]) * _number(count, line)
        elif kind == "rand":
            seed, _, count = rest.partition(":")
            generator = random.Random(_number(seed, line))
            payload += bytes(generator.getrandbits(8) for _ in range(_number(count, line)))
        elif kind == "text":
            payload += rest.encode("ascii")
        else:
            raise TraceError(f"line {line}: unknown payload part {part!r}")
    return bytes(payload)


def parse(text):
    events = []
    for number, raw_line in enumerate(text.splitlines(), 1):
        words = raw_line.split("#", 1)[0].split()
        if not words:
            continue
        kind, arguments = words[0], words[1:]

        if kind == "frame":
            if not arguments:
                raise TraceError(f"line {number}: frame needs a DLCI")
            dlci = _dlci(arguments[0], number)
            data = frf9.address_of(dlci) + _payload(arguments[1:], number)
            events.append(Event(number, "frame", dlci, data))
        elif kind == "raw":
            events.append(Event(number, "frame", data=bytes.fromhex("".join(arguments))))
        elif kind in ("enable", "disable", "reset_req", "read_dlci"):
            if len(arguments) != 1:
                raise TraceError(f"line {number}: {kind} needs one DLCI")
            events.append(Event(number, kind, _dlci(arguments[0], number)))
        elif kind == "read_reg":
            if len(arguments) != 1:
                raise TraceError(f"line {number}: read_reg needs a name or address")
            name = arguments[0].upper()
            register = REGISTERS[name] if name in REGISTERS else _number(arguments[0], number)
            events.append(Event(number, kind, register=register))
        elif kind == "reset_core":
            dlcis = tuple(_dlci(word, number) for word in arguments) if arguments else None
            events.append(Event(number, kind, dlcis=dlcis))
        elif kind in ("aborted", "reset_frame", "reset"):
            events.append(Event(number, kind))
        else:
            raise TraceError(f"line {number}: unknown event {kind!r}")
    return events
