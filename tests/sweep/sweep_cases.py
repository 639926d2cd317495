#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sweep_cases.py  -  case list of the latency sweep
# ----------------------------------------------------------------------------

import argparse
import itertools
import sys
from pathlib import Path

FIXED_DELAY = 100
MULTIFRAME_CYCLES = 2304

SKEWS = list(range(0, 41, 4))
PHASES = list(range(8))
RESETS = ["none", "core", "lane0", "lane1", "lane2", "lane3", "hresetn", "all"]
LATENCIES = [FIXED_DELAY, FIXED_DELAY + 1, FIXED_DELAY + 1234, FIXED_DELAY + MULTIFRAME_CYCLES,
             FIXED_DELAY + MULTIFRAME_CYCLES + 300]
ORDERS = list(itertools.permutations(range(4)))

HEADER = """\
# Cases of the latency sweep, written by tests/sweep/sweep_cases.py. Phases
# are each lane's marker phase against core_clk in eighths of a core period,
# and order gives each lane's rank from the earliest marker (0) to the latest
# (3). The latency is the programmed LATENCY.
"""


def cases():
    rows = []

    # Both ends of skew, latency and phase together
    phase_ends = [(0, 0, 0, 0), (7, 7, 7, 7), (0, 7, 0, 7), (7, 0, 7, 0)]
    for index, (skew, latency, phases) in enumerate(itertools.product(
            (SKEWS[0], SKEWS[-1]), (LATENCIES[0], LATENCIES[-1]), phase_ends)):
        rows.append((f"x{index + 1:02d}", skew, phases, ORDERS[(index * 7) % 24], RESETS[index % 8], latency))

    # Skew and reset cycle with coprime periods, so every pair meets once.
    # Each lane's phase steps by one a case and by an odd stride every eight,
    # so it takes every value with every reset.
    for index in range(len(SKEWS) * len(RESETS)):
        stride = index // 8
        phases = tuple((index + (2 * lane + 1) * stride) % 8 for lane in range(4))
        rows.append((f"c{index + 1:02d}", SKEWS[index % len(SKEWS)], phases, ORDERS[(index * 5) % 24],
                     RESETS[index % len(RESETS)], LATENCIES[index % len(LATENCIES)]))
    return rows


def check(rows):
    problems = []
    for name, values, column in (("skew", SKEWS, 1), ("reset", RESETS, 4), ("latency", LATENCIES, 5)):
        missing = set(values) - {row[column] for row in rows}
        if missing:
            problems.append(f"{name} values never used: {sorted(missing)}")
    for lane in range(4):
        missing = set(PHASES) - {row[2][lane] for row in rows}
        if missing:
            problems.append(f"lane {lane} phases never used: {sorted(missing)}")
    for reset in RESETS:
        for skew in SKEWS:
            if not any(row[4] == reset and row[1] == skew for row in rows):
                problems.append(f"skew {skew} never with reset {reset}")
        for latency in LATENCIES:
            if not any(row[4] == reset and row[5] == latency for row in rows):
                problems.append(f"latency {latency} never with reset {reset}")
    return problems


def text(rows):
    lines = [HEADER, f"{'# case':<8}{'skew_ns':<9}{'phases':<10}{'order':<10}{'reset':<9}{'latency':<9}seed"]
    for seed, (name, skew, phases, order, reset, latency) in enumerate(rows, start=1):
        lines.append(f"{name:<8}{skew:<9}{','.join(map(str, phases)):<10}{','.join(map(str, order)):<10}"
                     f"{reset:<9}{latency:<9}{seed}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the case list of the latency sweep.")
    parser.add_argument("--output", help="case list to write (default: standard output)")
    parser.add_argument("--check", help="case list that must equal the generated one")
    args = parser.parse_args()

    rows = cases()
    problems = check(rows)
    for problem in problems:
        print(f"sweep cases: {problem}", file=sys.stderr)
    if problems:
        return 1

    written = text(rows)
    if args.check:
        if Path(args.check).read_text() != written:
            print(f"sweep cases: {args.check} differs from the generated list", file=sys.stderr)
            return 1
        print(f"sweep cases: {args.check} matches, {len(rows)} cases")
    elif args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(written)
        print(f"sweep cases: {len(rows)} cases written to {args.output}")
    else:
        sys.stdout.write(written)
    return 0


if __name__ == "__main__":
    sys.exit(main())
