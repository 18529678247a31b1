"""Stac LZS compressor and decoder with the chip's 2,048-byte history."""

HISTORY_BYTES = 2048
MAX_OFFSET = 2047
SHORT_OFFSET_LIMIT = 127
MIN_MATCH = 2


class LzsError(ValueError):
    pass


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.accumulator = 0
        self.count = 0

    def put(self, value, width):
        self.accumulator = (self.accumulator << width) | value
        self.count += width
        while self.count >= 8:
            self.count -= 8
            self.data.append((self.accumulator >> self.count) & 0xFF)
        self.accumulator &= (1 << self.count) - 1

    def flush(self):
        if self.count:
            self.data.append((self.accumulator << (8 - self.count)) & 0xFF)
            self.accumulator = 0
            self.count = 0
        return bytes(self.data)


class BitReader:
    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0

    def get(self, width):
        value = 0
        for _ in range(width):
            byte_index = self.position >> 3
            if byte_index >= len(self.data):
                raise LzsError("stream ends before the end marker")
            bit = (self.data[byte_index] >> (7 - (self.position & 7))) & 1
            value = (value << 1) | bit
            self.position += 1
        return value

    def check_tail(self):
        # The end marker is followed by zero padding to the byte and nothing else.
        while self.position & 7:
            if self.get(1):
                raise LzsError("padding after the end marker is not zero")
        if self.position >> 3 != len(self.data):
            raise LzsError("bytes after the end marker")


def length_code(length):
    """Return (value, width) of the length code."""
    if length < MIN_MATCH:
        raise ValueError("match shorter than two bytes")
    if length <= 4:
        return length - 2, 2
    if length <= 7:
        return 0b1100 | (length - 5), 4
    rest = length - 8
    full, last = divmod(rest, 15)
    width = 4 + 4 * full + 4
    value = 0b1111
    for _ in range(full):
        value = (value << 4) | 0b1111
    value = (value << 4) | last
    return value, width


def match_bits(offset, length):
    prefix = 2 + (7 if offset <= SHORT_OFFSET_LIMIT else 11)
    return prefix + length_code(length)[1]


def _put_match(writer, offset, length):
    if offset <= SHORT_OFFSET_LIMIT:
        writer.put(0b11, 2)
        writer.put(offset, 7)
    else:
        writer.put(0b10, 2)
        writer.put(offset, 11)
    writer.put(*length_code(length))


def _put_end(writer):
    writer.put(0b11, 2)
    writer.put(0, 7)


def compress(payload, history=b"", max_candidates=64):
    """Greedy LZS of payload against history (the bytes that both sides hold)."""
    history = bytes(history)[-HISTORY_BYTES:]
    data = history + bytes(payload)
    start = len(history)
    end = len(data)
    heads = {}

    def insert(position):
        if position + 1 < end:
            heads.setdefault(data[position:position + 2], []).append(position)

    for position in range(max(0, start - MAX_OFFSET), start):
        insert(position)

    writer = BitWriter()
    i = start
    while i < end:
        best_length = 0
        best_offset = 0
        chain = heads.get(data[i:i + 2]) if i + 1 < end else None
        if chain:
            limit = end - i
            for candidate in reversed(chain[-max_candidates:]):
                offset = i - candidate
                if offset > MAX_OFFSET:
                    break
                length = 2
                while length < limit and data[candidate + length] == data[i + length]:
                    length += 1
                if length > best_length:
                    best_length = length
                    best_offset = offset
                    if length == limit:
                        break

        if best_length >= MIN_MATCH:
            _put_match(writer, best_offset, best_length)
            for position in range(i, i + best_length):
                insert(position)
            i += best_length
        else:
            writer.put(0, 1)
            writer.put(data[i], 8)
            insert(i)
            i += 1

    _put_end(writer)
    return writer.flush()


def _read_length(reader):
    code = reader.get(2)
    if code < 3:
        return code + 2
    code = reader.get(2)
    if code < 3:
        return code + 5
    length = 8
    while True:
        nibble = reader.get(4)
        length += nibble
        if nibble < 15:
            return length


def tokens(stream):
    """List the tokens of a stream: ('literal', byte) and ('match', offset, length)."""
    reader = BitReader(stream)
    result = []
    while True:
        if reader.get(1) == 0:
            result.append(("literal", reader.get(8)))
            continue
        if reader.get(1):
            offset = reader.get(7)
            if offset == 0:
                break
        else:
            offset = reader.get(11)
            if offset == 0:
                raise LzsError("11-bit offset of zero")
        result.append(("match", offset, _read_length(reader)))
    reader.check_tail()
    return result


def decompress(stream, history=b""):
    """Decode one frame's stream. Raises LzsError on any malformed stream."""
    buffer = bytearray(bytes(history)[-HISTORY_BYTES:])
    start = len(buffer)
    for token in tokens(stream):
        if token[0] == "literal":
            buffer.append(token[1])
            continue
        _, offset, length = token
        if offset > len(buffer):
            raise LzsError(f"offset {offset} reaches before the history ({len(buffer)} bytes held)")
        for _ in range(length):
            buffer.append(buffer[-offset])
    return bytes(buffer[start:])
