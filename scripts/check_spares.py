#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  -  spare cells of a layout against the spare-cell plan
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import read_lef
from spare_plan import SPARE_LIKE, SPARE_NAME, TIE_NAME, read_plan, spare_name, tie_name

CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL", "SRAM")]

MACRO      = re.compile(r"(fakeram|fakeregfile)")
PHYSICAL   = re.compile(r"(TAPCELL|FILLER|FILL|DECAP)")
TIE_CELL   = re.compile(r"TIE(LO|HI)")
PLACEMENT  = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

BUCKET_UM  = 4.0
SHOWN      = 20     # faults of one group, and names in one fault, listed


class CannotCheck(Exception):
    pass


# ============================================================================
# DEF
# ============================================================================


def section(text, name):
    """Declared count and statements of a DEF section."""
    head = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    if not head:
        raise CannotCheck(f"no {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, head.end())
    if not end:
        raise CannotCheck(f"the {name} section has no end")
    pieces = text[head.end():end.start()].split(";")
    if pieces[-1].strip():
        raise CannotCheck(f"unparsed {name} text: {pieces[-1].strip()[:80]}")
    return int(head[1]), pieces[:-1]


class Component:
    __slots__ = ("master", "x", "y", "orient")

    def __init__(self, master, place):
        self.master = master
        self.x, self.y, self.orient = place if place else (None, None, None)


class Layout:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise CannotCheck("no UNITS DISTANCE MICRONS line")
        scale = float(units[1])

        declared, pieces = section(text, "COMPONENTS")
        self.components = {}
        for piece in pieces:
            words = piece.split()
            if len(words) < 3 or words[0] != "-":
                raise CannotCheck(f"unparsed component: {' '.join(words)[:80]}")
            placed = PLACEMENT.search(piece)
            place = (int(placed[1]) / scale, int(placed[2]) / scale, placed[3]) if placed else None
            self.components[words[1]] = Component(words[2], place)
        if len(pieces) != declared:
            raise CannotCheck(f"COMPONENTS declares {declared} components, {len(pieces)} read")

        # Only nets that name a spare are taken apart, because no other net is
        # judged. The others are counted.
        declared, pieces = section(text, "NETS")
        self.nets = {}
        for piece in pieces:
            plus = piece.find("+")
            head = piece if plus < 0 else piece[:plus]
            words = head.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise CannotCheck(f"unparsed net: {' '.join(piece.split())[:80]}")
            if "spare_c" not in head:
                continue
            rest = words[2] if len(words) > 2 else ""
            if CONNECTION.sub("", rest).strip():
                raise CannotCheck(f"unparsed net: {' '.join(head.split())[:80]}")
            self.nets[words[1]] = CONNECTION.findall(rest)
        if len(pieces) != declared:
            raise CannotCheck(f"NETS declares {declared} nets, {len(pieces)} read")

# ============================================================================
# Checks
# ============================================================================


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def check_counts(layout, plan, faults, rows):
    clusters = plan.clusters
    found = defaultdict(set)
    for name, component in layout.components.items():
        if not SPARE_LIKE.match(name):
            continue
        spare, tie = SPARE_NAME.fullmatch(name), TIE_NAME.fullmatch(name)
        if spare and spare[2] in plan.kinds:
            found[spare[2]].add(name)
        elif tie:
            found["tie"].add(name)
        else:
            faults.append(("count", f"{name} ({component.master}) is of no kind of the plan"))

    planned = {kind: (master, {spare_name(cluster, kind, index) for cluster in range(clusters) for index in range(count)})
               for kind, (master, count) in plan.kinds.items()}
    planned["tie"] = (plan.tie, {tie_name(cluster) for cluster in range(clusters)})
    for kind, (master, names) in planned.items():
        wrong = {name for name in found[kind] if layout.components[name].master != master}
        rows[kind] = [master, len(names), len(found[kind]), len(wrong)]
        if found[kind] != names:
            missing, extra = names - found[kind], found[kind] - names
            text = f"{kind}: {len(found[kind])} found, {len(names)} planned"
            if missing and found[kind]:
                text += f", missing {listed(missing)}"
            if extra:
                text += f", outside the plan {listed(extra)}"
            faults.append(("count", text))
        for name in sorted(wrong):
            faults.append(("master", f"{name} is {layout.components[name].master}, planned {master}"))
        for name in sorted(found[kind]):
            if layout.components[name].x is None:
                faults.append(("unplaced", f"{name} is not placed"))
    return found


def check_connections(layout, masters, plan, found, faults):
    nets_of = defaultdict(list)
    for net, pins in layout.nets.items():
        for component, pin in pins:
            nets_of[component, pin].append(net)

    def direction(component, pin):
        if component == "PIN":
            return "port"
        master = masters.get(getattr(layout.components.get(component), "master", None))
        return master.pins.get(pin) if master else None

    # Pins that the DEF puts on a spare but its master lacks
    for (component, pin), nets in sorted(nets_of.items()):
        if SPARE_LIKE.match(component) and direction(component, pin) is None:
            faults.append(("unknown", f"{component} has no pin {pin}, which is on net {nets[0]}"))

    for kind in plan.kinds:
        for name in sorted(found[kind]):
            master = masters.get(layout.components[name].master)
            if master is None:
                faults.append(("unknown", f"{name}: master {layout.components[name].master} is in no LEF"))
                continue
            cluster = int(SPARE_NAME.fullmatch(name)[1])
            for pin, way in master.pins.items():
                nets = nets_of.get((name, pin), [])
                if way == "OUTPUT" and nets:
                    faults.append(("output", f"output {name} {pin} is on net {nets[0]}"))
                if way != "INPUT":
                    continue
                if not nets:
                    faults.append(("floating", f"input {name} {pin} is on no net"))
                    continue
                if len(nets) > 1:
                    faults.append(("input", f"input {name} {pin} is on {len(nets)} nets"))
                    continue
                drivers = [(component, other) for component, other in layout.nets[nets[0]]
                           if direction(component, other) != "INPUT"]
                shown = ", ".join(f"{component} {other}" for component, other in drivers)
                if not drivers:
                    faults.append(("floating", f"input {name} {pin} is on net {nets[0]}, which has no driver"))
                elif len(drivers) > 1 or drivers[0][0] == "PIN" or \
                        not TIE_CELL.match(layout.components[drivers[0][0]].master):
                    faults.append(("input", f"input {name} {pin} is on net {nets[0]}, driven by {shown}"))
                elif drivers[0][0] != tie_name(cluster):
                    faults.append(("input", f"input {name} {pin} is tied by {drivers[0][0]}, "
                                            f"not by its cluster's {tie_name(cluster)}"))


def centre(component, master):
    turned = component.orient in ("E", "W", "FE", "FW")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return component.x + width / 2, component.y + height / 2


def farthest(cells, spares):
    """The cell farthest from its nearest spare, as (distance, name, x, y)."""
    buckets = defaultdict(list)
    for cell in cells:
        buckets[int(cell[1] // BUCKET_UM), int(cell[2] // BUCKET_UM)].append(cell)

    # Every point of a bucket lies within its reach of some spare, so the
    # buckets are taken by falling reach until none can beat the worst cell.
    reaches = []
    for (column, row), members in buckets.items():
        x0, y0 = column * BUCKET_UM, row * BUCKET_UM
        x1, y1 = x0 + BUCKET_UM, y0 + BUCKET_UM
        reach = min(max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1)) for x, y in spares)
        reaches.append((reach, column, row, x0, y0, x1, y1))
    reaches.sort(reverse=True)

    worst = (-1.0, None, None, None)
    for reach, column, row, x0, y0, x1, y1 in reaches:
        if reach <= worst[0]:
            break
        near = [(x, y) for x, y in spares if max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) <= reach]
        for name, cx, cy in buckets[column, row]:
            distance = min(abs(cx - x) + abs(cy - y) for x, y in near)
            if distance > worst[0]:
                worst = (distance, name, cx, cy)
    return worst


def check_distances(layout, masters, plan, found, faults, rows):
    cells, unknown, unplaced = [], set(), []
    for name, component in layout.components.items():
        if MACRO.match(component.master) or PHYSICAL.match(component.master) or SPARE_LIKE.match(name):
            continue
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
        elif component.x is None:
            unplaced.append(name)
        else:
            cells.append((name, *centre(component, master)))
    if unknown:
        faults.append(("unknown", f"masters in no LEF, so not measured: {listed(unknown)}"))
    if unplaced:
        faults.append(("unplaced", f"{len(unplaced)} standard cells are not placed: {listed(unplaced)}"))
    if not cells:
        raise CannotCheck("no placed standard cell to measure from")

    for kind in plan.kinds:
        spares = []
        for name in sorted(found[kind]):
            component, master = layout.components[name], masters.get(layout.components[name].master)
            if component.x is not None and master is not None:
                spares.append(centre(component, master))
        if not spares:
            rows[kind] += [None, "no spare placed"]
            if found[kind]:
                faults.append(("distance", f"{kind}: no spare placed to measure to"))
            continue
        distance, name, x, y = farthest(cells, spares)
        rows[kind] += [distance, f"{name} ({x:.2f}, {y:.2f})"]
        if distance > plan.bound_um:
            faults.append(("distance", f"{kind}: {name} is {distance:.2f} um from the nearest spare, "
                                       f"over {plan.bound_um:g} um"))
    return len(cells)

# ============================================================================
# Main
# ============================================================================


def platform_lefs():
    flow_home = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
    return [flow_home / "platforms" / "asap7" / "lef" / name for name in CELL_LEFS]


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or final DEF against the spare-cell plan.")
    parser.add_argument("layout", type=Path, help="placed or final DEF")
    parser.add_argument("--plan", type=Path, default=Path("flow/spares.txt"), help="spare-cell plan")
    parser.add_argument("--lef", type=Path, action="append", help="cell LEF (repeat), the platform's by default")
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        lefs = args.lef or platform_lefs()
        missing = [str(lef) for lef in lefs if not lef.is_file()]
        if missing:
            raise CannotCheck(f"no LEF {' '.join(missing)}")
        masters, _, _ = read_lef(lefs)
        if not args.layout.is_file():
            raise CannotCheck(f"no layout {args.layout}")
        layout = Layout(args.layout)

        faults, rows = [], {}
        found = check_counts(layout, plan, faults, rows)
        check_connections(layout, masters, plan, found, faults)
        measured = check_distances(layout, masters, plan, found, faults, rows)
    except (OSError, ValueError, CannotCheck) as error:
        print(f"spare check: FAIL, cannot check: {error}")
        return 2

    columns, grid_rows = plan.grid
    units = sum(plan.units.values())
    print(f"Spare cells of {args.layout.name}: {plan.clusters} clusters ({columns} x {grid_rows} grid and "
          f"{units} in units), {measured} standard cells measured, bound {plan.bound_um:g} um")
    print(f"{'kind':<8} {'master':<22} {'planned':>7} {'found':>6} {'wrong master':>12} {'worst um':>9}  worst cell (x, y)")
    for kind, row in rows.items():
        master, planned, count, wrong = row[:4]
        distance, cell = row[4:] if len(row) > 4 else (None, "-")
        shown = f"{distance:9.2f}" if distance is not None else f"{'-':>9}"
        print(f"{kind:<8} {master:<22} {planned:>7} {count:>6} {wrong:>12} {shown}  {cell}")

    shown = defaultdict(int)
    for group, text in faults:
        shown[group] += 1
        if shown[group] <= SHOWN:
            print(f"FAIL {text}")
    for group, count in shown.items():
        if count > SHOWN:
            print(f"FAIL {count - SHOWN} more {group} faults")
    if faults:
        groups = ", ".join(dict.fromkeys(group for group, _ in faults))
        print(f"spare check: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} ({groups})")
        return 1
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
