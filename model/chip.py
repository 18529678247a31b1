"""Chip-level reference model: output frames, directory and counters for a trace."""

from dataclasses import dataclass, field

from . import frf9, lzs

DLCIS = 1024
COUNTER_MASK = 0xFFFF

REGISTERS = {
    "STATUS": 0x000,
    "WINDOW": 0x001,
    "RX_FRAMES": 0x002,
    "TX_FRAMES": 0x003,
    "RUNT_DROPS": 0x004,
    "OVERSIZE_DROPS": 0x005,
    "PASS_FRAMES": 0x006,
    "RESET_ACKS": 0x007,
    "IN_BYTES": 0x008,
    "OUT_BYTES": 0x009,
}
COUNTERS = [name for name in REGISTERS if name not in ("STATUS", "WINDOW")]


@dataclass
class DlciState:
    enable: bool = False
    reset_request: bool = False
    resync: bool = False
    sequence: int = 0
    total: int = 0
    history: bytearray = field(default_factory=bytearray)
    heads: list = field(default_factory=lambda: [None] * lzs.HASH_ENTRIES)

    @property
    def reset_pending(self):
        return self.reset_request or self.resync

    @property
    def wrapped(self):
        return self.total >= lzs.HISTORY_BYTES

    @property
    def fill(self):
        return min(self.total, lzs.HISTORY_BYTES)

    @property
    def write_position(self):
        return self.total % lzs.HISTORY_BYTES

    def read_word(self):
        """READ_DLCI data."""
        return (
            (self.enable << 15)
            | (self.resync << 14)
            | (self.reset_request << 13)
            | (self.wrapped << 12)
            | self.sequence
        )

    def append(self, payload):
        self.history += payload
        del self.history[:-lzs.HISTORY_BYTES]
        self.total += len(payload)


@dataclass
class OutputFrame:
    index: int
    dlci: int
    address: bytes
    passthrough: bool
    reset_ack: bool
    sequence: int
    payload: bytes
    history: bytes
    stream: bytes
    frame: bytes


class ChipModel:
    def __init__(self, window=128):
        self.window = window
        self.reset_chip()

    def reset_chip(self):
        """rst_n: directory cleared, counters zero."""
        self.directory = [DlciState() for _ in range(DLCIS)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.overrun = False
        self.resident = set()
        self.sent = 0

    def state(self, dlci):
        return self.directory[dlci]

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    # ring commands

    def enable(self, dlci):
        entry = self.directory[dlci]
        entry.enable = True
        entry.reset_request = True

    def disable(self, dlci):
        self.directory[dlci].enable = False

    def reset_request(self, dlci):
        self.directory[dlci].reset_request = True

    def read_dlci(self, dlci):
        return self.directory[dlci].read_word()

    def read_register(self, address):
        if address == REGISTERS["STATUS"]:
            value = (1 << 15) | (self.overrun << 11)
            self.overrun = False
            return value
        if address == REGISTERS["WINDOW"]:
            return self.window
        for name, register in REGISTERS.items():
            if register == address:
                return self.counters[name]
        return 0

    def reset_core(self, resident=None):
        """Core-side reset. Every DLCI held in a slot gets a resynchronization pending.

        Between frames, with the drains finished, only the last frame's DLCI is held.
        A testbench that resets during traffic names the resident DLCIs itself.
        """
        held = self.resident if resident is None else set(resident)
        for dlci in held:
            self.directory[dlci].resync = True
        self.resident = set()

    def reset_frame(self):
        """Frame-side reset between frames: no frame is lost or changed."""

    # frames

    def aborted(self):
        self.count("RUNT_DROPS")

    def frame(self, data):
        """Take one input frame, address included. Returns the OutputFrame or None if dropped."""
        data = bytes(data)
        if len(data) < frf9.MIN_FRAME:
            self.count("RUNT_DROPS")
            return None
        if len(data) > frf9.MAX_FRAME:
            self.count("OVERSIZE_DROPS")
            return None
        self.count("RX_FRAMES")

        address = data[:2]
        payload = data[2:]
        dlci = frf9.dlci_of(address)
        entry = self.directory[dlci]
        self.resident = {dlci}
        self.sent += 1

        if not entry.enable:
            self.count("PASS_FRAMES")
            self.count("TX_FRAMES")
            return OutputFrame(self.sent, dlci, address, True, False, 0, payload, b"", b"", data)

        reset_ack = entry.reset_pending
        if reset_ack:
            entry.reset_request = False
            entry.resync = False
            entry.sequence = 0
            entry.total = 0
            entry.history = bytearray()
            # A trace has no slot timing, so the context is taken to be loaded, which empties the
            # head table.
            entry.heads = [None] * lzs.HASH_ENTRIES
            self.count("RESET_ACKS")

        history = bytes(entry.history)
        stream = lzs.encode(lzs.choose_tokens(payload, history, entry.total, entry.heads, self.window))
        sequence = entry.sequence
        entry.sequence = (sequence + 1) & 0xFF
        entry.append(payload)

        self.count("TX_FRAMES")
        self.count("IN_BYTES", len(payload))
        self.count("OUT_BYTES", len(stream))
        frame = frf9.build(address, reset_ack, sequence, stream)
        return OutputFrame(self.sent, dlci, address, False, reset_ack, sequence, payload, history, stream, frame)


class Peer:
    """Decoder at the far end. Checks the chip's output frames against the model's."""

    def __init__(self):
        self.histories = {}

    def check(self, expected, actual):
        """Return a list of faults of one captured output frame, empty if it is correct."""
        actual = bytes(actual)
        if expected.passthrough:
            return [] if actual == expected.frame else ["passthrough frame differs from its input"]

        try:
            address, reset_ack, sequence, stream = frf9.parse(actual)
        except frf9.FrameError as error:
            return [str(error)]
        faults = []
        if address != expected.address:
            faults.append(f"address {address.hex()} instead of {expected.address.hex()}")
        if reset_ack != expected.reset_ack:
            faults.append(f"R = {int(reset_ack)} instead of {int(expected.reset_ack)}")
        if sequence != expected.sequence:
            faults.append(f"sequence {sequence} instead of {expected.sequence}")
        if len(actual) > frf9.max_output_bytes(len(expected.payload)):
            faults.append(f"{len(actual)} bytes, over the largest output")

        history = bytearray() if expected.reset_ack else self.histories.get(expected.dlci, bytearray())
        try:
            payload = lzs.decompress(stream, history)
        except lzs.LzsError as error:
            faults.append(f"stream does not decode: {error}")
            payload = None
        if payload is not None and payload != expected.payload:
            faults.append("stream decodes to another payload")

        history += expected.payload
        del history[:-lzs.HISTORY_BYTES]
        self.histories[expected.dlci] = history
        return faults
