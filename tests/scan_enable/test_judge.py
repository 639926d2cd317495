# ----------------------------------------------------------------------------
# test_judge.py  -  scan enable check on a made-up report and spoiled copies
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "scan_enable_check.py"
GOOD = ROOT / "tests" / "cases" / "scan_enable" / "good.rpt"

PERIOD_PS = 10000
MARGIN_PS = 4548


def judge(*reports, period=PERIOD_PS, margin=MARGIN_PS):
    command = [sys.executable, str(SCRIPT), *map(str, reports), "--period-ps", str(period), "--margin-ps", str(margin)]
    return subprocess.run(command, capture_output=True, text=True)


class Judge(unittest.TestCase):

    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = pathlib.Path(folder.name)
        self.lines = GOOD.read_text().splitlines()

    def spoiled(self, lines, name="SS"):
        path = self.folder / f"{name}.rpt"
        path.write_text("\n".join(lines) + "\n")
        return path

    def assertFails(self, result, text):
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(text, result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "scan enable check: FAIL")

    def test_made_up_report_passes(self):
        """Three gates that need at most 1,694 ps pass against 5,452 ps."""
        result = judge(GOOD)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("latest 1694.0 ps at u_engine/u_mac_0/u_result_gate/u_icg", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "scan enable check: PASS")

    def test_late_gate_fails(self):
        """The latest gate 3,800 ps later needs more than the bound."""
        gate, setup, hold, arrival, required, edge = self.lines[2].split()
        self.lines[2] = " ".join([gate, setup, hold, f"{float(arrival) + 3800:.1f}", required, edge])
        result = judge(self.spoiled(self.lines))
        self.assertFails(result, f"{gate}: needs 5494.0 ps, over 5452.0")
        self.assertIn("FAIL, 1 late, 0 with negative hold", result.stdout)

    def test_tight_bound_fails(self):
        """The made-up report against a bound of 1,500 ps."""
        result = judge(GOOD, margin=PERIOD_PS - 1500)
        self.assertFails(result, "FAIL, 1 late, 0 with negative hold")

    def test_negative_hold_fails(self):
        self.lines[4] = self.lines[4].replace(" 301.7 ", " -0.4 ")
        result = judge(self.spoiled(self.lines))
        self.assertFails(result, "u_ramp/u_gate/u_icg: hold -0.4 ps")

    def test_missing_report_fails(self):
        result = judge(self.folder / "FF.rpt")
        self.assertFails(result, "cannot read")

    def test_cut_report_fails(self):
        """A report without its summary line is a run that did not finish."""
        result = judge(self.spoiled(self.lines[:-1]))
        self.assertFails(result, "0 summary lines")

    def test_unparsed_line_fails(self):
        self.lines[2] = self.lines[2].replace("1759.8", "late")
        result = judge(self.spoiled(self.lines))
        self.assertFails(result, "cannot read 'u_engine")

    def test_short_line_fails(self):
        self.lines[2] = self.lines[2].rsplit(" ", 2)[0]
        result = judge(self.spoiled(self.lines))
        self.assertFails(result, "cannot read 'u_engine")

    def test_no_gate_fails(self):
        lines = self.lines[:2] + ["# scan enable timing: 0 gates, worst setup 0.0 ps, worst hold 0.0 ps, latest arrival 0.0 ps"]
        result = judge(self.spoiled(lines))
        self.assertFails(result, "lists no gate")

    def test_count_mismatch_fails(self):
        """The summary counts a gate that the table lacks."""
        result = judge(self.spoiled(self.lines[:3] + self.lines[4:]))
        self.assertFails(result, "lists 2 gates, its summary 3")

    def test_old_columns_fail(self):
        """A report of the former read, without required time and edge, is not judged."""
        lines = ["# gate  setup_ps  hold_ps  arrival_ps  (scan_en to SE)"] + self.lines[2:]
        result = judge(self.spoiled(lines))
        self.assertFails(result, "no column line")

    def test_corners_differ_fails(self):
        fast = self.lines[:4] + self.lines[5:]
        fast[-1] = fast[-1].replace(" 3 gates", " 2 gates")
        result = judge(self.spoiled(self.lines, "SS"), self.spoiled(fast, "FF"))
        self.assertFails(result, "the corners time different gates")


if __name__ == "__main__":
    unittest.main()
