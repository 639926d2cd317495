# ----------------------------------------------------------------------------
# test_fourstate.py  -  four-state check against an antenna valid without reset
# ----------------------------------------------------------------------------

import json
import unittest

from spoil import BUILD, ROOT, run_make

SOURCE = "rtl/duc_combiner.sv"


class FourState(unittest.TestCase):

    def test_fails_on_an_unreset_output(self):
        """ant_valid that holds itself and has no reset stays unknown."""
        text = (ROOT / SOURCE).read_text()
        spoiled = text.replace("      ant_valid <= 1'b0;\n", "", 1)
        spoiled = spoiled.replace("ant_valid <= fire;", "ant_valid <= fire | ant_valid;", 1)
        self.assertNotEqual(spoiled, text)
        self.assertEqual(spoiled.count("ant_valid <= fire | ant_valid;"), 1)
        folder = BUILD / "fourstate"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "duc_combiner.sv").write_text(spoiled)

        files = json.loads((ROOT / "design.json").read_text())["files"]
        files = [str(folder / "duc_combiner.sv") if name == SOURCE else name for name in files]
        status, output = run_make("fourstate-rtl", CHECK_RTL=" ".join(files), CHECKS_DIR=folder)
        self.assertNotEqual(status, 0, output)
        self.assertRegex(output, r"rtl: X at \d+ ps: ant_valid x")


if __name__ == "__main__":
    unittest.main()
