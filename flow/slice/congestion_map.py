#!/usr/bin/env python3
"""Congestion map of the slice at global route, drawn from the router's guides.

Usage: congestion_map.py GUIDES DEF TECH_LEF OUT.png

A guide one gcell wide that runs along its layer's direction uses one track on
every gcell edge it crosses, as the channel report counts it. Each gcell is
coloured by the highest usage of M2 to M6 against that layer's tracks: black is
free, through blue and yellow to red at 100%, and white above.
"""
import re
import struct
import sys
import zlib

LAYERS = ["M2", "M3", "M4", "M5", "M6"]


def read_tech(path):
    text = open(path).read()
    layers = {}
    for name, body in re.findall(r"^\s*LAYER (M\d)\s*$(.*?)^\s*END \1", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        pitch = re.search(r"PITCH ([\d.]+)", body)
        if direction and pitch:
            layers[name] = (direction.group(1), float(pitch.group(1)))
    return layers


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return units, die


def colour(share):
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 0)), (0.25, (20, 40, 160)), (0.5, (40, 160, 200)), (0.75, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (s0, c0), (s1, c1) in zip(stops, stops[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    guides_path, def_path, lef_path, out_path = sys.argv[1:]
    tech = read_tech(lef_path)
    units, die = read_def(def_path)
    guides = []
    for line in open(guides_path):
        fields = line.split()
        if len(fields) == 5 and fields[4] in LAYERS:
            guides.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not guides:
        sys.exit("no guides on M2 to M6 in " + guides_path)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in guides)

    usage = {}
    for x0, y0, x1, y1, layer in guides:
        vertical = tech[layer][0] == "VERTICAL"
        if vertical and x1 - x0 == gcell and y1 - y0 > gcell:
            for y in range(y0 + gcell, y1, gcell):
                key = (layer, x0 // gcell, y // gcell)
                usage[key] = usage.get(key, 0) + 1
        elif not vertical and y1 - y0 == gcell and x1 - x0 > gcell:
            for x in range(x0 + gcell, x1, gcell):
                key = (layer, x // gcell, y0 // gcell)
                usage[key] = usage.get(key, 0) + 1

    columns = (die[2] - die[0]) // gcell
    rows = (die[3] - die[1]) // gcell
    tracks = {layer: gcell / units / tech[layer][1] for layer in LAYERS}
    share = [[0.0] * columns for _ in range(rows)]
    for (layer, column, row), count in usage.items():
        if 0 <= column < columns and 0 <= row < rows:
            share[row][column] = max(share[row][column], count / tracks[layer])

    scale = 4
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend([colour(share[row][column])] * scale)
        pixels.extend([line] * scale)
    write_png(out_path, columns * scale, rows * scale, pixels)
    over = sum(1 for row in share for value in row if value > 1.0)
    peak = max(value for row in share for value in row)
    print(f"congestion map: {columns} x {rows} gcells of {gcell / units:.3f} um, peak {100 * peak:.1f}%, {over} gcells over 100%")


main()
