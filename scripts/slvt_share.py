#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  -  share of SLVT instances in a netlist or DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MAX_SHARE_PCT = 32.0

# Taps, fillers and decaps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def def_masters(text):
    """Cell names of the COMPONENTS section of a DEF."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M)
    if len(masters) != int(section[1]):
        raise ValueError(f"COMPONENTS declares {section[1]} instances, {len(masters)} read")
    return masters


def verilog_masters(text):
    """Cell names of the instances of a flat structural netlist."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, a flat netlist has one")
    statements = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return [cell for cell, _ in statements if cell not in keywords]


def main():
    parser = argparse.ArgumentParser(description=f"The SLVT share of the instances must be at most {MAX_SHARE_PCT:.0f}%.")
    parser.add_argument("layout", help="final DEF or flat netlist (.def, .v)")
    args = parser.parse_args()

    path = Path(args.layout)
    if not path.is_file():
        print(f"slvt share: cannot read {path}")
        return 2
    try:
        text = path.read_text()
        masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
    except ValueError as error:
        print(f"slvt share: cannot read {path}: {error}")
        return 2

    counts = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        threshold = THRESHOLD.search(master)
        counts[NAMES[threshold[1]] if threshold else "macro or other"] += 1
    counted = sum(number for kind, number in counts.items() if kind != "physical")
    if counted == 0:
        print(f"slvt share: no instance in {path}")
        return 2

    print(f"Instances by threshold in {path.name}")
    print(f"{'threshold':<16} {'instances':>10} {'share':>8}")
    for kind in ("LVT", "RVT", "SLVT", "SRAM", "macro or other"):
        if counts[kind]:
            print(f"{kind:<16} {counts[kind]:>10} {100.0 * counts[kind] / counted:>7.2f}%")
    print(f"{'counted':<16} {counted:>10}")
    print(f"{'physical':<16} {counts['physical']:>10}  (taps, fillers and decaps, not counted)")

    share = 100.0 * counts["SLVT"] / counted
    verdict = "pass" if share <= MAX_SHARE_PCT else "FAIL"
    print(f"slvt share: {share:.2f}% of {counted} instances, limit {MAX_SHARE_PCT:.0f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
