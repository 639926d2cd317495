#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_test.py  -  floorplan check against a spoiled copy of a placed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run_check(def_file, config):
    result = subprocess.run([sys.executable, str(CHECK), str(def_file), "--config", str(config)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def spoil(text, macro, pin):
    """Turn one macro by 90 degrees and move one pin onto the south edge of the die."""
    placed = re.compile(rf"(^\s*-\s+{re.escape(macro)}\s[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)(\w+)", re.M)
    text, turned = placed.subn(lambda match: match[1] + "W", text, count=1)
    if not turned:
        raise RuntimeError(f"macro {macro} is not placed in the DEF")

    die_bottom = int(re.search(r"DIEAREA\s*\(\s*-?\d+\s+(-?\d+)", text)[1])
    entry = re.compile(rf"(^\s*-\s+{re.escape(pin)}\s[^;]*?\+\s*LAYER\s+\S+\s*\(\s*-?\d+\s+(-?\d+)\s*\)[^;]*?"
                       rf"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+)(-?\d+)(\s*\)\s*)\w+", re.M)
    text, moved = entry.subn(lambda match: f"{match[1]}{die_bottom - int(match[2])}{match[5]}N", text, count=1)
    if not moved:
        raise RuntimeError(f"pin {pin} is not placed in the DEF")
    return text


def add_flops(text, names):
    """Place scan flops on no chain and no net beside the first placed cell."""
    place = re.search(r"^\s*-\s+\S+\s+\S+\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    lines = "".join(f"    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {place[1]} {place[2]} ) N ;\n" for name in names)
    text = text.replace("\nEND COMPONENTS", "\n" + lines.rstrip("\n") + "\nEND COMPONENTS", 1)
    return re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match[1]) + len(names)} ;", text,
                  count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="The floorplan check must fail on a spoiled copy of a placed DEF.")
    parser.add_argument("def_file", type=Path, help="placed DEF of the flow")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--macro", default="u_lane0.u_buffer.u_macro")
    parser.add_argument("--pin", default="frame_strobe")
    arguments = parser.parse_args()

    good_code, good_text = run_check(arguments.def_file, arguments.config)
    with tempfile.TemporaryDirectory() as folder:
        bad_file = Path(folder) / "spoiled.def"
        bad_file.write_text(add_flops(spoil(arguments.def_file.read_text(), arguments.macro, arguments.pin),
                                      ["spoil_loose_flop", "spare_c99_flop_0"]))
        bad_code, bad_text = run_check(bad_file, arguments.config)

    turned = f"macro {arguments.macro} has orientation W"
    moved = f"port {arguments.pin} is on the south edge"
    results = {
        "good input is read": "cannot check" not in good_text,
        "spoiled input fails": bad_code == 1,
        "turned macro is reported": turned in bad_text and turned not in good_text,
        "moved pin is reported": moved in bad_text and moved not in good_text,
        "loose scan flop is reported": "scan flop spoil_loose_flop is in no chain" in bad_text,
        "spare flop is left out of the chains": "spare_c99_flop_0" not in bad_text,
        "spares have their own line": re.search(r"^spares: \d+ spare and tie cells", good_text, re.M) is not None,
    }
    for name, passed in results.items():
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    if not all(results.values()):
        print("--- check on the good input", good_text, "--- check on the spoiled input", bad_text, sep="\n")
    failed = sum(not passed for passed in results.values())
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
