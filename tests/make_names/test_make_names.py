# ----------------------------------------------------------------------------
# test_make_names.py  -  the make-name check on small make files
# ----------------------------------------------------------------------------
# The cases are in tests/cases/make_names. Run from the project's root:
#   python3 -m unittest discover -s tests/make_names -v

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "make_names"
SCRIPT = ROOT / "scripts" / "make_names.py"


def check(makefile):
    return subprocess.run([sys.executable, str(SCRIPT), str(makefile)], capture_output=True, text=True)


class MakeNames(unittest.TestCase):

    def test_clash_fails(self):
        """A function that two files define fails, and both places are named."""
        result = check(CASES / "clash" / "Makefile")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pair_mode is defined in more than one file", result.stdout)
        self.assertIn("part.mk:2", result.stdout)
        self.assertIn("Makefile:4", result.stdout)
        self.assertNotIn("report is defined", result.stdout)

    def test_default_is_shared(self):
        """A name that one file sets and another only defaults passes."""
        result = check(CASES / "shared" / "Makefile")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("2 files, 3 names, 0 defined in more than one file", result.stdout)

    def test_missing_include_fails(self):
        """An include that can't be read is an error, not a pass."""
        with tempfile.TemporaryDirectory() as folder:
            makefile = pathlib.Path(folder) / "Makefile"
            makefile.write_text("include absent.mk\n")
            result = check(makefile)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)

    def test_project_makefile_passes(self):
        """The project's own make files define each name once."""
        result = check(ROOT / "Makefile")
        self.assertEqual(result.returncode, 0, result.stdout)


if __name__ == "__main__":
    unittest.main()
