#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# constraint_compare.py  -  handed-off constraints against the project's own
# ----------------------------------------------------------------------------
#
# Reads, for each mode and corner, the port slacks of the final layout under
# the project's constraints (own_MODE_CORNER.slacks) and under the handed-off
# constraints (handoff_MODE_CORNER.slacks), both written by port_slacks.tcl,
# and fails where a port, a check or a slack differs, where a port is timed
# on one side only, where a handed-off slack is negative (an input edge is
# ideal there, so input hold binds), or where a file is missing, empty or
# has a line that does not parse.

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 0.1
LINE = re.compile(r"(input|output) (\S+) (setup|hold) (none|-?\d+(?:\.\d+)?)")


class Unreadable(Exception):
    pass


def read_slacks(path):
    """Slack in ps, or None where no path is timed, by (direction, port, check)."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.fullmatch(line.strip())
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        direction, port, check, value = match.groups()
        key = (direction, port, check)
        if key in slacks:
            raise Unreadable(f"{path}:{number}: {port} {check} given twice")
        slacks[key] = None if value == "none" else float(value)
    if not slacks:
        raise Unreadable(f"{path}: no slacks")
    return slacks


def compare(folder, modes, corners, tolerance, report_path):
    rows = []
    problems = []
    for mode in modes:
        for corner in corners:
            label = f"{mode} {corner}"
            try:
                own = read_slacks(Path(folder) / f"own_{mode}_{corner}.slacks")
                handoff = read_slacks(Path(folder) / f"handoff_{mode}_{corner}.slacks")
            except Unreadable as error:
                problems.append(f"{label}: {error}")
                rows.append((mode, corner, 0, 0, 0, 0, None, None, "FAIL"))
                continue
            differing = 0
            misses = 0
            largest = 0.0
            for key in sorted(set(own) | set(handoff)):
                direction, port, check = key
                if handoff.get(key) is not None and handoff[key] < 0:
                    problems.append(f"{label}: {direction} {port} {check}: {handoff[key]:+.1f} ps under the "
                                    f"handed-off constraints, a miss")
                    misses += 1
                if key not in own or key not in handoff:
                    side = "project's" if key not in own else "handed-off"
                    problems.append(f"{label}: {direction} {port} {check}: not in the {side} constraints' run")
                    differing += 1
                    continue
                a, b = own[key], handoff[key]
                if (a is None) != (b is None):
                    timed = "handed-off" if a is None else "project's"
                    problems.append(f"{label}: {direction} {port} {check}: timed only under the {timed} constraints")
                    differing += 1
                    continue
                if a is None:
                    continue
                difference = abs(a - b)
                largest = max(largest, difference)
                if difference > tolerance:
                    problems.append(f"{label}: {direction} {port} {check}: {b:+.1f} ps handed off against "
                                    f"{a:+.1f} ps")
                    differing += 1
            timed = [value for value in own.values() if value is not None]
            worst = min(timed) if timed else None
            verdict = "pass" if differing == 0 and misses == 0 else "FAIL"
            rows.append((mode, corner, len(own), len(timed), differing, misses, largest, worst, verdict))

    def shown(value):
        return "-" if value is None else f"{value:.1f}"

    out = [f"Handed-off constraints against the project's own, tolerance {tolerance:.1f} ps",
           "worst setup and hold slack of every port but the clocks, on the final layout",
           "both sides without input drivers (ideal input edges), so the slacks are not the sign-off's", "",
           f"{'mode':<6} {'corner':<6} {'checks':>6} {'timed':>6} {'differ':>6} {'misses':>6} {'largest':>8} "
           f"{'worst':>8}  result"]
    for mode, corner, checks, timed, differing, misses, largest, worst, verdict in rows:
        out.append(f"{mode:<6} {corner:<6} {checks:>6} {timed:>6} {differing:>6} {misses:>6} {shown(largest):>8} "
                   f"{shown(worst):>8}  {verdict}")
    out.append("")
    out += problems
    if problems:
        out.append("")
    out.append(f"constraint comparison: {'FAIL' if problems else 'pass'}")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if report_path:
        Path(report_path).write_text(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Handed-off constraints against the project's own.")
    parser.add_argument("folder", help="folder with own_MODE_CORNER.slacks and handoff_MODE_CORNER.slacks")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()
    try:
        return compare(args.folder, args.modes, args.corners, args.tolerance, args.report)
    except OSError as error:
        print(f"constraint comparison: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
