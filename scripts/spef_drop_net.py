#!/usr/bin/env python3
"""Writes a copy of a SPEF without the parasitics of one loaded net, as a bad input for the flat timing check."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--net", help="net name; the first internal net with a load when left out")
parser.add_argument("spef")
parser.add_argument("out")
args = parser.parse_args()

with open(args.spef) as handle:
    lines = handle.readlines()

# NAME MAP
names = {}
for line in lines:
    words = line.split()
    if words[:1] == ["*D_NET"]:
        break
    if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
        names[words[0]] = words[1]

# NET SECTIONS
sections = []
start = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["*D_NET"]:
        start = index
    elif words[:1] == ["*END"] and start is not None:
        sections.append((start, index + 1))
        start = None


def chosen(section):
    first, last = section
    key = lines[first].split()[1]
    if args.net is not None:
        return names.get(key, key) == args.net
    body = [line.split() for line in lines[first:last]]
    has_load = any(words[:1] == ["*I"] and len(words) > 2 and words[2] == "I" for words in body)
    is_port = any(words[:1] == ["*P"] for words in body)
    return has_load and not is_port


matches = [section for section in sections if chosen(section)]
if not matches:
    sys.exit(f"{args.spef}: no parasitic section for {args.net or 'an internal loaded net'}")
first, last = matches[0]
name = lines[first].split()[1]
print(f"dropped the parasitics of net {names.get(name, name)}")

with open(args.out, "w") as handle:
    handle.writelines(lines[:first] + lines[last:])
