#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py  -  worst paths of the sign-off timing reports
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)")
CLOCK = re.compile(r"clocked by (\S+?)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
PIN = re.compile(r"[\^v] (\S+/\S+) \(")


def paths(report):
    """Start, end, launch and capture clock, group and slack of each path."""
    found = []
    current = {}
    lines = report.read_text().splitlines()
    for index, line in enumerate(lines):
        match = POINT.match(line)
        if match:
            kind = "start" if match.group(1) == "Startpoint" else "end"
            current[kind] = match.group(2)
            following = lines[index + 1] if index + 1 < len(lines) else ""
            clock = CLOCK.search(line) or CLOCK.search(following)
            current[kind + "_clock"] = clock.group(1) if clock else "port"
            continue
        match = PIN.search(line)
        if match and "data_arrived" not in current:
            current["last_pin"] = match.group(1)
        if line.strip().endswith("data arrival time"):
            current["data_arrived"] = True
        if line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
            continue
        match = SLACK.match(line)
        if match:
            if "start" not in current or "end" not in current:
                raise ValueError(f"{report}: slack without start and end near line {index + 1}")
            current["slack_ps"] = 1000.0 * float(match.group(1))
            # A macro endpoint is named by its instance only
            if "/" not in current["end"] and current.get("last_pin", "").startswith(current["end"] + "/"):
                current["end"] = current["last_pin"]
            found.append(current)
            current = {}
    if current:
        raise ValueError(f"{report}: path without slack at the end")
    if not found:
        raise ValueError(f"{report}: no path")
    return found


def main():
    parser = argparse.ArgumentParser(description="The worst paths of sign-off timing reports.")
    parser.add_argument("reports", nargs="+", help="MODE/CORNER/setup.rpt or hold.rpt of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    rows = []
    for name in args.reports:
        report = Path(name)
        if not report.is_file():
            print(f"worst paths: cannot read {report}")
            return 2
        try:
            found = paths(report)
        except ValueError as error:
            print(f"worst paths: {error}")
            return 2
        mode, corner = report.parent.parent.name, report.parent.name
        rows += [dict(path, mode=mode, corner=corner) for path in found]

    # One row for a path that several modes share at the same slack
    merged = {}
    for row in sorted(rows, key=lambda row: row["slack_ps"]):
        key = (row["start"], row["end"], row["corner"], round(row["slack_ps"], 1))
        if key in merged:
            merged[key]["mode"] += "," + row["mode"]
        else:
            merged[key] = row

    print(f"{'slack ps':>9}  {'mode':11}  {'corner':6}  {'launch':9}  {'capture':9}  start -> end")
    for row in list(merged.values())[:args.count]:
        print(f"{row['slack_ps']:9.1f}  {row['mode']:11}  {row['corner']:6}  {row['start_clock']:9}  "
              f"{row['end_clock']:9}  {row['start']} -> {row['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
