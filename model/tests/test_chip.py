import unittest

from model import frf9, lzs
from model.chip import ChipModel, Peer


def frame(dlci, payload):
    return frf9.address_of(dlci) + payload


class DirectoryTest(unittest.TestCase):
    def setUp(self):
        self.chip = ChipModel()

    def test_cleared_after_reset(self):
        self.assertEqual(self.chip.read_dlci(0), 0)
        self.assertEqual(self.chip.read_dlci(1023), 0)
        self.assertEqual(self.chip.read_register(0x000), 0x8000)
        self.assertEqual(self.chip.read_register(0x001), 128)

    def test_disabled_is_copied(self):
        data = frame(5, b"plain")
        out = self.chip.frame(data)
        self.assertTrue(out.passthrough)
        self.assertEqual(out.frame, data)
        self.assertEqual(self.chip.counters["PASS_FRAMES"], 1)
        self.assertEqual(self.chip.counters["TX_FRAMES"], 1)
        self.assertEqual(self.chip.counters["IN_BYTES"], 0)

    def test_enable_then_frames(self):
        self.chip.enable(100)
        self.assertEqual(self.chip.read_dlci(100), 0xA000)
        results = [self.chip.frame(frame(100, b"payload %d" % index)) for index in range(3)]
        self.assertEqual([out.reset_ack for out in results], [True, False, False])
        self.assertEqual([out.sequence for out in results], [0, 1, 2])
        self.assertEqual(self.chip.read_dlci(100), 0x8003)
        entry = self.chip.state(100)
        self.assertEqual(entry.fill, 27)
        self.assertEqual(entry.write_position, 27)
        self.assertEqual(self.chip.counters["RESET_ACKS"], 1)
        self.assertEqual(self.chip.counters["IN_BYTES"], 27)
        self.assertEqual(self.chip.counters["OUT_BYTES"], sum(len(out.stream) for out in results))

    def test_reset_request(self):
        self.chip.enable(9)
        self.chip.frame(frame(9, b"abcabcabc"))
        self.chip.frame(frame(9, b"abcabcabc"))
        self.chip.reset_request(9)
        self.assertEqual(self.chip.read_dlci(9) & 0x6000, 0x2000)
        out = self.chip.frame(frame(9, b"abcabcabc"))
        self.assertTrue(out.reset_ack)
        self.assertEqual(out.sequence, 0)
        self.assertEqual(out.history, b"")
        self.assertEqual(out.stream, lzs.compress(b"abcabcabc"))

    def test_disable_and_enable(self):
        self.chip.enable(3)
        self.chip.frame(frame(3, b"one"))
        self.chip.disable(3)
        self.assertTrue(self.chip.frame(frame(3, b"two")).passthrough)
        self.chip.enable(3)
        out = self.chip.frame(frame(3, b"three"))
        self.assertTrue(out.reset_ack)
        self.assertEqual(out.sequence, 0)

    def test_sequence_wraps(self):
        self.chip.enable(1)
        for index in range(257):
            out = self.chip.frame(frame(1, b"x"))
        self.assertEqual(out.sequence, 0)
        self.assertFalse(out.reset_ack)

    def test_history_wrap(self):
        self.chip.enable(2)
        for index in range(4):
            self.chip.frame(frame(2, bytes([index]) * 700))
        entry = self.chip.state(2)
        self.assertTrue(entry.wrapped)
        self.assertEqual(entry.fill, 2048)
        self.assertEqual(entry.write_position, 2800 % 2048)
        self.assertEqual(self.chip.read_dlci(2), 0x9004)

    def test_drops(self):
        self.assertIsNone(self.chip.frame(b"\x00\x01"))
        self.assertIsNone(self.chip.frame(bytes(1601)))
        self.chip.aborted()
        self.assertIsNotNone(self.chip.frame(bytes(1600)))
        self.assertIsNotNone(self.chip.frame(bytes(3)))
        counters = self.chip.counters
        self.assertEqual(counters["RUNT_DROPS"], 2)
        self.assertEqual(counters["OVERSIZE_DROPS"], 1)
        self.assertEqual(counters["RX_FRAMES"], 2)

    def test_counters_wrap(self):
        self.chip.count("IN_BYTES", 0xFFFF)
        self.chip.count("IN_BYTES", 2)
        self.assertEqual(self.chip.counters["IN_BYTES"], 1)

    def test_core_reset_marks_last_dlci(self):
        self.chip.enable(10)
        self.chip.enable(11)
        self.chip.frame(frame(10, b"first"))
        self.chip.frame(frame(11, b"second"))
        self.chip.reset_core()
        self.assertEqual(self.chip.read_dlci(11) & 0x6000, 0x4000)
        self.assertEqual(self.chip.read_dlci(10) & 0x6000, 0)
        self.assertTrue(self.chip.frame(frame(11, b"again")).reset_ack)
        self.assertFalse(self.chip.frame(frame(10, b"again")).reset_ack)

    def test_core_reset_named_dlcis(self):
        for dlci in (20, 21):
            self.chip.enable(dlci)
            self.chip.frame(frame(dlci, b"data"))
        self.chip.reset_core([20, 21])
        self.assertTrue(self.chip.frame(frame(20, b"data")).reset_ack)
        self.assertTrue(self.chip.frame(frame(21, b"data")).reset_ack)

    def test_rst_n(self):
        self.chip.enable(4)
        self.chip.frame(frame(4, b"data"))
        self.chip.reset_chip()
        self.assertEqual(self.chip.read_dlci(4), 0)
        self.assertEqual(self.chip.counters["RX_FRAMES"], 0)


class PeerTest(unittest.TestCase):
    def setUp(self):
        self.chip = ChipModel()
        self.chip.enable(7)
        self.expected = [self.chip.frame(frame(7, b"hello hello hello %d" % index)) for index in range(3)]
        self.expected.append(self.chip.frame(frame(8, b"copied")))

    def test_accepts_model_output(self):
        peer = Peer()
        for out in self.expected:
            self.assertEqual(peer.check(out, out.frame), [])

    def test_other_tokens_accepted(self):
        peer = Peer()
        out = self.expected[0]
        literals = lzs.BitWriter()
        for byte in out.payload:
            literals.put(byte, 9)
        literals.put(0b110000000, 9)
        actual = frf9.build(out.address, True, 0, literals.flush())
        self.assertEqual(peer.check(out, actual), [])

    def test_faults(self):
        peer = Peer()
        first = self.expected[0]
        self.assertEqual(peer.check(first, first.frame), [])
        second = self.expected[1]
        wrong_sequence = frf9.build(second.address, False, 5, second.stream)
        self.assertIn("sequence 5 instead of 1", peer.check(second, wrong_sequence))

        peer = Peer()
        wrong_flag = frf9.build(first.address, False, 0, first.stream)
        self.assertIn("R = 0 instead of 1", peer.check(first, wrong_flag))

        broken = bytearray(first.frame)
        broken[-1] ^= 0x01
        faults = Peer().check(first, bytes(broken))
        self.assertTrue(faults)

        copied = self.expected[3]
        self.assertTrue(Peer().check(copied, copied.frame + b"\x00"))


if __name__ == "__main__":
    unittest.main()
