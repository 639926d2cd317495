#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# interface_slacks.py  -  worst hand-off slack of each interface
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

GROUPS = [
    ("Lanes in",        "input",  r"lane_(data|ctrl)\d"),
    ("Frame strobe in", "input",  r"frame_strobe$"),
    ("Antenna out",     "output", r"ant_(data|mark|valid)"),
    ("AHB in",          "input",  r"h(addr|ready|sel|size|trans|wdata|write)(\[|$)"),
    ("AHB out",         "output", r"(hrdata|hreadyout|hresp|irq)(\[|$)"),
    ("Scan in",         "input",  r"scan_(in|en)(\[|$)"),
    ("Scan out",        "output", r"scan_out(\[|$)"),
]

COLUMNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def main():
    parser = argparse.ArgumentParser(description="worst slack of each interface from the hand-off's constraint check")
    parser.add_argument("folder", type=Path, help="the constraint check's folder with handoff_MODE_CORNER.slacks")
    args = parser.parse_args()

    worst = {}
    for mode, corner in COLUMNS:
        path = args.folder / f"handoff_{mode}_{corner}.slacks"
        if not path.is_file():
            sys.exit(f"interface slacks: {path} not found")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("input", "output") or fields[2] not in ("setup", "hold"):
                sys.exit(f"interface slacks: {path}:{number}: unread line '{line}'")
            kind, port, check, value = fields
            if value == "none":
                continue
            for name, group_kind, pattern in GROUPS:
                if kind == group_kind and re.match(pattern, port):
                    key = (name, check, mode, corner)
                    worst[key] = min(worst.get(key, math.inf), float(value))

    print(f"{'Interface':<16}  {'Check':<5}" + "".join(f"  {mode + ' ' + corner:>8}" for mode, corner in COLUMNS))
    for name, _, _ in GROUPS:
        for check in ("setup", "hold"):
            cells = []
            for mode, corner in COLUMNS:
                key = (name, check, mode, corner)
                if key not in worst:
                    sys.exit(f"interface slacks: no {check} slack of {name} in {mode} {corner}")
                cells.append(f"  {worst[key]:>8,.1f}")
            print(f"{name:<16}  {check:<5}" + "".join(cells))


if __name__ == "__main__":
    main()
