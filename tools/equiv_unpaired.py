#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_unpaired.py  -  unpaired registers of a paired eqcheck proof
# ----------------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from spare_plan import SPARE_NAME, read_plan, spare_name  # noqa: E402

SCHEMA = "kepler-lec-report/0"
ROLES = ("golden", "candidate")

CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")
STORAGE = re.compile(r"\b(?:ff|latch|statetable)\s*\(|\bclock_gating_integrated_cell\s*:")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1"}


class CannotRun(Exception):
    pass


# ============================================================================
# Report
# ============================================================================

def read_report(folder):
    """Register counts, netlists and libraries of one job's report.json."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise CannotRun(f"cannot parse {path}: {error}")
    if not isinstance(report, dict) or report.get("schema") != SCHEMA:
        raise CannotRun(f"{path} is not a report of schema {SCHEMA}")

    try:
        registers = report["registers"]
        result = {
            "verdict": str(report["verdict"]),
            "exit_code": report["exit_code"],
            "paired": registers["paired"],
            "unpaired": list(registers["unpaired"]),
            "stores": list(report["counted"]["stores"]),
            "libraries": list(report["libraries"]["liberty"]),
            "inputs": {design["role"]: list(design["inputs"]) for design in report["designs"]},
        }
    except (KeyError, TypeError):
        raise CannotRun(f"{path} has no register pairing (registers, counted.stores, designs, libraries)")

    counts = [result["paired"], *result["unpaired"], *result["stores"]]
    if len(result["unpaired"]) != 2 or len(result["stores"]) != 2 \
            or not all(type(count) is int and count >= 0 for count in counts):
        raise CannotRun(f"{path}: cannot read the register counts")
    if sorted(result["inputs"]) != sorted(ROLES):
        raise CannotRun(f"{path} names no golden and candidate design")
    if result["exit_code"] != 0:
        raise CannotRun(f"{path}: the proof did not pass ({result['verdict']}, exit {result['exit_code']})")
    return result


# ============================================================================
# Libraries and netlists
# ============================================================================

def storage_cells(paths):
    """Names of the cells that hold state: flip-flops, latches and clock gates."""
    cells, stores = set(), set()
    for path in paths:
        try:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
        except OSError as error:
            raise CannotRun(f"cannot read library {path}: {error.strerror or error}")
        headers = list(CELL.finditer(text))
        if not headers:
            raise CannotRun(f"library {path} holds no cell")
        for header, following in zip(headers, headers[1:] + [None]):
            end = following.start() if following else len(text)
            cells.add(header[1])
            if STORAGE.search(text, header.end(), end):
                stores.add(header[1])
    return cells, stores


def read_instances(path):
    """Instance name to master of a flat netlist."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    instances = {}
    modules = 0
    for line in lines:
        match = INSTANCE.match(line)
        if not match:
            continue
        if match[1] == "module":
            modules += 1
        if match[1] in KEYWORDS:
            continue
        name = match[2][1:] if match[2].startswith("\\") else match[2]
        if name in instances:
            raise CannotRun(f"{path}: instance {name} twice")
        instances[name] = match[1]
    if modules != 1:
        raise CannotRun(f"{path} holds {modules} modules, not one flat module")
    if not instances:
        raise CannotRun(f"{path} holds no instance")
    return instances


def registers(path, cells, stores):
    instances = read_instances(path)
    unknown = sorted({master for master in instances.values() if master not in cells})
    if unknown:
        raise CannotRun(f"{path}: no library holds {', '.join(unknown[:5])}")
    return {name for name, master in instances.items() if master in stores}


# ============================================================================
# Judgement
# ============================================================================

def listed(names, limit=10):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def judge(folder, plan_path):
    report = read_report(folder)
    try:
        plan = read_plan(plan_path)
    except OSError as error:
        raise CannotRun(f"cannot read {plan_path}: {error.strerror}")
    except ValueError as error:
        raise CannotRun(str(error))

    libraries = [folder / library for library in report["libraries"]]
    cells, stores = storage_cells(libraries)
    held = {}
    for role in ROLES:
        files = report["inputs"][role]
        if len(files) != 1:
            raise CannotRun(f"the {role} design is read from {len(files)} files, not one netlist")
        held[role] = registers(folder / files[0], cells, stores)

    # The report counts but does not name its unpaired registers, so the names
    # are taken from the netlists, and only if they give the report's counts.
    golden, candidate = held["golden"], held["candidate"]
    counted = [len(golden), len(candidate)]
    if counted != report["stores"]:
        raise CannotRun(f"the netlists hold {counted[0]} and {counted[1]} registers, "
                        f"the report counts {report['stores'][0]} and {report['stores'][1]}")
    by_name = [len(golden & candidate), len(golden - candidate), len(candidate - golden)]
    if by_name != [report["paired"], *report["unpaired"]]:
        raise CannotRun(f"the report pairs {report['paired']} registers and leaves {report['unpaired'][0]} "
                        f"and {report['unpaired'][1]} unpaired, the names {by_name[0]}, {by_name[1]} and "
                        f"{by_name[2]}")

    flop_kinds = [(kind, count) for kind, (master, count) in plan.kinds.items() if master in stores]
    planned = {spare_name(cluster, kind, index)
               for cluster in range(plan.clusters) for kind, count in flop_kinds for index in range(count)}
    spares = {name for name in candidate if SPARE_NAME.fullmatch(name)}
    golden_only = golden - candidate
    candidate_only = candidate - golden

    lines = [f"unpaired registers: {report['paired']} paired, {len(golden_only)} golden only, "
             f"{len(candidate_only)} layout only, {len(spares)} spare flops placed, "
             f"{len(planned)} planned ({plan.clusters} clusters)"]
    if golden_only:
        lines.append(f"  golden only: {listed(golden_only)}")
    if candidate_only - planned:
        lines.append(f"  layout only, not a planned spare: {listed(candidate_only - planned)}")
    if planned - candidate:
        lines.append(f"  planned spare missing from the layout: {listed(planned - candidate)}")
    if (planned & candidate) - candidate_only:
        lines.append(f"  spare paired with a golden register: {listed((planned & candidate) - candidate_only)}")
    if spares - planned:
        lines.append(f"  spare flop outside the plan: {listed(spares - planned)}")
    return lines, len(lines) == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("job", type=Path, help="folder of a paired proof, with its report.json")
    parser.add_argument("--plan", type=Path, required=True, help="spare-cell plan")
    options = parser.parse_args()

    try:
        lines, passed = judge(options.job, options.plan)
    except CannotRun as error:
        lines, passed = [f"unpaired registers: {error}"], False
    print("\n".join(lines))
    print(f"unpaired registers: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
