#!/usr/bin/env python3
"""Activity tables from the simulator's SAIF, and the virus against the sustained workload by level and by the
top's units."""

import argparse
import collections
import math
import os
import re
import sys

from ir_load import CLOCK_NAME, cell_class, norm, read_def, read_lef, units_of

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def activity(args):
    with open(args.saif) as handle:
        text = handle.read()
    duration = re.search(r"\(DURATION\s+([\d.]+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not timescale or timescale.group(2) != "ps":
        sys.exit(f"{args.saif}: no DURATION or a TIMESCALE other than ps")
    # The recording starts at the window's opening and the run ends at its close, so the SAIF's duration must end
    # at the window's close within a cycle, and toggles and high times count from the opening.
    end_ps = float(duration.group(1)) * int(timescale.group(1))
    if abs(end_ps - args.to_ns * 1000.0) > args.period_ps:
        sys.exit(f"{args.saif}: the recording ends at {end_ps / 1000.0:.3f} ns, not at the window's close "
                 f"({args.to_ns:.3f} ns)")
    if args.to_ns <= args.from_ns:
        sys.exit(f"{args.saif}: the window {args.from_ns} to {args.to_ns} ns is empty")
    window_ps = (args.to_ns - args.from_ns) * 1000.0
    cycles = window_ps / args.period_ps

    # Walk the nested lists, keeping the instance path and collecting each net's T0, T1 and TC.
    scope = []
    stack = []
    rows = []
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                scope.append(tokens[index + 2].replace("\\", ""))
                stack.append("instance")
                index += 3
                continue
            if keyword == "SAIFILE":
                stack.append("file")
                index += 2
                continue
            if keyword in ("NET", "PORT"):
                stack.append("group")
                index += 2
                continue
            if stack and stack[-1] == "group":
                # a signal: (name (T0 n) (T1 n) ... (TC n))
                name = keyword.replace("\\", "")
                values = {}
                index += 2
                while tokens[index] != ")":
                    values[tokens[index + 1]] = float(tokens[index + 2])
                    index += 4
                index += 1
                rows.append((".".join(scope + [name]), values))
                continue
            stack.append("other")
            depth = 1
            index += 1
            while depth:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                index += 1
            stack.pop()
            continue
        if token == ")":
            kind = stack.pop() if stack else None
            if kind == "instance":
                scope.pop()
        index += 1

    prefix = args.scope + "."
    written = 0
    with open(args.out, "w") as handle:
        handle.write(f"# {args.saif}, window {args.from_ns:.3f} to {args.to_ns:.3f} ns, cycles {cycles:.1f}\n")
        for name, values in rows:
            if not name.startswith(prefix):
                continue
            high_ps = values.get("T1", 0) * int(timescale.group(1))
            if high_ps > window_ps + args.period_ps:
                sys.exit(f"{args.saif}: {name} is high for {high_ps / 1000.0:.3f} ns, longer than the window")
            duty = min(high_ps / window_ps, 1.0)
            handle.write(f"{name[len(prefix):]}\t{values.get('TC', 0):.0f}\t{duty:.4f}\n")
            written += 1
    if written == 0:
        sys.exit(f"{args.saif}: no signal under {args.scope}")
    print(f"{args.out}: {written} signals, {cycles:.0f} cycles")


def read_summary(path):
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    groups = {}
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "power":
                groups[words[1]] = (float(words[3]), int(words[5]))
            else:
                figures[words[0]] = words[1]
    if "top" not in groups:
        sys.exit(f"{path} has no power lines")
    return groups, figures


def compare(args):
    virus, virus_figures = read_summary(args.virus)
    sustained, sustained_figures = read_summary(args.sustained)
    print("Typical-corner power (mW): cells from report_power with parasitics, plus "
          f"{args.macro_mw} mW per register file (the specification's figure)")
    print("| level | virus cells | virus total | sustained cells | sustained total | ratio |")
    totals = [0.0, 0.0]
    for group in virus:
        cells_virus, files = virus[group]
        cells_sustained = sustained[group][0]
        total_virus = cells_virus + files * args.macro_mw
        total_sustained = cells_sustained + files * args.macro_mw
        totals[0] += total_virus
        totals[1] += total_sustained
        print(f"| {group} | {cells_virus:.3f} | {total_virus:.3f} | {cells_sustained:.3f} | {total_sustained:.3f} | "
              f"{total_virus / total_sustained:.3f} |")
    print(f"| whole design | | {totals[0]:.3f} | | {totals[1]:.3f} | {totals[0] / totals[1]:.3f} |")
    for name, figures in (("virus", virus_figures), ("sustained", sustained_figures)):
        print(f"{name}: {figures.get('cycles')} cycles, {figures.get('sequential_outputs_matched')} sequential outputs "
              f"annotated, {figures.get('sequential_outputs_missed')} not found in the activity")


CLOCK_TREE = "(clock tree)"
# The unit table and the level table come from the same cells, so they must agree to well within the table's
# last digit.
UNIT_TOLERANCE_MW = 0.001


def read_top_cells(path):
    """NAME WATTS lines of the top's own cells, one run: name -> mW."""
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    power = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                name, watts = words
                milliwatts = 1000.0 * float(watts)
            except ValueError:
                milliwatts = math.nan
            if not math.isfinite(milliwatts) or milliwatts < 0:
                sys.exit(f"{path}:{number}: unparsed cell line: {line.strip()[:120]}")
            power[norm(name)] = milliwatts
    if not power:
        sys.exit(f"{path} has no cell lines")
    return power


def top_units(args):
    """Each of the top's cells by unit as ir_load.py places them, with the clock tree's buffers apart."""
    masters = read_lef(args.lef)
    design = read_def(args.def_file, masters, nets=True)
    classes = [cell_class(name, master, masters) for name, master in zip(design["names"], design["masters"])]
    units = units_of(design, masters, classes)
    for i, name in enumerate(design["names"]):
        if "." not in name and CLOCK_NAME.match(name):
            units[i] = CLOCK_TREE
    return dict(zip(design["names"], units))


def units(args):
    unit_of = top_units(args)
    by_unit = {}
    cells = collections.Counter()
    for run, summary, cells_file in (("virus", args.virus, args.virus_cells),
                                     ("sustained", args.sustained, args.sustained_cells)):
        power = read_top_cells(cells_file)
        strangers = [name for name in power if name not in unit_of]
        if strangers:
            sys.exit(f"{cells_file}: {len(strangers)} cells are not in {args.def_file}, e.g. {strangers[0]}")
        total = collections.defaultdict(float)
        for name, milliwatts in power.items():
            total[unit_of[name]] += milliwatts
            if run == "virus":
                cells[unit_of[name]] += 1
        level = read_summary(summary)[0]["top"][0]
        if abs(sum(total.values()) - level) > UNIT_TOLERANCE_MW:
            sys.exit(f"{cells_file}: the units add up to {sum(total.values()):.4f} mW, not to the top's own "
                     f"{level:.4f} mW of {summary}")
        by_unit[run] = total

    virus, sustained = by_unit["virus"], by_unit["sustained"]
    print()
    print("Top's own cells by unit (mW): undotted cells take the unit of the cells they drive, the clock tree's "
          "buffers are apart, the clock gates stay in their units")
    print("| unit | cells | virus | sustained | ratio |")
    for unit in sorted(set(virus) | set(sustained), key=lambda unit: (-virus.get(unit, 0.0), unit)):
        print(f"| {unit} | {cells[unit]} | {virus.get(unit, 0.0):.3f} | {sustained.get(unit, 0.0):.3f} | "
              f"{ratio(virus.get(unit, 0.0), sustained.get(unit, 0.0))} |")
    print(f"| top's own total | {sum(cells.values())} | {sum(virus.values()):.3f} | {sum(sustained.values()):.3f} | "
          f"{ratio(sum(virus.values()), sum(sustained.values()))} |")
    print("A unit \"to NAME\" holds the cells that mostly drive the pins of the partition copies NAME, (ports) those "
          "that mostly drive the top's ports.")


def ratio(virus, sustained):
    return f"{virus / sustained:.3f}" if sustained > 0 else "-"


parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="command", required=True)
activity_parser = sub.add_parser("activity")
activity_parser.add_argument("--saif", required=True)
activity_parser.add_argument("--scope", default="power_trace.bench.dut")
activity_parser.add_argument("--period-ps", type=float, default=1111.0)
activity_parser.add_argument("--from-ns", type=float, required=True, help="the window's opening, from the bench")
activity_parser.add_argument("--to-ns", type=float, required=True, help="the window's close, from the bench")
activity_parser.add_argument("--out", required=True)
compare_parser = sub.add_parser("compare")
compare_parser.add_argument("--virus", required=True)
compare_parser.add_argument("--sustained", required=True)
compare_parser.add_argument("--macro-mw", type=float, default=1.5)
units_parser = sub.add_parser("units")
units_parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
units_parser.add_argument("--lef", nargs="+", required=True)
units_parser.add_argument("--virus", required=True, help="summary")
units_parser.add_argument("--sustained", required=True, help="summary")
units_parser.add_argument("--virus-cells", required=True)
units_parser.add_argument("--sustained-cells", required=True)
args = parser.parse_args()
{"activity": activity, "compare": compare, "units": units}[args.command](args)
