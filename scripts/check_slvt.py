#!/usr/bin/env python3
# SLVT share of the standard cells, per level and over the flat block

import argparse
import re
import sys
from collections import Counter

from layout_db import Def, LayoutError

LIMIT_PCT = 32.0
SLICES = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    counts = Counter()
    for component in Def(path).components.values():
        match = FLAVOUR.search(component.master)
        if match is None or PHYSICAL.match(component.master):
            continue
        counts[match.group(1)] += 1
    if not counts:
        raise LayoutError(f"{path} holds no standard cell")
    return counts


def share(counts):
    return 100.0 * counts["SL"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top")
    args = parser.parse_args()

    failures = []
    try:
        levels = {"slice": count(args.slice)}
        if args.top:
            levels["top"] = count(args.top)
            flat = Counter()
            for flavour, number in levels["slice"].items():
                flat[flavour] += SLICES * number
            flat.update(levels["top"])
            levels["flat"] = flat
    except LayoutError as error:
        print(f"FAIL slvt: cannot count: {error}")
        sys.exit(1)

    for name, counts in levels.items():
        percent = share(counts)
        print(f"{name}: {counts['SL']} SLVT of {sum(counts.values())} cells ({percent:.1f}%), "
              f"LVT {counts['L']}, RVT {counts['R']}")
        if percent > LIMIT_PCT:
            failures.append(f"{name} has {percent:.1f}% SLVT cells, over {LIMIT_PCT:.0f}%")

    for message in failures:
        print(f"FAIL slvt: {message}")
    if failures:
        sys.exit(1)
    print("PASS slvt")


if __name__ == "__main__":
    main()
