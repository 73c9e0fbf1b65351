#!/usr/bin/env python3
"""Wires across the middle macro column of the three-lane slice at global route.

Usage: column_crossings.py GUIDES DEF TECH_LEF

The middle column is the box of the LAG-member macros. On each horizontal
layer, a guide one gcell high that runs across the column's whole width uses
one track of every gcell row it lies in, as the channel report counts it.
Usage is given against the layer's tracks in a gcell row, as mean and peak
over the column's rows.
"""
import re
import sys



def read_tech(path):
    text = open(path).read()
    layers = {}
    for name, body in re.findall(r"^\s*LAYER (M\d)\s*$(.*?)^\s*END \1", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        pitch = re.search(r"PITCH ([\d.]+)", body)
        if direction and pitch:
            layers[name] = (direction.group(1), float(pitch.group(1)))
    return layers


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    guide_path, def_path, tech_path = sys.argv[1:]
    layers = read_tech(tech_path)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    sizes = {"fakeram_256x128": (16.72, 84.0)}
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S*u_member\S*) (fakeram_\w+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M):
        width, height = sizes[master]
        boxes.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
    if not boxes:
        sys.exit("no LAG-member macros in the DEF")
    x0 = min(box[0] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y0 = min(box[1] for box in boxes)
    y1 = max(box[3] for box in boxes)

    guides = []
    gcell = 0
    for line in open(guide_path):
        fields = line.split()
        if len(fields) != 5 or not fields[0].lstrip("-").isdigit():
            continue
        gx0, gy0, gx1, gy1 = (int(value) for value in fields[:4])
        guides.append((gx0, gy0, gx1, gy1, fields[4]))
        size = min(gx1 - gx0, gy1 - gy0)
        if gcell == 0 or size < gcell:
            gcell = size
    if gcell == 0:
        sys.exit("no guides read")

    print(f"middle column {x0 / units:.2f} to {x1 / units:.2f} um, {y0 / units:.2f} to {y1 / units:.2f} um, "
          f"gcell {gcell / units:.3f} um")
    print("layer tracks_per_row rows mean_usage_pct max_usage_pct rows_over_100")
    for layer, (direction, pitch) in sorted(layers.items()):
        if direction != "HORIZONTAL" or layer not in ("M2", "M4", "M6"):
            continue
        tracks = gcell / units / pitch
        rows = {}
        for gx0, gy0, gx1, gy1, name in guides:
            if name != layer or gy1 - gy0 != gcell:
                continue
            if gx0 <= x0 and gx1 >= x1 and gy0 >= y0 and gy1 <= y1:
                rows[gy0] = rows.get(gy0, 0) + 1
        count = max(1, (y1 - y0) // gcell)
        total = sum(rows.values())
        peak = max(rows.values(), default=0)
        over = sum(1 for value in rows.values() if value > tracks)
        print(f"{layer} {tracks:.1f} {count} {100.0 * total / count / tracks:.1f} {100.0 * peak / tracks:.1f} {over}")


if __name__ == "__main__":
    main()
