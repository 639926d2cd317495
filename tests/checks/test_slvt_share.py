# ----------------------------------------------------------------------------
# test_slvt_share.py  -  SLVT share check against a relabelled layout
# ----------------------------------------------------------------------------

import re
import subprocess
import sys
import unittest

from spoil import BUILD, ROOT, good_def


class SlvtShare(unittest.TestCase):

    def test_fails_over_the_limit(self):
        """Every second RVT cell turned SLVT takes the share past 32%."""
        text = good_def().read_text()
        turned = iter(range(10**9))
        spoiled = re.sub(r"(^\s*-\s+\S+\s+\w+_ASAP7_75t_)R(\s)",
                         lambda match: match[1] + ("SL" if next(turned) % 2 == 0 else "R") + match[2],
                         text, flags=re.M)
        folder = BUILD / "slvt_share"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "spoiled.def").write_text(spoiled)

        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "slvt_share.py"), str(folder / "spoiled.def")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        share = float(re.search(r"^slvt share: ([\d.]+)% .*: FAIL$", result.stdout, re.M)[1])
        self.assertGreater(share, 32.0)


if __name__ == "__main__":
    unittest.main()
