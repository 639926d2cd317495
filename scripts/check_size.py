#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_size.py  -  placed standard cells against the size target
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from slvt_share import PHYSICAL, def_masters

# About 50,000 placed cells: up to 10% over counts as met.
TARGET_CELLS = 50000
MAX_CELLS = 55000

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=f"About {TARGET_CELLS} placed standard cells, at most {MAX_CELLS}.")
    parser.add_argument("layout", help="final DEF")
    args = parser.parse_args()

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

    verdict = "pass" if cells <= MAX_CELLS else "FAIL"
    print(f"size: {cells} placed standard cells and {others} macros in {path.name}, "
          f"target about {TARGET_CELLS}, at most {MAX_CELLS}: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
