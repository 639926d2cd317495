#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  -  behavioural cell models from Liberty functions
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import read_cells, to_verilog  # noqa: E402

# Registers change one picosecond after their clock edge, so that a zero-delay
# clock tree with more levels on one flop than on its neighbour cannot let a
# value run through two flops of a chain on one edge. --register-delay 0
# leaves it out for Verilator, which runs the final netlist about 75 times
# slower with it. The bench's latency run printed the same log both ways.
REGISTER_DELAY = "#1 "

PRESET_CLEAR = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def constant(text):
    return re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", text)


def ports(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if not outputs or any(direction not in ("input", "output", "internal") for direction in cell.pins.values()):
        raise ValueError(f"{cell.name}: unsupported pins {cell.pins}")
    return inputs, outputs


def gate_model(cell):
    if cell.gating != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= set(cell.pins):
        raise ValueError(f"{cell.name}: unsupported clock gate {cell.gating}")
    return ["  reg IQ;",
            "  always_latch if (!CLK) IQ <= ENA | SE;",
            "  assign GCLK = CLK & IQ;"]


def storage_model(cell):
    storage = cell.storage
    state, complement = (storage["variables"] + [""])[:2]
    lines = [f"  reg {state};"]
    if storage["kind"] == "latch":
        lines.append(f"  always_latch if ({to_verilog(storage['enable'])}) {state} <= {to_verilog(storage['data_in'])};")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
        return lines

    clear = storage.get("clear", "")
    preset = storage.get("preset", "")
    events = ["posedge clocked_on"]
    lines.append(f"  wire clocked_on = {to_verilog(storage['clocked_on'])};")
    if clear:
        lines.append(f"  wire clear = {to_verilog(clear)};")
        events.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {to_verilog(preset)};")
        events.append("posedge preset")
    lines.append(f"  always @({' or '.join(events)})")
    branch = "if"
    if clear and preset:
        both = PRESET_CLEAR.get(storage.get("clear_preset_var1", "X"), "1'bx")
        lines.append(f"    if (clear & preset) {state} <= {REGISTER_DELAY}{both};")
        branch = "else if"
    if clear:
        lines.append(f"    {branch} (clear) {state} <= {REGISTER_DELAY}1'b0;")
        branch = "else if"
    if preset:
        lines.append(f"    {branch} (preset) {state} <= {REGISTER_DELAY}1'b1;")
        branch = "else if"
    next_state = f"{state} <= {REGISTER_DELAY}{constant(to_verilog(storage['next_state']))};"
    lines.append(f"    else {next_state}" if branch != "if" else f"    {next_state}")
    if complement:
        if clear and preset:
            both = PRESET_CLEAR.get(storage.get("clear_preset_var2", "X"), "1'bx")
            lines.append(f"  wire {complement} = (clear & preset) ? {both} : ~{state};")
        else:
            lines.append(f"  wire {complement} = ~{state};")
    return lines


def model(cell):
    inputs, outputs = ports(cell)
    lines = [f"module {cell.name} (" + ", ".join([f"input {pin}" for pin in inputs] +
                                                [f"output {pin}" for pin in outputs]) + ");"]
    if cell.gating:
        lines += gate_model(cell)
    else:
        if cell.storage:
            lines += storage_model(cell)
        for pin in outputs:
            if pin not in cell.functions:
                raise ValueError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {constant(to_verilog(cell.functions[pin]))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_cells(paths):
    """Names of the cells that the netlists instantiate."""
    names = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.M)
    for path in paths:
        names.update(pattern.findall(Path(path).read_text()))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells of a netlist from Liberty.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--netlist", action="append", required=True, help="netlist whose cells are modelled")
    parser.add_argument("--output", required=True)
    parser.add_argument("--register-delay", type=int, default=1, help="register delay in ps (0 for none)")
    args = parser.parse_args()

    global REGISTER_DELAY
    REGISTER_DELAY = f"#{args.register_delay} " if args.register_delay > 0 else ""

    wanted = netlist_cells(args.netlist)
    cells = read_cells(args.lib, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"cell models: no Liberty cell for {', '.join(missing[:10])}", file=sys.stderr)
        return 1

    text = ["`timescale 1ps/1ps", ""]
    try:
        text += [model(cells[name]) for name in sorted(wanted)]
    except ValueError as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(text))
    print(f"cell models: {len(wanted)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
