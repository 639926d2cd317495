#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_compare.py  -  timing models against the block's own timing
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 5.0

KINDS = ("setup", "hold", "output_late", "output_early")
LABELS = {"setup": "setup", "hold": "hold", "output_late": "clock to output, late",
          "output_early": "clock to output, early"}

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+);")


class Unreadable(Exception):
    pass


# ============================================================================
# Wrapper
# ============================================================================

def ports_of(netlist, top):
    """Direction, range and name of each port of the top module, in order."""
    ports = []
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\s*\(", line) is not None
                continue
            if re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
                break
            match = DECLARATION.match(line)
            if match:
                for name in match[3].split(","):
                    ports.append((match[1], (match[2] or "").replace(" ", ""), name.strip()))
    if not ports:
        raise Unreadable(f"no ports of module {top} in {netlist}")
    return ports


def write_wrapper(netlist, top, wrapper, output):
    ports = ports_of(netlist, top)
    lines = [f"module {wrapper} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {top} u_block (", connections, "  );", "endmodule", ""]
    Path(output).write_text("\n".join(lines))
    print(f"wrapper: {len(ports)} ports of {top} in {output}")


# ============================================================================
# Arc files
# ============================================================================

def input_arc(report, kind, clock):
    """Setup or hold time at the port against the clock edge at its port, in ps."""
    worst = None
    for check in report.get("checks", []):
        if check.get("type") != "check" or check.get("target_clock") != clock:
            continue
        source = check["source_path"]
        target = check.get("target_clock_path", [])
        if check["crpr"] != 0:
            raise ValueError(f"reconvergence pessimism on a path from a port ({check['endpoint']})")
        data = check["data_arrival_time"] - source[0]["arrival"]
        latency = target[-1]["arrival"] - target[0]["arrival"] if target else 0.0

        # The report gives a hold time as a negative margin.
        if kind == "setup":
            value = data + check["margin"] - latency
        else:
            value = latency - check["margin"] - data
        value *= 1e12
        worst = value if worst is None else max(worst, value)
    return worst


def read_arcs(path):
    """Loads, derates and arcs of one session; any line that does not parse stops it."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    loads = {}
    arcs = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.strip():
            continue
        load = re.fullmatch(r"load (\S+) (\S+)", line)
        derate = re.fullmatch(r"derate (early|late) (\S+)", line)
        arc = re.fullmatch(r"arc (\S+) (\S+) (\S+) (\S+)", line)
        if load:
            loads[load[1]] = float(load[2])
        elif derate:
            loads[f"derate {derate[1]}"] = float(derate[2])
        elif arc and arc[1] in KINDS:
            kind, port, clock, value = arc.groups()
            if value == "json":
                body = []
                while index < len(lines) and lines[index] != "end":
                    body.append(lines[index])
                    index += 1
                if index == len(lines):
                    raise Unreadable(f"{path}: report of {kind} {port} has no end")
                index += 1
                try:
                    report = json.loads("\n".join(body))
                    measured = input_arc(report, kind, clock)
                except (ValueError, KeyError, IndexError, TypeError) as error:
                    raise Unreadable(f"{path}: report of {kind} {port} does not parse: {error}")
            elif value == "none":
                measured = None
            else:
                try:
                    measured = float(value)
                except ValueError:
                    raise Unreadable(f"{path}: unparsed line: {line}")
            arcs[(port, kind, clock)] = measured
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    if not arcs:
        raise Unreadable(f"{path}: no arcs")
    return loads, arcs


# ============================================================================
# Comparison
# ============================================================================

def compare(folder, corners, tolerance, report_path):
    rows = []
    problems = []
    for corner in corners:
        try:
            block_loads, block = read_arcs(Path(folder) / f"block_{corner}.arcs")
            model_loads, model = read_arcs(Path(folder) / f"model_{corner}.arcs")
        except Unreadable as error:
            problems.append(f"{corner}: {error}")
            continue
        if block_loads != model_loads:
            problems.append(f"{corner}: output loads or derates differ between block and model sessions")
        for key in sorted(set(block) | set(model), key=lambda key: (KINDS.index(key[1]), key[0])):
            port, kind, clock = key
            name = f"{port} {LABELS[kind]} ({clock})"
            block_value = block.get(key)
            model_value = model.get(key)
            if block_value is None or model_value is None:
                side = "block" if block_value is None else "model"
                rows.append((name, corner, model_value, block_value, None, "MISSING"))
                problems.append(f"{corner}: {name}: no arc on the {side} side")
                continue
            difference = model_value - block_value
            verdict = "pass" if abs(difference) <= tolerance else "FAIL"
            if verdict == "FAIL":
                problems.append(f"{corner}: {name}: model {difference:+.1f} ps off the block")
            rows.append((name, corner, model_value, block_value, difference, verdict))

    def shown(value, sign=""):
        return "-" if value is None else f"{value:{sign}.1f}"

    width = max([len(row[0]) for row in rows] + [3])
    out = [f"Timing models against the block's own timing, tolerance {tolerance:.1f} ps",
           "setup and hold at the input against the clock edge at the clock port; "
           "clock to output from that edge", "",
           f"{'arc':<{width}}  {'corner':<6}  {'model':>8}  {'block':>8}  {'diff':>7}  result"]
    for name, corner, model_value, block_value, difference, verdict in rows:
        out.append(f"{name:<{width}}  {corner:<6}  {shown(model_value):>8}  {shown(block_value):>8}  "
                   f"{shown(difference, '+'):>7}  {verdict}")
    out.append("")
    out += problems
    if problems:
        out.append("")
    out.append(f"model comparison: {'FAIL' if problems else 'pass'}")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if report_path:
        Path(report_path).write_text(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Timing models against the block's own timing.")
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write a top that holds the block as one cell")
    wrapper.add_argument("netlist", help="netlist of the block")
    wrapper.add_argument("--top", required=True, help="module of the block")
    wrapper.add_argument("--name", required=True, help="module of the wrapper")
    wrapper.add_argument("--output", required=True)

    table = commands.add_parser("compare", help="compare the arc files of each corner")
    table.add_argument("folder", help="folder with block_CORNER.arcs and model_CORNER.arcs")
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    table.add_argument("--report", help="report file")

    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.top, args.name, args.output)
            return 0
        return compare(args.folder, args.corners, args.tolerance, args.report)
    except (OSError, Unreadable) as error:
        print(f"model comparison: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
