# ----------------------------------------------------------------------------
# spare_plan.py  -  spare-cell plan and the names of spare cells
# ----------------------------------------------------------------------------

import re
from pathlib import Path

SPARE_NAME = re.compile(r"spare_c(\d{2,})_(\w+?)_(\d+)")
TIE_NAME   = re.compile(r"spare_c(\d{2,})_tie")
SPARE_LIKE = re.compile(r"spare_c\d")


def spare_name(cluster, kind, index):
    return f"spare_c{cluster:02d}_{kind}_{index}"


def tie_name(cluster):
    return f"spare_c{cluster:02d}_tie"


def is_spare(name):
    """A spare cell or a cluster's tie, by the placement's naming."""
    return bool(SPARE_NAME.fullmatch(name) or TIE_NAME.fullmatch(name))


class Plan:
    def __init__(self):
        self.kinds = {}         # kind: (master, count in a cluster)
        self.tie = None
        self.grid = None        # columns, rows
        self.units = {}         # unit: clusters
        self.bound_um = None

    @property
    def clusters(self):
        return self.grid[0] * self.grid[1] + sum(self.units.values())

    @property
    def cluster_cells(self):
        return sum(count for _, count in self.kinds.values()) + 1

    @property
    def cells(self):
        return self.clusters * self.cluster_cells


def read_plan(path):
    """The plan of a spares file. Raises ValueError on any line it cannot take."""
    plan = Plan()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key == "spare" and len(values) == 3:
                kind, master, count = values[0], values[1], int(values[2])
                if kind in plan.kinds or count < 1 or kind == "tie":
                    raise ValueError
                plan.kinds[kind] = (master, count)
            elif key == "tie" and len(values) == 1 and plan.tie is None:
                plan.tie = values[0]
            elif key == "grid" and len(values) == 2 and plan.grid is None:
                plan.grid = (int(values[0]), int(values[1]))
                if min(plan.grid) < 1:
                    raise ValueError
            elif key == "unit" and len(values) == 2 and values[0] not in plan.units:
                plan.units[values[0]] = int(values[1])
                if plan.units[values[0]] < 1:
                    raise ValueError
            elif key == "bound" and len(values) == 1 and plan.bound_um is None:
                plan.bound_um = float(values[0])
                if plan.bound_um <= 0:
                    raise ValueError
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    missing = [key for key, value in (("spare", plan.kinds), ("tie", plan.tie), ("grid", plan.grid),
                                      ("bound", plan.bound_um)) if not value]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)} line")
    return plan
