#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  -  placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from spare_plan import is_spare

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_PCT     = 56.0
UTILIZATION_SPREAD  = 1.0      # points either side
DIE_RATIO           = 1.5      # width over height
DIE_RATIO_SPREAD    = 0.01     # share of the ratio
ROW_GAP_UM          = 14.0     # least row length beside a macro
FLUSH_UM            = 0.3      # a gap below one row height counts as flush
EDGE_UM             = 1.0      # a port shape this close to the die edge is on it
TOP_LAYER           = "M7"

LANES = range(4)

MACROS = {
    "input buffer":  [f"u_lane{lane}.u_buffer.u_macro" for lane in LANES],
    "history":       [f"u_engine.u_history{index}.u_macro" for index in range(8)],
    "coefficient":   [f"u_engine.u_coef{index}.u_macro" for index in range(4)],
    "profile":       ["u_context.u_profile_bank0.u_macro", "u_context.u_profile_bank1.u_macro"],
    "ramp":          ["u_gain.u_ramp_table.u_macro"],
}

PORT_EDGES = {
    "west":  [f"{name}{lane}" for lane in LANES for name in ("lane_data", "lane_ctrl", "lane_clk", "lane_rst_n")],
    "north": ["frame_strobe", "core_clk", "core_rst_n", "hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite",
              "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"],
    "east":  ["ant_data", "ant_valid", "ant_mark"],
    "south": ["scan_en", "scan_in", "scan_out"],
}

CHAIN_CLOCKS = ["core_clk"] * 16 + ["hclk"] * 2 + [f"lane_clk{lane}" for lane in LANES]

# Flops left out of the chains on purpose: the reset synchronizers keep their
# asynchronous reset, which no scan flop has.
UNCHAINED_FLOPS = re.compile(r"\.reset_stage[12]\b")
SYNC_FIRST_STAGE = re.compile(r"\.sync_stage1\b")

# ============================================================================
# Flow settings
# ============================================================================


def make_variables(files, names, overrides):
    """Values of make variables after reading the given makefiles."""
    # The recipe expands after every makefile has been read, and --eval before.
    shown = "".join(f"$(info SETTING {name}=$({name}))" for name in names)
    command = ["make", "--no-print-directory", "-s", "-R"]
    for file in files:
        command += ["-f", str(file)]
    command += [f"{key}={value}" for key, value in overrides.items()]
    command += [f"--eval=settings_shown: ; @:{shown}", "settings_shown"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {', '.join(map(str, files))}: {result.stderr.strip()[:300]}")
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith("SETTING "):
            name, _, value = line[8:].partition("=")
            values[name] = value.strip()
    return values


def flow_settings(config):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set, so the platform's LEF files can't be found")
    overrides = {
        "FLOW_HOME": flow_home,
        "DESIGN_CONFIG": config,
        "DESIGN_DIR": config.parent,
        "PLATFORM_DIR": "$(FLOW_HOME)/platforms/$(PLATFORM)",
    }
    own = make_variables([config], ["PLATFORM", "MAX_ROUTING_LAYER"], overrides)
    if not own.get("PLATFORM"):
        raise RuntimeError(f"{config} sets no PLATFORM")
    platform_config = Path(flow_home) / "platforms" / own["PLATFORM"] / "config.mk"
    merged = make_variables([config, platform_config],
                            ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "FILL_CELLS", "TAP_CELL_NAME"], overrides)
    return own, merged

# ============================================================================
# LEF
# ============================================================================


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}          # name: direction
        self.pin_boxes = []     # signal pin rectangles, in the macro's own frame


def read_lef(paths):
    masters, sites, layers = {}, {}, []
    for path in paths:
        master = pin = site = in_layer = None
        pin_use = ""
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if master is None and key == "LAYER" and len(words) > 1:
                in_layer = words[1]
            elif in_layer and key == "TYPE" and words[1] == "ROUTING" and in_layer not in layers:
                layers.append(in_layer)
            elif key == "END" and len(words) > 1 and words[1] == in_layer:
                in_layer = None
            elif key == "SITE" and master is None and len(words) > 1:
                site = words[1]
            elif key == "SIZE" and master is None and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin, pin_use = words[1], "SIGNAL"
                master.pins[pin] = "INPUT"
            elif key == "DIRECTION" and pin:
                master.pins[pin] = words[1]
            elif key == "USE" and pin:
                pin_use = words[1]
            elif key == "RECT" and pin and pin_use in ("SIGNAL", "CLOCK"):
                master.pin_boxes.append(tuple(float(word) for word in words[1:5]))
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters, sites, layers

# ============================================================================
# DEF
# ============================================================================


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name).replace("/", ".")


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    return match[1] if match else ""


def statements(body):
    return [part.strip() for part in re.split(r";\s*(?=-|\Z)", body) if part.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.scale = float(units[1]) if units else 1000.0
        die = [float(value) / self.scale for value in
               re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text)[1])]
        xs, ys = die[0::2], die[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.rows = [(words[2], float(words[3]) / self.scale, float(words[4]) / self.scale,
                      int(words[7]), int(words[9]), float(words[11]) / self.scale, float(words[12]) / self.scale)
                     for words in (line.split() for line in re.findall(r"^\s*ROW\s[^;]*", text, re.M))]
        self.components = {}
        for entry in statements(section(text, "COMPONENTS")):
            words = entry.split()
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            self.components[unescape(words[1])] = (
                words[2],
                (float(placed[2]) / self.scale, float(placed[3]) / self.scale, placed[4]) if placed else None)
        self.pins = {}
        for entry in statements(section(text, "PINS")):
            name = unescape(entry.split()[1])
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
            shapes = []
            for port in re.split(r"\+\s*PORT\b", entry):
                layer = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                if layer and placed:
                    corners = [transform(int(layer[2 + i]), int(layer[3 + i]), placed[4]) for i in (0, 2)]
                    x0, y0 = int(placed[2]), int(placed[3])
                    box = [(x0 + min(c[0] for c in corners)) / self.scale, (y0 + min(c[1] for c in corners)) / self.scale,
                           (x0 + max(c[0] for c in corners)) / self.scale, (y0 + max(c[1] for c in corners)) / self.scale]
                    shapes.append((layer[1], box))
            self.pins[name] = (use[1] if use else "SIGNAL", direction[1] if direction else "INPUT", shapes)
        self.nets = {}
        for entry in statements(section(text, "NETS")):
            head = entry.split("+", 1)[0]
            name = unescape(head.split()[1])
            self.nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    def core(self, sites):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = sites.get(site, (step_x, step_y))
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes)) if boxes else None

# ============================================================================
# Checks
# ============================================================================


def box_of(master, place):
    x, y, orient = place
    turned = orient in ("E", "W", "FE", "FW")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return (x, y, x + width, y + height)


def pin_side(master, orient):
    """The macro edge nearest the centre of its signal pins, after orientation."""
    if not master.pin_boxes:
        return None
    cx = sum((b[0] + b[2]) / 2 for b in master.pin_boxes) / len(master.pin_boxes) - master.width / 2
    cy = sum((b[1] + b[3]) / 2 for b in master.pin_boxes) / len(master.pin_boxes) - master.height / 2
    x, y = transform(cx, cy, orient)
    if abs(x) >= abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def check_settings(own, faults):
    value = own.get("MAX_ROUTING_LAYER", "")
    if value != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is '{value}' in the flow's config, not {TOP_LAYER}")


def check_area(layout, masters, fill_cells, core, faults, figures):
    cells = taps = macros = spares = 0.0
    spare_count = 0
    for name, (master_name, place) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            faults.append(f"{name}: master {master_name} is in no LEF of the flow")
            continue
        if place is None:
            faults.append(f"{name} ({master_name}) is not placed")
            continue
        area = master.width * master.height
        if master.kind == "CORE SPACER" or master_name in fill_cells:
            continue
        if master.kind == "BLOCK":
            macros += area
        elif master.kind == "CORE WELLTAP":
            taps += area
        elif is_spare(name):
            spares += area
            spare_count += 1
        else:
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cells + spares + taps + macros) / core_area
    figures["utilization_pct"] = utilization
    figures["areas_um2"] = (f"cells {cells:.0f}, spares {spares:.0f}, taps {taps:.0f}, macros {macros:.0f}, "
                            f"core {core_area:.0f}")
    figures["spares"] = (f"{spare_count} spare and tie cells, {spares:.0f} um2, utilization {utilization:.2f}% "
                         f"with them and {100 * (cells + taps + macros) / core_area:.2f}% without")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_SPREAD:
        faults.append(f"utilization is {utilization:.2f}%, outside {UTILIZATION_PCT:g} +/- {UTILIZATION_SPREAD:g}%")

    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    figures["die_um"] = f"{width:.3f} x {height:.3f} (ratio {width / height:.4f})"
    if abs(width / height / DIE_RATIO - 1) > DIE_RATIO_SPREAD:
        faults.append(f"die is {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, not {DIE_RATIO:g} within "
                      f"{100 * DIE_RATIO_SPREAD:g}%")


def side_gaps(box, others, core):
    """Free distance from the west and east sides of a macro to the core edge or the next macro beside it."""
    west, east = box[0] - core[0], core[2] - box[2]
    for other in others:
        if other[1] < box[3] - FLUSH_UM and other[3] > box[1] + FLUSH_UM:
            if other[2] <= box[0] + FLUSH_UM:
                west = min(west, box[0] - other[2])
            if other[0] >= box[2] - FLUSH_UM:
                east = min(east, other[0] - box[2])
    return {"west": west, "east": east}


def check_macros(layout, masters, core, faults):
    placed = {}
    for name, (master_name, place) in layout.components.items():
        master = masters.get(master_name)
        if master is not None and master.kind == "BLOCK" and place is not None:
            placed[name] = (master, place, box_of(master, place))
    expected = {name: role for role, names in MACROS.items() for name in names}
    for name in sorted(set(placed) - set(expected)):
        faults.append(f"macro {name} has no place in the floorplan")
    for name in sorted(set(expected) - set(placed)):
        faults.append(f"macro {name} is missing or not placed")

    for name, (master, place, box) in sorted(placed.items()):
        orient = place[2]
        if orient not in ("N", "FN"):
            faults.append(f"macro {name} has orientation {orient}, not R0 (N) or MY (FN)")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"macro {name} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) is not inside the core")
        others = [other for key, (_, _, other) in placed.items() if key != name]
        facing = pin_side(master, orient)
        for side, gap in side_gaps(box, others, core).items():
            if side == facing and gap < ROW_GAP_UM:
                faults.append(f"macro {name} faces its pins {side} into a gap of {gap:.3f} um, under {ROW_GAP_UM:g} um")
            elif FLUSH_UM < gap < ROW_GAP_UM:
                faults.append(f"macro {name} leaves {gap:.3f} um of rows on its {side} side: flush or at least {ROW_GAP_UM:g} um")

    def boxes(role):
        return {name: placed[name][2] for name in MACROS[role] if name in placed}

    buffers, histories = boxes("input buffer"), boxes("history")
    for name, box in buffers.items():
        if box[0] - core[0] > FLUSH_UM:
            faults.append(f"input buffer {name} is {box[0] - core[0]:.3f} um from the west edge of the core")
        if pin_side(placed[name][0], placed[name][1][2]) != "east":
            faults.append(f"input buffer {name} does not face its pins east")
    for lane, name in zip(LANES, MACROS["input buffer"]):
        shapes = [box for pin, (_, _, pieces) in layout.pins.items() for _, box in pieces
                  if re.fullmatch(rf"lane_(data|ctrl|clk|rst_n){lane}(\[\d+\])?", pin)]
        if name in buffers and shapes:
            middle = sum((box[1] + box[3]) / 2 for box in shapes) / len(shapes)
            if not buffers[name][1] <= middle <= buffers[name][3]:
                faults.append(f"input buffer {name} is not beside lane {lane}'s pins (their centre is at y = {middle:.3f} um)")

    south = [name for name, box in histories.items() if box[1] - core[1] <= FLUSH_UM]
    north = [name for name, box in histories.items() if core[3] - box[3] <= FLUSH_UM]
    for name in sorted(set(histories) - set(south) - set(north)):
        faults.append(f"history macro {name} is flush with neither the south nor the north edge of the core")
    if histories and (len(south) != 4 or len(north) != 4):
        faults.append(f"history macros: {len(south)} along the south edge and {len(north)} along the north edge, not 4 and 4")

    engine_west = min((box[0] for box in histories.values()), default=None)
    engine_east = max((box[2] for box in histories.values()), default=None)
    for role, where in (("coefficient", "east of the history rows"), ("profile", "west of the engine"),
                        ("ramp", "west of the engine")):
        for name, box in boxes(role).items():
            if engine_east is not None and role == "coefficient" and box[0] < engine_east - 1e-3:
                faults.append(f"coefficient macro {name} is not {where}")
            if engine_west is not None and role != "coefficient" and box[2] > engine_west + 1e-3:
                faults.append(f"{role} macro {name} is not {where}")
    for roles in (("coefficient",), ("profile", "ramp")):
        column = {name: box for role in roles for name, box in boxes(role).items()}
        if column and max(box[0] for box in column.values()) >= min(box[2] for box in column.values()):
            faults.append(f"{' and '.join(roles)} macros are not in one column")


def check_ports(layout, layers, faults):
    edge_of = {name: edge for edge, names in PORT_EDGES.items() for name in names}
    die = layout.die
    wrong, seen = defaultdict(list), set()
    top = layers.index(TOP_LAYER) if TOP_LAYER in layers else None
    for pin, (use, _, shapes) in sorted(layout.pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        seen.add(base)
        if base not in edge_of:
            faults.append(f"port {pin} is not in the interface table")
            continue
        if not shapes:
            faults.append(f"port {pin} is not placed")
            continue
        for layer, _ in shapes:
            if top is None or layer not in layers or layers.index(layer) > top:
                faults.append(f"port {pin} is on {layer}, above {TOP_LAYER}")
        box = shapes[0][1]
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        edge = min(distances, key=distances.get)
        if distances[edge] > EDGE_UM:
            edge = "inside"
        if edge != edge_of[base]:
            wrong[base, edge].append(pin)
    for (base, edge), pins in sorted(wrong.items()):
        where = "off every die edge" if edge == "inside" else f"on the {edge} edge"
        bits = f" ({len(pins)} bits)" if len(pins) > 1 else ""
        faults.append(f"port {base}{bits} is {where}, not {edge_of[base]}")
    for base in sorted(set(edge_of) - seen):
        faults.append(f"port {base} of the interface table is missing")

# ============================================================================
# Scan chains
# ============================================================================


class Netlist:
    def __init__(self, layout, masters):
        self.layout, self.masters = layout, masters
        self.net_of = {}
        self.driver = {}
        for net, pins in layout.nets.items():
            for component, pin in pins:
                self.net_of[component, pin] = net
                if component == "PIN":
                    if layout.pins.get(pin, ("", "INPUT"))[1] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                else:
                    master = masters.get(layout.components.get(component, ("",))[0])
                    if master and master.pins.get(pin) == "OUTPUT":
                        self.driver[net] = (component, pin)

    def master(self, component):
        return self.masters.get(self.layout.components.get(component, ("",))[0])

    def inputs(self, component):
        master = self.master(component)
        return [pin for pin, way in master.pins.items() if way == "INPUT" and (component, pin) in self.net_of] if master else []

    def clock_port(self, component):
        """The clock port that reaches a flop's CLK pin through buffers, inverters and clock gates."""
        net, seen = self.net_of.get((component, "CLK")), set()
        while net and net not in seen:
            seen.add(net)
            source, pin = self.driver.get(net, (None, None))
            if source == "PIN":
                return pin
            if source is None:
                return None
            inputs = self.inputs(source)
            follow = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            net = self.net_of.get((source, follow)) if follow else None
        return None

    def trace(self, port):
        """Flops of the chain ending at a scan output port, from its scan input, and the port it starts at."""
        net, flops, seen = self.net_of.get(("PIN", port)), [], set()
        while net and net not in seen:
            seen.add(net)
            source, pin = self.driver.get(net, (None, None))
            if source == "PIN":
                return list(reversed(flops)), pin
            if source is None:
                return list(reversed(flops)), None
            inputs = self.inputs(source)
            if "SI" in inputs:
                flops.append(source)
                net = self.net_of.get((source, "SI"))
            elif len(inputs) == 1:
                net = self.net_of.get((source, inputs[0]))
            else:
                return list(reversed(flops)), f"{source} ({self.layout.components[source][0]})"
        return list(reversed(flops)), None


def check_chains(layout, masters, faults, figures):
    netlist = Netlist(layout, masters)
    outputs = [f"scan_out[{chain}]" for chain in range(len(CHAIN_CLOCKS))]
    traces = [netlist.trace(port) for port in outputs]
    if not any(flops for flops, _ in traces):
        figures["scan_chains"] = "not stitched yet, so the chain targets were not judged"
        return
    chained = {}
    for chain, (port, clock, (flops, start)) in enumerate(zip(outputs, CHAIN_CLOCKS, traces)):
        if not flops:
            faults.append(f"chain {chain}: {port} reaches no flop, though other chains are stitched")
            continue
        if start != f"scan_in[{chain}]":
            faults.append(f"chain {chain}: {port} traces back to {start or 'no driver'}, not scan_in[{chain}]")
        domains = defaultdict(int)
        for flop in flops:
            domains[netlist.clock_port(flop)] += 1
            if flop in chained:
                faults.append(f"flop {flop} is in chains {chained[flop]} and {chain}")
            chained[flop] = chain
        if set(domains) != {clock}:
            found = ", ".join(f"{count} on {domain or 'no clock port'}" for domain, count in sorted(domains.items(), key=str))
            faults.append(f"chain {chain} should hold only {clock} flops, and holds {found}")
        if SYNC_FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")
    for component, (master_name, _) in sorted(layout.components.items()):
        master = masters.get(master_name)
        if master is None or "CLK" not in master.pins or "GCLK" in master.pins:
            continue
        if not {"Q", "QN"} & master.pins.keys():
            continue
        # Spare flops stay out of the chains, with every input tied low.
        if is_spare(component):
            continue
        if "SI" in master.pins and component not in chained:
            faults.append(f"scan flop {component} is in no chain")
        elif "SI" not in master.pins and not UNCHAINED_FLOPS.search(component):
            faults.append(f"flop {component} ({master_name}) is not a scan flop")
    figures["scan_chains"] = f"{sum(bool(flops) for flops, _ in traces)} stitched, {len(chained)} flops"

# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan targets.")
    parser.add_argument("def_file", type=Path, help="placed DEF")
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"), help="the flow's design config")
    arguments = parser.parse_args()

    try:
        own, merged = flow_settings(arguments.config.resolve())
        lefs = [merged["TECH_LEF"], *merged["SC_LEF"].split(), *merged["ADDITIONAL_LEFS"].split()]
        missing = [lef for lef in lefs if not Path(lef).is_file()]
        if missing or not merged["TECH_LEF"]:
            raise RuntimeError(f"LEF files of the flow are missing: {' '.join(missing) or 'TECH_LEF'}")
        masters, sites, layers = read_lef(lefs)
        layout = Layout(arguments.def_file)
        core = layout.core(sites)
        if core is None:
            raise RuntimeError(f"{arguments.def_file} has no rows")
    except (OSError, RuntimeError, TypeError, ValueError, IndexError, KeyError) as error:
        print(f"floorplan: cannot check: {error}")
        return 1

    faults, figures = [], {}
    check_settings(own, faults)
    check_area(layout, masters, set(merged["FILL_CELLS"].split()), core, faults, figures)
    check_macros(layout, masters, core, faults)
    check_ports(layout, layers, faults)
    check_chains(layout, masters, faults, figures)

    for fault in faults:
        print(f"FAIL {fault}")
    for name, value in figures.items():
        print(f"{name}: {value:.2f}" if isinstance(value, float) else f"{name}: {value}")
    print(f"floorplan: {len(faults)} violations" if faults else "floorplan: every target met")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
