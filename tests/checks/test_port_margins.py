# ----------------------------------------------------------------------------
# test_port_margins.py  -  interface slack listing on small tables
# ----------------------------------------------------------------------------

import subprocess
import sys
import unittest

from spoil import BUILD, ROOT

TABLE = ("slack\tmax\tsetup\t0\t0.2302\tant_data[97]\tu_combiner.ant_data[97]/QN\n"
         "slack\tmin\thold\t0\t0.0117\tu_ahb.staging_data[6]/D\thwdata[6]\n"
         "slack\tmax\tsetup\t0\t0.0124\tu_b.q/D\tu_a.q/QN\n")


class PortMargins(unittest.TestCase):

    def run_script(self, text):
        run = BUILD / "port_margins"
        folder = run / "timing" / "func" / "SS"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "sta.tsv").write_text(text)
        return subprocess.run([sys.executable, str(ROOT / "scripts" / "port_margins.py"), str(run),
                               "--pairs", "func/SS"], capture_output=True, text=True)

    def test_lists_each_interface(self):
        result = self.run_script(TABLE)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"antenna out\s+setup\s+230\.2")
        self.assertRegex(result.stdout, r"AHB in\s+hold\s+11\.7")

    def test_fails_on_a_short_line(self):
        result = self.run_script("slack\tmax\tsetup\t0.1\n")
        self.assertEqual(result.returncode, 2, result.stdout)

    def test_fails_on_a_table_without_slack(self):
        result = self.run_script("port\tant_data[0]\toutput\n")
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()
