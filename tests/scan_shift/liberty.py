# ----------------------------------------------------------------------------
# liberty.py  -  cell pins and functions read from Liberty files
# ----------------------------------------------------------------------------

import gzip
import re
from dataclasses import dataclass, field

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)        # pin: direction
    functions: dict = field(default_factory=dict)   # output pin: Liberty expression
    storage: dict = field(default_factory=dict)     # ff or latch attributes, with kind and variables
    gating: str = ""                                # clock_gating_integrated_cell


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted=None):
    """Pins, output functions and storage of every cell, or of the wanted ones."""
    cells = {}
    for path in paths:
        with open_text(path) as lines:
            depth = 0
            cell = None
            cell_depth = 0
            group = None
            for line in lines:
                match = GROUP.match(line)
                if match and cell is None and match[1] == "cell":
                    name = match[2].strip().strip('"')
                    if wanted is None or name in wanted:
                        cell = Cell(name)
                        cell_depth = depth
                elif match and cell is not None and depth == cell_depth + 1:
                    kind = match[1]
                    group = None
                    if kind in ("pin", "ff", "latch"):
                        group = (kind, [word.strip().strip('"') for word in match[2].split(",")])
                        if kind == "pin":
                            cell.pins.setdefault(group[1][0], "")
                        else:
                            cell.storage = {"kind": kind, "variables": group[1]}
                elif cell is not None and group is not None and depth == cell_depth + 2:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute[1], attribute[2].strip()
                        if group[0] == "pin" and key == "direction":
                            cell.pins[group[1][0]] = value
                        elif group[0] == "pin" and key in ("function", "state_function"):
                            cell.functions[group[1][0]] = value
                        elif group[0] != "pin":
                            cell.storage[key] = value
                elif cell is not None and depth == cell_depth + 1:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute[1] == "clock_gating_integrated_cell":
                        cell.gating = attribute[2].strip()

                depth += line.count("{") - line.count("}")
                if cell is not None and depth <= cell_depth + 1:
                    group = None
                if cell is not None and depth <= cell_depth:
                    cells[cell.name] = cell
                    cell = None
    return cells


def to_verilog(expression):
    """A Liberty boolean expression in Verilog operators."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"~\1", text)
    return re.sub(r"\)\s*\(", ") & (", text)


def evaluate(expression, values):
    """A Liberty expression over 0 and 1, with the given pin values."""
    text = to_verilog(expression)
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda name: str(values[name[0]]), text)
    text = text.replace("~", "1^").replace("&", " and ").replace("|", " or ")
    return int(eval(text, {"__builtins__": {}})) & 1
