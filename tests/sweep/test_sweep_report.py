#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_sweep_report.py  -  the sweep report on good and spoiled logs
# ----------------------------------------------------------------------------

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
REPORT = HERE / "sweep_report.py"

CASES = """\
# case  skew_ns  phases    order     reset    latency  seed
a01     0        0,0,0,0   0,1,2,3   none     100      1
a02     40       7,0,7,0   3,2,1,0   all      2704     2
"""


def log(case, reset, latency, measured, last="BENCH PASS", extra=()):
    lines = ["RUN test sweep, core_clk 904 ps, lane clocks 10848 ps, hclk 4000 ps",
             f"LATENCY strobe 1000 mark {1000 + measured} measured {measured} programmed {latency}",
             *extra,
             f"SWEEP result {case}: skew 39.776 ns, phases 791,0,791,0 ps, reset {reset}, latency {latency}, "
             f"measured {measured}, difference {measured - latency}",
             f"SUMMARY test sweep: 0 bench, 0 AHB and 0 output failures, 4 strobes",
             last,
             "- Verilator: $finish at 25us; walltime 0.4 s"]
    return "\n".join(lines) + "\n"


class SweepReport(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        (self.folder / "cases.txt").write_text(CASES)
        self.logs = self.folder / "rtl"
        self.logs.mkdir()
        (self.logs / "a01.log").write_text(log("a01", "none", 100, 100))
        (self.logs / "a02.log").write_text(log("a02", "all", 2704, 2704))

    def report(self):
        output = self.folder / "sweep.rpt"
        result = subprocess.run([sys.executable, str(REPORT), str(self.folder / "cases.txt"),
                                 "--variant", f"rtl={self.logs}", "--output", str(output)],
                                capture_output=True, text=True)
        text = output.read_text() if output.exists() else ""
        return result.returncode, text

    def assert_fails(self, reason):
        status, text = self.report()
        self.assertNotEqual(status, 0)
        self.assertIn(reason, text)
        self.assertTrue(text.rstrip().splitlines()[-1].startswith("SWEEP FAIL"))

    def test_good_logs_pass(self):
        status, text = self.report()
        self.assertEqual(status, 0, text)
        self.assertIn("a02   39.776     791,0,791,0  all    2704        2704      0", text)
        self.assertEqual(text.rstrip().splitlines()[-1],
                         "SWEEP PASS: 2 cases in 1 variants, largest difference 0 cycles")

    def test_difference_fails(self):
        (self.logs / "a02.log").write_text(log("a02", "all", 2704, 2705))
        self.assert_fails("a02: difference of 1 cycles")

    def test_missing_log_fails(self):
        (self.logs / "a01.log").unlink()
        self.assert_fails("a01: no log")

    def test_cut_log_fails(self):
        text = log("a01", "none", 100, 100)
        (self.logs / "a01.log").write_text(text[:text.index("SWEEP result")])
        self.assert_fails("a01: no result line")

    def test_unparsed_result_fails(self):
        (self.logs / "a01.log").write_text(log("a01", "none", 100, 100).replace("measured 100,", "measured ?,"))
        self.assert_fails("a01: no result line")

    def test_bench_failure_fails(self):
        (self.logs / "a01.log").write_text(
            log("a01", "none", 100, 100, last="BENCH FAIL", extra=["FAIL: 20000.0 ns output output 12 antenna 0"]))
        self.assert_fails("a01: FAIL: 20000.0 ns output output 12 antenna 0")

    def test_other_case_fails(self):
        (self.logs / "a01.log").write_text(log("a02", "all", 2704, 2704))
        self.assert_fails("a01: log is of another case")

    def test_unmeasured_latency_fails(self):
        text = log("a02", "all", 2704, 2704).replace("measured 2704, difference 0", "measured none, difference none")
        (self.logs / "a02.log").write_text(text)
        self.assert_fails("a02: latency not measured")


class SweepCases(unittest.TestCase):

    def test_committed_list_is_generated(self):
        result = subprocess.run([sys.executable, str(HERE / "sweep_cases.py"), "--check",
                                 str(ROOT / "tests/cases/sweep/cases.txt")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)


if __name__ == "__main__":
    unittest.main()
