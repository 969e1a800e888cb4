#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT", "_SRAM": "SRAM"}


def flavour(cell):
    match = re.search(r"_ASAP7_75t(_[A-Z]+)$", cell)
    return FLAVOURS.get(match.group(1), "other") if match else None


def main():
    parser = argparse.ArgumentParser(description="Cell counts by kind and threshold flavour from a flat cell usage report.")
    parser.add_argument("cells")
    parser.add_argument("results")
    args = parser.parse_args()

    rows = []
    with open(args.cells) as handle:
        for line in handle:
            match = ROW.match(line)
            if match and match.group(3) != "cells":
                rows.append((match.group(3), int(match.group(1)), float(match.group(2))))
    if not rows:
        sys.exit(f"{args.cells}: no cell rows")

    figures = {}
    with open(args.results) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            key, _, value = line.rstrip("\n").rpartition(" ")
            figures[key] = value
    for key in ("cells", "registers", "area", "worst slack", "total negative slack"):
        if key not in figures:
            sys.exit(f"{args.results}: no line '{key}'")

    counts = {"cells": 0, "macros": 0, "flops": 0, "latches": 0, "clock gates": 0, "buffers and inverters": 0, "ties": 0}
    by_flavour = {}
    area = {"standard": 0.0, "macros": 0.0}
    for cell, count, cell_area in rows:
        counts["cells"] += count
        kind = flavour(cell)
        if kind is None:
            counts["macros"] += count
            area["macros"] += cell_area
            continue
        area["standard"] += cell_area
        by_flavour[kind] = by_flavour.get(kind, 0) + count
        if cell.startswith(("DFF", "SDF")):
            counts["flops"] += count
        elif cell.startswith(("DHL", "DLL")):
            counts["latches"] += count
        elif cell.startswith("ICG"):
            counts["clock gates"] += count
        elif cell.startswith(("BUF", "INV", "HB")):
            counts["buffers and inverters"] += count
        elif cell.startswith("TIE"):
            counts["ties"] += count
    if counts["cells"] != int(figures["cells"]):
        sys.exit(f"{args.cells}: rows add up to {counts['cells']} cells, the results say {figures['cells']}")

    standard = counts["cells"] - counts["macros"]
    print(f"cells {counts['cells']} (standard {standard}, macros or blocks {counts['macros']})")
    for key in ("flops", "latches", "clock gates", "buffers and inverters", "ties"):
        print(f"{key} {counts[key]}")
    for kind in sorted(by_flavour):
        print(f"{kind} {by_flavour[kind]} ({100.0 * by_flavour[kind] / standard:.1f}% of standard cells)")
    print(f"area {float(figures['area']):.1f} um2 (standard {area['standard']:.1f}, macros or blocks {area['macros']:.1f})")
    print(f"worst slack {figures['worst slack']} ps, total negative slack {figures['total negative slack']} ps "
          "(ideal clocks, wires by fan-out)")


if __name__ == "__main__":
    main()
