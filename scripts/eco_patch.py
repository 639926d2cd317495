#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  -  changed register cones of a resynthesized netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "scan_shift"))
from liberty import open_text, read_cells  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ_]+|\d+|\S")
CLOCK_PINS = {"CLK", "rclk", "wclk", "clk"}


# ============================================================================
# Netlist
# ============================================================================

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def bits(words):
    """The single-bit connections of one pin, most significant first."""
    if words[:1] == ["{"]:
        inner, depth, item = [], 0, []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                inner.append(item)
                item = []
                continue
            depth += (word == "[") - (word == "]")
            item.append(word)
        if item:
            inner.append(item)
        return [bit for item in inner for bit in bits(item)]
    if len(words) == 1 and re.fullmatch(r"\d+'[bB][01]+", words[0]):
        return ["1'b" + digit for digit in words[0].split("'")[1][1:]]
    return ["".join(words)]


def read_netlist(path, assigns=False):
    """Ports as {bit: direction} and instances as {name: (cell, {pin bit: net})}."""
    words = list(tokens(Path(path).read_text()))
    ports, instances, buses = {}, {}, {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "wire"):
            end = words.index(";", index)
            declaration = words[index + 1:end]
            width = None
            if declaration[:1] == ["["]:
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in [item for item in declaration if item != ","]:
                if width is not None:
                    buses[name] = width
                if word == "wire":
                    continue
                if width is None:
                    ports[name] = word
                else:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = word
            index = end + 1
        elif word == "assign":
            if not assigns:
                raise SystemExit(f"{path}: assign statements are not supported")
            index = words.index(";", index) + 1
        elif word in ("module", "endmodule"):
            index = words.index(";", index) + 1 if word == "module" else index + 1
        elif index + 2 < len(words) and words[index + 2] == "(":
            cell, name = word, words[index + 1]
            end = words.index(";", index)
            pins = {}
            position = index + 3
            while position < end:
                if words[position] != ".":
                    position += 1
                    continue
                pin = words[position + 1]
                depth, scan = 0, position + 2
                while True:
                    depth += (words[scan] == "(") - (words[scan] == ")")
                    if depth == 0:
                        break
                    scan += 1
                connected = bits(words[position + 3:scan])
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for offset, net in enumerate(connected):
                        pins[f"{pin}[{len(connected) - 1 - offset}]"] = net
                position = scan + 1
            instances[name] = (cell, pins)
            index = end + 1
        else:
            index += 1
    for name, (cell, pins) in instances.items():
        for pin, net in list(pins.items()):
            if net in buses:
                raise SystemExit(f"{path}: whole bus {net} on {name}/{pin}")
    return ports, instances


# ============================================================================
# Libraries
# ============================================================================

def macro_directions(paths):
    """Pin directions of cells whose pins come in buses, as {cell: {pin: direction}}."""
    cells = {}
    for path in paths:
        cell, group, depth = None, None, 0
        with open_text(path) as lines:
            for line in lines:
                match = re.match(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
                if match and match[1] == "cell":
                    cell = match[2].strip().strip('"')
                    cells[cell] = {}
                elif match and cell and match[1] in ("pin", "bus"):
                    group = match[2].strip().strip('"')
                direction = re.match(r"^\s*direction\s*:\s*(\w+)", line)
                if direction and cell and group and group not in cells[cell]:
                    cells[cell][group] = direction[1]
                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell, group = None, None
    return cells


class Library:
    def __init__(self, paths):
        self.cells = read_cells(paths)
        self.macros = macro_directions([path for path in paths if "fake" in Path(path).name])

    def direction(self, cell, pin):
        if cell in self.macros:
            return self.macros[cell][pin.split("[")[0]]
        return self.cells[cell].pins[pin]

    def sequential(self, cell):
        if cell in self.macros:
            return True
        entry = self.cells[cell]
        return bool(entry.storage) or bool(entry.gating)


# ============================================================================
# Cones
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the changed RTL")
    parser.add_argument("layout", help="netlist of the layout that takes the change")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    library = Library(args.lib)
    ports, instances = read_netlist(args.netlist)
    _, placed = read_netlist(args.layout, assigns=True)

    registers = {name for name, (cell, _) in instances.items() if library.sequential(cell)}
    placed_registers = {name for name, (cell, _) in placed.items()
                        if cell in library.macros or (cell in library.cells and library.sequential(cell))}
    new = sorted(registers - placed_registers)
    gone = sorted(placed_registers - registers)
    if gone:
        raise SystemExit(f"{len(gone)} registers of the layout are not in the new netlist, such as {gone[0]}")

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if library.direction(cell, pin) == "output":
                if net in driver:
                    raise SystemExit(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # Whether a net's logic reaches a new register, through gates only
    reaches = {}

    def reaches_new(net):
        if net in reaches:
            return reaches[net]
        reaches[net] = False
        if net not in driver:
            return False
        name, pin = driver[net]
        cell, pins = instances[name]
        if name in registers:
            result = name in new
        else:
            result = any(reaches_new(source) for input_pin, source in pins.items()
                         if library.direction(cell, input_pin) == "input")
        reaches[net] = result
        return result

    sinks = []
    for name in sorted(registers):
        cell, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if library.direction(cell, pin) != "input" or pin.split("[")[0] in CLOCK_PINS:
                continue
            if name in new or reaches_new(net):
                sinks.append((name, pin, net))
    for port, direction in sorted(ports.items()):
        if direction == "output" and reaches_new(port):
            raise SystemExit(f"output {port} changes: ports are not patched")

    # Gates of the changed cones, back to registers, macros and ports
    cone = set()
    stack = [net for _, _, net in sinks]
    while stack:
        net = stack.pop()
        if net not in driver:
            continue
        name, _ = driver[net]
        if name in registers or name in cone:
            continue
        cone.add(name)
        cell, pins = instances[name]
        stack.extend(source for pin, source in pins.items() if library.direction(cell, pin) == "input")

    def cell_name(name):
        return args.prefix + name.strip("_").replace(".", "_")

    def reference(net):
        if net in driver:
            name, pin = driver[net]
            if name in cone or name in new:
                return f"net\t{args.prefix}net_{net.strip('_')}"
            return f"pin\t{name}\t{pin}"
        if ports.get(net) == "input":
            return f"port\t{net}"
        raise SystemExit(f"net {net} has no driver")

    lines = []
    for name in new:
        cell, pins = instances[name]
        lines.append(f"register\t{name}\t{cell}")
        for pin, net in sorted(pins.items()):
            if pin.split("[")[0] in CLOCK_PINS:
                lines.append(f"clock\t{name}\t{pin}\t{reference(net)}")
            elif library.direction(cell, pin) == "output":
                lines.append(f"connect\t{name}\t{pin}\t{reference(net)}")
    for name in sorted(cone):
        cell, pins = instances[name]
        lines.append(f"cell\t{cell_name(name)}\t{cell}")
        for pin, net in sorted(pins.items()):
            lines.append(f"connect\t{cell_name(name)}\t{pin}\t{reference(net)}")
    for name, pin, net in sinks:
        lines.append(f"connect\t{name}\t{pin}\t{reference(net)}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    changed = sorted({name for name, _, _ in sinks} - set(new))
    kinds = Counter(re.sub(r"_ASAP7.*", "", instances[name][0]) for name in cone)
    print(f"eco patch: {len(new)} new registers, {len(changed)} changed registers, "
          f"{len(sinks)} register inputs, {len(cone)} gates")
    for name in changed:
        print(f"  changed {name}")
    print("  gates: " + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()))


if __name__ == "__main__":
    main()
