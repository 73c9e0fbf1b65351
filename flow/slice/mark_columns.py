#!/usr/bin/env python3
"""Marks the macro columns and the lane spans of the three-lane slice on its picture.

The picture is the flow's whole-block image at 0.1 um a pixel, centred on the
die. Each column of macros gets a frame and its name above the north edge, and
each lane's third of the south edge a bar with the lane's number, under the
copy pins that the layout put there.
"""

import re
import subprocess
import sys

SCALE = 10.0  # pixels per um
PAD = 80
COLUMNS = (("west", r"u_walker\.u_(group|list)_"), ("LAG member", r"u_member\."), ("DF", r"u_df\."))
COLOURS = ("cyan", "yellow", "orange")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mark_columns.py DEF PICTURE OUT")
    def_file, picture, out = sys.argv[1:]
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True)
    width, height = (int(v) for v in size.stdout.split())

    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}
    macros = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (fakeram_\w+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        w, h = sizes[master]
        macros.append((name.replace("\\", ""), int(x) / units, int(y) / units, w, h))
    if len(macros) != 10:
        sys.exit(f"mark_columns: {len(macros)} macros in {def_file}, expected 10")

    font = subprocess.run(["fc-match", "-f", "%{file}", "sans"], check=True, capture_output=True, text=True).stdout
    if not font:
        sys.exit("mark_columns: no font for the labels")

    margin_x = (width - (x1 - x0) * SCALE) / 2
    margin_y = (height - (y1 - y0) * SCALE) / 2

    # The picture gains a band of PAD pixels above and below for the labels.
    def pixel(x, y):
        return margin_x + (x - x0) * SCALE, PAD + height - margin_y - (y - y0) * SCALE

    draw = ["-font", font, "-fill", "none", "-strokewidth", "4"]
    for (title, pattern), colour in zip(COLUMNS, COLOURS):
        members = [m for m in macros if re.search(pattern, m[0])]
        if not members:
            sys.exit(f"mark_columns: no macro of the {title} column")
        left = min(m[1] for m in members)
        right = max(m[1] + m[3] for m in members)
        bottom = min(m[2] for m in members)
        top = max(m[2] + m[4] for m in members)
        px0, py0 = pixel(left, top)
        px1, py1 = pixel(right, bottom)
        draw += ["-stroke", colour, "-fill", "none", "-draw", f"rectangle {px0:.0f},{py0:.0f} {px1:.0f},{py1:.0f}",
                 "-stroke", "none", "-fill", colour, "-pointsize", "34",
                 "-draw", f"text {px0:.0f},{py0 - 30:.0f} '{title}'", "-fill", "none"]

    span = (x1 - x0) / 3
    for lane in range(3):
        px0, py = pixel(x0 + lane * span + 0.3, y0)
        px1, _ = pixel(x0 + (lane + 1) * span - 0.3, y0)
        colour = ("magenta", "lime", "dodgerblue")[lane]
        draw += ["-stroke", colour, "-strokewidth", "10", "-draw", f"line {px0:.0f},{py + 14:.0f} {px1:.0f},{py + 14:.0f}",
                 "-stroke", "none", "-fill", colour, "-pointsize", "34",
                 "-draw", f"text {(px0 + px1) / 2 - 50:.0f},{py + 56:.0f} 'lane {lane}'", "-fill", "none", "-strokewidth", "4"]
    subprocess.run(["convert", picture, "-gravity", "center", "-background", "black", "-extent",
                    f"{width}x{height + 2 * PAD}", "-gravity", "NorthWest"] + draw + [out], check=True)
    print(f"mark_columns: three columns and three lane spans marked on {out}")


if __name__ == "__main__":
    main()
