#!/usr/bin/env python3
import argparse
import re
import sys

DESCRIPTION = (
    "Writes the scan flush bench's plusargs (each chain's length and inversion) from the stitcher's chain "
    "reports."
)

CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) inverting ([01])$")
REGISTER_LINE = re.compile(r"^  \S+$")


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = CHAIN_LINE.match(line)
            if match:
                current = int(match.group(1))
                if current in chains:
                    sys.exit(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"length": int(match.group(3)), "inverts": int(match.group(4)), "registers": 0}
            elif REGISTER_LINE.match(line) and current is not None:
                chains[current]["registers"] += 1
            else:
                sys.exit(f"{path}:{number}: unexpected line: {line!r}")
    if not chains:
        sys.exit(f"{path}: no chains")
    for chain, entry in chains.items():
        if entry["registers"] != entry["length"]:
            sys.exit(f"{path}: chain {chain} gives length {entry['length']} but lists {entry['registers']} registers")
        if entry["inverts"] != entry["length"] % 2:
            sys.exit(f"{path}: chain {chain} of length {entry['length']} is marked inverting {entry['inverts']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--part-report", required=True, help="the partition's chain report")
    parser.add_argument("--top-report", help="the top's chain report; the partition chains then repeat per instance")
    parser.add_argument("--part-chains", type=int, default=4)
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--top-chains", type=int, default=34)
    parser.add_argument("--offset", action="append", default=[], metavar="CHAIN=DELTA",
                        help="add DELTA to a chain's expected length (used to show that a wrong length fails)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    part = read_report(args.part_report)
    if sorted(part) != list(range(args.part_chains)):
        sys.exit(f"{args.part_report}: chains {sorted(part)}, expected 0 to {args.part_chains - 1}")

    if args.top_report:
        top = read_report(args.top_report)
        expected = {}
        for partition in range(args.partitions):
            for chain, entry in part.items():
                expected[partition * args.part_chains + chain] = entry
        for chain, entry in top.items():
            if chain in expected:
                sys.exit(f"{args.top_report}: chain {chain} is also a partition chain")
            expected[chain] = entry
        if sorted(expected) != list(range(args.top_chains)):
            sys.exit(f"chains {sorted(expected)}, expected 0 to {args.top_chains - 1}")
    else:
        expected = part

    lengths = {chain: entry["length"] for chain, entry in expected.items()}
    inverts = {chain: entry["inverts"] for chain, entry in expected.items()}
    for item in args.offset:
        chain, delta = (int(field) for field in item.split("="))
        if chain not in lengths:
            sys.exit(f"--offset names chain {chain}, which does not exist")
        lengths[chain] += delta
        print(f"chain {chain}: expected length changed to {lengths[chain]}")

    with open(args.output, "w") as out:
        for chain in sorted(expected):
            out.write(f"+scan_length{chain}={lengths[chain]}\n+scan_inverts{chain}={inverts[chain]}\n")
    print(f"{args.output}: {len(expected)} chains, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
