#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_size.py  -  placed standard cells against the planned size
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from slvt_share import PHYSICAL
from spare_plan import is_spare, read_plan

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


def def_components(text):
    """Instance and cell names of the COMPONENTS section of a DEF."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        raise ValueError(f"COMPONENTS declares {section[1]} instances, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells within the tolerance of the planned size.")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--spec", default="doc/specification.rst", help="specification that sets the planned size")
    parser.add_argument("--spares", default="flow/spares.txt", help="spare-cell plan")
    args = parser.parse_args()

    try:
        planned, tolerance = planned_size(Path(args.spec).read_text())
    except (OSError, ValueError) as error:
        print(f"size: cannot read the plan from {args.spec}: {error}")
        return 2
    try:
        spare_plan = read_plan(args.spares)
    except (OSError, ValueError) as error:
        print(f"size: cannot read the spare-cell plan: {error}")
        return 2

    path = Path(args.layout)
    if not path.is_file():
        print(f"size: cannot read {path}")
        return 2
    try:
        components = def_components(path.read_text())
    except ValueError as error:
        print(f"size: cannot read {path}: {error}")
        return 2

    # Spares and their ties are held to their own plan, not to the planned size.
    spares = sum(1 for name, _ in components if is_spare(name))
    cells = sum(1 for name, master in components
                if STANDARD_CELL.search(master) and not PHYSICAL.match(master) and not is_spare(name))
    others = sum(1 for _, master in components if not STANDARD_CELL.search(master))
    if cells == 0:
        print(f"size: no standard cell in {path}")
        return 2

    # Bounds rounded to whole cells
    least = round(planned * (1 - tolerance))
    most = round(planned * (1 + tolerance))
    verdict = "pass" if least <= cells <= most else "FAIL"
    change = 100.0 * (cells - planned) / planned
    print(f"size: {cells} placed standard cells and {others} macros in {path.name} without spares, "
          f"planned {planned} within {tolerance:.0%} ({least} to {most}), {change:+.1f}%: {verdict}")

    spare_verdict = "pass" if spares == spare_plan.cells else "FAIL"
    print(f"spares: {spares} spare and tie cells, planned {spare_plan.cells} "
          f"({spare_plan.clusters} clusters of {spare_plan.cluster_cells}): {spare_verdict}")

    passed = verdict == spare_verdict == "pass"
    print(f"size check: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
