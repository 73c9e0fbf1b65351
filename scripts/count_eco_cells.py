#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized or moved, from the DEF before and after it.

Fill is counted apart and left out of the sum, because it only follows the new
cells into their rows.
"""

import argparse
import re
import sys

LIMIT = 120
FILL = re.compile(r"^FILLER")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?"
)


def read_components(path):
    """Name to (cell, x, y, orientation) from the COMPONENTS section."""
    components = {}
    inside = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if not match:
                raise SystemExit("count_eco_cells: unparsed component in %s: %s" % (path, line.strip()))
            name, cell, _, x, y, orientation = match.groups()
            components[name] = (cell, x, y, orientation)
    if not components:
        raise SystemExit("count_eco_cells: no COMPONENTS section in %s" % path)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the database that the ECO started from")
    parser.add_argument("final", help="DEF that the ECO wrote")
    args = parser.parse_args()

    start = read_components(args.start)
    final = read_components(args.final)

    counts = {"added": [], "removed": [], "resized": [], "moved": []}
    fill = {"added": 0, "removed": 0}
    for name, (cell, x, y, orientation) in final.items():
        if name not in start:
            if FILL.match(cell):
                fill["added"] += 1
            else:
                counts["added"].append(name)
            continue
        old_cell, old_x, old_y, old_orientation = start[name]
        if FILL.match(cell) and FILL.match(old_cell):
            continue
        if cell != old_cell:
            counts["resized"].append(name)
        if (x, y, orientation) != (old_x, old_y, old_orientation):
            counts["moved"].append(name)
    for name, (cell, _, _, _) in start.items():
        if name not in final:
            if FILL.match(cell):
                fill["removed"] += 1
            else:
                counts["removed"].append(name)

    total = sum(len(names) for names in counts.values())
    for kind, names in counts.items():
        shown = " ".join(sorted(names)[:40])
        print("cells_%s %d%s" % (kind, len(names), (": " + shown) if names else ""))
    print("fill_added %d" % fill["added"])
    print("fill_removed %d" % fill["removed"])
    print("eco_cells %d (limit %d)" % (total, LIMIT))
    if total > LIMIT:
        print("FAIL: the ECO changes %d cells, over the limit of %d" % (total, LIMIT))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
