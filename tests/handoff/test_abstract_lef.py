# ----------------------------------------------------------------------------
# test_abstract_lef.py  -  abstract check on made-up and built abstracts
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "checks" / "tests" / "abstract"
HANDOFF = Path(os.environ.get("HANDOFF_DIR", ROOT / "build" / "flow" / "handoff"))
CHECK = ROOT / "scripts" / "check_abstract_lef.py"
OPEN = ROOT / "scripts" / "abstract_lef.py"
INTERFACE = ROOT / "doc" / "interface.rst"

sys.path.insert(0, str(ROOT / "scripts"))
from check_abstract_lef import read_ports  # noqa: E402

WIDTH = 100.0
HEIGHT = 80.0


def pin_shape(edge, along):
    """A pin of 0.024 by 0.084 um on its edge, on M4 (west, east) or M5 (north, south)."""
    return {"west": ("M4", (0, along, 0.084, along + 0.024)),
            "east": ("M4", (WIDTH - 0.084, along, WIDTH, along + 0.024)),
            "south": ("M5", (along, 0, along + 0.024, 0.084)),
            "north": ("M5", (along, HEIGHT - 0.084, along + 0.024, HEIGHT))}[edge]


def abstract(moved=None, supply_layer="M9", without_layer=None, notched=True):
    """An abstract with every port of the interface document on its edge."""
    pins = []
    counts = {}
    for port, (width, direction, edge) in read_ports(INTERFACE).items():
        if port == moved:
            edge = {"west": "east", "east": "west", "north": "south", "south": "north"}[edge]
        names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        for name in names:
            counts[edge] = counts.get(edge, 0) + 1
            along = 0.3 * counts[edge]
            pins.append((name, "OUTPUT" if direction == "out" else "INPUT", "SIGNAL", [pin_shape(edge, along)]))
    for name, use, x in (("VDD", "POWER", 10.0), ("VSS", "GROUND", 20.0)):
        pins.append((name, "INOUT", use, [(supply_layer, (x, 1.0, x + 1.6, HEIGHT - 1.0))]))

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "MACRO test", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for name, direction, use, shapes in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer, rect in shapes:
            lines += [f"      LAYER {layer} ;", f"        RECT  {' '.join(f'{value:g}' for value in rect)} ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        if layer != without_layer:
            lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {WIDTH:g} {HEIGHT:g} ;"]
    lines += ["  END", "END test", "END LIBRARY", ""]
    text = "\n".join(lines)

    path = BUILD / "written.lef"
    BUILD.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    if notched:
        opened = BUILD / "opened.lef"
        subprocess.run([sys.executable, str(OPEN), str(path), "--output", str(opened)], check=True,
                       capture_output=True)
        return opened
    return path


def check(path):
    result = subprocess.run([sys.executable, str(CHECK), str(path), "--interface", str(INTERFACE)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


class MadeUp(unittest.TestCase):

    def test_passes_once_opened(self):
        """Every port on its edge, straps on M9 and every layer closed passes once the pins are opened."""
        status, output = check(abstract())
        self.assertEqual(status, 0, output)
        self.assertTrue(output.endswith("abstract LEF check: pass\n"), output)

    def test_fails_as_written(self):
        """Pins under the blockages cannot be reached, and straps under them cannot be joined."""
        status, output = check(abstract(notched=False))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"(?m)^FAIL pin hclk on M5 lies under a blockage")
        self.assertRegex(output, r"(?m)^FAIL supply pin VDD: 1 shapes lie under blockages")

    def test_fails_on_a_moved_pin(self):
        """A port on the other edge than the interface document gives fails."""
        status, output = check(abstract(moved="irq"))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"(?m)^FAIL pin irq on layer M5 .* is on the south edge, the interface "
                                 r"document places it north$")

    def test_fails_on_supply_pins_off_m9(self):
        """Supply pins on M8 fail."""
        status, output = check(abstract(supply_layer="M8"))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"(?m)^FAIL supply pin VDD is on M8, not on M9 alone$")

    def test_fails_on_an_open_layer(self):
        """A layer of M1 to M7 without blockage fails."""
        status, output = check(abstract(without_layer="M3"))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"(?m)^FAIL M3: [\d.]+ um2 of the die is not blocked")


class Built(unittest.TestCase):

    def test_built_abstract(self):
        """The hand-off abstract passes, and the abstract as written fails on its covered pins."""
        built = HANDOFF / "delavan_duc.lef"
        written = HANDOFF / "abstract" / "written.lef"
        if not built.is_file() or not written.is_file():
            raise FileNotFoundError(f"no hand-off abstract in {HANDOFF}")
        status, output = check(built)
        self.assertEqual(status, 0, output)
        status, output = check(written)
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"(?m)^FAIL pin lane_data0\[0\] on M4 lies under a blockage")


if __name__ == "__main__":
    unittest.main()
