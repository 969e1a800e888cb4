#!/usr/bin/env python3
import argparse
import re
import sys

DESCRIPTION = (
    "Lists the register input pins of the hold paths in timing reports (report_checks format) whose slack is "
    "under a margin, one pin and slack in ps a line, worst first."
)

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")
ENDPOINT_PIN = re.compile(r"\s[v^]\s+(\S+/(?:D|SI|SE))\s+\(")


def paths(text, name):
    """(pin, slack in the report's unit) of every path in a report"""
    found = []
    for number, block in enumerate(text.split("Startpoint:")[1:], 1):
        if "Path Type: min" not in block:
            continue
        arrival = block.split("data arrival time")[0]
        pins = ENDPOINT_PIN.findall(arrival)
        slacks = [SLACK.match(line) for line in block.splitlines() if SLACK.match(line)]
        if not pins or len(slacks) != 1:
            sys.exit(f"{name}: path {number} has no register input pin or no single slack line")
        found.append((pins[-1], float(slacks[0].group(1))))
    return found


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--margin-ps", type=float, default=5.0)
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the reports")
    args = parser.parse_args()

    scale = 1000.0 if args.unit == "ns" else 1.0
    worst = {}
    for name in args.reports:
        try:
            text = open(name).read()
        except OSError as error:
            sys.exit(f"{name}: {error.strerror}")
        found = paths(text, name)
        if not found:
            sys.exit(f"{name}: no hold path")
        for pin, slack in found:
            slack *= scale
            worst[pin] = min(slack, worst.get(pin, slack))
    for pin, slack in sorted(worst.items(), key=lambda item: item[1]):
        if slack < args.margin_ps:
            print(f"{pin} {slack:.1f}")


if __name__ == "__main__":
    main()
