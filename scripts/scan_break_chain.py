#!/usr/bin/env python3
import argparse
import re
import sys

DESCRIPTION = (
    "Writes a copy of a netlist with one scan chain broken: a register takes its scan input from the net "
    "that feeds the register before it, so that register drops out of the chain. The scan check must fail "
    "on the copy."
)

CHAIN_LINE = re.compile(r"^chain (\d+) ")


def chain_registers(report, wanted):
    registers = []
    current = None
    with open(report) as lines:
        for line in lines:
            match = CHAIN_LINE.match(line)
            if match:
                current = int(match.group(1))
            elif current == wanted and line.startswith("  "):
                registers.append(line.strip())
    if not registers:
        sys.exit(f"{report}: chain {wanted} not found")
    return registers


def instance_span(text, name):
    # Netlists escape names that hold brackets or dots; the chain report gives them without the backslash.
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"register {name} not found in the netlist")
    return match.span(1)


def scan_input(text, span):
    match = re.search(r"\.SI\(\s*([^()]*?)\s*\)", text[span[0]:span[1]])
    if not match:
        sys.exit("register without a scan input")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the chain report of the netlist's stitch")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, help="index of the register whose scan input moves (middle if not given)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    registers = chain_registers(args.report, args.chain)
    position = args.position if args.position is not None else len(registers) // 2
    if not 1 <= position < len(registers):
        sys.exit(f"position {position} outside 1 to {len(registers) - 1}")
    register = registers[position]
    skipped = registers[position - 1]

    text = open(args.netlist).read()
    skipped_input = scan_input(text, instance_span(text, skipped))
    start, end = instance_span(text, register)
    old_input = scan_input(text, (start, end))
    body = re.sub(r"\.SI\(\s*" + re.escape(old_input) + r"\s*\)", f".SI({skipped_input})", text[start:end], count=1)
    with open(args.output, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"chain {args.chain}: {register} now shifts from {skipped_input} (was {old_input}), so {skipped} "
          f"is left out and the chain is one register shorter")


if __name__ == "__main__":
    main()
