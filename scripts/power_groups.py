#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  -  sign-off power summed by cell group
# ----------------------------------------------------------------------------
#
# Sums the power check's instance table (power/instances.tsv in a sign-off
# folder) by group, and takes the macros' fixed power as the difference to
# the report's power_mw. With two folders the groups stand side by side.

import argparse
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = [
    ("sram", "SRAM macros, Liberty power"),
    ("fixed", "SRAM macros, fixed power of the limits"),
    ("reg", "registers"),
    ("comb", "combinational logic"),
    ("tree", "clock tree buffers and taps"),
    ("gate", "clock gates"),
    ("hold", "hold buffers"),
]
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")


def group_of(instance, cell):
    if re.match(r"(clkbuf|clock_tap|clock_delay)", instance):
        return "tree"
    if cell.startswith("fake"):
        return "sram"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "reg"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"HB\d", cell):
        return "hold"
    return "comb"


def read(folder):
    folder = Path(folder)
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            raise ValueError(f"{path}: missing")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise ValueError(f"{report}: no power_mw")
    counts = {key: 0 for key, _ in GROUPS}
    power = {key: 0.0 for key, _ in GROUPS}
    with table.open() as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{table}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise ValueError(f"{table}:{number}: unparsed line")
            instance, cell = row[0], row[1]
            if PHYSICAL.match(cell):
                continue
            try:
                watts = float(row[-1])
            except ValueError:
                raise ValueError(f"{table}:{number}: unparsed power {row[-1]}") from None
            key = group_of(instance, cell)
            counts[key] += 1
            power[key] += watts * 1e3
    summed = sum(power.values())
    power["fixed"] = figures["power_mw"] - summed
    counts["fixed"] = counts["sram"]
    return counts, power, figures["power_mw"]


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell group.")
    parser.add_argument("folders", nargs="+", help="sign-off folders, one or two")
    parser.add_argument("--names", nargs="+", help="column names")
    args = parser.parse_args()
    names = args.names or [Path(folder).name for folder in args.folders]
    if len(names) != len(args.folders):
        print("power groups: one name for each folder")
        return 2
    try:
        results = [read(folder) for folder in args.folders]
    except (ValueError, OSError) as error:
        print(f"power groups: cannot run: {error}")
        return 2
    header = f"{'group':<40}" + "".join(f"{name + ' cells':>14}{name + ' mW':>12}" for name in names)
    print(header)
    for key, label in GROUPS:
        line = f"{label:<40}"
        for counts, power, _ in results:
            line += f"{counts[key]:>14,}{power[key]:>12.1f}"
        print(line)
    print(f"{'total (power_mw)':<40}" + "".join(f"{'':>14}{total:>12.1f}" for _, _, total in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
