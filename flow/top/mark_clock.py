#!/usr/bin/env python3
"""Marks named clock cells of the top on its picture and crops the picture to them.

The picture is the flow's whole-top image, centred on the die; its scale is
read from its width against the die's. Each cell whose name matches one of
the patterns gets a circle, and the output is the strip of the picture from
30 um below the lowest mark to the die's top edge, 40 um either side of the
marks.
"""

import fnmatch
import re
import subprocess
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: mark_clock.py DEF PICTURE OUT PATTERN...")
    def_file, picture, out = sys.argv[1:4]
    patterns = sys.argv[4:]
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True)
    width, height = (int(v) for v in size.stdout.split())

    die = None
    units = 1000.0
    places = {}
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            x0, y0, x1, y1 = (int(v) for v in match.groups())
            die = ((x1 - x0) / units, (y1 - y0) / units)
        match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            name = unescape(match.group(1))
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if die is None:
        sys.exit(f"mark_clock: no die in {def_file}")
    unmatched = [p for p in patterns if not any(fnmatch.fnmatchcase(n, p) for n in places)]
    if unmatched:
        sys.exit(f"mark_clock: no placed cell in {def_file} matches {', '.join(unmatched)}")

    scale = min(width / die[0], height / die[1])
    margin_x = (width - die[0] * scale) / 2
    margin_y = (height - die[1] * scale) / 2

    def pixel(x, y):
        return margin_x + x * scale, height - margin_y - y * scale

    draw = ["-fill", "none", "-stroke", "yellow", "-strokewidth", "2"]
    for name, (x, y) in sorted(places.items()):
        px, py = pixel(x, y)
        draw += ["-draw", f"circle {px:.0f},{py:.0f} {px + 8:.0f},{py:.0f}"]
    xs = [x for x, _ in places.values()]
    ys = [y for _, y in places.values()]
    left, top = pixel(max(0.0, min(xs) - 40), die[1])
    right, bottom = pixel(min(die[0], max(xs) + 40), max(0.0, min(ys) - 30))
    crop = f"{right - left:.0f}x{bottom - top:.0f}+{left:.0f}+{top:.0f}"
    subprocess.run(["convert", picture] + draw + ["-crop", crop, "+repage", out], check=True)
    print(f"mark_clock: {len(places)} cells marked on {out}")


if __name__ == "__main__":
    main()
