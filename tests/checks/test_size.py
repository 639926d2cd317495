# ----------------------------------------------------------------------------
# test_size.py  -  size check on layouts of known cell counts
# ----------------------------------------------------------------------------

import subprocess
import sys
import unittest

from spoil import BUILD, ROOT


def layout(cells, fillers):
    """A DEF whose COMPONENTS hold the given standard cells, fillers and one macro."""
    lines = [f"- cell_{index} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(cells)]
    lines += [f"- FILLER_{index} FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(fillers)]
    lines.append("- u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;")
    return "\n".join(["DESIGN test ;", f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN", ""])


class Size(unittest.TestCase):

    def run_check(self, name, cells, fillers):
        folder = BUILD / "size"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(layout(cells, fillers))
        return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_size.py"), str(folder / name)],
                              capture_output=True, text=True)

    def test_passes_near_the_target(self):
        """50,000 cells pass, and fillers do not count."""
        result = self.run_check("near.def", 50000, 20000)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("size: 50000 placed standard cells and 1 macros", result.stdout)

    def test_fails_far_over_the_target(self):
        """60,000 cells are more than about 50,000."""
        result = self.run_check("over.def", 60000, 0)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("FAIL"), result.stdout)


if __name__ == "__main__":
    unittest.main()
