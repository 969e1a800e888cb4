#!/usr/bin/env python3
import argparse
import collections
import itertools
import math
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["endpoint", "role", "slack", "arrival", "required", "launch", "capture", "margin", "startpoint"]
MODES = ["func", "shift", "bist"]


class InputError(Exception):
    pass


# ENDPOINT TABLES
# One row per endpoint and capturing clock from scripts/hold_compare.tcl; the worst row of an endpoint stands for it.
def read_ends(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    ends = {}
    rows = 0
    trailer = None
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            line = line.rstrip("\n")
            match = re.fullmatch(r"# ends (\d+)", line)
            if match:
                trailer = int(match.group(1))
                continue
            if trailer is not None:
                raise InputError(f"{path}:{number}: line after the trailer")
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: unparsed line")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("slack", "arrival", "required", "launch", "margin"):
                    row[key] = float(row[key])
                row["capture"] = None if row["capture"] == "NA" else float(row["capture"])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number")
            rows += 1
            if row["endpoint"] not in ends or row["slack"] < ends[row["endpoint"]]["slack"]:
                ends[row["endpoint"]] = row
    if trailer is None:
        raise InputError(f"{path}: no '# ends' trailer, the run did not finish")
    if trailer != rows:
        raise InputError(f"{path}: trailer counts {trailer} ends, the file holds {rows}")
    if not ends:
        raise InputError(f"{path}: no hold endpoint")
    return ends


# The sign-off's own record of a timing session: 'slack min ROLE PORT NS ENDPOINT START' lines, closed by 'end'.
def read_signoff_facts(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    slacks = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed slack")
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    if not ended:
        raise InputError(f"{path}: no closing 'end' line")
    if not slacks:
        raise InputError(f"{path}: no hold slack")
    return slacks


# Parts of a hold slack, which add up to it: data (start to end), clock (launch less capture, with the reconvergence
# credit and the uncertainty) and check (less the library's hold time).
def parts(row):
    return {"data": row["arrival"] - row["launch"],
            "clock": row["launch"] - row["required"] + row["margin"],
            "check": -row["margin"]}


def worst_over_modes(tables):
    worst = {}
    for mode, ends in tables.items():
        for endpoint, row in ends.items():
            if endpoint not in worst or row["slack"] < worst[endpoint][1]["slack"]:
                worst[endpoint] = (mode, row)
    return worst


# STATISTICS
def percentile(ordered, share):
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def distribution(differences):
    ordered = sorted(differences)
    return {"count": len(ordered), "mean": statistics.fmean(ordered), "sd": statistics.pstdev(ordered),
            "min": ordered[0], "p1": percentile(ordered, 0.01), "p50": percentile(ordered, 0.5),
            "p99": percentile(ordered, 0.99), "p999": percentile(ordered, 0.999), "max": ordered[-1]}


def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return f"{value:+.2f}"


# TABLE
def table(args):
    directory = Path(args.dir)
    facts = {mode: read_signoff_facts(Path(args.signoff_timing) / mode / "FF" / "sta.tsv") for mode in args.modes}
    reproduced = {mode: read_ends(directory / f"signoff_{mode}.tsv") for mode in args.modes}
    extracted = {mode: read_ends(directory / f"extraction_{mode}.tsv") for mode in args.modes}
    flow = read_ends(directory / "flow.tsv")
    others = {"flow_signoff_spef": "flow settings, sign-off SPEF",
              "flow_clock_spef": "flow extraction, clock nets from the sign-off SPEF"}
    other_ends = {name: read_ends(directory / f"{name}.tsv") for name in others
                  if (directory / f"{name}.tsv").exists() or name in args.require}
    out = []

    # Reproduction of the sign-off's own slacks
    rows = []
    for mode in args.modes:
        missing = set(facts[mode]) ^ set(reproduced[mode])
        if missing:
            raise InputError(f"{mode}: {len(missing)} endpoints are in only one of the sign-off's record and the"
                             f" reproduction, first {sorted(missing)[:3]}")
        gap = max(abs(reproduced[mode][end]["slack"] - slack) for end, slack in facts[mode].items())
        if gap > args.tolerance:
            raise InputError(f"{mode}: the reproduction differs from the sign-off's record by up to {gap:.4f} ps,"
                             f" more than {args.tolerance} ps")
        rows.append([mode, len(facts[mode]), f"{min(facts[mode].values()):.2f}",
                     f"{min(row['slack'] for row in reproduced[mode].values()):.2f}", f"{gap:.3f}"])
    out.append(f"Reproduction of the sign-off's hold slacks at FF ({args.level})\n")
    out.append(rst_table(["Mode", "Endpoints", "Worst, sign-off (ps)", "Worst, reproduced (ps)",
                          "Largest difference (ps)"], rows))

    # Distributions of the difference from the sign-off, all endpoints and those near the limit
    signoff = worst_over_modes(reproduced)
    extraction = worst_over_modes(extracted)
    compared = {"flow extraction, sign-off settings": {end: row for end, (_, row) in extraction.items()},
                "flow timing (flow extraction and settings)": flow}
    compared.update({others[name]: ends for name, ends in other_ends.items()})
    rows = []
    differences = {}
    for label, ends in compared.items():
        common = [end for end in signoff if end in ends]
        if not common:
            raise InputError(f"{label}: no endpoint in common with the sign-off")
        differences[label] = {end: ends[end]["slack"] - signoff[end][1]["slack"] for end in common}
        for scope, chosen in (("all", common), (f"under {args.near:g} ps", [end for end in common
                                                                          if signoff[end][1]["slack"] < args.near])):
            if not chosen:
                continue
            figures = distribution([differences[label][end] for end in chosen])
            rows.append([label, scope, figures["count"], ps(figures["mean"]), f"{figures['sd']:.2f}",
                         ps(figures["min"]), ps(figures["p1"]), ps(figures["p50"]), ps(figures["p99"]),
                         ps(figures["p999"]), ps(figures["max"])])
    modes = ", ".join(args.modes)
    out.append(f"\nHold slack less the sign-off's, per endpoint, worst over {modes} ({args.level}, FF, ps)\n")
    out.append(rst_table(["Timing", "Sign-off slack", "Ends", "Mean", "SD", "Min", "P1", "P50", "P99", "P99.9",
                          "Max"], rows))

    # Endpoints that only one side times, which the distributions leave out
    rows = []
    for label, ends in compared.items():
        alone = sorted(set(signoff) - set(ends))
        rows.append([label, len(set(signoff) & set(ends)), len(alone), len(set(ends) - set(signoff)),
                     " ".join(f"``{end}``" for end in alone[:2]) or "none"])
    out.append(f"\nEndpoints compared ({args.level})\n")
    out.append(rst_table(["Timing", "Both", "Sign-off only", "This timing only", "First of the sign-off's only"],
                         rows))

    # Largest differences of the flow's own timing, split into clock, data and check
    flow_label = "flow timing (flow extraction and settings)"
    ranked = sorted(differences[flow_label].items(), key=lambda item: -item[1])[:args.largest]
    rows = []
    for end, difference in ranked:
        mode, reference = signoff[end]
        before = parts(reference)
        after = parts(flow[end])
        rows.append([f"``{end}``", mode, f"{reference['slack']:.2f}", f"{flow[end]['slack']:.2f}", ps(difference),
                     ps(after["clock"] - before["clock"]), ps(after["data"] - before["data"]),
                     ps(after["check"] - before["check"]),
                     ps(differences["flow extraction, sign-off settings"].get(end, math.nan))])
    out.append(f"\nLargest differences of the flow's timing from the sign-off ({args.level}, FF, ps)\n")
    out.append(rst_table(["Endpoint", "Mode", "Sign-off", "Flow", "Difference", "Clock", "Data", "Check",
                          "Extraction alone"], rows))

    # Margins that the measured differences call for, near the limit
    rows = []
    for label, ends in differences.items():
        near = sorted(value for end, value in ends.items() if signoff[end][1]["slack"] < args.near)
        if not near:
            continue
        over = [sum(1 for value in near if value > limit) for limit in args.limits]
        rows.append([label, len(near)] + over + [f"{math.ceil(near[-1] * 2) / 2:.1f}"])
    out.append(f"\nEndpoints under {args.near:g} ps at sign-off whose timing reads more than a margin above it"
               f" ({args.level}, FF)\n")
    out.append(rst_table(["Timing", "Ends"] + [f"Over {limit:g} ps" for limit in args.limits]
                         + ["Margin for all (ps)"], rows))

    if args.rows:
        with open(args.rows, "w") as handle:
            labels = list(differences)
            handle.write("\t".join(["endpoint", "mode", "signoff"] + labels) + "\n")
            for end, (mode, reference) in sorted(signoff.items()):
                values = [f"{differences[label][end]:.4f}" if end in differences[label] else "NA"
                          for label in labels]
                handle.write("\t".join([end, mode, f"{reference['slack']:.4f}"] + values) + "\n")
    print("\n".join(out))


# NETS
# Per-net totals of a SPEF: capacitance to ground and coupling in fF, resistance in ohms, and the Elmore delay from the
# driver to each load in ps, with every coupling taken to ground.
def read_name_map(handle, path):
    names = {}
    mapping = False
    for number, line in enumerate(handle, start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            mapping = True
        elif re.fullmatch(r"\*[A-Z_]+", words[0]):
            mapping = False
            if words[0] == "*D_NET":
                return names, line, number
        elif mapping:
            if len(words) != 2 or not re.fullmatch(r"\*\d+", words[0]):
                raise InputError(f"{path}:{number}: unparsed name map line")
            names[words[0]] = words[1]
    raise InputError(f"{path}: no *D_NET section")


def read_spef(path, wanted=None):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    units = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["*C_UNIT"], ["*R_UNIT"]):
                if len(words) != 3 or words[2] not in scale:
                    raise InputError(f"{path}: unit not understood: {line.strip()}")
                units[words[0][1]] = float(words[1]) * scale[words[2]]
            if words[:1] == ["*NAME_MAP"]:
                break
    if set(units) != {"C", "R"}:
        raise InputError(f"{path}: no *C_UNIT or *R_UNIT ahead of the name map")
    nets = {}
    with open(path) as handle:
        names, first, start = read_name_map(handle, path)
        net = None
        skipping = False
        section = None
        for number, line in enumerate(itertools.chain([first], handle), start=start):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*D_NET":
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: unparsed *D_NET line")
                name = names.get(words[1], words[1]).replace("\\", "")
                skipping = wanted is not None and name not in wanted
                net = None if skipping else nets.setdefault(name, {
                    "ground": 0.0, "coupling": 0.0, "resistors": [], "pins": [],
                    "node_cap": collections.defaultdict(float)})
                section = None
            elif head == "*END":
                net = None
                skipping = False
            elif skipping:
                continue
            elif net is None:
                raise InputError(f"{path}:{number}: line outside a net")
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif section == "*CONN" and head in ("*I", "*P") and len(words) >= 3:
                net["pins"].append((words[1], words[2]))
            elif section == "*CAP" and len(words) == 3:
                value = float(words[2]) * units["C"]
                net["ground"] += value
                net["node_cap"][words[1]] += value
            elif section == "*CAP" and len(words) == 4:
                value = float(words[3]) * units["C"]
                net["coupling"] += value
                for node in words[1:3]:
                    net["node_cap"][node] += value
            elif section == "*RES" and len(words) == 4:
                net["resistors"].append((words[1], words[2], float(words[3]) * units["R"]))
            else:
                raise InputError(f"{path}:{number}: unparsed line in a net")
    return nets


def elmore(net):
    neighbours = collections.defaultdict(list)
    for first, second, ohms in net["resistors"]:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    drivers = [pin for pin, direction in net["pins"] if direction == "O"]
    drivers += [pin for pin, direction in net["pins"] if direction == "I" and ":" not in pin]
    if not drivers:
        return {}
    root = drivers[0]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    below = {node: net["node_cap"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    delay = {root: 0.0}
    for node in order[1:]:
        upper, ohms = parent[node]
        delay[node] = delay[upper] + ohms * below[node] * 1e-3
    return {pin: delay[pin] for pin, _ in net["pins"] if pin != root and pin in delay}


# Routed length per layer and the USE of every net of a DEF
def read_def_nets(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    nets = {}
    net = None
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                net = nets[text.split()[1].replace("\\", "")] = {"length": collections.defaultdict(float),
                                                                  "clock": False}
            if net is None:
                continue
            if "+ USE CLOCK" in text:
                net["clock"] = True
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or "RECT" in match.group(2):
                continue
            x = y = None
            points = []
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                net["length"][match.group(1)] += (abs(x2 - x1) + abs(y2 - y1)) / units
    if units is None or not nets:
        raise InputError(f"{path}: no UNITS or no NETS section")
    return nets


def nets_report(args):
    layout = read_def_nets(args.def_file)
    signoff = read_spef(args.signoff_spef)
    flow = read_spef(args.flow_spef)
    out = []

    # Nets that keep nine tenths of their length on one layer give each extraction's R and C per micron there
    groups = collections.defaultdict(list)
    for name, net in layout.items():
        length = sum(net["length"].values())
        if length < args.min_length or name not in signoff or name not in flow:
            continue
        layer, on_layer = max(net["length"].items(), key=lambda item: item[1])
        if on_layer < 0.9 * length:
            continue
        figures = []
        for spef in (signoff[name], flow[name]):
            figures += [(spef["ground"] + spef["coupling"]) / length, spef["coupling"] / length,
                        sum(ohms for _, _, ohms in spef["resistors"]) / length]
        groups[(layer, "clock" if net["clock"] else "signal")].append(figures)
    if not groups:
        raise InputError("no net lies mostly on one layer in both SPEF files")
    rows = []
    for (layer, kind), figures in sorted(groups.items()):
        median = [statistics.median(column) for column in zip(*figures)]
        rows.append([layer, kind, len(figures), f"{median[0]:.4f}", f"{median[3]:.4f}", f"{median[1]:.4f}",
                     f"{median[4]:.4f}", f"{median[2]:.2f}", f"{median[5]:.2f}",
                     f"{statistics.median(a / b for a, _, _, b, _, _ in figures if b > 0):.3f}"])
    out.append(f"Nets with 90% of their length on one layer and {args.min_length:g} um or more (medians)\n")
    out.append(rst_table(["Layer", "Kind", "Count", "C sign-off (fF/um)", "C flow", "Coupling sign-off",
                          "Coupling flow", "R sign-off (ohm/um)", "R flow", "C ratio"], rows))

    # Clock nets by the largest change of Elmore delay to a load
    rows = []
    for name, net in layout.items():
        if not net["clock"] or name not in signoff or name not in flow:
            continue
        late = elmore(signoff[name])
        early = elmore(flow[name])
        if not late or not early:
            continue
        gap = max(late.values()) - max(early.values())
        rows.append((gap, name, signoff[name], flow[name], late, early, sum(net["length"].values()),
                     max(net["length"].items(), key=lambda item: item[1])[0]))
    if not rows:
        raise InputError("no clock net is in the DEF and both SPEF files")
    rows.sort(key=lambda row: -abs(row[0]))
    table_rows = []
    for gap, name, late_net, early_net, late, early, length, layer in rows[:args.largest]:
        table_rows.append([f"``{name}``", f"{length:.1f}", layer,
                           f"{late_net['ground'] + late_net['coupling']:.2f}",
                           f"{early_net['ground'] + early_net['coupling']:.2f}",
                           f"{late_net['coupling']:.2f}", f"{early_net['coupling']:.2f}",
                           f"{sum(ohms for _, _, ohms in late_net['resistors']):.0f}",
                           f"{sum(ohms for _, _, ohms in early_net['resistors']):.0f}",
                           f"{max(late.values()):.2f}", f"{max(early.values()):.2f}"])
    gaps = sorted(row[0] for row in rows)
    out.append(f"\nClock nets with the largest change of Elmore delay to their farthest load, of {len(rows)}"
               f" (sign-off less flow: median {percentile(gaps, 0.5):+.2f} ps, largest {gaps[-1]:+.2f} ps)\n")
    out.append(rst_table(["Net", "Length (um)", "Main layer", "C sign-off (fF)", "C flow", "Coupling sign-off",
                          "Coupling flow", "R sign-off (ohm)", "R flow", "Elmore sign-off (ps)", "Elmore flow"],
                         table_rows))
    print("\n".join(out))


# CLOCK NETS OF A SPEF
# The nets that the DEF marks USE CLOCK, for reading over another extraction. Every clock net must be there.
def clock_spef(args):
    layout = read_def_nets(args.def_file)
    clocks = {name for name, net in layout.items() if net["clock"]}
    if not clocks:
        raise InputError(f"{args.def_file}: no net has USE CLOCK")
    path = Path(args.spef)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    kept = set()
    with open(path) as handle:
        names, _, _ = read_name_map(handle, path)
    keep = True
    with open(path) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                name = names.get(words[1], words[1]).replace("\\", "")
                keep = name in clocks
                if keep:
                    kept.add(name)
            if keep:
                target.write(line)
            if words[:1] == ["*END"]:
                keep = True
    missing = clocks - kept
    if missing:
        raise InputError(f"{path}: {len(missing)} clock nets of the DEF have no parasitics, first"
                         f" {sorted(missing)[:3]}")
    print(f"{len(kept)} clock nets written to {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("table")
    command.add_argument("--level", required=True)
    command.add_argument("--dir", required=True, help="folder of the hold_compare.tcl tables of one level")
    command.add_argument("--signoff-timing", required=True, help="the sign-off's timing folder of the level")
    command.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    command.add_argument("--require", nargs="*", default=[], help="optional tables that must be there")
    command.add_argument("--near", type=float, default=30.0, help="ps; endpoints below this at sign-off")
    command.add_argument("--largest", type=int, default=20)
    command.add_argument("--tolerance", type=float, default=0.01, help="ps; reproduction against the record")
    command.add_argument("--limits", type=float, nargs="+", default=[2.0, 5.0, 7.0, 10.0])
    command.add_argument("--rows", help="TSV of every endpoint's differences")
    command.set_defaults(run=table)

    command = commands.add_parser("nets")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--signoff-spef", required=True)
    command.add_argument("--flow-spef", required=True)
    command.add_argument("--min-length", type=float, default=10.0, help="um")
    command.add_argument("--largest", type=int, default=15)
    command.set_defaults(run=nets_report)

    command = commands.add_parser("clock-spef")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=clock_spef)

    args = parser.parse_args()
    try:
        args.run(args)
    except InputError as error:
        sys.exit(f"hold_compare: {error}")


if __name__ == "__main__":
    main()
