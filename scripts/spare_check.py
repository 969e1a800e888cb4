#!/usr/bin/env python3
"""Holds a level's spare groups in its DEF to the plan's rules: register cover, keep-out, contents, ties and open
outputs; writes a report with each group, the totals and the register distances."""

import argparse
import collections
import os
import re

import numpy as np

from ir_load import DEFAULT_LEFS, PHYSICAL_MASTER, PHYSICAL_NAME, SPARE_NAME, fail, norm, opened, read_def, read_lef

GROUP_NAME = re.compile(r"spare_g(\d+)_(\w+)$")
REGISTER_MASTER = re.compile(r"(DFF|SDF|DHL|DLL)")
TIE_ROLE = "tie"
PERCENTILES = (50, 90, 95, 99, 100)


# GROUP DEFINITION
def read_group(path):
    """(role -> master, tie master, suffix of the tie net's name) from the flow's spare script"""
    with opened(path) as handle:
        text = handle.read()
    cells = re.search(r"^set spare_group_cells \{([^}]*)\}", text, re.M)
    tie = re.search(r"^set spare_tie_cell (\S+)\s*$", text, re.M)
    net = re.search(r"dbNet_create \$block \$\{prefix\}(\w+)\]", text)
    if not cells or not tie or not net:
        fail(f"{path}: no spare_group_cells list, spare_tie_cell or tie net (dbNet_create ${{prefix}}_<name>)")
    words = cells.group(1).split()
    if not words or len(words) % 2:
        fail(f"{path}: spare_group_cells is not a list of master, role pairs")
    roles = {}
    for master, role in zip(words[::2], words[1::2]):
        if role in roles or role == TIE_ROLE:
            fail(f"{path}: role {role} is given twice or is the tie cell's")
        roles[role] = master
    return roles, tie.group(1), net.group(1)


# ECO PATCH
def read_patch(path):
    """(instance -> {pin: net}) of a patch netlist: every instance is a cell of the base, each pin moved onto its net"""
    with opened(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    body = re.search(r"module\s+\w+\s*;(.*)endmodule", text, re.S)
    if not body:
        fail(f"{path}: no module")
    cells = {}
    for statement in re.sub(r"\bwire\s+[^;]+;", "", body.group(1)).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if not match:
            fail(f"{path}: unread statement: {statement}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^\s()]+)\s*\)", match.group(3)))
        if not pins:
            fail(f"{path}: {match.group(2)} lists no pin")
        cells[match.group(2).lstrip("\\")] = {pin: net.lstrip("\\") for pin, net in pins.items()}
    return cells


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# CHECKS
def check(args):
    roles, tie_master, tie_suffix = read_group(args.groups)
    planned = dict(roles, **{TIE_ROLE: tie_master})
    masters = read_lef(args.lef)
    for master in planned.values():
        if master not in masters:
            fail(f"the spare master {master} is in no LEF given")
    design = read_def(args.def_file, masters, nets=True)
    names = design["names"]
    cx = (design["x0"] + design["x1"]) / 2
    cy = (design["y0"] + design["y1"]) / 2
    failures = []

    used = {}
    if args.used:
        used = {name: pins for name, pins in read_patch(args.used).items() if SPARE_NAME.match(name)}
        if not used:
            fail(f"{args.used} uses no spare cell")

    # groups by name
    groups = collections.defaultdict(dict)
    spares = []
    for i, name in enumerate(names):
        if not SPARE_NAME.match(name):
            continue
        spares.append(i)
        match = GROUP_NAME.match(name)
        if not match:
            failures.append(f"{name} is a spare outside the naming spare_g<N>_<role>")
            continue
        groups[int(match.group(1))][match.group(2)] = i
    if not spares:
        fail(f"{args.def_file}: no spare cells (instances spare_*)")

    registers = [i for i, (name, master) in enumerate(zip(names, design["masters"]))
                 if REGISTER_MASTER.match(master) and not SPARE_NAME.match(name)]
    if not registers:
        fail(f"{args.def_file}: no registers (masters DFF*, SDF*, DHL*, DLL*) besides the spares")

    for number, cells in sorted(groups.items()):
        group = f"spare_g{number}"
        for role, master in planned.items():
            if role not in cells:
                failures.append(f"{group} lacks its {role} ({master})")
            elif design["masters"][cells[role]] != master:
                failures.append(f"{group}_{role} is a {design['masters'][cells[role]]}, not a {master}")
        for role in sorted(set(cells) - set(planned)):
            failures.append(f"{group}_{role} is no role of the group")

    # connections
    pin_net = {}
    for net, connections in zip(design["net_names"], design["nets"]):
        for instance, pin in connections:
            pin_net[(norm(instance), pin)] = net
    rail_pin = {}
    for net, connections in design["special_nets"].items():
        for instance, pin in connections:
            if instance != "*":
                rail_pin[(norm(instance), pin)] = net
    rails = set(design["special_nets"]) | {net for net, use in zip(design["net_names"], design["net_uses"])
                                           if use in ("POWER", "GROUND")}
    net_pins = dict(zip(design["net_names"], design["nets"]))
    index = design["index"]

    def is_output(instance, pin):
        return instance != "PIN" and pin in masters[design["masters"][index[norm(instance)]]][3]

    # A spare that the ECO used is on the nets its patch names, and its group's checks leave it out.
    for name, pins in sorted(used.items()):
        if name not in index:
            failures.append(f"{name} of the patch is not in {args.def_file}")
            continue
        for pin, net in sorted(pins.items()):
            found = pin_net.get((name, pin))
            if found != net:
                failures.append(f"{name}/{pin} is on {found or 'no net'}, not on {net} as the patch says")

    for number, cells in sorted(groups.items()):
        tie_net = f"spare_g{number}{tie_suffix}"
        members = {names[i] for i in cells.values()}
        tie = cells.get(TIE_ROLE)
        if tie is not None:
            for pin in sorted(masters[design["masters"][tie]][3]):
                if pin_net.get((names[tie], pin)) != tie_net:
                    failures.append(f"{names[tie]}/{pin} does not drive {tie_net}")
        if tie_net in rails:
            failures.append(f"{tie_net} is a supply net")
        if tie_net not in net_pins:
            failures.append(f"spare_g{number} has no net {tie_net}")
        else:
            for instance, pin in net_pins[tie_net]:
                plain = norm(instance)
                if instance == "PIN":
                    failures.append(f"{tie_net} reaches the port {pin}")
                elif plain not in members:
                    failures.append(f"{tie_net} reaches {plain}/{pin}, outside its group")
                elif is_output(instance, pin) and plain != (names[tie] if tie is not None else None):
                    failures.append(f"{tie_net} is driven by {plain}/{pin} besides its tie cell")
        for role, i in sorted(cells.items()):
            if role == TIE_ROLE or names[i] in used:
                continue
            name = names[i]
            master = masters[design["masters"][i]]
            for pin in sorted(master[4]):
                if (name, pin) in rail_pin:
                    failures.append(f"{name}/{pin} is tied straight to the rail {rail_pin[(name, pin)]}, "
                                    f"not to {tie_net}")
                elif (name, pin) not in pin_net:
                    failures.append(f"{name}/{pin} is on no net, not on {tie_net}")
                elif pin_net[(name, pin)] in rails:
                    failures.append(f"{name}/{pin} is tied straight to the rail {pin_net[(name, pin)]}, "
                                    f"not to {tie_net}")
                elif pin_net[(name, pin)] != tie_net:
                    failures.append(f"{name}/{pin} is on the logic net {pin_net[(name, pin)]}, not on {tie_net}")
            for pin in sorted(master[3]):
                net = pin_net.get((name, pin)) or rail_pin.get((name, pin))
                if net is None:
                    continue
                loads = [(norm(instance), load) for instance, load in net_pins.get(net, [])
                         if (norm(instance), load) != (name, pin)]
                if net in rails:
                    failures.append(f"{name}/{pin} is not open: it is on the rail {net}")
                elif loads:
                    more = f" and {len(loads) - 1} more" if len(loads) > 1 else ""
                    failures.append(f"{name}/{pin} is not open: it drives {loads[0][0]}/{loads[0][1]}{more} "
                                    f"on {net}")

    # keep-out
    box = args.keepout
    if args.keepout_corner is not None:
        size = args.keepout_corner
        _, _, die_x1, die_y1 = design["die"]
        box = [die_x1 - size, die_y1 - size, die_x1, die_y1]
    inside = []
    if box:
        for i in spares:
            if design["x0"][i] < box[2] and design["x1"][i] > box[0] and design["y0"][i] < box[3] \
                    and design["y1"][i] > box[1]:
                inside.append(names[i])
        if inside:
            more = f" and {len(inside) - 1} more spare cells" if len(inside) > 1 else ""
            failures.append(f"{inside[0]}{more} in the keep-out ({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, "
                            f"{box[3]:.3f}) um")

    # register cover
    centres = {number: (float(np.mean([cx[i] for i in cells.values()])),
                        float(np.mean([cy[i] for i in cells.values()])))
               for number, cells in groups.items()}
    group_numbers = sorted(centres)
    group_x = np.array([centres[number][0] for number in group_numbers])
    group_y = np.array([centres[number][1] for number in group_numbers])
    register_index = np.array(registers)
    distance = (np.abs(cx[register_index][:, None] - group_x[None, :])
                + np.abs(cy[register_index][:, None] - group_y[None, :]))
    nearest = distance.min(axis=1)
    nearest_group = distance.argmin(axis=1)
    worst = int(nearest.argmax())
    whole = [k for k, number in enumerate(group_numbers)
             if not any(names[i] in used for i in groups[number].values())]
    if not whole:
        fail(f"{args.def_file}: the ECO used a cell of every spare group")
    whole_nearest = distance[:, whole].min(axis=1)
    whole_worst = int(whole_nearest.argmax())
    far = np.flatnonzero(nearest > args.limit)
    if len(far):
        first = far[np.argmax(nearest[far])]
        more = f" and {len(far) - 1} more registers" if len(far) > 1 else ""
        failures.append(f"{names[register_index[first]]}{more} farther than {args.limit:g} um from every spare group "
                        f"(the farthest at {nearest[first]:.2f} um)")

    # area
    def area(i):
        return (design["x1"][i] - design["x0"][i]) * (design["y1"][i] - design["y0"][i])
    standard = [i for i, (name, master) in enumerate(zip(names, design["masters"]))
                if not masters[master][2].startswith("BLOCK") and not PHYSICAL_MASTER.match(master)
                and not PHYSICAL_NAME.match(name)]
    level_area = sum(area(i) for i in standard)
    spare_area = sum(area(i) for i in spares)
    if level_area <= 0:
        fail(f"{args.def_file}: no standard-cell area")

    # REPORT
    lines = [f"Spare cells of {design.get('design', '?')} in {args.def_file}",
             f"group definition {args.groups}: {', '.join(f'{role} {short(m)}' for role, m in planned.items())}",
             "", "# GROUPS",
             f"{'group':<12} {'x um':>9} {'y um':>9} {'cells':>5} {'um2':>7}  masters"]
    for number in group_numbers:
        cells = groups[number]
        by_master = collections.Counter(short(design["masters"][i]) for i in cells.values())
        lines.append(f"{'spare_g' + str(number):<12} {centres[number][0]:>9.3f} {centres[number][1]:>9.3f} "
                     f"{len(cells):>5} {sum(area(i) for i in cells.values()):>7.3f}  "
                     + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    lines += ["", "# TOTALS",
              f"groups {len(groups)}",
              f"spare_cells {len(spares)}",
              f"spare_flops {sum(1 for i in spares if REGISTER_MASTER.match(design['masters'][i]))}",
              f"spare_area_um2 {spare_area:.3f}",
              f"standard_cell_area_um2 {level_area:.3f} (macros, taps, fillers and decaps left out, spares in)",
              f"spare_share_percent {100 * spare_area / level_area:.3f}",
              "", "# REGISTER DISTANCE",
              f"registers {len(registers)} (spares left out), Manhattan distance from the register's centre to the "
              f"nearest group's centre, limit {args.limit:g} um",
              f"largest {nearest[worst]:.3f} um: {names[register_index[worst]]} to "
              f"spare_g{group_numbers[nearest_group[worst]]}",
              f"over_limit {len(far)}",
              f"groups whole {len(whole)} of {len(group_numbers)}, largest over them {whole_nearest[whole_worst]:.3f} um: "
              f"{names[register_index[whole_worst]]} to spare_g{group_numbers[whole[int(distance[whole_worst, whole].argmin())]]}, "
              f"over_limit {int(np.count_nonzero(whole_nearest > args.limit))}",
              f"{'percentile':>10} {'um':>8}"]
    for percentile in PERCENTILES:
        lines.append(f"{percentile:>10} {np.percentile(nearest, percentile):>8.3f}")
    lines += ["", "# USED BY ECO", f"patch {args.used or 'none'}"]
    for name, pins in sorted(used.items()):
        lines.append(f"{name} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    lines += ["", "# CHECKS",
              "keep-out " + (f"({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f}) um, {len(inside)} spare cells "
                             f"inside" if box else "none given")]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("SPARE CHECK " + ("PASS" if not failures else f"FAIL ({len(failures)} faults)"))
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    for failure in failures:
        print(f"spare_check.py: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS)
    parser.add_argument("--groups", default="flow/common/spares.tcl", help="the flow's spare script")
    parser.add_argument("--limit", type=float, default=15.0, help="um from a register to its nearest group")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    parser.add_argument("--keepout-corner", type=float, metavar="SIZE",
                        help="a keep-out of SIZE um square at the die's north-east corner")
    parser.add_argument("--report")
    parser.add_argument("--used", help="an ECO's patch netlist, whose spare cells are taken as used")
    args = parser.parse_args()
    if args.keepout and args.keepout_corner is not None:
        parser.error("--keepout and --keepout-corner exclude each other")
    return check(args)


if __name__ == "__main__":
    raise SystemExit(main())
