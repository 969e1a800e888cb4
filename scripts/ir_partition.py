#!/usr/bin/env python3
"""Source files for the partition's IR run, and its drop per net with a map of the supply drop."""

import argparse
import csv
import os
import struct
import sys
import tomllib
import zlib


def write_sources(args):
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            sys.exit(f"{args.sources} has no sources for {net}")
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as handle:
            for layer, x, y in points:
                if layer != args.layer:
                    sys.exit(f"{args.sources}: a {net} source on {layer}, not {args.layer}")
                handle.write(f"{x:.3f}, {y:.3f}, {args.size:.3f}, {volts:.3f}\n")
        print(f"{net}: {len(points)} sources")


def read_voltages(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        sys.exit(f"{path} is missing or empty")
    points = []
    with open(path) as handle:
        for row in csv.reader(handle):
            try:
                numbers = [float(value) for value in row[-3:]]
            except ValueError:
                continue
            points.append((numbers[0], numbers[1], numbers[2], row[0]))
    if not points:
        sys.exit(f"{path} has no voltages")
    return points


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (30, 40, 160)), (0.33, (40, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def report(args):
    lines = []
    worst = {}
    for net in ("VDD", "VSS"):
        points = read_voltages(os.path.join(args.out, f"{net}.voltage.csv"))
        if net == "VDD":
            drops = [(args.supply - volts, x, y, name) for x, y, volts, name in points]
        else:
            drops = [(volts, x, y, name) for x, y, volts, name in points]
        drop, x, y, name = max(drops)
        worst[net] = drops
        percent = 100.0 * drop / args.supply
        lines.append(f"{net}: worst drop {1000 * drop:.2f} mV ({percent:.3f}% of {args.supply} V) at ({x:.1f}, {y:.1f}) um, "
                     f"{name}; at {args.scale} times the power {1000 * args.scale * drop:.2f} mV "
                     f"({args.scale * percent:.3f}%); limit {args.limit_pct}%")
        average = sum(value[0] for value in drops) / len(drops)
        lines.append(f"{net}: average drop {1000 * average:.2f} mV over {len(drops)} pins")

    # DROP MAP
    # VDD drop plus VSS rise on a grid of 2 um bins, worst pin in each bin.
    pitch = 2.0
    combined = {}
    for net in ("VDD", "VSS"):
        for drop, x, y, name in worst[net]:
            key = (int(x // pitch), int(y // pitch), net)
            combined[key] = max(combined.get(key, 0.0), drop)
    bins = {}
    for (column, row, net), drop in combined.items():
        bins[(column, row)] = bins.get((column, row), 0.0) + drop
    columns = max(column for column, _ in bins) + 1
    rows = max(row for _, row in bins) + 1
    top = max(bins.values())
    scale = 4
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = bins.get((column, row))
            line.extend([(255, 255, 255) if value is None else colour(value / top)] * scale)
        pixels.extend([line] * scale)
    picture = os.path.join(args.out, "drop_map.png")
    write_png(picture, columns * scale, rows * scale, pixels)
    lines.append(f"map: {picture}, VDD drop plus VSS rise, {pitch} um bins, red = {1000 * top:.2f} mV")

    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "drop.txt"), "w") as handle:
        handle.write(text + "\n")
    failed = [net for net in worst if 100.0 * args.scale * max(worst[net])[0] / args.supply > args.limit_pct]
    if failed:
        print(f"IR drop over the limit on {' '.join(failed)}")
        sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--supply", type=float, default=0.7)
sub = parser.add_subparsers(dest="command", required=True)
sources_parser = sub.add_parser("sources")
sources_parser.add_argument("--sources", required=True)
sources_parser.add_argument("--layer", default="M6")
sources_parser.add_argument("--size", type=float, default=0.288)
report_parser = sub.add_parser("report")
report_parser.add_argument("--scale", type=float, default=1.25)
report_parser.add_argument("--limit-pct", type=float, required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
write_sources(args) if args.command == "sources" else report(args)
