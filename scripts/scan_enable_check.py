#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_enable_check.py  -  scan_en at the clock gates against the shift period
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

COLUMNS = "# gate  setup_ps  hold_ps  arrival_ps  required_ps  edge_ps"
SUMMARY = re.compile(r"^# scan enable timing: (\d+) gates, ")


class CannotRun(Exception):
    pass


def read_report(path):
    """Gates of one report, each with its hold slack and the time it needs after the launch."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")

    if COLUMNS not in lines:
        raise CannotRun(f"{path} has no column line of the expected form")
    summaries = [match for line in lines if (match := SUMMARY.match(line))]
    if len(summaries) != 1:
        raise CannotRun(f"{path} has {len(summaries)} summary lines, so the run did not finish")

    gates = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            setup, hold, arrival, required, edge = map(float, fields[1:])
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        if not all(map(math.isfinite, (setup, hold, arrival, required, edge))):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        if fields[0] in gates:
            raise CannotRun(f"{path}:{number}: {fields[0]} twice")
        gates[fields[0]] = {"need": arrival - required + edge, "hold": hold}

    if not gates:
        raise CannotRun(f"{path} lists no gate")
    if int(summaries[0][1]) != len(gates):
        raise CannotRun(f"{path} lists {len(gates)} gates, its summary {summaries[0][1]}")
    return gates


def judge(name, gates, bound):
    """Lines of the verdict on one corner, and whether it passes."""
    late = sorted((values["need"], gate) for gate, values in gates.items() if values["need"] > bound)
    early = sorted((values["hold"], gate) for gate, values in gates.items() if values["hold"] < 0)
    need, need_gate = max((values["need"], gate) for gate, values in gates.items())
    hold, hold_gate = min((values["hold"], gate) for gate, values in gates.items())

    lines = [f"  {gate}: needs {value:.1f} ps, over {bound:.1f}" for value, gate in reversed(late[-10:])]
    lines += [f"  {gate}: hold {value:+.1f} ps" for value, gate in early[:10]]
    passed = not late and not early
    lines.insert(0, f"scan enable {name}: {len(gates)} gates, latest {need:.1f} ps at {need_gate} "
                    f"(bound {bound:.1f}, slack {bound - need:+.1f}), worst hold {hold:+.1f} ps at {hold_gate}: "
                    + ("pass" if passed else f"FAIL, {len(late)} late, {len(early)} with negative hold"))
    return lines, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path, help="one report a corner, named CORNER.rpt")
    parser.add_argument("--period-ps", type=float, required=True, help="shift period")
    parser.add_argument("--margin-ps", type=float, required=True, help="part of the period kept back")
    options = parser.parse_args()

    bound = options.period_ps - options.margin_ps
    if not bound > 0:
        print(f"scan enable check: FAIL, the bound {bound:.1f} ps is not positive")
        return 1

    passed = True
    names = {}
    for path in options.reports:
        try:
            gates = read_report(path)
        except CannotRun as error:
            print(f"scan enable {path.stem}: FAIL, {error}")
            passed = False
            continue
        names[path.stem] = set(gates)
        lines, corner_passed = judge(path.stem, gates, bound)
        print("\n".join(lines))
        passed &= corner_passed

    if len({frozenset(gates) for gates in names.values()}) > 1:
        print("scan enable check: FAIL, the corners time different gates")
        passed = False

    print(f"scan enable check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
