#!/usr/bin/env python3
"""Two DEFs of one layout hold the same outline, rows, pins, cells, wiring and supplies.

Revision B's top keeps revision A's routed top, and the sign-off's [frozen]
table cannot compare a layout with an equal start. This check compares the two
DEFs section by section: the outline, the rows and tracks, the pins, every
cell with its place, every net with its connections and wires, the supply
wiring, the blockages, the regions and groups. It fails on any difference, on
a section that one DEF lacks, and on a DEF with no component or net.
"""

import argparse
import hashlib
import re
import sys

# Sections that run from "NAME count ;" to "END NAME"
BLOCKS = ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "VIAS", "NONDEFAULTRULES")
# Statements of one line each, kept in their order
LINES = {"DIEAREA": "outline", "ROW": "rows", "TRACKS": "tracks", "UNITS": "units", "DESIGN": "design"}
# What each part means, for the report
MEANING = {
    "PINS": "pins",
    "COMPONENTS": "cells and their places",
    "NETS": "nets, their connections and wires",
    "SPECIALNETS": "supply wiring",
    "BLOCKAGES": "blockages",
    "REGIONS": "regions",
    "GROUPS": "groups",
    "VIAS": "via definitions",
    "NONDEFAULTRULES": "non-default rules",
}
REQUIRED = ("DESIGN", "UNITS", "DIEAREA", "ROW", "PINS", "COMPONENTS", "NETS", "SPECIALNETS")


def read_parts(path):
    """Section name to (item count, digest of its text)."""
    parts = {}
    texts = {}
    inside = None
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if inside:
                if stripped == "END " + inside:
                    inside = None
                else:
                    texts[inside].append(stripped)
                continue
            word = stripped.split(" ", 1)[0] if stripped else ""
            if word in BLOCKS:
                inside = word
                texts.setdefault(word, [])
                continue
            if word in LINES:
                texts.setdefault(word, []).append(stripped)
    if inside:
        raise SystemExit("check_same_layout: %s ends inside %s" % (path, inside))
    for name, text in texts.items():
        if name in BLOCKS:
            count = sum(1 for line in text if line.startswith("- "))
        else:
            count = len(text)
        parts[name] = (count, hashlib.sha256("\n".join(text).encode()).hexdigest())
    for name in REQUIRED:
        if name not in parts:
            raise SystemExit("check_same_layout: %s has no %s" % (path, name))
    for name in ("COMPONENTS", "NETS"):
        if parts[name][0] == 0:
            raise SystemExit("check_same_layout: %s has no %s" % (path, name.lower()))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the layout that is kept")
    parser.add_argument("final", help="DEF that must keep it")
    args = parser.parse_args()

    start = read_parts(args.start)
    final = read_parts(args.final)

    failures = 0
    for name in sorted(set(start) | set(final)):
        meaning = MEANING.get(name, LINES.get(name, name.lower()))
        if name not in start or name not in final:
            where = args.final if name not in final else args.start
            print("FAIL %s: %s is missing from %s" % (meaning, name, where))
            failures += 1
            continue
        (start_count, start_digest), (final_count, final_digest) = start[name], final[name]
        if start_digest == final_digest:
            print("same %s: %d %s" % (meaning, final_count, "items" if name in BLOCKS else "lines"))
        else:
            print("FAIL %s differ: %d against %d %s" % (meaning, final_count, start_count, "items" if name in BLOCKS else "lines"))
            failures += 1
    if failures:
        print("FAIL: %d parts of %s differ from %s" % (failures, args.final, args.start))
        return 1
    print("PASS: %s keeps every part of %s" % (args.final, args.start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
