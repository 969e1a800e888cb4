#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"(\w+)\s*\([^()]*\)\s*$")
VALUES = re.compile(r"(\bvalues\s*\()([^)]*)(\))")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
LEAKAGE = re.compile(r"(\b(?:cell_leakage_power|default_cell_leakage_power)\s*:\s*)([^;]+)(;)")
LEAKAGE_VALUE = re.compile(r"(\bvalue\s*:\s*)([^;]+)(;)")


def groups(text):
    """Return (name, open, close) for every brace group of a Liberty file."""
    found = []
    stack = []
    index = 0
    length = len(text)
    while index < length:
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ValueError("comment is not closed")
            index = end + 2
            continue
        char = text[index]
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise ValueError("string is not closed")
            index = end + 1
            continue
        if char == "{":
            line_start = max(text.rfind("\n", 0, index), text.rfind(";", 0, index), text.rfind("}", 0, index))
            match = HEADER.search(text[line_start + 1:index])
            if not match:
                raise ValueError(f"group without a header at offset {index}")
            stack.append((match.group(1), index))
        elif char == "}":
            if not stack:
                raise ValueError(f"unbalanced brace at offset {index}")
            name, start = stack.pop()
            found.append((name, start, index))
        index += 1
    if stack:
        raise ValueError(f"group {stack[-1][0]} is not closed")
    return found


def zero_numbers(match):
    return match.group(1) + NUMBER.sub("0", match.group(2)) + match.group(3)


def zero_power(text):
    spans = groups(text)
    if not any(name == "cell" for name, _, _ in spans):
        raise ValueError("no cell group")
    power = [(start, end) for name, start, end in spans if name == "internal_power"]
    leakage = [(start, end) for name, start, end in spans if name == "leakage_power"]
    if not power:
        raise ValueError("no internal_power group")

    # Edit from the end so that earlier offsets stay valid; nested spans are edited once.
    edits = sorted(
        [(start, end, VALUES, "internal_power") for start, end in power]
        + [(start, end, LEAKAGE_VALUE, "leakage_power") for start, end in leakage],
        reverse=True,
    )
    counts = {"internal_power": 0, "leakage_power": 0}
    for start, end, pattern, kind in edits:
        body = text[start:end]
        new, count = pattern.subn(zero_numbers, body)
        counts[kind] += count
        text = text[:start] + new + text[end:]
    if counts["internal_power"] == 0:
        raise ValueError("internal_power groups hold no values table")

    text, count = LEAKAGE.subn(zero_numbers, text)
    counts["cell_leakage_power"] = count
    return text, counts


def timing_tables(text):
    """Every values table that lies outside internal_power groups, in order."""
    power = [(start, end) for name, start, end in groups(text) if name == "internal_power"]
    return [match.group(2) for match in VALUES.finditer(text)
            if not any(start < match.start() < end for start, end in power)]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a macro's Liberty with timing unchanged and every internal and leakage power value set to zero.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source, encoding="ascii") as handle:
        text = handle.read()
    try:
        result, counts = zero_power(text)
    except ValueError as error:
        sys.exit(f"{args.source}: {error}")

    # Timing tables and pin data must come through untouched.
    if timing_tables(text) != timing_tables(result):
        sys.exit(f"{args.source}: a table outside internal_power changed")
    if len(text.splitlines()) != len(result.splitlines()):
        sys.exit(f"{args.source}: the line count changed")

    with open(args.target, "w", encoding="ascii") as handle:
        handle.write(f"/* Written by scripts/lib_zero_power.py from {args.source}: internal and leakage power set to zero. */\n")
        handle.write(result)
    print(f"{args.target}: {counts['internal_power']} internal power tables, "
          f"{counts['leakage_power']} leakage values, {counts['cell_leakage_power']} cell leakage attributes set to zero")


if __name__ == "__main__":
    main()
