#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_frozen_list.py  -  frozen exceptions of the ECO against its stage
# ----------------------------------------------------------------------------

import argparse
import sys
import tomllib
from pathlib import Path


def stage_names(removed, patch):
    """The cells that the stage removed and the registers that the patch adds."""
    names = [line.split("\t")[0].replace("\\", "") for line in Path(removed).read_text().splitlines() if line.strip()]
    names += [line.split("\t")[1] for line in Path(patch).read_text().splitlines()
              if line.startswith("register\t")]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with the [frozen] table")
    parser.add_argument("removed", help="removed cells of the ECO stage")
    parser.add_argument("patch", help="logic patch of the ECO stage")
    parser.add_argument("--print", action="store_true", help="print the except list for the configuration")
    args = parser.parse_args()

    wanted = stage_names(args.removed, args.patch)
    if args.print:
        print("except = [")
        for name in wanted:
            print(f'  "{name}",')
        print("]")
        return

    listed = tomllib.loads(Path(args.config).read_text()).get("frozen", {}).get("except", [])
    missing = sorted(set(wanted) - set(listed))
    extra = sorted(set(listed) - set(wanted))
    for name in missing:
        print(f"not listed: {name}")
    for name in extra:
        print(f"listed, but not removed or added by the ECO: {name}")
    if missing or extra or not wanted:
        print(f"frozen list: FAIL ({len(missing)} missing, {len(extra)} extra, {len(wanted)} from the stage)")
        sys.exit(1)
    print(f"frozen list: pass ({len(wanted)} names)")


if __name__ == "__main__":
    main()
