#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_size.py  -  placed standard cells against the planned size
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from slvt_share import PHYSICAL, def_masters

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

# The sentence of the specification that sets the plan
PLAN = re.compile(r"The planned size is ([\d,]+) placed cells, with a\s+tolerance of (\d+(?:\.\d+)?)%")


def planned_size(specification):
    match = PLAN.search(specification)
    if not match:
        raise ValueError("no planned size and tolerance")
    cells = int(match.group(1).replace(",", ""))
    tolerance = float(match.group(2)) / 100
    return cells, tolerance


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells within the tolerance of the planned size.")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--spec", default="doc/specification.rst", help="specification that sets the planned size")
    args = parser.parse_args()

    try:
        planned, tolerance = planned_size(Path(args.spec).read_text())
    except (OSError, ValueError) as error:
        print(f"size: cannot read the plan from {args.spec}: {error}")
        return 2

    path = Path(args.layout)
    if not path.is_file():
        print(f"size: cannot read {path}")
        return 2
    try:
        masters = def_masters(path.read_text())
    except ValueError as error:
        print(f"size: cannot read {path}: {error}")
        return 2

    cells = sum(1 for master in masters if STANDARD_CELL.search(master) and not PHYSICAL.match(master))
    others = sum(1 for master in masters if not STANDARD_CELL.search(master))
    if cells == 0:
        print(f"size: no standard cell in {path}")
        return 2

    # Bounds rounded to whole cells
    least = round(planned * (1 - tolerance))
    most = round(planned * (1 + tolerance))
    verdict = "pass" if least <= cells <= most else "FAIL"
    change = 100.0 * (cells - planned) / planned
    print(f"size: {cells} placed standard cells and {others} macros in {path.name}, "
          f"planned {planned} within {tolerance:.0%} ({least} to {most}), {change:+.1f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
