# ----------------------------------------------------------------------------
# test_power_groups.py  -  power grouping on small instance tables
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "power_groups"
SCRIPT = ROOT / "scripts" / "power_groups.py"


def run(*folders):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, folders)], capture_output=True, text=True)


class PowerGroups(unittest.TestCase):

    def test_groups_and_fixed_power(self):
        """Each instance lands in its group, and the macros' fixed power is the rest of power_mw."""
        result = run(CASES / "good")
        self.assertEqual(result.returncode, 0, result.stdout)
        lines = {line[:40].strip(): line[40:].split() for line in result.stdout.splitlines()[1:]}
        self.assertEqual(lines["SRAM macros, Liberty power"], ["1", "3.0"])
        self.assertEqual(lines["SRAM macros, fixed power of the limits"], ["1", "5.0"])
        self.assertEqual(lines["registers"], ["1", "1.0"])
        self.assertEqual(lines["clock tree buffers and taps"], ["1", "0.5"])
        self.assertEqual(lines["clock gates"], ["1", "0.2"])
        self.assertEqual(lines["hold buffers"], ["1", "0.1"])
        self.assertEqual(lines["combinational logic"], ["1", "0.2"])

    def test_unparsed_power_fails(self):
        """A power value that does not parse stops the summary."""
        result = run(CASES / "bad")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("unparsed power unknown", result.stdout)

    def test_missing_folder_fails(self):
        """A sign-off folder without its power table stops the summary."""
        result = run(CASES / "absent")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("missing", result.stdout)


if __name__ == "__main__":
    unittest.main()
