#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract_lef.py  -  pin sides, supply pins and blockages of the abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SUPPLY_LAYER = "M9"
COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# A gap in the blockage of a layer is allowed only this close to a signal
# pin on that layer, as its access window.
REACH = 0.1

DBU = 1000


class Unreadable(Exception):
    pass


def dbu(text):
    return int(round(float(text) * DBU))


# ============================================================================
# Inputs
# ============================================================================

def read_lef(path):
    """Die size, pins (direction, use, shapes by layer) and blockages by layer."""
    text = Path(path).read_text()
    macros = re.findall(r"^[ \t]*MACRO[ \t]+(\S+)", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{len(macros)} macros, one expected")
    size = re.search(r"^[ \t]*SIZE[ \t]+(\S+)[ \t]+BY[ \t]+(\S+)[ \t]*;", text, re.M)
    if not size:
        raise Unreadable("no SIZE")

    pins = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", match[2], re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", match[2], re.M)
        pins[match[1]] = {"use": use[1] if use else "SIGNAL",
                          "direction": direction[1] if direction else "",
                          "shapes": shapes(match[2])}
    if not pins:
        raise Unreadable("no pins")

    blockages = {}
    for match in re.finditer(r"^[ \t]*OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", text, re.M | re.S):
        for layer, rect in shapes(match[1]):
            blockages.setdefault(layer, []).append(rect)
    return (dbu(size[1]), dbu(size[2])), pins, blockages


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 5:
                raise Unreadable(f"shape without a layer or with too few values: {line.strip()}")
            found.append((layer, tuple(dbu(word) for word in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            raise Unreadable(f"polygons are not read: {line.strip()}")
    return found


def read_ports(path):
    """Width, direction and edge of every port in the port table of the interface document."""
    lines = Path(path).read_text().splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+(\s+=+)+", line)]
    for first, second, third in zip(rules, rules[1:], rules[2:]):
        heading = lines[first + 1].split()
        if heading[:1] == ["Port"] and "Edge" in heading and third > second:
            break
    else:
        raise Unreadable("no port table with an Edge column")

    columns = [match.span() for match in re.finditer(r"=+", lines[first])]
    names = [lines[first + 1][start:end + 1].strip() if index < len(columns) - 1
             else lines[first + 1][start:].strip() for index, (start, end) in enumerate(columns)]

    rows = []
    for line in lines[second + 1:third]:
        cells = [line[start:columns[index + 1][0]].strip() if index < len(columns) - 1 else line[start:].strip()
                 for index, (start, end) in enumerate(columns)]
        if cells[0]:
            rows.append(dict(zip(names, cells)))
        elif rows:
            rows[-1]["Function"] = rows[-1].get("Function", "") + " " + cells[-1]

    table_text = "\n".join(lines[second + 1:third])
    lanes = re.search(r"N = (\d+) to (\d+)", table_text)
    ports = {}
    for row in rows:
        name = row["Port"].strip("`")
        try:
            width = int(row["Width"])
        except ValueError:
            raise Unreadable(f"port {name}: width {row['Width']!r}")
        edge = row["Edge"].lower()
        if edge not in ("north", "south", "east", "west"):
            raise Unreadable(f"port {name}: edge {row['Edge']!r}")
        if name.endswith("N"):
            if not lanes:
                raise Unreadable(f"port {name} stands for several ports, but the table gives no range of N")
            for lane in range(int(lanes[1]), int(lanes[2]) + 1):
                ports[f"{name[:-1]}{lane}"] = (width, row["Dir"], edge)
        else:
            ports[name] = (width, row["Dir"], edge)
    return ports


# ============================================================================
# Geometry
# ============================================================================

def uncovered(die, rects):
    """Pieces of the die that no rectangle covers."""
    width, height = die
    edges = sorted({0, height} | {y for rect in rects for y in (rect[1], rect[3]) if 0 < y < height})
    gaps = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= bottom and rect[3] >= top)
        reached = 0
        for low, high in spans:
            if low > reached:
                gaps.append((reached, bottom, min(low, width), top))
            reached = max(reached, high)
            if reached >= width:
                break
        if reached < width:
            gaps.append((reached, bottom, width, top))
    return gaps


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def side(die, rect):
    width, height = die
    sides = [name for name, touches in (("west", rect[0] <= 0), ("east", rect[2] >= width),
                                        ("south", rect[1] <= 0), ("north", rect[3] >= height)) if touches]
    return sides[0] if len(sides) == 1 else None


def microns(rect):
    return "(" + " ".join(f"{value / DBU:g}" for value in rect) + ")"


# ============================================================================
# Checks
# ============================================================================

def check(lef, interface, supply_layer, covered, reach):
    die, pins, blockages = read_lef(lef)
    ports = read_ports(interface)
    faults = []
    notes = []

    # Signal pins against the interface document
    sides = {}
    bits = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
        if not match:
            faults.append(f"pin {name}: name not read as a port and bit")
            continue
        base = match[1]
        if base not in ports:
            faults.append(f"pin {name} is not a port of the interface document")
            continue
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        bits.setdefault(base, set()).add(int(match[2]) if match[2] is not None else 0)
        for layer, rect in pin["shapes"]:
            found = side(die, rect)
            expected = ports[base][2]
            sides.setdefault(expected, set()).add(base)
            if found != expected:
                faults.append(f"pin {name} on layer {layer} at {microns(rect)} is "
                              f"{'on the ' + found + ' edge' if found else 'not on one edge'}, the interface "
                              f"document places it {expected}")
    for base, (width, direction, edge) in sorted(ports.items()):
        missing = set(range(width)) - bits.get(base, set())
        if missing:
            faults.append(f"port {base}: {len(missing)} of {width} bits have no pin")

    # Supply pins
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        named = sorted(name for name, pin in supplies.items() if pin["use"] == use)
        if not named:
            faults.append(f"no {use.lower()} pin")
        for name in named:
            layers = {layer for layer, rect in supplies[name]["shapes"]}
            if layers != {supply_layer}:
                faults.append(f"supply pin {name} is on {', '.join(sorted(layers)) or 'no layer'}, "
                              f"not on {supply_layer} alone")
            blocked = [rect for layer, rect in supplies[name]["shapes"]
                       if any(overlaps(rect, block) for block in blockages.get(layer, []))]
            if blocked:
                faults.append(f"supply pin {name}: {len(blocked)} shapes lie under blockages")
            notes.append(f"supply pin {name} ({use.lower()}): {len(supplies[name]['shapes'])} shapes on "
                         f"{', '.join(sorted(layers))}")

    # Blockages: each layer closed but for the windows of its signal pins
    margin = int(round(reach * DBU))
    for layer in covered:
        windows = []
        for name, pin in pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for pin_layer, rect in pin["shapes"]:
                if pin_layer != layer:
                    continue
                windows.append((rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin))
                if any(overlaps(rect, block) for block in blockages.get(layer, [])):
                    faults.append(f"pin {name} on {layer} lies under a blockage and cannot be reached")
        gaps = uncovered(die, blockages.get(layer, []) + windows)
        if gaps:
            area = sum((gap[2] - gap[0]) * (gap[3] - gap[1]) for gap in gaps) / DBU ** 2
            faults.append(f"{layer}: {area:.3f} um2 of the die is not blocked, for example at {microns(gaps[0])}")
        notes.append(f"{layer}: blocked over the die but for {len(windows)} pin windows")

    # Report
    print(f"abstract {Path(lef).name}: {die[0] / DBU:g} x {die[1] / DBU:g} um, {len(pins)} pins")
    for edge in ("north", "east", "south", "west"):
        print(f"{edge:<6} {', '.join(sorted(sides.get(edge, []))) or '-'}")
    for line in notes:
        print(line)
    others = sorted(set(blockages) - set(covered))
    print("other blockages: " + (", ".join(f"{layer} ({len(blockages[layer])} shapes)" for layer in others) or "none"))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"abstract LEF check: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Pin sides, supply pins and blockages of an abstract LEF.")
    parser.add_argument("lef")
    parser.add_argument("--interface", default="doc/interface.rst", help="document with the port table")
    parser.add_argument("--supply-layer", default=SUPPLY_LAYER)
    parser.add_argument("--covered", nargs="+", default=COVERED_LAYERS, help="layers blocked over the die")
    parser.add_argument("--reach", type=float, default=REACH, help="um around a signal pin left open")
    args = parser.parse_args()
    try:
        return check(args.lef, args.interface, args.supply_layer, args.covered, args.reach)
    except (OSError, Unreadable, KeyError) as error:
        print(f"abstract LEF check: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
