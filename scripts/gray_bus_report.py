#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gray_bus_report.py  -  hand-off report of the Gray pointer buses
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

BUSES = []
for lane in range(4):
    BUSES.append((f"lane{lane} write pointer", f"Lane {lane}, writer to reader (write pointer)"))
    BUSES.append((f"lane{lane} read pointer", f"Lane {lane}, reader to writer (read pointer)"))


class Unreadable(Exception):
    pass


def read_session(folder, mode, corner):
    """Limits, layout line, bits and bus results of one session of the Gray-bus check."""
    stem = Path(folder) / f"{mode}-{corner}"
    try:
        status = Path(f"{stem}.status").read_text().strip()
        report = Path(f"{stem}.rpt").read_text().splitlines()
        lines = Path(f"{stem}.bits").read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{mode} {corner}: {error}")

    layout = next((line for line in report if line.startswith("layout ")), None)
    if layout is None:
        raise Unreadable(f"{mode} {corner}: the report names no layout")

    limits = None
    bits = {}
    results = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "limits" and len(fields) == 3:
            limits = (float(fields[1]), float(fields[2]))
        elif fields[0] == "bit" and len(fields) == 8:
            bus, bit, delay, source, sink = fields[1], int(fields[2]), fields[3], fields[4], fields[5]
            bits.setdefault(bus, {})[bit] = (None if delay == "-" else float(delay), source, sink, fields[6], fields[7])
        elif fields[0] == "bus" and len(fields) == 3:
            results[fields[1]] = fields[2]
        else:
            raise Unreadable(f"{mode} {corner}: unparsed line in {stem}.bits: {line}")
    if limits is None:
        raise Unreadable(f"{mode} {corner}: no limits in {stem}.bits")
    return status, layout, limits, bits, results


def summary(bits, width):
    """Largest delay, skew, the flops of the largest bit and the clocks of a bus."""
    known = {bit: entry for bit, entry in bits.items() if entry[0] is not None}
    if len(known) != width or len(bits) != width:
        return None
    largest = max(known, key=lambda bit: known[bit][0])
    delays = [entry[0] for entry in known.values()]
    delay, source, sink, launch_clock, capture_clock = known[largest]
    return delay, max(delays) - min(delays), largest, source, sink, launch_clock, capture_clock


def main():
    parser = argparse.ArgumentParser(description="Hand-off report of the Gray pointer buses.")
    parser.add_argument("folder", help="folder of the Gray-bus sessions, one for each mode and corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--design", default="delavan_duc")
    parser.add_argument("--width", type=int, default=7, help="bits of each pointer")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sessions = {}
    problems = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                sessions[mode, corner] = read_session(args.folder, mode, corner)
            except (Unreadable, ValueError) as error:
                problems.append(f"no result: {error}")
    if not sessions:
        print(f"gray bus report: cannot run: {'; '.join(problems)}")
        return 2

    limits = {session[2] for session in sessions.values()}
    layouts = {session[1] for session in sessions.values()}
    if len(limits) != 1:
        problems.append("the sessions ran with different limits")
    max_delay, max_skew = sorted(limits)[0]

    out = [f"Gray pointer buses of {args.design}, hand-off report",
           "; ".join(sorted(layouts)),
           f"limits: largest delay {max_delay:.0f} ps from the source clock pin to the first synchronizer "
           f"stage's D pin, bit-to-bit skew {max_skew:.0f} ps",
           "source and sink flops are those of the bit with the largest delay", ""]

    rows = 0
    failed = 0
    for bus, title in BUSES:
        clocks = next((summary(session[3].get(bus, {}), args.width) for session in sessions.values()
                       if summary(session[3].get(bus, {}), args.width)), None)
        heading = title + (f", {clocks[5]} to {clocks[6]}" if clocks else "")
        out += [heading, "-" * len(heading), ""]
        table = []
        for (mode, corner), (status, _, _, bits, results) in sessions.items():
            measured = summary(bits.get(bus, {}), args.width)
            reasons = []
            if measured is None:
                reasons.append("not every bit measured")
            else:
                delay, skew = measured[0], measured[1]
                if delay > max_delay:
                    reasons.append(f"delay {delay:.1f} ps over {max_delay:.0f}")
                if skew > max_skew:
                    reasons.append(f"skew {skew:.1f} ps over {max_skew:.0f}")
            if results.get(bus) != "pass":
                reasons.append(f"the check gives {results.get(bus, 'no result')}")
            if status not in ("0", "1"):
                reasons.append(f"the session ended with status {status}")
            result = "FAIL" if reasons else "pass"
            rows += 1
            if reasons:
                failed += 1
                problems += [f"{bus}, {mode} {corner}: {reason}" for reason in reasons]
            if measured:
                delay, skew, bit, source, sink = measured[:5]
                table.append((mode, corner, f"{delay:.1f}", f"{skew:.1f}", str(bit), source, sink, result))
            else:
                table.append((mode, corner, "-", "-", "-", "-", "-", result))
        header = ("mode", "corner", "largest", "skew", "bit", "source flop", "sink flop", "result")
        widths = [max(len(row[index]) for row in table + [header]) for index in range(len(header))]
        for row in [header] + table:
            cells = [row[index].rjust(widths[index]) if index in (2, 3, 4) else row[index].ljust(widths[index])
                     for index in range(len(header))]
            out.append("  ".join(cells).rstrip())
        out.append("")

    out += problems
    if problems:
        out.append("")
    verdict = "FAIL" if problems else "pass"
    out.append(f"gray bus report: {verdict}, {rows - failed} of {rows} bus, mode and corner rows within "
               f"{max_delay:.0f} ps and {max_skew:.0f} ps")
    text = "\n".join(out) + "\n"
    Path(args.output).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
