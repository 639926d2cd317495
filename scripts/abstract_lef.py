#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_lef.py  -  open the pins of the block's abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Clearance around a signal pin, one track of M4 and M5, so that the top
# reaches the pin on its own track from outside the block
CLEARANCE = 0.048

DBU = 1000


def dbu(text):
    return int(round(float(text) * DBU))


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


# ============================================================================
# Geometry
# ============================================================================

def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def minus(intervals, cuts):
    result = []
    cuts = merge(cuts)
    for low, high in merge(intervals):
        start = low
        for cut_low, cut_high in cuts:
            if cut_high <= start or cut_low >= high:
                continue
            if cut_low > start:
                result.append([start, cut_low])
            start = max(start, cut_high)
        if start < high:
            result.append([start, high])
    return result


def subtract(rects, cuts):
    """The area of rects outside cuts, as rectangles in horizontal bands."""
    edges = sorted({y for rect in rects + cuts for y in (rect[1], rect[3])})
    bands = []
    for bottom, top in zip(edges, edges[1:]):
        inside = [[rect[0], rect[2]] for rect in rects if rect[1] <= bottom and rect[3] >= top]
        holes = [[rect[0], rect[2]] for rect in cuts if rect[1] <= bottom and rect[3] >= top]
        spans = minus(inside, holes)
        if bands and bands[-1][0] == spans and bands[-1][2] == bottom:
            bands[-1][2] = top
        else:
            bands.append([spans, bottom, top])
    return [(low, bottom, high, top) for spans, bottom, top in bands for low, high in spans]


# ============================================================================
# LEF
# ============================================================================

def parse(text):
    """Size, pins (use and shapes by layer) and the span of the OBS section."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", match[2], re.M)
        shapes = []
        layer = None
        for line in match[2].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(dbu(word) for word in words[1:5])))
        pins[match[1]] = (use[1] if use else "SIGNAL", shapes)
    obs = re.search(r"^([ \t]*)OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", text, re.M | re.S)
    if not obs:
        raise ValueError("no OBS section")
    return (dbu(size[1]), dbu(size[2])), pins, obs


def obstructions(body):
    layers = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            layers[layer].append(tuple(dbu(word) for word in words[1:5]))
    return layers


def open_pins(text):
    (width, height), pins, obs = parse(text)
    layers = obstructions(obs[2])
    clearance = dbu(CLEARANCE)

    # Each signal pin gets a notch in the obstruction of its layer, and the
    # supply pins are cleared of obstructions so that the top's straps can
    # land on them.
    cuts = {}
    for name, (use, shapes) in pins.items():
        for layer, (x0, y0, x1, y1) in shapes:
            if use in ("POWER", "GROUND"):
                cut = (x0, y0, x1, y1)
            else:
                cut = (max(0, x0 - clearance), max(0, y0 - clearance),
                       min(width, x1 + clearance), min(height, y1 + clearance))
            cuts.setdefault(layer, []).append(cut)

    indent = obs[1]
    lines = [f"{indent}OBS"]
    for layer, rects in layers.items():
        kept = subtract(rects, cuts.get(layer, []))
        if not kept:
            continue
        lines.append(f"{indent}  LAYER {layer} ;")
        lines += [f"{indent}   RECT  {' '.join(microns(value) for value in rect)} ;" for rect in kept]
    lines.append(f"{indent}END")
    return text[:obs.start()] + "\n".join(lines) + text[obs.end():], len(cuts)


def main():
    parser = argparse.ArgumentParser(description="Open the signal and supply pins of an abstract LEF.")
    parser.add_argument("lef", help="abstract as written")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        text, layers = open_pins(Path(args.lef).read_text())
    except (OSError, ValueError) as error:
        print(f"abstract: cannot open the pins of {args.lef}: {error}")
        return 2
    Path(args.output).write_text(text)
    print(f"abstract: pins opened on {layers} layers, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
