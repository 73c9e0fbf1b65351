#!/usr/bin/env python3
"""Marks the memory clock gates of a slice on its picture.

The gates are those named in the clock step's report. The picture is the
flow's whole-block image at 0.1 um a pixel, centred on the die; each gate and
its output buffer get a circle, and a line joins the gate to its buffer.
"""

import re
import subprocess
import sys

SCALE = 10.0  # pixels per um


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mark_gates.py REPORT DEF PICTURE OUT")
    report, def_file, picture, out = sys.argv[1:]
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True)
    width, height = (int(v) for v in size.stdout.split())

    gates = []
    for line in open(report):
        words = line.split()
        if len(words) > 1 and words[0] != "macro":
            gates.append(unescape(words[1]))
    if not gates:
        sys.exit(f"mark_gates: no gate in {report}")
    wanted = {}
    for gate in gates:
        wanted[gate] = gate
        wanted[re.sub(r"u_icg$", "u_drive", gate)] = gate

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
        if match and unescape(match.group(1)) in wanted:
            places[unescape(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = sorted(name for name in wanted if name not in places)
    if die is None or missing:
        sys.exit(f"mark_gates: no die in {def_file}, or no place for {', '.join(missing[:4])}")

    margin_x = (width - die[0] * SCALE) / 2
    margin_y = (height - die[1] * SCALE) / 2

    def pixel(name):
        x, y = places[name]
        return margin_x + x * SCALE, height - margin_y - y * SCALE

    draw = ["-fill", "none", "-stroke", "yellow", "-strokewidth", "3"]
    for gate in gates:
        gx, gy = pixel(gate)
        bx, by = pixel(re.sub(r"u_icg$", "u_drive", gate))
        draw += ["-draw", f"circle {gx:.0f},{gy:.0f} {gx + 18:.0f},{gy:.0f}",
                 "-draw", f"circle {bx:.0f},{by:.0f} {bx + 10:.0f},{by:.0f}",
                 "-draw", f"line {gx:.0f},{gy:.0f} {bx:.0f},{by:.0f}"]
    subprocess.run(["convert", picture] + draw + [out], check=True)
    print(f"mark_gates: {len(gates)} memory clock gates marked on {out}")


if __name__ == "__main__":
    main()
