#!/usr/bin/env python3
"""Static drop end to end in each partition copy: the top's drop at the copy plus the partition's own worst drop,
per rail, at virus power and scaled, against the limit. Prints a plain RST table; exits 1 when a row fails or an
input is bad.

Top term: the larger of the top's voltage at the copy's own supply terminal (row u_partN,NET of the top's voltage
CSV) and the worst drop of a top cell in the channels right below and above the copy (x within the copy, y within
channel_um of its edge; a cell is where its terminal is in the CSV). Partition term: the worst drop of the
partition's own sign-off, the same for every copy. Drops scale linearly with power."""

import argparse
import os
import sys

import numpy as np

from ir_load import fail, opened, rail_files, read_report, read_tcl, read_voltages

RAILS = ("VDD", "VSS")


def read_floorplan(path):
    copies, sizes = {}, {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words and words[0].startswith("u_part"):
                    copies[words[0]] = (float(words[1]), float(words[2]))
                elif words and words[0] in ("partition_um", "channel_um"):
                    sizes[words[0]] = [float(word) for word in words[1:]]
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if "partition_um" not in sizes or len(sizes["partition_um"]) != 2 or "channel_um" not in sizes or not copies:
        fail(f"{path}: no partition_um W H, channel_um C or u_partN X Y lines")
    return copies, sizes["partition_um"], sizes["channel_um"][0]


def level(folder):
    """rail -> (supply volts, instance -> (x, y, drop V), worst drop V), checked against the folder's report.json;
    and instance -> virus watts"""
    _, reported = read_report(os.path.join(folder, "report.json"))
    rails = {}
    for rail in RAILS:
        csv_path, tcl_path = rail_files(folder, rail)
        supply, watts, _ = read_tcl(tcl_path)
        drops = read_voltages(csv_path, rail, supply)
        worst = max(drop for _, _, drop in drops.values())
        if rail not in reported:
            fail(f"{folder}/report.json has no ir item drop/{rail}")
        if abs(100 * worst / supply - reported[rail]) > 0.001:
            fail(f"{csv_path} says {100 * worst / supply:.4f} % worst, {folder}/report.json {reported[rail]:.4f} %: "
                 "not the same run")
        rails[rail] = (supply, drops, worst)
    return rails, watts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", default="build/signoff/thrasher_dpc", help="the top's sign-off folder")
    parser.add_argument("--part", default="build/signoff/dpc_part", help="the partition's sign-off folder")
    parser.add_argument("--floorplan", default="build/thrasher_dpc/reports/floorplan.txt")
    parser.add_argument("--copies", nargs="+", default=[f"u_part{k}" for k in range(8)])
    parser.add_argument("--factor", type=float, default=1.25, help="power over virus power")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="of the supply, per rail, end to end")
    args = parser.parse_args()

    places, (width, height), channel = read_floorplan(args.floorplan)
    absent = [copy for copy in args.copies if copy not in places]
    if absent:
        fail(f"{args.floorplan} places no {', '.join(absent)}")
    (top, top_watts), (part, part_watts) = level(args.top), level(args.part)
    base = os.path.commonpath([os.path.dirname(os.path.abspath(args.top)), os.path.dirname(os.path.abspath(args.part))])
    folders = f"{os.path.relpath(args.top, base)}, {os.path.relpath(args.part, base)}"
    base = os.path.relpath(base) if not os.path.relpath(base).startswith("..") else base

    rows, failed = [], 0
    for rail in RAILS:
        supply, drops, _ = top[rail]
        if part[rail][0] != supply:
            fail(f"{rail}: the top is analysed at {supply} V, the partition at {part[rail][0]} V")
        names = [name for name in drops if name not in places]
        xs = np.array([drops[name][0] for name in names])
        ys = np.array([drops[name][1] for name in names])
        values = np.array([drops[name][2] for name in names])
        for copy in args.copies:
            if copy not in drops:
                fail(f"{rail_files(args.top, rail)[0]} has no row of {copy}: a copy is missing")
            x0, y0 = places[copy]
            pin = drops[copy][2]
            inside = (xs >= x0 - 1e-6) & (xs <= x0 + width + 1e-6)
            below = inside & (ys >= y0 - channel - 1e-6) & (ys <= y0 + 1e-6)
            above = inside & (ys >= y0 + height - 1e-6) & (ys <= y0 + height + channel + 1e-6)
            term, by = pin, "supply pin"
            for side, mask in (("below", below), ("above", above)):
                if mask.any():
                    k = np.flatnonzero(mask)[np.argmax(values[mask])]
                    if values[k] > term:
                        term, by = values[k], f"{names[k]} ({side})"
            own = part[rail][2]
            total = term + own
            scaled = total * args.factor
            verdict = "PASS" if 100 * scaled / supply <= args.limit_pct else "FAIL"
            failed += verdict == "FAIL"
            rows.append([copy, rail, f"{term * 1e3:.3f}", by, str(int(below.sum() + above.sum())),
                         f"{own * 1e3:.3f}", f"{total * 1e3:.3f}", f"{100 * total / supply:.3f}",
                         f"{scaled * 1e3:.3f}", f"{100 * scaled / supply:.3f}", verdict, folders])

    supply = top["VDD"][0]
    factor = f"{args.factor:g}x"
    head = ["copy", "rail", "top mV", "top set by", "channel cells", "part mV", "sum mV", "sum %", f"{factor} mV",
            f"{factor} %", "verdict", "folders read"]
    widths = [max(len(row[k]) for row in rows + [head]) for k in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(f"Static drop end to end per partition copy at virus power and at {factor}, limit {args.limit_pct:g} % of "
          f"{supply:g} V = {args.limit_pct * supply * 10:.1f} mV per rail")
    print(f"folders relative to {base}; channels {channel:g} um below and above each copy")
    print()
    print(rule)
    print("  ".join(cell.ljust(w) for cell, w in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    print(rule)
    print()
    # The top's run may give the copies no power of their own: then the top term holds only the top cells' current.
    unpowered = [copy for copy in args.copies if top_watts.get(copy, 0.0) == 0.0]
    if unpowered:
        print(f"note: the top's NET.tcl gives {', '.join(unpowered)} 0 W, so the top term holds none of the "
              f"partitions' own current ({sum(part_watts.values()) * 1e3:.2f} mW a copy in the partition's NET.tcl); the sum is "
              "optimistic by the drop that current makes in the top's grid")
    print(f"overall: {'FAIL' if failed else 'PASS'}, {len(rows) - failed} of {len(rows)} rows within "
          f"{args.limit_pct:g} % at {factor} virus power")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
