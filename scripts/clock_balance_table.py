#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ss", required=True, help="clock_SS.txt of the slow session")
parser.add_argument("--ff", required=True, help="clock_FF.txt of the fast session")
args = parser.parse_args()

HEADER = "| group | pins | min | max | mean | skew | clock pin | root | inside | offset |"
NUMBER = r"-?\d+\.\d"
ROW = re.compile(rf"\| (\S+) \| (\d+) \| ({NUMBER}) \| ({NUMBER}) \| ({NUMBER}) \| ({NUMBER}) \| ({NUMBER}|-) \| "
                 rf"({NUMBER}|-) \| ({NUMBER}|-) \| ({NUMBER}|-) \|$")
NOTES = (r"late rising arrival \(ps\) from the core_clk port, propagated clock, with the constraints' derates$",
         r"spare registers \(clock tied off\): top \d+(, u_part\d+ \d+)+$",
         r"top registers on other clocks: \d+$")


def read_corner(path, corner):
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"core_clk clock arrival, func mode, {corner} corner":
        sys.exit(f"{path}: the first line does not name the {corner} corner")
    if HEADER not in lines:
        sys.exit(f"{path} has no table header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if line == "" or line == HEADER or any(re.match(note, line) for note in NOTES):
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"{path}:{number}: unparsed line")
        name = match.group(1)
        if name in rows:
            sys.exit(f"{path}:{number}: a second row of {name}")
        rows[name] = {
            "pins": int(match.group(2)),
            "min": float(match.group(3)),
            "max": float(match.group(4)),
            "mean": float(match.group(5)),
            "skew": float(match.group(6)),
            "clock pin": None if match.group(7) == "-" else float(match.group(7)),
            "root": None if match.group(8) == "-" else float(match.group(8)),
            "inside": None if match.group(9) == "-" else float(match.group(9)),
        }
    for name in ("top", "partitions", "sram"):
        if name not in rows:
            sys.exit(f"{path} has no {name} row")
    for name, row in rows.items():
        if name != "top" and None in (row["clock pin"], row["root"], row["inside"]):
            sys.exit(f"{path}: the {name} row has no clock pin, root or inside figure")
    if not any(name.startswith("u_part") for name in rows):
        sys.exit(f"{path} has no partition copy")
    return rows


def relative(difference):
    return f"{abs(difference):.1f} ps {'after' if difference >= 0 else 'before'}"


corners = {"SS": read_corner(args.ss, "SS"), "FF": read_corner(args.ff, "FF")}
if list(corners["SS"]) != list(corners["FF"]):
    sys.exit(f"{args.ss} and {args.ff} have different groups")
for name, row in corners["SS"].items():
    if row["pins"] != corners["FF"][name]["pins"]:
        sys.exit(f"{name} has {row['pins']} clock pins at SS but {corners['FF'][name]['pins']} at FF")

# TABLE
LABELS = {"top": "top registers", "partitions": "all copies", "sram": "register file clock pins"}
print("core_clk insertion delay and skew (ps) in func mode, from the flat clock balance sessions")
print("| group | pins | SS insertion | SS inside | SS skew | FF insertion | FF inside | FF skew |")
order = ["top"] + [name for name in corners["SS"] if name.startswith("u_part")] + ["partitions", "sram"]
for name in order:
    cells = [LABELS.get(name, name), str(corners["SS"][name]["pins"])]
    for corner in ("SS", "FF"):
        row = corners[corner][name]
        inside = "-" if row["inside"] is None else f"{row['inside']:.1f}"
        cells += [f"{row['mean']:.1f}", inside, f"{row['skew']:.1f}"]
    print("| " + " | ".join(cells) + " |")
print()
print("Insertion delay is the mean late arrival from the core_clk port. Inside a copy it is counted from the copy's "
      "clock pin.")

for corner in ("SS", "FF"):
    rows = corners[corner]
    sram, copies, top = rows["sram"], rows["partitions"], rows["top"]
    print(f"{corner}: the register file clock pins arrive from {sram['min']:.1f} to {sram['max']:.1f} ps, "
          f"{relative(sram['mean'] - copies['mean'])} the copies' register mean.")
    print(f"{corner}: the copies' register mean is {relative(copies['mean'] - top['mean'])} the top's.")
    wires = [row["root"] - row["clock pin"] for name, row in rows.items() if name.startswith("u_part")]
    print(f"{corner}: the wire from the top's buffer to a copy's root clock input takes {min(wires):.1f} to "
          f"{max(wires):.1f} ps.")
