#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"check_stacks: FAIL: {message}")
    sys.exit(1)


def read_lef_pins(path, macro, layer):
    """Supply pin rectangles of the macro on one layer, by net, in microns."""
    pins = defaultdict(list)
    size = None
    in_macro = False
    pin = None
    pin_layer = None
    use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                in_macro = words[1] == macro
                continue
            if not in_macro:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, pin_layer = words[1], None, None
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                pin_layer = words[1]
            elif words[0] == "RECT" and pin and pin_layer == layer and use in ("POWER", "GROUND"):
                values = [float(value) for value in words[1:5]]
                pins[pin].append(tuple(values))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    in_macro = False
    if size is None:
        fail(f"macro {macro} not found in {path}")
    if not pins:
        fail(f"macro {macro} has no supply pins on {layer} in {path}")
    return size, pins


def read_def(path, macro, cut_layer):
    """Copies of the macro and the supply vias on the cut layer, in database units."""
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {path}")
    dbu = int(units.group(1))

    copies = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"no COMPONENTS in {path}")
    for statement in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match and match.group(2) == macro:
            copies[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))

    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for statement in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if not name:
                continue
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if layers:
                via_layers[name.group(1)] = {layers.group(2)}
            else:
                via_layers[name.group(1)] = set(re.findall(r"\+\s*RECT\s+(\S+)", statement))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"no SPECIALNETS in {path}")
    stacks = []
    for statement in special.group(1).split(";"):
        net = re.search(r"-\s+(\S+)", statement)
        if not net:
            continue
        for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z_]\w*)\s*(?=$|NEW|\+|\n)", statement):
            if name in ("NEW",):
                continue
            if name not in via_layers:
                continue
            if cut_layer in via_layers[name]:
                stacks.append((net.group(1), int(x), int(y)))
    return dbu, copies, stacks


def main():
    parser = argparse.ArgumentParser(
        description="Compare the supply via stacks on the M6 pins of every partition copy in the top's DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF with its power grid")
    parser.add_argument("--lef", required=True, help="the partition's LEF abstract")
    parser.add_argument("--macro", default="dpc_part")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--cut-layer", default="V6")
    parser.add_argument("--sources", help="TOML file to write the landing points to, as power sources")
    args = parser.parse_args()
    for path in (args.def_file, args.lef):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    (width, height), pins = read_lef_pins(args.lef, args.macro, args.pin_layer)
    dbu, copies, stacks = read_def(args.def_file, args.macro, args.cut_layer)
    if len(copies) != args.copies:
        fail(f"{len(copies)} copies of {args.macro} in the DEF, expected {args.copies}")
    if not stacks:
        fail(f"no supply vias on {args.cut_layer} in the DEF")

    landings = {}
    for name, (origin_x, origin_y, orient) in sorted(copies.items()):
        if orient != "N":
            fail(f"{name} is placed {orient}, not R0")
        points = set()
        for net, x, y in stacks:
            local_x = (x - origin_x) / dbu
            local_y = (y - origin_y) / dbu
            if 0 <= local_x <= width and 0 <= local_y <= height:
                on_pin = any(left <= local_x <= right and bottom <= local_y <= top
                             for left, bottom, right, top in pins.get(net, []))
                if not on_pin:
                    fail(f"{name}: {net} stack at ({local_x:.3f}, {local_y:.3f}) is on no {net} pin")
                points.add((net, round(local_x, 3), round(local_y, 3)))
        landings[name] = points

    reference_name = sorted(copies)[0]
    reference = landings[reference_name]
    problems = []
    for name, points in sorted(landings.items()):
        missing = reference - points
        extra = points - reference
        if missing or extra:
            sample = sorted(missing | extra)[:4]
            problems.append(f"{name}: {len(missing)} landing points missing and {len(extra)} extra against "
                            f"{reference_name}, such as {sample}")
        for net, rects in pins.items():
            for left, bottom, right, top in rects:
                fed = any(n == net and left <= x <= right and bottom <= y <= top for n, x, y in points)
                if not fed:
                    problems.append(f"{name}: {net} pin at y {bottom:.3f} to {top:.3f} has no stack")

    for name, points in sorted(landings.items()):
        counts = {net: sum(1 for n, _, _ in points if n == net) for net in sorted(pins)}
        print(f"{name} " + " ".join(f"{net} {count}" for net, count in counts.items()))
    if problems:
        for problem in problems:
            print(f"check_stacks: {problem}")
        fail(f"{len(problems)} differences between the copies' stacks")

    if args.sources:
        with open(args.sources, "w") as sources:
            sources.write("# Written by scripts/check_stacks.py: where the top's via stacks land on the "
                          f"{args.pin_layer} supply pins of every copy, in partition coordinates.\n")
            sources.write("[power]\n")
            for net in sorted(pins):
                points = sorted((x, y) for n, x, y in reference if n == net)
                listed = ", ".join(f'["{args.pin_layer}", {x:.3f}, {y:.3f}]' for x, y in points)
                sources.write(f"sources.{net} = [{listed}]\n")
    print(f"check_stacks: PASS: {len(copies)} copies, {len(reference)} landing points each")


if __name__ == "__main__":
    main()
