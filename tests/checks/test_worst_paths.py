# ----------------------------------------------------------------------------
# test_worst_paths.py  -  worst-path listing on small reports
# ----------------------------------------------------------------------------

import subprocess
import sys
import unittest

from spoil import BUILD, ROOT

PATH = """Startpoint: u_a.q_reg
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_b.d_reg
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

                    0.0260    0.0000    0.0000 ^ u_a.q_reg/CLK (DFFHQNx1_ASAP7_75t_R)
                    0.0278    0.0001    0.5699 ^ u_b.d_reg/D (DFFHQNx1_ASAP7_75t_R)
                                        0.5699   data arrival time
                                       {slack}   slack (MET)
"""


class WorstPaths(unittest.TestCase):

    def run_script(self, text):
        folder = BUILD / "worst_paths" / "func" / "SS"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "setup.rpt").write_text(text)
        return subprocess.run([sys.executable, str(ROOT / "scripts" / "worst_paths.py"), str(folder / "setup.rpt")],
                              capture_output=True, text=True)

    def test_lists_the_worst_first(self):
        result = self.run_script(PATH.format(slack="0.0300") + "\n" + PATH.format(slack="0.0124"))
        self.assertEqual(result.returncode, 0, result.stdout)
        rows = result.stdout.splitlines()[1:]
        self.assertTrue(rows[0].strip().startswith("12.4"), result.stdout)
        self.assertIn("u_a.q_reg -> u_b.d_reg/D", rows[0])

    def test_fails_on_a_path_without_slack(self):
        result = self.run_script(PATH.replace("{slack}   slack (MET)\n", ""))
        self.assertEqual(result.returncode, 2, result.stdout)

    def test_fails_on_an_empty_report(self):
        result = self.run_script("")
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()
