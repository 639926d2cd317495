#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chains.py  -  scan chains of a stitched netlist, traced from their outputs
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from liberty import evaluate, read_cells  # noqa: E402
from spare_plan import is_spare  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ============================================================================
# Netlist
# ============================================================================

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def net_name(words):
    """One connection, such as a net, a bit of a bus or a constant."""
    return "".join(words)


def read_netlist(path):
    """Instances as (cell, {pin: net}), assigns as {target: source}, and ports."""
    instances = {}
    assigns = {}
    ports = {}
    words = list(tokens(Path(path).read_text()))
    index = 0
    keywords = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "supply0", "supply1"}
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "inout"):
            end = words.index(";", index)
            declaration = words[index + 1:end]
            width = None
            if declaration[:1] == ["["]:
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in [item for item in declaration if item != ","]:
                if width is None:
                    ports[name] = word
                else:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = word
            index = end + 1
        elif word == "assign":
            end = words.index(";", index)
            equals = words.index("=", index)
            assigns[net_name(words[index + 1:equals])] = net_name(words[equals + 1:end])
            index = end + 1
        elif word in keywords:
            end = words.index(";", index) if word != "endmodule" else index
            index = end + 1
        elif index + 2 < len(words) and words[index + 2] == "(":
            cell, name = word, words[index + 1]
            end = words.index(";", index)
            pins = {}
            position = index + 3
            while position < end:
                if words[position] == ".":
                    pin = words[position + 1]
                    depth = 0
                    start = position + 3
                    scan = position + 2
                    while True:
                        if words[scan] == "(":
                            depth += 1
                        elif words[scan] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        scan += 1
                    pins[pin] = net_name(words[start:scan])
                    position = scan + 1
                else:
                    position += 1
            instances[name] = (cell, pins)
            index = end + 1
        else:
            index += 1
    return instances, assigns, ports


# ============================================================================
# Chains
# ============================================================================

def scan_flop(cell):
    """Whether a cell shifts SI under SE, and whether it inverts on the way to its output."""
    storage = cell.storage
    if storage.get("kind") != "ff" or not {"SI", "SE"} <= set(cell.pins):
        return None
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(outputs) != 1:
        return None
    values = {pin: 0 for pin in cell.pins}
    values["SE"] = 1
    stored = []
    for bit in (0, 1):
        values["SI"] = bit
        stored.append(evaluate(storage["next_state"], values))
    state, complement = (storage["variables"] + [""])[:2]
    function = cell.functions.get(outputs[0], "")
    if stored not in ([0, 1], [1, 0]) or function not in (state, complement):
        return None
    inverts = (stored == [1, 0]) != (function == complement)
    return outputs[0], inverts


def follower(cell):
    """Input pin and inversion of a one-input buffer or inverter."""
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.storage or cell.gating:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function == inputs[0]:
        return inputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return inputs[0], True
    return None


def trace(chain, output, drivers, assigns, ports, instances, cells):
    """Flops from scan_in to scan_out, the inversions and the first break found."""
    flops = []
    inverted = False
    net = output
    seen = set()
    while True:
        if net in seen:
            return flops, inverted, f"loop at net {net}"
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                return flops, inverted, f"reaches port {net}"
            return flops, inverted, ""
        if re.fullmatch(r"\d+'[bB][01xXzZ]+", net):
            return flops, inverted, f"tied to {net}"
        if net not in drivers:
            return flops, inverted, f"net {net} has no driver"
        name, pin = drivers[net]
        cell_name, pins = instances[name]
        cell = cells[cell_name]
        shift = scan_flop(cell)
        if shift and pin == shift[0]:
            flops.append(name)
            inverted ^= shift[1]
            net = pins.get("SI", "")
            continue
        step = follower(cell)
        if step:
            inverted ^= step[1]
            net = pins.get(step[0], "")
            continue
        return flops, inverted, f"net {net} is driven by {cell_name} {name}"


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--table", required=True, help="length and inversion of each chain, for the testbench")
    parser.add_argument("--order", help="flops of each chain from scan_in to scan_out")
    args = parser.parse_args()

    instances, assigns, ports = read_netlist(args.netlist)
    cells = read_cells(args.lib, {cell for cell, _ in instances.values()})
    unknown = sorted({cell for cell, _ in instances.values()} - set(cells))
    macros = [cell for cell in unknown if not cell.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("L", "R", "SL")))]
    if set(unknown) - set(macros):
        print(f"chains: no Liberty cell for {', '.join(sorted(set(unknown) - set(macros))[:10])}", file=sys.stderr)
        return 2

    drivers = {}
    for name, (cell_name, pins) in instances.items():
        if cell_name not in cells:
            continue
        for pin, net in pins.items():
            if cells[cell_name].pins.get(pin) == "output" and net:
                drivers[net] = (name, pin)

    scan_flops = {name for name, (cell_name, _) in instances.items()
                  if cell_name in cells and scan_flop(cells[cell_name])}

    # Spare flops join a chain only when a metal change takes them into use.
    spares = {name for name in scan_flops if is_spare(name)}
    scan_flops -= spares

    failed = 0
    placed = {}
    rows = []
    order = []
    print(f"{'chain':>5} {'flops':>6} {'inverts':>8}  status")
    for chain in range(args.chains):
        output = f"scan_out[{chain}]"
        if ports.get(output) != "output":
            print(f"{chain:5d} {'-':>6} {'-':>8}  no port {output}")
            rows.append((0, 0))
            failed += 1
            continue
        flops, inverted, broken = trace(chain, output, drivers, assigns, ports, instances, cells)
        flops.reverse()
        for flop in flops:
            placed.setdefault(flop, []).append(chain)
        rows.append((len(flops), int(inverted)))
        order.append(f"{chain} " + " ".join(flops))
        status = "ok" if not broken else f"broken: {broken}"
        failed += bool(broken)
        print(f"{chain:5d} {len(flops):6d} {('yes' if inverted else 'no'):>8}  {status}")

    unchained = sorted(scan_flops - set(placed))
    shared = sorted(flop for flop, chains in placed.items() if len(chains) > 1)
    chained_spares = sorted(spares & set(placed))
    print(f"chains: {len(scan_flops)} scan flops, {len(placed)} on the chains, "
          f"{len(unchained)} on none, {len(shared)} on more than one, "
          f"{len(spares)} spare flops left out")
    for flop in unchained[:5]:
        print(f"chains: on no chain: {flop}")
    for flop in chained_spares[:5]:
        print(f"chains: spare flop on a chain: {flop}")
    failed += bool(unchained) + bool(shared) + bool(chained_spares)

    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("".join(f"{length} {inverted}\n" for length, inverted in rows))
    if args.order:
        Path(args.order).write_text("\n".join(order) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
