#!/usr/bin/env python3
"""Activity tables from the simulator's SAIF, and the virus against the sustained workload by level."""

import argparse
import os
import re
import sys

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
args = parser.parse_args()
activity(args) if args.command == "activity" else compare(args)
