#!/usr/bin/env python3
"""Holds the clock tree of a changed DEF to its start: every cell that drives a clock net keeps its master, place,
orientation and status, and every clock net keeps its sinks, but for one leaf net that gains exactly the sink
given."""

import argparse
import collections
import re

from ir_load import DEFAULT_LEFS, fail, norm, opened, read_lef

COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
USE = re.compile(r"\+ USE (\w+)")

Cell = collections.namedtuple("Cell", "master status x y orient")


def statements(handle, path, section, first):
    """Each statement of a DEF section as its text up to the first routing keyword, with its line number."""
    text = []
    start = first
    for number, line in enumerate(handle, first + 1):
        if line.startswith(f"END {section}"):
            if text:
                fail(f"{path}:{start}: statement not closed before END {section}")
            return
        stripped = line.strip()
        if not text:
            if not stripped.startswith("- "):
                fail(f"{path}:{number}: unparsed {section} line: {stripped[:120]}")
            start = number
        if not text or not re.match(r"(\+ )?(ROUTED|NEW|FIXED|COVER|SHIELD|NOSHIELD)\b", stripped) or section != "NETS":
            text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    fail(f"{path}: no END {section}")


def read_design(path):
    """(cells by name, clock nets by name as sets of (instance or PIN, pin)) of a routed DEF."""
    cells = {}
    clock_nets = {}
    declared = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                section = words[0]
                declared[section] = int(words[1])
                count = 0
                for start, text in statements(handle, path, section, number):
                    count += 1
                    if section == "COMPONENTS":
                        match = COMPONENT.match(text)
                        if not match:
                            fail(f"{path}:{start}: unparsed component: {text[:120]}")
                        name, master, status, x, y, orient = match.groups()
                        cells[norm(name)] = Cell(master, status, int(x), int(y), orient)
                    else:
                        head = text.split(" + ")[0]
                        use = USE.search(text)
                        if use and use.group(1) == "CLOCK":
                            name = norm(head.split()[1])
                            clock_nets[name] = {(norm(inst), pin) for inst, pin in CONNECTION.findall(head)}
                if count != declared[section]:
                    fail(f"{path}: {section} says {declared[section]}, {count} read")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            fail(f"{path}: no {section} section")
    if not clock_nets:
        fail(f"{path}: no net with USE CLOCK")
    return cells, clock_nets


def tree_cells(cells, clock_nets, masters, path):
    """Cells with an output on a clock net: the tree's buffers, inverters and clock gates."""
    tree = set()
    for net, connections in clock_nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if inst not in cells:
                fail(f"{path}: clock net {net} names {inst}, which is no component")
            master = cells[inst].master
            if master not in masters:
                fail(f"{path}: master {master} of {inst} is in no LEF given")
            if pin in masters[master][3]:
                tree.add(inst)
    return tree


def compare(args):
    masters = read_lef(args.lef)
    start_cells, start_nets = read_design(args.start)
    final_cells, final_nets = read_design(args.final)
    start_tree = tree_cells(start_cells, start_nets, masters, args.start)
    final_tree = tree_cells(final_cells, final_nets, masters, args.final)
    sink = tuple(norm(args.sink).rsplit("/", 1))
    failures = []

    # tree cells
    for inst in sorted(start_tree | final_tree):
        if inst not in start_tree:
            failures.append(f"{inst} drives a clock net in the final DEF only")
        elif inst not in final_tree:
            failures.append(f"{inst} drives no clock net in the final DEF")
        elif start_cells[inst] != final_cells.get(inst):
            before = start_cells[inst]
            after = final_cells.get(inst)
            failures.append(f"{inst} changed: {' '.join(map(str, before))} -> "
                            f"{' '.join(map(str, after)) if after else 'removed'}")

    # sinks
    grown = []
    for net in sorted(set(start_nets) | set(final_nets)):
        if net not in final_nets:
            failures.append(f"clock net {net} is missing from the final DEF")
            continue
        if net not in start_nets:
            failures.append(f"clock net {net} is new in the final DEF")
            continue
        lost = start_nets[net] - final_nets[net]
        gained = final_nets[net] - start_nets[net]
        if lost:
            failures.append(f"clock net {net} lost {' '.join('/'.join(item) for item in sorted(lost))}")
        if gained:
            grown.append(net)
            if gained != {sink}:
                failures.append(f"clock net {net} gained {' '.join('/'.join(item) for item in sorted(gained))}, "
                                f"not {args.sink} alone")
    if not grown:
        failures.append(f"no clock net gained {args.sink}")
    elif len(grown) > 1:
        failures.append(f"{len(grown)} clock nets gained sinks: {' '.join(grown)}")
    if sink[0] in start_tree:
        failures.append(f"{sink[0]} is a cell of the start's tree")

    kinds = collections.Counter(start_cells[inst].master for inst in start_tree)
    lines = [f"start {args.start}", f"final {args.final}",
             f"clock nets {len(start_nets)} and {len(final_nets)}",
             f"tree cells {len(start_tree)} and {len(final_tree)}: "
             + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())),
             f"clock pins {sum(map(len, start_nets.values()))} and {sum(map(len, final_nets.values()))}"]
    for net in grown:
        lines.append(f"grown {net}: {len(start_nets[net])} to {len(final_nets[net])} pins")
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("CLOCK TREE FAIL" if failures else "CLOCK TREE PASS")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--sink", required=True, help="INSTANCE/PIN that one leaf net must gain")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS)
    parser.add_argument("--report")
    return compare(parser.parse_args())


if __name__ == "__main__":
    raise SystemExit(main())
