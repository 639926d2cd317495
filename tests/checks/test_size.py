# ----------------------------------------------------------------------------
# test_size.py  -  size check on layouts of known cell counts
# ----------------------------------------------------------------------------

import subprocess
import sys
import unittest

from spoil import BUILD, ROOT

PLAN = "The planned size is 10,000 placed cells, with a\ntolerance of 3%.\n"

# Two clusters of two spares and a tie
SPARE_PLAN = "spare nand2 NAND2x1_ASAP7_75t_L 2\ntie TIELOx1_ASAP7_75t_L\ngrid 2 1\nbound 10\n"
SPARES = [f"spare_c{cluster:02d}_{name}" for cluster in range(2) for name in ("nand2_0", "nand2_1", "tie")]


def layout(cells, fillers, spares=SPARES):
    """A DEF whose COMPONENTS hold the given standard cells, fillers, spares and one macro."""
    lines = [f"- cell_{index} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(cells)]
    lines += [f"- FILLER_{index} FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(fillers)]
    lines += [f"- {name} {'TIELOx1' if name.endswith('tie') else 'NAND2x1'}_ASAP7_75t_L + PLACED ( 0 0 ) N ;"
              for name in spares]
    lines.append("- u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;")
    return "\n".join(["DESIGN test ;", f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN", ""])


class Size(unittest.TestCase):

    def run_check(self, name, cells, fillers, plan=PLAN, spares=SPARES, spare_plan=SPARE_PLAN):
        folder = BUILD / "size"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(layout(cells, fillers, spares))
        (folder / "plan.rst").write_text(plan)
        (folder / "spares.txt").write_text(spare_plan)
        return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_size.py"), str(folder / name),
                               "--spec", str(folder / "plan.rst"), "--spares", str(folder / "spares.txt")],
                              capture_output=True, text=True)

    def test_passes_at_the_plan(self):
        """The planned count passes, and neither fillers nor spares count."""
        result = self.run_check("plan.def", 10000, 20000)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("size: 10000 placed standard cells and 1 macros", result.stdout)
        self.assertIn("spares: 6 spare and tie cells, planned 6 (2 clusters of 3): pass", result.stdout)

    def test_passes_at_the_bounds(self):
        """The tolerance holds both ways, its bounds included."""
        for cells in (9700, 10300):
            result = self.run_check(f"bound_{cells}.def", cells, 0)
            self.assertEqual(result.returncode, 0, result.stdout)

    def test_fails_on_growth(self):
        """A growth past the tolerance fails."""
        result = self.run_check("over.def", 10301, 0)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("FAIL"), result.stdout)

    def test_fails_on_loss(self):
        """A loss past the tolerance fails as well."""
        result = self.run_check("under.def", 9699, 0)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("FAIL"), result.stdout)

    def test_fails_on_spare_count(self):
        """A spare too few or too many fails on its own line, while the other cells stay within the plan."""
        for name, spares in (("fewer", SPARES[:-1]), ("more", SPARES + ["spare_c02_nand2_0"])):
            with self.subTest(name):
                result = self.run_check(f"spares_{name}.def", 10000, 0, spares=spares)
                self.assertEqual(result.returncode, 1, result.stdout)
                self.assertIn("size: 10000 placed standard cells", result.stdout)
                self.assertIn(f"spares: {len(spares)} spare and tie cells, planned 6 (2 clusters of 3): FAIL",
                              result.stdout)
                self.assertTrue(result.stdout.rstrip().endswith("FAIL"), result.stdout)

    def test_fails_without_a_spare_plan(self):
        """A spare-cell plan without its spare lines cannot be judged."""
        result = self.run_check("nospares.def", 10000, 0, spare_plan="grid 2 1\nbound 10\n")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("cannot read the spare-cell plan", result.stdout)

    def test_fails_without_a_plan(self):
        """A specification without the planned size cannot be judged."""
        result = self.run_check("noplan.def", 10000, 0, plan="The size is not planned.\n")
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()
