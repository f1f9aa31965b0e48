#!/usr/bin/env python3
# =============================================================================
# def_changes.py
# Cells and nets that differ between two DEF files
# =============================================================================
"""usage: def_changes.py START.def PATCHED.def [--max-cells N] [--max-nets N]

Prints the cells added, removed, resized and moved, and the nets whose
routing or pins differ, of the patched layout against its start. Special
nets are compared as well. With a bound given, exits 1 when a count passes
it, and 2 when either file cannot be read.
"""

import re
import sys


def sections(path):
    components = {}
    nets = {}
    special = {}
    current = None
    entry = []
    target = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"(COMPONENTS|NETS|SPECIALNETS)\s+\d+", stripped)
                if match:
                    current = match.group(1)
                    target = {"COMPONENTS": components, "NETS": nets, "SPECIALNETS": special}[current]
                continue
            if stripped.startswith("END " + current):
                current = None
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                entry = []
                name = text.split()[1]
                target[name] = text
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return components, nets, special


def placement(text):
    fields = text.split()
    master = fields[2]
    where = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    return master, where.groups() if where else None


def main():
    arguments = sys.argv[1:]
    bounds = {}
    for option in ("--max-cells", "--max-nets"):
        if option in arguments:
            index = arguments.index(option)
            bounds[option] = int(arguments[index + 1])
            del arguments[index:index + 2]
    if len(arguments) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        start_cells, start_nets, start_special = sections(arguments[0])
        patched_cells, patched_nets, patched_special = sections(arguments[1])
    except (OSError, ValueError) as error:
        print(f"DEF-CHANGES FAIL: {error}")
        return 2

    added = sorted(set(patched_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(patched_cells))
    resized = []
    moved = []
    for name in sorted(set(start_cells) & set(patched_cells)):
        before_master, before_place = placement(start_cells[name])
        after_master, after_place = placement(patched_cells[name])
        if before_master != after_master:
            resized.append(name)
        if before_place != after_place:
            moved.append(name)
    nets = sorted(name for name in set(start_nets) | set(patched_nets)
                  if start_nets.get(name) != patched_nets.get(name))
    special = sorted(name for name in set(start_special) | set(patched_special)
                     if start_special.get(name) != patched_special.get(name))

    for label, names, source in (("added", added, patched_cells), ("removed", removed, start_cells)):
        for name in names:
            print(f"DEF-CHANGES: cell {label} {name} ({source[name].split()[2]})")
    for name in resized:
        print(f"DEF-CHANGES: cell resized {name}")
    for name in moved:
        print(f"DEF-CHANGES: cell moved {name}")
    for name in nets:
        print(f"DEF-CHANGES: net rerouted {name}")
    for name in special:
        print(f"DEF-CHANGES: special net changed {name}")
    print(f"DEF-CHANGES: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {len(nets)} nets rerouted, {len(special)} special nets changed")

    failed = False
    if "--max-cells" in bounds and len(added) > bounds["--max-cells"]:
        print(f"DEF-CHANGES FAIL: {len(added)} cells added, more than {bounds['--max-cells']}")
        failed = True
    if "--max-nets" in bounds and len(nets) > bounds["--max-nets"]:
        print(f"DEF-CHANGES FAIL: {len(nets)} nets rerouted, more than {bounds['--max-nets']}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
