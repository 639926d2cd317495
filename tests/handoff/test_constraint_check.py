# ----------------------------------------------------------------------------
# test_constraint_check.py  -  constraint comparison against spoiled inputs
# ----------------------------------------------------------------------------

import os
import re
import shlex
import shutil
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "checks" / "tests" / "constraint_check"
HANDOFF = Path(os.environ.get("HANDOFF_DIR", ROOT / "build" / "flow" / "handoff"))
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "delavan_duc" / "base"
COMPARE = ROOT / "scripts" / "constraint_compare.py"
SLACKS = ROOT / "scripts" / "port_slacks.tcl"
CHECK = HANDOFF / "constraint_check"

PORT = "lane_data0[0]"
SHIFT = 50.0


def compare(folder):
    return subprocess.run([sys.executable, str(COMPARE), str(folder), "--modes", "shift", "--corners", "SS"],
                          capture_output=True, text=True)


def pair(name, handoff_text):
    """A folder with the built project side of shift at SS and the given hand-off side."""
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(CHECK / "own_shift_SS.slacks", folder / "own_shift_SS.slacks")
    (folder / "handoff_shift_SS.slacks").write_text(handoff_text)
    return folder


class ConstraintCheck(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.run_command = shlex.split(os.environ.get("LAYOUT_RUN", ""))
        if not cls.run_command:
            raise RuntimeError("LAYOUT_RUN does not name the layout tool's command (make handoff-test sets it)")
        cls.libs = os.environ.get("SS_LIBS", "").split()
        if not cls.libs:
            raise RuntimeError("SS_LIBS does not name the SS libraries (make handoff-test sets it)")
        for path in (CHECK / "own_shift_SS.slacks", CHECK / "handoff_shift_SS.slacks",
                     HANDOFF / "delavan_duc_shift_SS.sdc", RESULTS / "6_final.odb", RESULTS / "6_final.spef"):
            if not path.is_file():
                raise FileNotFoundError(f"no hand-off result {path}")

    def test_passes_on_the_built_files(self):
        """The slacks of the built constraints agree."""
        result = compare(pair("good", (CHECK / "handoff_shift_SS.slacks").read_text()))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^constraint comparison: pass$")

    def test_fails_on_a_hold_miss(self):
        """A negative handed-off slack fails as a miss, even where both sides agree."""
        own = (CHECK / "own_shift_SS.slacks").read_text()
        pattern = re.compile(r"^(input " + re.escape(PORT) + r" hold) (\S+)$", re.M)
        spoiled, count = pattern.subn(r"\1 -3.5", own)
        self.assertEqual(count, 1, "the port's hold slack was not found once")
        folder = pair("miss", spoiled)
        (folder / "own_shift_SS.slacks").write_text(spoiled)
        result = compare(folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(f"shift SS: input {PORT} hold: -3.5 ps under the handed-off constraints, a miss", result.stdout)
        self.assertNotIn("handed off against", result.stdout)

    def test_fails_on_a_changed_input_delay(self):
        """Handed-off constraints with one input budget 50 ps larger fail on that port's setup alone."""
        text = (HANDOFF / "delavan_duc_shift_SS.sdc").read_text()
        pattern = re.compile(r"^(set_input_delay )(\S+)( .*-max .*\[get_ports \{" + re.escape(PORT) + r"\}\])$", re.M)
        spoiled, count = pattern.subn(lambda match: f"{match[1]}{float(match[2]) + SHIFT:.4f}{match[3]}", text)
        self.assertEqual(count, 1, "the port's input delay was not found once")
        folder = BUILD / "later"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "spoiled.sdc").write_text(spoiled)
        shutil.copy(CHECK / "own_shift_SS.slacks", folder / "own_shift_SS.slacks")
        environment = dict(os.environ, ODB_FILE=str(RESULTS / "6_final.odb"), SPEF_FILE=str(RESULTS / "6_final.spef"),
                           SDC_FILE=str(folder / "spoiled.sdc"), LIBS=" ".join(self.libs),
                           SLACKS_FILE=str(folder / "handoff_shift_SS.slacks"))
        session = subprocess.run(self.run_command + [str(SLACKS)], env=environment, capture_output=True, text=True)
        self.assertEqual(session.returncode, 0, session.stdout[-2000:] + session.stderr[-2000:])
        result = compare(folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        failed = re.findall(r"^shift SS: (\S+ \S+ \S+): (\S+) ps handed off against (\S+) ps$", result.stdout, re.M)
        self.assertEqual([name for name, handed, own in failed], [f"input {PORT} setup"], result.stdout)
        self.assertAlmostEqual(float(failed[0][2]) - float(failed[0][1]), SHIFT, delta=0.2)

    def test_fails_on_a_port_timed_on_one_side(self):
        """A port that only one side times fails."""
        text = (CHECK / "handoff_shift_SS.slacks").read_text()
        spoiled, count = re.subn(rf"^(input {re.escape(PORT)} hold) \S+$", r"\1 none", text, count=1, flags=re.M)
        self.assertEqual(count, 1)
        result = compare(pair("untimed", spoiled))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, rf"(?m)^shift SS: input {re.escape(PORT)} hold: timed only under the project's")

    def test_fails_on_a_missing_port(self):
        """A hand-off side without a port fails."""
        text = (CHECK / "handoff_shift_SS.slacks").read_text()
        spoiled = "".join(line for line in text.splitlines(True) if not line.startswith(f"input {PORT} "))
        result = compare(pair("missing", spoiled))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, rf"(?m)^shift SS: input {re.escape(PORT)} setup: not in the handed-off")

    def test_fails_on_an_unparsed_line(self):
        """A line that the comparison cannot read fails it."""
        text = (CHECK / "handoff_shift_SS.slacks").read_text() + "input scan_en setup 1.0 ps\n"
        result = compare(pair("unparsed", text))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^shift SS: .*handoff_shift_SS\.slacks:\d+: unparsed line")

    def test_fails_on_a_missing_file(self):
        """A missing slack file fails."""
        folder = BUILD / "nofile"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copy(CHECK / "own_shift_SS.slacks", folder / "own_shift_SS.slacks")
        result = compare(folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^shift SS: .*handoff_shift_SS\.slacks: missing$")


if __name__ == "__main__":
    unittest.main()
