# ----------------------------------------------------------------------------
# test_layout.py  -  scan enable check on the reports of a layout
# ----------------------------------------------------------------------------

import math
import os
import pathlib
import re
import unittest

from test_judge import judge

FOLDER = pathlib.Path(os.environ.get("SCAN_ENABLE_DIR", "build/checks/scan_enable"))
PERIOD_PS = float(os.environ.get("SCAN_ENABLE_PERIOD_PS", "nan"))
MARGIN_PS = float(os.environ.get("SCAN_ENABLE_MARGIN_PS", "nan"))


class Layout(unittest.TestCase):

    def setUp(self):
        self.reports = [FOLDER / "SS.rpt", FOLDER / "FF.rpt"]
        for report in self.reports:
            self.assertTrue(report.is_file(), f"no report {report}: run make scan-enable-timing first")
        self.assertFalse(math.isnan(PERIOD_PS) or math.isnan(MARGIN_PS),
                         "SCAN_ENABLE_PERIOD_PS and SCAN_ENABLE_MARGIN_PS are not set")

    def test_layout_passes(self):
        result = judge(*self.reports, period=PERIOD_PS, margin=MARGIN_PS)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "scan enable check: PASS")

    def test_bound_under_latest_fails(self):
        """A bound 0.1 ps under the latest gate's need fails."""
        result = judge(*self.reports, period=PERIOD_PS, margin=MARGIN_PS)
        latest = float(re.search(r"^scan enable SS: \d+ gates, latest ([\d.]+) ps", result.stdout, re.M)[1])
        result = judge(*self.reports, period=PERIOD_PS, margin=PERIOD_PS - latest + 0.1)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^scan enable SS: .*FAIL, [1-9]\d* late, 0 with negative hold$")
        self.assertEqual(result.stdout.splitlines()[-1], "scan enable check: FAIL")


if __name__ == "__main__":
    unittest.main()
