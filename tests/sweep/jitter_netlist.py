#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# jitter_netlist.py  -  synchronizer model around a netlist's first stages
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# First-stage flops keep the RTL's register names through synthesis and
# layout, with the mapped cell's suffix (sync_stage1[3]$_SDFF_PP0_).
STAGE1 = re.compile(r"\.(?:sync_stage1(?:\[\d+\])?|reset_stage1)\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)\\(\S+)(\s+\()")
PIN = re.compile(r"\.(\w+)\(")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
OUTPUTS = {"Q", "QN"}


def wrapper(cell, pins):
    inputs = [pin for pin in pins if pin not in OUTPUTS]
    outputs = [pin for pin in pins if pin in OUTPUTS]
    if "CLK" not in inputs or "D" not in inputs or len(outputs) != 1:
        raise ValueError(f"{cell}: pins {', '.join(pins)} are not those of a flop with CLK, D and one output")

    # The clear and preset of an asynchronous flop clear d_last too, so that
    # a release is taken late like any other change of D.
    events = ["posedge CLK"]
    branches = []
    if "RESETN" in inputs:
        events.append("negedge RESETN")
        branches.append("if (!RESETN) d_last <= 1'b0;")
    if "SETN" in inputs:
        events.append("negedge SETN")
        branches.append(("else " if branches else "") + "if (!SETN) d_last <= 1'b1;")
    branches.append(("else " if branches else "") + "d_last <= D;")

    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    connections = ", ".join(f".{pin}({'late ? d_last : D' if pin == 'D' else pin})" for pin in pins)
    lines = [f"module duc_sync_jitter_{cell} ({ports});",
             "  logic d_last;",
             "  logic late;",
             "",
             "  duc_sync_jitter #(.WIDTH(1)) u_jitter (.clk(CLK), .late(late));",
             "",
             f"  always @({' or '.join(events)})"]
    lines += [f"    {branch}" for branch in branches]
    lines += ["",
              f"  {cell} u_cell ({connections});",
              "endmodule",
              ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Put the synchronizer model around the first-stage flops of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True, help="netlist with the first stages wrapped")
    parser.add_argument("--wrappers", required=True, help="wrapper modules, one a cell type")
    parser.add_argument("--expect", type=int, required=True, help="number of first-stage flops")
    args = parser.parse_args()

    lines = Path(args.netlist).read_text().splitlines(keepends=True)
    pins = {}
    wrapped = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and STAGE1.search(match.group(4)) and FLOP.match(match.group(2)):
            cell = match.group(2)

            # Pins of the instance, up to the closing parenthesis
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            found = PIN.findall("".join(lines[index:end + 1]).split("(", 1)[1])
            if cell in pins and sorted(pins[cell]) != sorted(found):
                print(f"jitter netlist: {match.group(4)} has pins {found}, other {cell} have {pins[cell]}", file=sys.stderr)
                return 1
            pins[cell] = found
            lines[index] = INSTANCE.sub(lambda m: f"{m.group(1)}duc_sync_jitter_{m.group(2)}{m.group(3)}\\{m.group(4)}{m.group(5)}",
                                        lines[index], count=1)
            wrapped.append(match.group(4))
            index = end
        index += 1

    if len(wrapped) != args.expect:
        print(f"jitter netlist: {len(wrapped)} first-stage flops found, {args.expect} expected", file=sys.stderr)
        return 1
    try:
        text = ["`timescale 1ps/1ps", ""] + [wrapper(cell, pins[cell]) for cell in sorted(pins)]
    except ValueError as error:
        print(f"jitter netlist: {error}", file=sys.stderr)
        return 1

    Path(args.output).write_text("".join(lines))
    Path(args.wrappers).write_text("\n".join(text))
    print(f"jitter netlist: {len(wrapped)} first-stage flops wrapped, cell types {', '.join(sorted(pins))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
