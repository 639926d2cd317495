#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sweep_report.py  -  latency sweep table and verdict
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^SWEEP result (\S+): skew (\d+\.\d+) ns, phases (\d+),(\d+),(\d+),(\d+) ps, "
                    r"reset (\S+), latency (\d+), measured (\d+|none), difference (-?\d+|none)$")
COLUMNS = ["case", "skew (ns)", "phases (ps)", "reset", "programmed", "measured", "difference"]


def read_cases(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, 7 expected")
        name, skew, phases, order, reset, latency, seed = fields
        cases.append({"name": name, "reset": reset, "latency": int(latency)})
    if not cases:
        raise ValueError(f"{path}: no case")
    return cases


def judge(case, log):
    """Table row of one case and the reason it fails, or None."""
    row = [case["name"], "-", "-", case["reset"], str(case["latency"]), "-", "-"]
    if not log.exists():
        return row, "no log"
    lines = [line.rstrip("\n") for line in log.read_text(errors="replace").splitlines()]
    bench = [line for line in lines if not line.startswith("- ")]
    results = [RESULT.match(line) for line in bench if line.startswith("SWEEP result")]
    results = [match for match in results if match]
    failures = [line for line in bench if line.startswith("FAIL:")]
    if len(results) != 1:
        last = bench[-1] if bench else "empty log"
        return row, f"no result line ({last})" if not failures else failures[0]
    match = results[0]
    row[1] = match.group(2)
    row[2] = ",".join(match.group(n) for n in range(3, 7))
    row[5] = match.group(9)
    row[6] = match.group(10)
    if match.group(1) != case["name"] or match.group(7) != case["reset"] or int(match.group(8)) != case["latency"]:
        return row, f"log is of another case ({match.group(1)}, {match.group(7)}, {match.group(8)})"
    if not re.fullmatch(r"-?\d+", match.group(10)) or not re.fullmatch(r"\d+", match.group(9)):
        return row, "latency not measured"
    if int(match.group(9)) - case["latency"] != int(match.group(10)):
        return row, "difference does not match the latencies"
    if int(match.group(10)) != 0:
        return row, f"difference of {match.group(10)} cycles"
    if not bench or bench[-1] != "BENCH PASS":
        return row, failures[0] if failures else f"bench did not pass ({bench[-1] if bench else 'empty log'})"
    return row, None


def table(rows):
    widths = [max(len(COLUMNS[i]), *(len(row[i]) for row in rows)) for i in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(COLUMNS[i].ljust(widths[i]) for i in range(len(COLUMNS))).rstrip(), rule]
    lines += ["  ".join(row[i].ljust(widths[i]) for i in range(len(COLUMNS))).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Build the latency sweep report from the run logs.")
    parser.add_argument("cases", help="case list")
    parser.add_argument("--variant", action="append", required=True, metavar="NAME=FOLDER",
                        help="variant and the folder of its logs, CASE.log each (repeat)")
    parser.add_argument("--note", action="append", default=[], metavar="PART=SECONDS",
                        help="time that a part of the sweep took (repeat)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cases = read_cases(args.cases)
    except (OSError, ValueError) as error:
        print(f"sweep report: {error}", file=sys.stderr)
        return 1

    text = []
    verdicts = []
    failed_total = 0
    largest = 0
    for variant in args.variant:
        name, _, folder = variant.partition("=")
        rows = []
        failed = []
        for case in cases:
            row, reason = judge(case, Path(folder) / f"{case['name']}.log")
            rows.append(row)
            if reason:
                failed.append(f"{case['name']}: {reason}")
            elif abs(int(row[6])) > largest:
                largest = abs(int(row[6]))
        failed_total += len(failed)
        text += [f"Variant {name} ({folder})", ""] + table(rows) + [""]
        if failed:
            text += ["Failed cases:"] + [f"  {line}" for line in failed] + [""]
        verdict = f"{name}: {len(cases) - len(failed)} of {len(cases)} cases with zero difference"
        verdicts.append(verdict)
        text += [verdict, ""]

    for note in args.note:
        part, _, seconds = note.partition("=")
        text.append(f"{part}: built and run in {seconds} s")
    text += verdicts
    if failed_total:
        text.append(f"SWEEP FAIL: {failed_total} of {len(cases) * len(args.variant)} case runs failed")
    else:
        text.append(f"SWEEP PASS: {len(cases)} cases in {len(args.variant)} variants, largest difference {largest} cycles")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(text) + "\n")
    print("\n".join(verdicts + text[-1:]))
    return 1 if failed_total else 0


if __name__ == "__main__":
    sys.exit(main())
