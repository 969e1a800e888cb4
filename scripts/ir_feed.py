#!/usr/bin/env python3
"""Current that feeds a window of a level, from the sign-off's IR segment currents (NET.current.csv)."""

import argparse
import collections
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ir-dir", required=True, help="a sign-off output folder with ir/NET.current.csv and ir/NET.tcl")
parser.add_argument("--rail", default="VSS")
parser.add_argument("--window", nargs=4, type=float, default=[0.0, 240.0, 25.92, 280.0], metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                    help="strap width of a layer, for the resistance of its segments (M8=0.96)")
args = parser.parse_args()

currents = os.path.join(args.ir_dir, "ir", f"{args.rail}.current.csv")
script = os.path.join(args.ir_dir, "ir", f"{args.rail}.tcl")
for path in (currents, script):
    if not os.path.exists(path):
        sys.exit(f"ir_feed.py: {path} is missing")

# SHEET RESISTANCE
# The sign-off's own layer resistances, ohms a square, from its script.
with open(script) as handle:
    match = re.search(r"set ::so::ohms \[list ([^\]]*)\]", handle.read())
if not match:
    sys.exit(f"ir_feed.py: {script} has no layer resistances")
words = match.group(1).replace('"', "").split()
ohms = dict(zip(words[0::2], map(float, words[1::2])))
widths = {}
for item in args.width:
    layer, _, value = item.partition("=")
    if layer not in ohms:
        sys.exit(f"ir_feed.py: --width names {layer}, which has no resistance")
    widths[layer] = float(value)

# SEGMENTS CROSSING THE WINDOW'S EDGE
x0, y0, x1, y1 = args.window
inside = lambda x, y: x0 <= x <= x1 and y0 <= y <= y1
by_side = collections.Counter()
lines = collections.defaultdict(lambda: [0.0, 0.0])
rows = 0
with open(currents) as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if not header or header[0] != "Node0 Layer":
        sys.exit(f"ir_feed.py: {currents} has no header")
    for number, row in enumerate(reader, start=2):
        try:
            layer0, xa, ya, layer1, xb, yb, amps = row
            xa, ya, xb, yb, amps = float(xa), float(ya), float(xb), float(yb), float(amps)
        except ValueError:
            sys.exit(f"ir_feed.py: {currents}:{number}: unparsed line")
        rows += 1
        if inside(xa, ya) == inside(xb, yb):
            continue
        if min(xa, xb) < x0:
            side = "west"
        elif max(xa, xb) > x1:
            side = "east"
        elif min(ya, yb) < y0:
            side = "south"
        else:
            side = "north"
        layer = layer0 if layer0 == layer1 else f"{layer0}-{layer1}"
        by_side[(layer, side)] += amps
        if layer0 == layer1 and layer0 in widths:
            across = ya if side in ("west", "east") else xa
            lines[(layer0, side, round(across, 3))][0] += amps
            lines[(layer0, side, round(across, 3))][1] = max(lines[(layer0, side, round(across, 3))][1],
                                                               abs(xb - xa) + abs(yb - ya))
if rows == 0:
    sys.exit(f"ir_feed.py: {currents} has no segments")
if not by_side:
    sys.exit("ir_feed.py: no segment crosses the window's edge")

# REPORT
print(f"{args.rail} current into the window ({x0:g}, {y0:g})-({x1:g}, {y1:g}) um, from {currents}")
print(f"{'layer':10} {'side':6} {'mA':>8}")
for (layer, side), amps in sorted(by_side.items()):
    print(f"{layer:10} {side:6} {1e3 * amps:8.3f}")
print(f"{'total':17} {1e3 * sum(by_side.values()):8.3f}")
if lines:
    print()
    print("straps crossing the edge, with the drop over each um of strap at that current")
    print(f"{'layer':6} {'side':6} {'at um':>9} {'mA':>7} {'ohm/um':>7} {'mV/um':>7}")
    for (layer, side, across), (amps, _) in sorted(lines.items()):
        per_um = ohms[layer] / widths[layer]
        print(f"{layer:6} {side:6} {across:9.3f} {1e3 * amps:7.3f} {per_um:7.3f} {1e3 * amps * per_um:7.3f}")
