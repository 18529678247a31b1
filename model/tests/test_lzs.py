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


class RoundTripTest(unittest.TestCase):
    def round_trip(self, payload, history=b""):
        stream = lzs.compress(payload, history)
        self.assertEqual(lzs.decompress(stream, history), payload)
        self.assertLessEqual(len(stream), (9 * len(payload) + 9 + 7) // 8)
        return stream

    def test_runs_at_short_offset(self):
        for length in (8, 22, 23, 67, 68, 83, 1597):
            with self.subTest(length=length):
                stream = self.round_trip(b"\x00" * (length + 1))
                self.assertEqual(lzs.tokens(stream), [("literal", 0), ("match", 1, length)])

    def test_matches_at_long_offset(self):
        history = random_bytes(2, 2048)
        for length in (8, 22, 23, 67, 68, 83, 1597):
            with self.subTest(length=length):
                offset = 2047 if length == 1597 else 1500
                start = len(history) - offset
                payload = history[start:start + length]
                stream = self.round_trip(payload, history)
                self.assertEqual(lzs.tokens(stream), [("match", offset, length)])
        stream = lzs.compress(history[1:1598], history)
        self.assertEqual(len(stream), (441 + 9 + 7) // 8)

    def test_random_frame(self):
        payload = random_bytes(3, frf9.MAX_FRAME - 2)
        stream = self.round_trip(payload)
        frame = frf9.build(frf9.address_of(100), True, 0, stream)
        self.assertLessEqual(len(frame), 1806)
        self.assertLessEqual(len(frame), frf9.max_output_bytes(len(payload)))

    def test_far_candidates(self):
        history = random_bytes(4, 2048)
        for offset in range(2030, 2048):
            with self.subTest(offset=offset):
                start = len(history) - offset
                stream = self.round_trip(history[start:start + 8], history)
                self.assertEqual(lzs.tokens(stream), [("match", offset, 8)])

    def test_nothing_beyond_2047(self):
        history = random_bytes(5, 2048)
        stream = self.round_trip(history[:8], history)
        self.assertTrue(all(token[0] == "literal" for token in lzs.tokens(stream)))

    def test_history_wrap(self):
        history = b""
        frames = [random_bytes(10 + index, 500) for index in range(4)]
        for index in range(10):
            payload = frames[index % 4]
            stream = self.round_trip(payload, history)
            if index >= 4:
                self.assertEqual(lzs.tokens(stream), [("match", 2000, 500)])
            history = (history + payload)[-lzs.HISTORY_BYTES:]
        self.assertEqual(len(history), lzs.HISTORY_BYTES)

    def test_history_needed(self):
        history = random_bytes(7, 2048)
        stream = lzs.compress(history[100:400], history)
        with self.assertRaises(lzs.LzsError):
            lzs.decompress(stream, history[-1000:])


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
