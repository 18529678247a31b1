import unittest

from model import frf9


class AddressTest(unittest.TestCase):
    def test_every_dlci(self):
        for dlci in range(1024):
            self.assertEqual(frf9.dlci_of(frf9.address_of(dlci)), dlci)

    def test_example(self):
        self.assertEqual(frf9.address_of(100).hex(), "1841")
        self.assertEqual(frf9.dlci_of(bytes([0x1B, 0x4F])), 100)


class FrameTest(unittest.TestCase):
    def test_header(self):
        frame = frf9.build(bytes([0x18, 0x41]), True, 7, b"\xc0\x00")
        self.assertEqual(frame.hex(), "184103b04007c000")
        self.assertEqual(frf9.parse(frame), (bytes([0x18, 0x41]), True, 7, b"\xc0\x00"))
        self.assertFalse(frf9.parse(frf9.build(bytes(2), False, 0, b"\xc0\x00"))[1])

    def test_bad_header(self):
        frame = bytearray(frf9.build(bytes(2), False, 0, b"\xc0\x00"))
        frame[4] = 0x80
        with self.assertRaises(frf9.FrameError):
            frf9.parse(bytes(frame))

    def test_largest_output(self):
        self.assertEqual(frf9.max_output_bytes(1598), 1805)
        self.assertEqual(frf9.max_output_bytes(1), 9)


if __name__ == "__main__":
    unittest.main()
