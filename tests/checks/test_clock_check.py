# ----------------------------------------------------------------------------
# test_clock_check.py  -  clock check against one late lane clock sink
# ----------------------------------------------------------------------------

import re
import unittest

from spoil import BUILD, def_name, good_def, insert_buffers, run_make

SINK = r"u_lane0\.u_writer\.write_pointer_gray\\\[0\\\]\S*"
BUFFERS = 12


class ClockCheck(unittest.TestCase):

    def test_fails_on_a_late_sink(self):
        """Twelve buffers in front of one lane register put it past the skew limit."""
        text = good_def().read_text()
        sink = def_name(text, SINK)
        folder = BUILD / "clock_check"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "spoiled.def").write_text(insert_buffers(text, sink, "CLK", BUFFERS))

        status, output = run_make("clock-check", CHECK_DEF=folder / "spoiled.def", CHECKS_DIR=folder,
                                  CHECK_MODES="func", CHECK_CORNERS="SS")
        self.assertNotEqual(status, 0, output)
        report = (folder / "clock_check.rpt").read_text()
        latest = re.search(r"^lane_clk0\s+latest\s+[\d.]+ ps\s+(\S+)$", report, re.M)
        self.assertIsNotNone(latest, report)
        self.assertEqual(latest[1], sink.replace("\\", "") + "/CLK")
        self.assertRegex(report, r"(?m)^lane_clk0: skew [\d.]+ ps over 80$")


if __name__ == "__main__":
    unittest.main()
