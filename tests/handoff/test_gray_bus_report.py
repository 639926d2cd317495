# ----------------------------------------------------------------------------
# test_gray_bus_report.py  -  hand-off Gray-bus report on spoiled sessions
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "checks" / "tests" / "gray_bus_report"
HANDOFF = Path(os.environ.get("HANDOFF_DIR", ROOT / "build" / "flow" / "handoff"))
REPORT = ROOT / "scripts" / "gray_bus_report.py"
MODES = ["func", "shift"]
CORNERS = ["SS", "FF", "TT"]


class GrayBusReport(unittest.TestCase):

    def sessions(self, name):
        """A copy of the built sessions to spoil."""
        built = HANDOFF / "gray_bus"
        if not (built / "func-SS.bits").is_file():
            raise FileNotFoundError(f"no Gray-bus sessions in {built}")
        folder = BUILD / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(built, folder)
        return folder

    def report(self, folder):
        result = subprocess.run([sys.executable, str(REPORT), str(folder), "--modes", *MODES, "--corners", *CORNERS,
                                 "--output", str(folder / "report.rpt")], capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_passes_on_the_sessions(self):
        status, output = self.report(self.sessions("good"))
        self.assertEqual(status, 0, output)
        self.assertIn("gray bus report: pass, 48 of 48", output)

    def test_fails_on_a_slow_bit(self):
        """Bit 2 of lane 1's read pointer 800 ps late at shift FF fails that row alone."""
        folder = self.sessions("slow")
        bits = folder / "shift-FF.bits"
        lines = []
        for line in bits.read_text().splitlines():
            fields = line.split("\t")
            if fields[:3] == ["bit", "lane1 read pointer", "2"]:
                fields[3] = "800.0"
            lines.append("\t".join(fields))
        bits.write_text("\n".join(lines) + "\n")
        status, output = self.report(folder)
        self.assertEqual(status, 1, output)
        self.assertIn("lane1 read pointer, shift FF: delay 800.0 ps over 720", output)
        self.assertIn("gray bus report: FAIL, 47 of 48", output)

    def test_fails_on_a_missing_session(self):
        folder = self.sessions("missing")
        (folder / "func-TT.bits").unlink()
        status, output = self.report(folder)
        self.assertEqual(status, 1, output)
        self.assertIn("no result: func TT", output)

    def test_fails_on_an_unparsed_line(self):
        folder = self.sessions("unparsed")
        with open(folder / "func-SS.bits", "a") as bits:
            bits.write("bit\tlane0 write pointer\n")
        status, output = self.report(folder)
        self.assertEqual(status, 1, output)
        self.assertIn("unparsed line", output)


if __name__ == "__main__":
    unittest.main()
