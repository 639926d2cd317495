# ----------------------------------------------------------------------------
# test_gray_bus.py  -  Gray bus check against one slow pointer bit
# ----------------------------------------------------------------------------

import re
import unittest

from spoil import BUILD, def_name, good_def, insert_buffers, run_make

STAGE = r"u_lane0\.u_reader\.u_write_pointer_sync\.sync_stage1\\\[3\\\]\S*"
BUFFERS = 16


class GrayBus(unittest.TestCase):

    def test_fails_on_a_slow_bit(self):
        """Sixteen buffers in front of bit 3 of lane 0's write pointer spread the bus past 200 ps."""
        text = good_def().read_text()
        stage = def_name(text, STAGE)
        folder = BUILD / "gray_bus"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "spoiled.def").write_text(insert_buffers(text, stage, "D", BUFFERS))

        status, output = run_make("gray-bus", CHECK_DEF=folder / "spoiled.def", CHECKS_DIR=folder,
                                  CHECK_MODES="func", CHECK_CORNERS="SS")
        self.assertNotEqual(status, 0, output)
        report = (folder / "gray_bus.rpt").read_text()
        row = re.search(r"^lane0 write pointer\s.*\s(\S+)$", report, re.M)
        self.assertIsNotNone(row, report)
        self.assertEqual(row[1], "FAIL")
        self.assertRegex(report, r"(?m)^lane0 write pointer: (skew [\d.]+ ps over 200|bit 3: [\d.]+ ps over 720.*)$")


if __name__ == "__main__":
    unittest.main()
