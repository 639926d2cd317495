#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_names.py  -  names that more than one make file defines
# ----------------------------------------------------------------------------
# Reads a makefile and every file that it includes (relative to its folder,
# recursively) and lists each variable or function that two files define.
# A definition is an assignment with '=', ':=', '::=' or '+=' at the start of
# a line, or a 'define NAME' block. A default with '?=' is a setting that the
# including file may give first, and is not counted: a name that one file
# sets and another only defaults is shared on purpose.
#
# Since make keeps the last definition that it reads, a name defined in two
# files silently takes one file's meaning in the other's rules.
#
# Exit status: 0 when no name is defined twice, 1 when one is, 2 when a file
# can't be read or an include can't be resolved.
# ----------------------------------------------------------------------------

import os
import re
import sys

ASSIGN = re.compile(r'^(?:override\s+|export\s+)?([A-Za-z_][A-Za-z0-9_.-]*)\s*(\?=|::=|:=|\+=|!=|=)')
DEFINE = re.compile(r'^define\s+([A-Za-z_][A-Za-z0-9_.-]*)')
INCLUDE = re.compile(r'^-?include\s+(.+)$')


def read(path, seen, defs):
    path = os.path.normpath(path)
    if path in seen:
        return
    seen.add(path)
    try:
        lines = open(path, encoding='utf-8').read().split('\n')
    except OSError as err:
        raise SystemExit(f'make names: cannot read {path}: {err.strerror}') from None
    in_define = False
    base = os.path.dirname(path)
    for number, line in enumerate(lines, 1):
        if in_define:
            if re.match(r'^endef\b', line):
                in_define = False
            continue
        if line.startswith('\t') or line.lstrip().startswith('#'):
            continue
        match = DEFINE.match(line)
        if match:
            defs.setdefault(match.group(1), []).append((path, number))
            in_define = True
            continue
        match = INCLUDE.match(line)
        if match:
            for name in match.group(1).split():
                if '$' in name:
                    raise SystemExit(f'make names: {path}:{number}: cannot resolve include {name}')
                read(os.path.join(base, name), seen, defs)
            continue
        match = ASSIGN.match(line)
        if match and match.group(2) != '?=':
            defs.setdefault(match.group(1), []).append((path, number))


def main(argv):
    if len(argv) != 2:
        print('usage: make_names.py MAKEFILE', file=sys.stderr)
        return 2
    defs = {}
    seen = set()
    try:
        read(argv[1], seen, defs)
    except SystemExit as err:
        print(err, file=sys.stderr)
        return 2
    clashes = {name: places for name, places in defs.items()
               if len({path for path, _ in places}) > 1}
    for name in sorted(clashes):
        where = ', '.join(f'{path}:{number}' for path, number in clashes[name])
        print(f'make names: {name} is defined in more than one file: {where}')
    print(f'make names: {len(seen)} files, {len(defs)} names, {len(clashes)} defined in more than one file')
    return 1 if clashes else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
