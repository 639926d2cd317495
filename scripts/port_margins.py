#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_margins.py  -  worst slack at each interface of the block
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# Ports of each interface, by name prefix
INTERFACES = [
    ("lanes in", ("lane_data", "lane_ctrl")),
    ("frame strobe in", ("frame_strobe",)),
    ("antenna out", ("ant_data", "ant_valid", "ant_mark")),
    ("AHB in", ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready[", "hresetn")),
    ("AHB out", ("hreadyout", "hresp", "hrdata", "irq")),
    ("scan in", ("scan_in", "scan_en")),
    ("scan out", ("scan_out",)),
    ("resets in", ("core_rst_n", "lane_rst_n")),
]


def interface(pin):
    if "/" in pin:
        return None
    for name, prefixes in INTERFACES:
        if any(pin.startswith(prefix) or pin == prefix.rstrip("[") for prefix in prefixes):
            return name
    return None


def margins(table):
    worst = {}
    rows = 0
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            raise ValueError(f"{table}:{number}: short slack line")
        check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
        rows += 1
        for pin in (start, end):
            name = interface(pin)
            if name is None:
                continue
            kind = "hold" if "hold" in check or check == "removal" else "setup"
            key = (name, kind)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
    if rows == 0:
        raise ValueError(f"{table}: no slack line")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst slack at each interface, from sign-off timing tables.")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--pairs", nargs="+", default=["func/SS", "func/FF", "shift/SS", "shift/FF"])
    args = parser.parse_args()

    print(f"{'interface':16}  {'check':5}  " + "  ".join(f"{pair:>9}" for pair in args.pairs))
    found = {}
    for pair in args.pairs:
        table = Path(args.run) / "timing" / pair / "sta.tsv"
        try:
            found[pair] = margins(table)
        except (OSError, ValueError) as error:
            print(f"port margins: cannot read {table}: {error}")
            return 2
    for name, _ in INTERFACES:
        for kind in ("setup", "hold"):
            cells = []
            for pair in args.pairs:
                entry = found[pair].get((name, kind))
                cells.append(f"{1000 * entry[0]:9.1f}" if entry else f"{'-':>9}")
            print(f"{name:16}  {kind:5}  " + "  ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
