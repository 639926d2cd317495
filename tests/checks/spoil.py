# ----------------------------------------------------------------------------
# spoil.py  -  bad inputs for the own checks, made from good ones
# ----------------------------------------------------------------------------

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "checks" / "tests"
CHECKS_MAKEFILE = Path(os.environ.get("CHECKS_MAKEFILE", ROOT / "tools" / "checks.mk"))
GOOD_DEF = Path(os.environ.get("CHECK_DEF", "build/flow/results/asap7/delavan_duc/base/6_final.def"))


def good_def():
    path = GOOD_DEF if GOOD_DEF.is_absolute() else ROOT / GOOD_DEF
    if not path.is_file():
        raise FileNotFoundError(f"no layout to spoil: {path}")
    return path


def run_make(target, **variables):
    command = ["make", "--no-print-directory", "-f", str(CHECKS_MAKEFILE), target]
    command += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def def_name(text, pattern):
    """The DEF name of the one component whose name matches the pattern."""
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    names = [name for name in re.findall(r"^\s*-\s+(\S+)\s", section, re.M) if re.fullmatch(pattern, name)]
    if len(names) != 1:
        raise ValueError(f"{len(names)} components match {pattern}")
    return names[0]


def insert_buffers(text, instance, pin, count, cell="BUFx2_ASAP7_75t_R"):
    """Put a chain of buffers, placed on the instance, in front of one of its input pins."""
    place = re.search(rf"^\s*-\s+{re.escape(instance)}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text, re.M)
    if not place:
        raise ValueError(f"{instance} is not placed")
    connection = f"( {instance} {pin} )"
    if text.count(connection) != 1:
        raise ValueError(f"{connection} is on {text.count(connection)} nets")

    names = [f"spoil_buffer_{index}" for index in range(count)]
    text = text.replace(connection, f"( {names[0]} A )")

    components = "".join(f"    - {name} {cell} + PLACED ( {place[1]} {place[2]} ) N ;\n" for name in names)
    nets = "".join(f"    - spoil_net_{index} ( {names[index]} Y ) ( {names[index + 1]} A ) + USE SIGNAL ;\n"
                   for index in range(count - 1))
    nets += f"    - spoil_net_{count - 1} ( {names[-1]} Y ) {connection} + USE SIGNAL ;\n"

    text = text.replace("\nEND COMPONENTS", "\n" + components.rstrip("\n") + "\nEND COMPONENTS", 1)
    text = re.sub(r"^END NETS", nets + "END NETS", text, count=1, flags=re.M)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match[1]) + count} ;", text, count=1, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match[1]) + count} ;", text, count=1, flags=re.M)
    return text
