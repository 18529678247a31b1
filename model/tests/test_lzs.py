import random
import unittest

from model import frf9, lzs


def bits_to_bytes(bits):
    bits = bits.replace(" ", "")
    bits += "0" * (-len(bits) % 8)
    return bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))


def random_bytes(seed, count):
    generator = random.Random(seed)
    return bytes(generator.getrandbits(8) for _ in range(count))


class LengthCodeTest(unittest.TestCase):
    def test_codes(self):
        cases = {
            2: "00",
            3: "01",
            4: "10",
            5: "1100",
            6: "1101",
            7: "1110",
            8: "1111 0000",
            22: "1111 1110",
            23: "1111 1111 0000",
            37: "1111 1111 1110",
            38: "1111 1111 1111 0000",
        }
        for length, code in cases.items():
            value, width = lzs.length_code(length)
            self.assertEqual(format(value, f"0{width}b"), code.replace(" ", ""), length)

    def test_longest_match_bits(self):
        self.assertEqual(lzs.match_bits(2047, 1597), 441)
        self.assertEqual(lzs.match_bits(1, 2), 11)


class KnownStreamTest(unittest.TestCase):
    def test_literals_and_overlapping_match(self):
        expected = bits_to_bytes("0 01000001  0 01000010  11 0000010 1100  11 0000000")
        self.assertEqual(lzs.compress(b"ABABABA"), expected)
        self.assertEqual(lzs.decompress(expected), b"ABABABA")

    def test_empty_payload(self):
        self.assertEqual(lzs.compress(b""), bits_to_bytes("11 0000000"))
        self.assertEqual(lzs.decompress(bits_to_bytes("11 0000000")), b"")

    def test_long_offset(self):
        history = random_bytes(1, 300)
        stream = bits_to_bytes("10 00100101100 01  11 0000000")
        self.assertEqual(lzs.decompress(stream, history), history[:3])


def planted_history(blocks, length=2048, filler=0x2E):
    """Filler bytes with each (offset back, bytes) block placed that far before the end."""
    history = bytearray([filler] * length)
    for offset, block in blocks:
        history[length - offset:length - offset + len(block)] = block
    return bytes(history)


def unique_start(block, history):
    """True if no other three bytes of history share the hash of block's first three."""
    first = lzs.hash3(*block[:3])
    count = sum(lzs.hash3(*history[i:i + 3]) == first for i in range(len(history) - 2))
    return count == 1


def block_without(seed, count, avoid=0x2E):
    return bytes(byte if byte != avoid else 0x00 for byte in random_bytes(seed, count))


def planted_block(seed, count, offset):
    """A random block and a history holding it offset bytes back, its first hash unique there."""
    while True:
        block = block_without(seed, count)
        history = planted_history([(offset, block)])
        if unique_start(block, history):
            return block, history
        seed += 1000


class RoundTripTest(unittest.TestCase):
    def round_trip(self, payload, history=b"", **options):
        stream = lzs.compress(payload, history, **options)
        self.assertEqual(lzs.decompress(stream, history), payload)
        self.assertLessEqual(len(stream), (9 * len(payload) + 9 + 7) // 8)
        return stream

    def test_runs_at_short_offset(self):
        for length in (8, 22, 23, 67, 68, 83, 1597):
            with self.subTest(length=length):
                stream = self.round_trip(b"\x00" * (length + 1))
                self.assertEqual(lzs.tokens(stream), [("literal", 0), ("match", 1, length)])

    def test_matches_at_long_offset(self):
        for length in (8, 22, 23, 67, 68, 83, 1597):
            with self.subTest(length=length):
                offset = 2047 if length == 1597 else 1500
                block, history = planted_block(2 + length, length, offset)
                stream = self.round_trip(block, history)
                self.assertEqual(lzs.tokens(stream), [("match", offset, length)])

    def test_random_frame(self):
        payload = random_bytes(3, frf9.MAX_FRAME - 2)
        stream = self.round_trip(payload)
        frame = frf9.build(frf9.address_of(100), True, 0, stream)
        self.assertLessEqual(len(frame), 1806)
        self.assertLessEqual(len(frame), frf9.max_output_bytes(len(payload)))

    def test_far_candidates(self):
        for offset in range(2030, 2048):
            with self.subTest(offset=offset):
                block, history = planted_block(offset, 8, offset)
                stream = self.round_trip(block, history)
                self.assertEqual(lzs.tokens(stream), [("match", offset, 8)])

    def test_nothing_beyond_2047(self):
        block = block_without(5, 8)
        history = planted_history([(2048, block)])
        stream = self.round_trip(block, history)
        self.assertTrue(all(token[0] == "literal" for token in lzs.tokens(stream)))

    def test_history_wrap(self):
        context = lzs.Context()
        frames = [random_bytes(10 + index, 500) for index in range(4)]
        for index in range(10):
            history = bytes(context.history)
            stream = context.compress(frames[index % 4])
            self.assertEqual(lzs.decompress(stream, history), frames[index % 4])
            if index >= 4:
                longest = max(token[2] for token in lzs.tokens(stream) if token[0] == "match")
                self.assertIn(("match", 2000, longest), lzs.tokens(stream))
                self.assertGreater(longest, 350)
        self.assertEqual(len(context.history), lzs.HISTORY_BYTES)
        self.assertEqual(context.total, 5000)

    def test_history_needed(self):
        history = random_bytes(7, 2048)
        stream = lzs.compress(history[100:400], history)
        with self.assertRaises(lzs.LzsError):
            lzs.decompress(stream, history[-1000:])


class TokenChoiceTest(unittest.TestCase):
    def context(self, history, frame_lengths=None):
        context = lzs.Context()
        context.history = bytearray(history)
        context.total = len(history)
        context.heads = lzs.history_heads(history, frame_lengths)
        return context

    def test_hash(self):
        self.assertEqual(lzs.hash3(0x41, 0x42, 0x43), 0x089)
        self.assertEqual(lzs.hash3(0xFF, 0xFF, 0xFF), 0x1FE ^ 0x1E0 ^ 0x01F ^ 0x0FF)
        self.assertEqual(lzs.hash3(0x00, 0x08, 0x00), 0x101)

    def test_longer_hash_match_wins(self):
        # the window copy ends after two bytes, the hash run goes on
        history = planted_history([(1000, b"ABCDEFGHIJ"), (100, b"AB")])
        self.assertEqual(lzs.tokens(lzs.compress(b"ABCDEFGHIJ", history)), [("match", 1000, 10)])

    def test_window_wins_a_tie(self):
        # A frame ends after the window copy's first two bytes, so they write no head entry and
        # the table keeps the far copy. Both end at the same byte.
        history = planted_history([(1000, b"ABCD!"), (100, b"ABCD#")])
        context = self.context(history, [len(history) - 98, 98])
        self.assertEqual(context.tokens(b"ABCDZ"), [("match", 100, 4), ("literal", 0x5A)])

    def test_lowest_window_offset(self):
        history = planted_history([(150, b"ASDFG"), (60, b"ASDFG"), (20, b"ASDFH")])
        self.assertEqual(lzs.tokens(lzs.compress(b"ASDFG", history, window=192)), [("match", 60, 5)])

    def test_window_depth(self):
        history = planted_history([(150, b"ZXCVB")])
        self.assertEqual(lzs.tokens(lzs.compress(b"ZXCVB", history, window=192)), [("match", 150, 5)])
        self.assertEqual(lzs.tokens(lzs.compress(b"ZXCVB", history, window=64)), [("match", 150, 5)])
        # inside the window the hash search takes no candidate
        history = planted_history([(100, b"ZXCVB")])
        self.assertEqual(lzs.tokens(lzs.compress(b"ZXCVB", history, window=128)), [("match", 100, 5)])
        self.assertEqual(lzs.tokens(lzs.compress(b"ZXCVB", history, window=64)), [("match", 100, 5)])
        self.assertEqual(lzs.tokens(lzs.compress(b"ZXCVB", planted_history([(40, b"ZXCVB")]), window=192)),
                         [("match", 40, 5)])

    def test_last_entry_only(self):
        # the newer copy's entry hides the older, longer one
        history = planted_history([(1500, b"MNBVCX"), (800, b"MNB!")])
        tokens = lzs.tokens(lzs.compress(b"MNBVCX", history))
        self.assertEqual(tokens[0], ("match", 800, 3))

    def test_last_two_bytes_have_no_lookup(self):
        history = planted_history([(900, b"JK")])
        self.assertEqual(lzs.tokens(lzs.compress(b"\x01JK", history)),
                         [("literal", 0x01), ("literal", 0x4A), ("literal", 0x4B)])
        self.assertEqual(lzs.tokens(lzs.compress(b"\x01JK.", history)), [("literal", 0x01), ("match", 901, 3)])

    def test_candidate_dropped(self):
        # While a far match runs, every byte has a candidate, and their reads with the run's
        # continuation reads fill the port: the candidates of the first two bytes of a second
        # copy, which starts where the first one ends, are dropped.
        block = block_without(261, 40)
        other = block_without(661, 40)
        history = planted_history([(1600, block), (1000, other)])
        tokens = self.context(history).tokens(block + other)
        self.assertEqual(tokens, [("match", 1600, 40), ("literal", other[0]), ("literal", other[1]),
                                  ("match", 1040, 38)])
        self.assertEqual(self.context(history).tokens(other), [("match", 1000, 40)])

    def test_reset_keeps_or_empties_heads(self):
        first = b"." * 280 + b"PLANTED" + b"." * 100
        payload = b"y" * 280 + b"PL" + b"z" * 319 + b"PLANTED"
        cleared = lzs.Context()
        cleared.tokens(first)
        kept = cleared.copy()
        cleared.reset()
        kept.reset(clear_heads=False)
        self.assertNotIn(("match", 321, 2), cleared.tokens(payload))
        self.assertIn(("match", 321, 2), kept.tokens(payload))


class BrokenStreamTest(unittest.TestCase):
    def test_truncated(self):
        stream = lzs.compress(b"ABABABA")
        with self.assertRaises(lzs.LzsError):
            lzs.decompress(stream[:-1])

    def test_offset_before_history(self):
        with self.assertRaises(lzs.LzsError):
            lzs.decompress(bits_to_bytes("0 01000001  10 00000001010 00  11 0000000"))

    def test_zero_long_offset(self):
        with self.assertRaises(lzs.LzsError):
            lzs.decompress(bits_to_bytes("10 00000000000 00  11 0000000"))

    def test_padding_not_zero(self):
        with self.assertRaises(lzs.LzsError):
            lzs.decompress(bits_to_bytes("11 0000000 1"))

    def test_bytes_after_end(self):
        with self.assertRaises(lzs.LzsError):
            lzs.decompress(bits_to_bytes("11 0000000") + b"\x00")

    def test_flipped_bit(self):
        payload = random_bytes(8, 200)
        stream = bytearray(lzs.compress(payload))
        stream[0] ^= 0x80
        try:
            decoded = lzs.decompress(bytes(stream))
        except lzs.LzsError:
            return
        self.assertNotEqual(decoded, payload)


if __name__ == "__main__":
    unittest.main()
