# ----------------------------------------------------------------------------
# test_model_check.py  -  model comparison against spoiled timing models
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
BUILD = ROOT / "build" / "checks" / "tests" / "model_check"
HANDOFF = Path(os.environ.get("HANDOFF_DIR", ROOT / "build" / "flow" / "handoff"))
COMPARE = ROOT / "scripts" / "model_compare.py"
ARCS = ROOT / "scripts" / "model_arcs.tcl"

PORT = "lane_data0[0]"
SHIFT = 50.0


def setup_group(text):
    """Start and end of the setup group of the port's timing in the model."""
    pin = text.index(f'pin("{PORT}")')
    kind = text.index("timing_type : setup_rising;", pin)
    start = text.rindex("timing()", pin, kind)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    raise ValueError("setup group does not end")


def later_setup(text):
    """The model with every setup value of the port 50 ps larger."""
    start, end = setup_group(text)
    shifted = lambda match: re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number[0]) + SHIFT:g}", match[0])
    group = re.sub(r"values\(.*?\);", shifted, text[start:end], flags=re.S)
    return text[:start] + group + text[end:]


def without_setup(text):
    start, end = setup_group(text)
    return text[:start] + text[end:]


class ModelCheck(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.run_command = shlex.split(os.environ.get("LAYOUT_RUN", ""))
        if not cls.run_command:
            raise RuntimeError("LAYOUT_RUN does not name the layout tool's command (make handoff-test sets it)")
        for path in (HANDOFF / "delavan_duc_SS.lib", HANDOFF / "model_check" / "block_SS.arcs",
                     HANDOFF / "model_check" / "wrapper.v"):
            if not path.is_file():
                raise FileNotFoundError(f"no hand-off result {path}")

    def compare(self, name, model):
        """The model side of the SS comparison with the given model, against the built block side."""
        folder = BUILD / name
        folder.mkdir(parents=True, exist_ok=True)
        shutil.copy(HANDOFF / "model_check" / "block_SS.arcs", folder / "block_SS.arcs")
        (folder / "delavan_duc_SS.lib").write_text(model)
        environment = dict(os.environ, SIDE="model", LIBS=str(folder / "delavan_duc_SS.lib"),
                           WRAPPER_FILE=str(HANDOFF / "model_check" / "wrapper.v"),
                           WRAPPER_TOP="delavan_duc_wrapper", LOADS_FILE=str(folder / "block_SS.arcs"),
                           ARCS_FILE=str(folder / "model_SS.arcs"))
        session = subprocess.run(self.run_command + [str(ARCS)], env=environment, capture_output=True, text=True)
        self.assertEqual(session.returncode, 0, session.stdout[-2000:] + session.stderr[-2000:])
        return subprocess.run([sys.executable, str(COMPARE), "compare", str(folder), "--corners", "SS"],
                              capture_output=True, text=True)

    def test_passes_on_the_model(self):
        """The hand-off model passes."""
        result = self.compare("good", (HANDOFF / "delavan_duc_SS.lib").read_text())
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_fails_on_a_changed_arc(self):
        """A setup arc 50 ps later than the block's fails on that arc alone."""
        result = self.compare("later", later_setup((HANDOFF / "delavan_duc_SS.lib").read_text()))
        self.assertEqual(result.returncode, 1, result.stdout)
        failed = re.findall(r"^(.+?)\s+SS\s+\S+\s+\S+\s+(\S+)\s+FAIL$", result.stdout, re.M)
        self.assertEqual([name for name, difference in failed], [f"{PORT} setup (lane_clk0)"], result.stdout)
        self.assertAlmostEqual(float(failed[0][1]), SHIFT, delta=1.0)

    def test_fails_on_a_missing_arc(self):
        """A model without the setup arc fails."""
        result = self.compare("missing", without_setup((HANDOFF / "delavan_duc_SS.lib").read_text()))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, rf"(?m)^SS: {re.escape(PORT)} setup \(lane_clk0\): no arc on the model side$")

    def test_fails_on_an_unparsed_line(self):
        """A line that the comparison cannot read fails it."""
        folder = BUILD / "unparsed"
        folder.mkdir(parents=True, exist_ok=True)
        block = (HANDOFF / "model_check" / "block_SS.arcs").read_text()
        (folder / "block_SS.arcs").write_text(block)
        (folder / "model_SS.arcs").write_text(block.replace("arc output_late ant_data[0] core_clk",
                                                            "arc output_late ant_data[0] core_clk 1.0 ps", 1))
        result = subprocess.run([sys.executable, str(COMPARE), "compare", str(folder), "--corners", "SS"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^SS: .*model_SS\.arcs: unparsed line: arc output_late ant_data\[0\]")


if __name__ == "__main__":
    unittest.main()
