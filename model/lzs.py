"""Stac LZS encoder with the chip's token choice, and decoder, with the 2,048-byte history."""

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


HASH_ENTRIES = 512
DEFAULT_WINDOW = 192

# Cycles of a byte in the engine's pipeline: its lookup's candidate reads go out in stages 5
# to 9, the hash run compares it in stage 13 and the history write follows in stage 14.
READ_FIRST_STAGE = 5
READ_LAST_STAGE = 9
RUN_STAGE = 13
WRITE_STAGE = 14


def hash3(first, second, third):
    """Head table index of the three bytes that start at a position."""
    return ((first << 1) ^ ((second & 0x0F) << 5) ^ (second >> 3) ^ third) & 0x1FF


def _lowest(vector):
    return (vector & -vector).bit_length()


class Context:
    """One DLCI as the engine sees it: history, bytes since the last reset, and head table.

    Each head table entry is None (empty) or the 11-bit position of the last byte that
    wrote it. The table is not a function of the history bytes alone: the last two bytes
    of each frame write no entry.
    """

    def __init__(self, window=DEFAULT_WINDOW):
        self.window = window
        self.history = bytearray()
        self.total = 0
        self.heads = [None] * HASH_ENTRIES

    @property
    def fill(self):
        return min(self.total, HISTORY_BYTES)

    def reset(self, clear_heads=True):
        """Reset acknowledge: empty history. A context kept in its slot keeps its head table."""
        self.history = bytearray()
        self.total = 0
        if clear_heads:
            self.heads = [None] * HASH_ENTRIES

    def copy(self):
        other = Context(self.window)
        other.history = bytearray(self.history)
        other.total = self.total
        other.heads = list(self.heads)
        return other

    def tokens(self, payload):
        """Tokens of one frame, as the engine chooses them. Updates the head table and history."""
        result = choose_tokens(payload, self.history, self.total, self.heads, self.window)
        self.history += payload
        del self.history[:-HISTORY_BYTES]
        self.total += len(payload)
        return result

    def compress(self, payload):
        return encode(self.tokens(payload))


def encode(token_list):
    writer = BitWriter()
    for token in token_list:
        if token[0] == "literal":
            writer.put(0, 1)
            writer.put(token[1], 8)
        else:
            _put_match(writer, token[1], token[2])
    _put_end(writer)
    return writer.flush()


def _hash_candidates(payload, position, fill, heads, window):
    """Distance of each byte's head table candidate, or None; writes the frame's entries."""
    distance = [None] * len(payload)
    for i in range(len(payload) - 2):
        index = hash3(payload[i], payload[i + 1], payload[i + 2])
        entry = heads[index]
        if entry is not None:
            gap = (position(i) - entry) % HISTORY_BYTES
            if window <= gap <= min(fill + i, HISTORY_BYTES):
                distance[i] = gap
        heads[index] = position(i)
    return distance


def choose_tokens(payload, history, total, heads, window=DEFAULT_WINDOW):
    """The engine's tokens for payload, against the last min(total, 2048) bytes of history.

    total counts the bytes since the DLCI's last reset, so the first payload byte is written
    at position total mod 2048. heads is the head table at the frame's start and is left as
    the frame leaves it. The payload is taken to reach the engine at one byte per cycle.
    """
    payload = bytes(payload)
    count = len(payload)
    fill = min(total, HISTORY_BYTES)
    data = (bytes(history)[-fill:] if fill else b"") + payload
    if len(data) != fill + count:
        raise ValueError("history shorter than its fill")
    start = total % HISTORY_BYTES

    def position(index):
        return (start + index) % HISTORY_BYTES

    def byte_at(index):
        return data[fill + index]

    distance = _hash_candidates(payload, position, fill, heads, window)

    # words each candidate still needs: bit 0 the word holding it, bit 1 the next one
    need = [0] * count
    for i, gap in enumerate(distance):
        if gap is not None:
            need[i] = 1 | (2 if (position(i) - gap) & 3 else 0)
    survived = [False] * count

    # hash run at stage 13, sharing the history read port with the candidate reads
    run_active = False
    run_offset = 0
    source = 0
    word_missing = False
    run_continue = [False] * (count + 1)
    run_any = [False] * (count + 1)
    run_offset_before = [0] * (count + 1)

    for cycle in range(count + WRITE_STAGE):
        request = None
        byte_index = cycle - RUN_STAGE
        if 0 <= byte_index < count:
            value = payload[byte_index]
            extend = False
            if run_active:
                source += 1
                entering = position(source) & 3 == 0
                extend = not (entering and word_missing) and byte_at(source) == value
            begin = False
            if not extend and survived[byte_index]:
                begin = byte_at(byte_index - distance[byte_index]) == value
            run_continue[byte_index] = extend
            run_any[byte_index] = extend or begin
            run_offset_before[byte_index] = run_offset
            if extend:
                if position(source) & 3 == 0:
                    request = ((position(source) >> 2) + 1) % 512
            elif begin:
                run_active = True
                run_offset = distance[byte_index]
                source = byte_index - run_offset
                word_missing = False
                if position(source) & 3 == 0:
                    request = ((position(source) >> 2) + 1) % 512
            else:
                run_active = False
        elif byte_index == count:
            run_active = False
            run_offset_before[count] = run_offset

        written = cycle - WRITE_STAGE
        write_word = position(written) >> 2 if 0 <= written < count else None

        # one read a cycle: the run's next word first, then the oldest candidate short of a word
        if request is not None:
            word_missing = request == write_word
        else:
            for stage in range(READ_LAST_STAGE, READ_FIRST_STAGE - 1, -1):
                index = cycle - stage
                if not 0 <= index < count or not need[index]:
                    continue
                if need[index] == 3 and stage == READ_LAST_STAGE:
                    continue
                second = not need[index] & 1
                word = (((position(index) - distance[index]) >> 2) + second) % 512
                if word != write_word:
                    need[index] &= ~(2 if second else 1)
                break

        index = cycle - READ_LAST_STAGE
        if 0 <= index < count and distance[index] is not None and need[index] == 0:
            survived[index] = True

    # window matcher and decision, byte by byte
    result = []
    vector = 0
    active = False
    window_live = False
    run_live = False
    length = 0
    first = 0

    def finish(offset):
        if length == 1:
            result.append(("literal", first))
        else:
            result.append(("match", offset, length))

    for byte_index in range(count + 1):
        lowest_before = _lowest(vector)
        if byte_index == count:
            if active:
                finish(lowest_before if window_live else run_offset_before[count])
            break
        value = payload[byte_index]
        equal = 0
        for offset in range(1, min(window, fill + byte_index) + 1):
            if byte_at(byte_index - offset) == value:
                equal |= 1 << (offset - 1)
        alive = vector & equal
        restart = alive == 0
        vector = equal if restart else alive

        window_on = window_live and not restart
        run_on = run_live and run_continue[byte_index]
        if active and (window_on or run_on):
            window_live = window_on
            run_live = run_on
            length += 1
            continue
        if active:
            finish(lowest_before if window_live else run_offset_before[byte_index])
        active = True
        window_live = vector != 0
        run_live = run_any[byte_index]
        length = 1
        first = value
    return result


def history_heads(history, frame_lengths=None):
    """Head table that frames of the given lengths, ending with history, leave behind.

    With no lengths the history is taken as one frame.
    """
    history = bytes(history)
    if frame_lengths is None:
        frame_lengths = [len(history)]
    if sum(frame_lengths) != len(history):
        raise ValueError("frame lengths do not add up to the history")
    heads = [None] * HASH_ENTRIES
    first = 0
    for length in frame_lengths:
        for i in range(first, first + length - 2):
            heads[hash3(history[i], history[i + 1], history[i + 2])] = i % HISTORY_BYTES
        first += length
    return heads


def compress(payload, history=b"", window=DEFAULT_WINDOW, heads=None):
    """The engine's stream of payload against history, its DLCI's bytes since the last reset.

    Without a head table the history is taken as one earlier frame.
    """
    history = bytes(history)
    if heads is None:
        heads = history_heads(history)
    else:
        heads = list(heads)
    return encode(choose_tokens(payload, history, len(history), heads, window))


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
