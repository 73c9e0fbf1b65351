#!/usr/bin/env python3
"""Marks the spare groups of a layout on its picture.

The picture is the flow's whole-block image at 0.1 um a pixel, centred on the
die. Each group gets a box and its name, drawn by ImageMagick's convert.
"""

import re
import subprocess
import sys

SCALE = 10.0  # pixels per um


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mark_spares.py REPORT DEF PICTURE OUT")
    report, def_file, picture, out = sys.argv[1:]
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True)
    width, height = (int(v) for v in size.stdout.split())
    groups = []
    die = None
    units = 1000.0
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            x0, y0, x1, y1 = (int(v) for v in match.groups())
            die = ((x1 - x0) / units, (y1 - y0) / units)
            break
    for line in open(report):
        words = line.split()
        if words and words[0].startswith("spare_"):
            groups.append((words[0], float(words[3]), float(words[4])))
    if die is None or not groups:
        sys.exit(f"mark_spares: no die in {def_file} or no group in {report}")
    margin_x = (width - die[0] * SCALE) / 2
    margin_y = (height - die[1] * SCALE) / 2
    draw = ["-fill", "none", "-stroke", "white", "-strokewidth", "3"]
    for name, x, y in groups:
        px = margin_x + x * SCALE
        py = height - margin_y - y * SCALE
        draw += ["-draw", f"rectangle {px - 15:.0f},{py - 25:.0f} {px + 55:.0f},{py + 20:.0f}"]
    labels = ["-stroke", "none", "-fill", "white", "-font", "DejaVu-Sans", "-pointsize", "20"]
    for name, x, y in groups:
        px = margin_x + x * SCALE
        py = height - margin_y - y * SCALE
        labels += ["-draw", f"text {px + 60:.0f},{py + 5:.0f} '{name.replace('spare_', '')}'"]
    subprocess.run(["convert", picture] + draw + labels + [out], check=True)
    print(f"mark_spares: {len(groups)} groups marked on {out}")


if __name__ == "__main__":
    main()
