#!/usr/bin/env python3
"""Hold the top's placed and routed DEF to the floorplan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tempfile

from spare_cells import SPARE_PREFIX, is_spare

SIDES = {
    "west": ["fill0_*", "fill1_*", "fill_credit*", "inv_*", "rb_*"],
    "east": ["poll0_*", "poll1_*", "rsp0_*", "rsp1_*"],
    "south": ["apb_*", "core_clk", "core_rst_n", "scan_*"],
}
PHYSICAL_ONLY = ["FILLER*", "TAPCELL*", "DECAP*"]
KEEPOUT_LAYERS = [f"M{index}" for index in range(1, 8)]
ROUTING_LAYERS = set(KEEPOUT_LAYERS)
EDGE_TOLERANCE = 1.0


# LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def read_def(path):
    design = {"components": [], "pins": {}, "wires": [], "dbu": None, "die": None}
    section = None
    current_pin = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = [value / design["dbu"] for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"].append((name, master, float(x) / design["dbu"],
                                                     float(y) / design["dbu"], orient))
                    statement = ""
            elif section == "PINS":
                if words[0] == "-":
                    current_pin = words[1]
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and current_pin:
                    design["pins"][current_pin] = (float(match.group(1)) / design["dbu"],
                                                   float(match.group(2)) / design["dbu"])
            elif section in ("NETS", "SPECIALNETS"):
                read_wire(line, section, design)
    return design


def read_wire(line, section, design):
    match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)(?:\s+(\d+))?", line)
    if not match:
        return
    layer = match.group(1)
    width = float(match.group(2)) / design["dbu"] if match.group(2) else 0.0
    points = []
    last = [0.0, 0.0]
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line[match.end():]):
        last = [last[0] if x == "*" else float(x) / design["dbu"], last[1] if y == "*" else float(y) / design["dbu"]]
        points.append(tuple(last))
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", line)
    if rect and points:
        dx1, dy1, dx2, dy2 = (float(value) / design["dbu"] for value in rect.groups())
        x, y = points[-1]
        design["wires"].append((section, layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
        return
    if not points:
        return
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    half = width / 2
    design["wires"].append((section, layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def is_physical(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_ONLY)


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] in ("VDD", "VSS"):
                bumps.append((words[0], float(words[1]), float(words[2]), float(words[3])))
    if not bumps:
        raise SystemExit(f"{path} lists no bumps")
    return bumps


# CHECKS
def check_top(path, args, sizes, report):
    design = read_def(path)
    failures = []
    x0, y0, x1, y1 = design["die"]
    report(f"{path}: die {x1 - x0:.3f} x {y1 - y0:.3f} um")

    # partitions: one column, R0, channels
    parts = sorted((component for component in design["components"] if component[1] == args.partition_master),
                   key=lambda component: component[3])
    if len(parts) != args.partition_count:
        failures.append(f"{len(parts)} partitions placed, expected {args.partition_count}")
    if args.partition_master not in sizes:
        raise SystemExit(f"no LEF size for {args.partition_master}")
    width, height = sizes[args.partition_master]
    for name, _, x, y, orient in parts:
        if orient != "N":
            failures.append(f"{name} is placed {orient}, not R0")
        if abs(x - parts[0][2]) > 0.001:
            failures.append(f"{name} at x {x:.3f}, off the column at {parts[0][2]:.3f}")
    channels = [upper[3] - (lower[3] + height) for lower, upper in zip(parts, parts[1:])]
    for (lower, upper), channel in zip(zip(parts, parts[1:]), channels):
        if channel < 0 or channel > args.channel_max:
            failures.append(f"channel {lower[0]} to {upper[0]} is {channel:.3f} um (0 to {args.channel_max})")
    if channels:
        report(f"channels {min(channels):.3f} to {max(channels):.3f} um (at most {args.channel_max})")

    # keep-out
    keepout = (x1 - args.keepout, y1 - args.keepout, x1, y1)
    inside = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if overlaps((x, y, x + w, y + h), keepout):
            inside.append(name)
    if inside:
        failures.append(f"{len(inside)} cells in the keep-out, first {inside[:3]}")
    shapes = [wire for wire in design["wires"] if wire[1] in KEEPOUT_LAYERS and overlaps(wire[2], keepout)]
    if shapes:
        failures.append(f"{len(shapes)} wires on M1 to M7 in the keep-out, first {shapes[:2]}")
    bumps = [bump for bump in read_bumps(args.bumps)
             if overlaps((bump[1] - bump[3] / 2, bump[2] - bump[3] / 2, bump[1] + bump[3] / 2, bump[2] + bump[3] / 2),
                         keepout)]
    if bumps:
        failures.append(f"{len(bumps)} bumps over the keep-out, first {bumps[:2]}")
    report(f"keep-out {keepout}: {len(inside)} cells, {len(shapes)} M1-M7 wires, {len(bumps)} bumps")

    # pin sides
    wrong = []
    for pin, (x, y) in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        side = [name for name, patterns in SIDES.items()
                if any(fnmatch.fnmatch(re.sub(r"\[\d+\]$", "", pin), pattern) for pattern in patterns)]
        if len(side) != 1:
            failures.append(f"pin {pin} belongs to no side")
            continue
        edge = {"west": abs(x - x0), "east": abs(x - x1), "south": abs(y - y0)}[side[0]]
        if edge > EDGE_TOLERANCE:
            wrong.append(f"{pin} ({x:.2f}, {y:.2f}) not on the {side[0]} edge")
    if wrong:
        failures.append(f"{len(wrong)} pins off their side, first {wrong[:3]}")
    report(f"pins: {len(design['pins'])} checked by side")

    # routing layers
    high = sorted({wire[1] for wire in design["wires"] if wire[0] == "NETS" and wire[1] not in ROUTING_LAYERS})
    if high:
        failures.append(f"signal wires on {high}, outside M1 to M7")
    report(f"signal wiring layers: {sorted({wire[1] for wire in design['wires'] if wire[0] == 'NETS'}) or 'none'}")

    failures += check_cells(path, design["components"], sizes, (x1 - x0) * (y1 - y0) - len(parts) * width * height
                            - args.keepout ** 2, args, report)
    return failures


def check_cells(path, components, sizes, free_area, args, report):
    failures = []
    placed = [component for component in components
              if not is_physical(component[1]) and component[1] != args.partition_master
              and not component[1].startswith("fakeregfile")]
    # Spare cells count in the area and the keep-out but not in the SLVT share.
    cells = [component for component in placed if not is_spare(component[0])]
    spares = [component for component in placed if is_spare(component[0])]
    slvt = [component for component in cells if component[1].endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(cells) if cells else 0.0
    if not cells:
        failures.append(f"{path}: no standard cells")
    if share > args.slvt_max:
        failures.append(f"{path}: SLVT share {100 * share:.1f}% over {100 * args.slvt_max:.0f}%")
    area = sum(sizes[component[1]][0] * sizes[component[1]][1] for component in placed if component[1] in sizes)
    spare_area = sum(sizes[component[1]][0] * sizes[component[1]][1] for component in spares if component[1] in sizes)
    report(f"{path}: {len(cells)} cells and {len(spares)} spare cells, SLVT {len(slvt)} ({100 * share:.1f}%, at most "
           f"{100 * args.slvt_max:.0f}%), cell area {area:.0f} um2 with {spare_area:.1f} um2 of spares, "
           f"{100 * area / free_area:.1f}% of the free core area {free_area:.0f} um2")
    return failures


def check_part(path, args, sizes, report):
    design = read_def(path)
    x0, y0, x1, y1 = design["die"]
    return check_cells(path, design["components"], sizes, (x1 - x0) * (y1 - y0), args, report)


def run(args, top_defs, report):
    sizes = read_sizes(args.lef)
    failures = []
    for path in top_defs:
        failures += check_top(path, args, sizes, report)
    for path in args.part_def:
        failures += check_part(path, args, sizes, report)
    return failures


def self_test(args):
    # A bad copy of the placed top: one partition mirrored and pushed east, a cell moved into the keep-out and a
    # west pin moved to the east edge. Each must be found.
    source = args.top_def[0]
    with open(source) as handle:
        text = handle.read()
    text, parts = re.subn(r"(- u_part3 \S+ \+ (?:FIXED|PLACED) \(\s*)(\d+)(\s+\d+\s*\)\s+)N", 
                          lambda match: f"{match.group(1)}{int(match.group(2)) + 20000}{match.group(3)}FN", text, count=1)
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cell = re.search(rf"(- (?!u_part|{SPARE_PREFIX})\S+ \S+_ASAP7_75t_\S+ \+ PLACED \(\s*)(\d+)\s+(\d+)(\s*\))",
                     text)
    text = text[:cell.start()] + f"{cell.group(1)}{die[2] - 20000} {die[3] - 20000}{cell.group(4)}" + text[cell.end():]
    text, pins = re.subn(r"(- rb_valid \+ NET rb_valid.*?\+ (?:FIXED|PLACED) \(\s*)(\d+)",
                         lambda match: f"{match.group(1)}{die[2] - 300}", text, count=1, flags=re.S)
    if parts != 1 or pins != 1:
        raise SystemExit("self-test: could not make the bad copy")
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "bad.def")
        with open(bad, "w") as handle:
            handle.write(text)
        failures = run(args, [bad], lambda line: None)
    expected = ["placed FN", "off the column", "cells in the keep-out", "pins off their side"]
    missing = [word for word in expected if not any(word in failure for failure in failures)]
    if missing:
        print(f"check_top_floorplan: FAIL: the bad copy passed {missing}")
        sys.exit(1)
    print(f"check_top_floorplan: the bad copy failed as expected ({len(failures)} faults)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", nargs="+", required=True)
    parser.add_argument("--part-def", nargs="*", default=[])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--partition-master", default="dpc_part")
    parser.add_argument("--partition-count", type=int, default=8)
    parser.add_argument("--channel-max", type=float, default=10.0)
    parser.add_argument("--keepout", type=float, default=50.0)
    parser.add_argument("--slvt-max", type=float, default=0.25)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test(args)
    failures = run(args, args.top_def, print)
    for failure in failures:
        print(f"check_top_floorplan: {failure}")
    print("check_top_floorplan: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
