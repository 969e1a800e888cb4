#!/usr/bin/env python3
"""Tabulates the flat timing sessions beside each level's own slack."""

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--sessions", nargs="+", required=True)
parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
parser.add_argument("--top-summary", required=True, help="the top's final-stage slack summary")
args = parser.parse_args()

CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def read_summary(session):
    path = os.path.join(args.dir, session + ".summary")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    figures = {"arrival": {}, "traced": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "arrival":
                group = words[1]
                figures["arrival"][group] = (int(words[3]), float(words[5]), float(words[7]), float(words[9]))
            elif words[0] == "traced":
                figures["traced"].append((words[1], words[2], float(words[4]), float(words[6])))
            elif words[0].startswith("register_"):
                figures[f"{words[0]}_{words[1]}"] = (words[2], words[3])
            elif len(words) == 2:
                figures[words[0]] = words[1]
    for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        if key not in figures:
            sys.exit(f"{path} has no {key}")
    return figures


# LEVELS' OWN SLACK
if not os.path.exists(args.part_report):
    sys.exit(f"{args.part_report} is missing")
with open(args.part_report) as handle:
    part_figures = json.load(handle)["figures"]
top_slack = {}
with open(args.top_summary) as handle:
    for line in handle:
        match = re.match(r"(slow|fast)\s+(setup|hold)\s+worst\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)", line)
        if match:
            top_slack[(CORNER_NAMES[match.group(1)], match.group(2))] = float(match.group(3))
if not top_slack:
    sys.exit(f"{args.top_summary} has no slack lines")


def part_slack(check, mode, corner):
    value = part_figures.get(f"{check}_slack_{mode}_{corner}_ns")
    return "-" if value is None else f"{1000 * value:.1f}"


def top_own(check, mode, corner):
    # The top's flow reports the functional constraints only.
    value = top_slack.get((corner, check)) if mode == "func" else None
    return "-" if value is None else f"{value:.1f}"


# SLACK TABLE
print("Flat timing (ps), with each level's own worst slack")
header = ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "part setup", "part hold", "top setup",
          "top hold")
print("| " + " | ".join(header) + " |")
summaries = {}
for session in args.sessions:
    mode, corner = session.split("_")
    figures = read_summary(session)
    summaries[session] = figures
    print("| " + " | ".join([
        mode, corner, figures["setup_wns_ps"], figures["setup_tns_ps"], figures["hold_wns_ps"], figures["hold_tns_ps"],
        part_slack("setup", mode, corner), part_slack("hold", mode, corner),
        top_own("setup", mode, corner), top_own("hold", mode, corner)]) + " |")
print()
for session in args.sessions:
    figures = summaries[session]
    print(f"{session}: setup endpoint {figures.get('setup_endpoint', '-')}, hold endpoint {figures.get('hold_endpoint', '-')}")
print()

# WORST REGISTER INPUTS BY LEVEL
print("Worst slack at register inputs in the flat run (ps)")
print("| session | top setup | partition setup | top hold | partition hold |")
for session in args.sessions:
    figures = summaries[session]
    cells = [figures.get(f"register_{check}_{level}", ("-", ""))[0]
             for check in ("setup", "hold") for level in ("top", "partitions")]
    print(f"| {session} | " + " | ".join(cells) + " |")
for session in args.sessions:
    figures = summaries[session]
    for check in ("setup", "hold"):
        value, pin = figures.get(f"register_{check}_partitions", ("-", "-"))
        print(f"{session}: worst partition {check} {value} at {pin}")
print()

# PARTITION ENDPOINTS IN EVERY COPY
# Beside each, the slack that the partition's own sign-off gave the same pin, from its endpoint table.
def part_endpoint_slack(mode, corner):
    path = os.path.join(os.path.dirname(args.part_report), "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] in ("max", "min") and "output" not in fields[2]:
                key = (fields[1], fields[5])
                slacks[key] = min(slacks.get(key, float("inf")), 1000 * float(fields[4]))
    return slacks


for session in args.sessions:
    traced = summaries[session]["traced"]
    if not traced:
        continue
    mode, corner = session.split("_")
    own = part_endpoint_slack(mode, corner)
    print(f"Partition endpoints in every copy, {session} (ps)")
    print("| pin | own setup | flat setup, worst copy | own hold | flat hold, worst copy |")
    for pin in dict.fromkeys(name for _, name, _, _ in traced):
        rows = [row for row in traced if row[1] == pin]
        setup = min(rows, key=lambda row: row[2])
        hold = min(rows, key=lambda row: row[3])
        own_setup = own.get(("max", pin))
        own_hold = own.get(("min", pin))
        print(f"| {pin} | {'-' if own_setup is None else f'{own_setup:.1f}'} | {setup[2]:.1f} ({setup[0]}) | "
              f"{'-' if own_hold is None else f'{own_hold:.1f}'} | {hold[3]:.1f} ({hold[0]}) |")
    print()

# CLOCK ARRIVAL ACROSS THE LEVELS
for session in args.sessions:
    if not session.startswith("func_"):
        continue
    arrival = summaries[session]["arrival"]
    if not arrival:
        sys.exit(f"{session} has no clock arrival lines")
    print(f"core_clk arrival at register clock pins, {session} (ps; late arrival, and the earliest early one)")
    print("| group | registers | late first | late last | late spread | early first |")
    for group, (count, first, last, early) in arrival.items():
        print(f"| {group} | {count} | {first:.1f} | {last:.1f} | {last - first:.1f} | {early:.1f} |")
    top = arrival["top"]
    parts = [value for group, value in arrival.items() if group != "top"]
    part_first = min(value[1] for value in parts)
    part_last = max(value[2] for value in parts)
    overall = max(top[2], part_last) - min(top[1], part_first)
    print(f"late insertion: top {top[1]:.1f} to {top[2]:.1f}, partitions {part_first:.1f} to {part_last:.1f}; "
          f"spread over both levels {overall:.1f}")
    print()
