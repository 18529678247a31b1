"""FRF.9 frame layout of the chip's output."""

CONTROL = 0x03
NLPID = 0xB0
HEADER_BYTES = 6
MIN_FRAME = 3
MAX_FRAME = 1600
RESET_ACK_FLAG = 0x40


class FrameError(ValueError):
    pass


def dlci_of(address):
    return ((address[0] >> 2) << 4) | (address[1] >> 4)


def address_of(dlci):
    """Q.922 two-byte address with C/R, FECN, BECN and DE clear."""
    if not 0 <= dlci < 1024:
        raise ValueError("DLCI out of range")
    return bytes([(dlci >> 4) << 2, ((dlci & 0xF) << 4) | 0x01])


def max_output_bytes(payload_bytes):
    """Largest output frame for a payload, as the activation reserves it."""
    return (9 * payload_bytes + 9 + 7) // 8 + HEADER_BYTES


def build(address, reset_ack, sequence, stream):
    dcp = RESET_ACK_FLAG if reset_ack else 0
    return bytes(address[:2]) + bytes([CONTROL, NLPID, dcp, sequence & 0xFF]) + bytes(stream)


def parse(frame):
    """Split a compressed output frame into (address, reset_ack, sequence, stream)."""
    if len(frame) < HEADER_BYTES + 2:
        raise FrameError("frame shorter than its header and an end marker")
    if frame[2] != CONTROL or frame[3] != NLPID:
        raise FrameError("control or NLPID byte is wrong")
    if frame[4] & ~RESET_ACK_FLAG & 0xFF:
        raise FrameError("DCP header has bits other than R set")
    return bytes(frame[:2]), bool(frame[4] & RESET_ACK_FLAG), frame[5], bytes(frame[6:])
