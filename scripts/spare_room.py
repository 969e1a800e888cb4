#!/usr/bin/env python3
import argparse
import re
import sys

DESCRIPTION = (
    "Reports the routing room round each spare group of a routed DEF: the share of the M2 to M5 tracks that "
    "signal wires take in a window centred on the group, beside the same share over the whole core."
)

PITCH = {"M2": (0.036, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"), "M5": (0.048, "V")}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
GROUP = re.compile(r"^spare_g(\d+)_")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    core = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not core or "\nNETS " not in text or "\nCOMPONENTS " not in text:
        sys.exit(f"{path}: no units, die area, components or nets")
    scale = float(units.group(1))
    groups = {}
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        group = GROUP.match(match.group(1))
        if group:
            groups.setdefault(int(group.group(1)), []).append((int(match.group(2)) / scale, int(match.group(3)) / scale))
    if not groups:
        sys.exit(f"{path}: no spare group")
    segments = {layer: [] for layer in PITCH}
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    for route in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[^)]*\)\s*(?:[A-Za-z_]\S*\s*)?)+)", nets):
        layer = route.group(1)
        if layer not in segments:
            continue
        last = None
        for x, y in POINT.findall(route.group(2)):
            if last is None:
                point = (int(x) / scale, int(y) / scale)
            else:
                point = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
            if last is not None and point != last:
                segments[layer].append((last, point))
            last = point
    die = tuple(int(value) / scale for value in core.groups())
    return groups, segments, die


def usage(segments, box):
    x1, y1, x2, y2 = box
    shares = {}
    for layer, (pitch, direction) in PITCH.items():
        length = 0.0
        for (ax, ay), (bx, by) in segments[layer]:
            if (direction == "H") != (ay == by):
                continue
            if direction == "H":
                if not y1 <= ay <= y2:
                    continue
                length += max(0.0, min(max(ax, bx), x2) - max(min(ax, bx), x1))
            else:
                if not x1 <= ax <= x2:
                    continue
                length += max(0.0, min(max(ay, by), y2) - max(min(ay, by), y1))
        across = (y2 - y1) if direction == "H" else (x2 - x1)
        along = (x2 - x1) if direction == "H" else (y2 - y1)
        shares[layer] = 100.0 * length / (across / pitch * along)
    return shares


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", type=float, default=10.0, help="window side, um")
    args = parser.parse_args()
    groups, segments, die = read_def(args.def_file)
    if not any(segments.values()):
        sys.exit(f"{args.def_file}: no routed M2 to M5 wire")
    layers = list(PITCH)
    print(f"track use on M2 to M5 in a {args.window:g} um window round each spare group, percent")
    print(f"{'group':10s}" + "".join(f"{layer:>8s}" for layer in layers))
    worst = {layer: 0.0 for layer in layers}
    for index in sorted(groups):
        cells = groups[index]
        x = sum(point[0] for point in cells) / len(cells)
        y = sum(point[1] for point in cells) / len(cells)
        half = args.window / 2
        shares = usage(segments, (x - half, y - half, x + half, y + half))
        for layer in layers:
            worst[layer] = max(worst[layer], shares[layer])
        print(f"spare_g{index:<3d}" + "".join(f"{shares[layer]:8.1f}" for layer in layers))
    whole = usage(segments, die)
    print(f"{'worst':10s}" + "".join(f"{worst[layer]:8.1f}" for layer in layers))
    print(f"{'die':10s}" + "".join(f"{whole[layer]:8.1f}" for layer in layers))


if __name__ == "__main__":
    main()
