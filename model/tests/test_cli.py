import io
import os
import tempfile
import unittest

from model.__main__ import main
from model.trace import TraceError, parse

TRACE = """\
# two circuits, one reset request
enable 100
frame 100 text:hello rep:41:30
frame 100 text:hello rep:41:30
frame 7 hex:0102
raw 01
aborted
reset_req 100
frame 100 rand:1:200
read_dlci 100
read_reg RX_FRAMES
reset_core
read_dlci 100
"""


class CommandLineTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.trace = os.path.join(self.folder.name, "trace.txt")
        with open(self.trace, "w") as handle:
            handle.write(TRACE)

    def tearDown(self):
        self.folder.cleanup()

    def run_model(self, *arguments):
        out = io.StringIO()
        status = main([self.trace, *arguments], out)
        return status, out.getvalue().splitlines()

    def test_report(self):
        status, lines = self.run_model()
        self.assertEqual(status, 0)
        self.assertIn("compressed R=1 seq=0", lines[0])
        self.assertIn("compressed R=0 seq=1", lines[1])
        self.assertIn("passthrough out 4", lines[2])
        self.assertEqual(lines[3], "drop runt 1 bytes")
        self.assertEqual(lines[4], "drop aborted")
        self.assertIn("R=1 seq=0 payload 200", lines[5])
        self.assertEqual(lines[6], "read_dlci 100 data 0x8001")
        self.assertEqual(lines[7], "read_reg RX_FRAMES data 0x0004")
        self.assertEqual(lines[8], "read_dlci 100 data 0xc001")
        self.assertIn("100 1 10 1 200 200 0", lines)
        self.assertIn("RUNT_DROPS 2", lines)
        self.assertIn("RESET_ACKS 2", lines)

    def test_check_capture(self):
        status, lines = self.run_model("--hex")
        frames = [line.strip() for line in lines if line.startswith("  ")]
        capture = os.path.join(self.folder.name, "capture.txt")
        with open(capture, "w") as handle:
            handle.write("\n".join(frames) + "\n")
        status, lines = self.run_model("--check", capture)
        self.assertEqual(status, 0)
        self.assertEqual(lines[-1], "4 passed, 0 failed")

        frames[1] = frames[1][:10] + "05" + frames[1][12:]
        with open(capture, "w") as handle:
            handle.write("\n".join(frames) + "\n")
        status, lines = self.run_model("--check", capture)
        self.assertEqual(status, 1)
        self.assertEqual(lines[-1], "3 passed, 1 failed")

    def test_trace_errors(self):
        for text in ("frame 2000 hex:00", "enable", "frame 1 bad:00", "jump 3"):
            with self.subTest(text=text), self.assertRaises(TraceError):
                parse(text)


if __name__ == "__main__":
    unittest.main()
