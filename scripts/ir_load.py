#!/usr/bin/env python3
"""Virus power inside a window of a level, by cell class and by unit; also the readers that ir_map.py and
ir_copies.py share (routed DEF, LEF sizes, the sign-off's NET.tcl and NET.voltage.csv)."""

import argparse
import collections
import glob
import json
import os
import re
import sys

import numpy as np

from spare_cells import SPARE_PREFIX

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LEFS = (sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                + sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/fakeregfile_*.lef"))
                + ["build/dpc_part/views/dpc_part.lef"])

# CELL CLASSES, first match wins. Masters are the kit's; names are the ones OpenROAD gives the cells it inserts.
#   fill/tap/decap  masters FILLER*, TAPCELL*, DECAP*; names FILLER_*, TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_* (end caps)
#   spares          names spare_*: the spare groups of flow/common/spares.tcl, their flops included
#   flip-flops      masters SDF*, DFF*, DHL*, DLL*, ASYNC_DFF* (latches are counted here too)
#   clock           clock tree: clkbuf_<level>_..., clkbuf_leaf_*, clkbuf_macro* (flow/dpc_part/cts.tcl), clkinv*,
#                   clkload*; and clock gates, masters ICG*, CKINVDC*
#   hold buffers    hold<N>: repair_timing -hold
#   repeaters       rebuffer<N>, split<N>: repair_timing; load_slew<N>, wire<N>, max_length<N>, fanout<N>:
#                   repair_design; input<N>, output<N>: buffer_ports; place<N>: timing-driven placement
#   logic           everything else: yosys cells _<N>_ (buffers and inverters of synthesis included) and
#                   remap<N>, logic gates that timing repair put in (SOURCE TIMING in the DEF)
CLASSES = ["flip-flops", "hold buffers", "clock buffers/gates", "repeaters/inserted buffers", "logic",
           "spares", "fill/tap/decap", "macros"]
PHYSICAL_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
PHYSICAL_NAME = re.compile(r"(FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)")
FLOP_MASTER = re.compile(r"(ASYNC_)?(SDF|DFF|DHL|DLL)")
SPARE_NAME = re.compile(re.escape(SPARE_PREFIX))
CLOCK_MASTER = re.compile(r"(ICG|CKINVDC)")
CLOCK_NAME = re.compile(r"(clkbuf_|clkinv|clkload|clkbuf_macro)")
HOLD_NAME = re.compile(r"hold\d+$")
REPEATER_NAME = re.compile(r"(rebuffer|split|load_slew|wire|max_length|fanout|input|output|place)\d+$")
# Cells whose unit comes from the cells they drive: every one without a hierarchy prefix and not a register of
# the level's own scope (yosys register names carry "$_").
NO_UNIT = "(own scope)"
PORTS = "(ports)"
UNRESOLVED = "(unresolved)"
PHYSICAL_UNIT = "(fill/tap)"
SPARE_UNIT = "(spares)"


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: error: {message}")


def norm(name):
    """DEF and the voltage CSV escape [ ] $ with a backslash, NET.tcl does so the Tcl way: names are compared bare."""
    return name.replace("\\", "")


def opened(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path, errors="replace")


def read_lef(paths):
    """master -> (width um, height um, class, set of output pins, set of signal input pins)"""
    masters = {}
    for path in paths:
        name = None
        with opened(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, size, kind, pin, outputs, inputs = words[1], None, "CORE", None, set(), set()
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    kind = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        fail(f"{path}: unparsed SIZE line of {name}: {line.strip()}")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                    outputs.add(norm(pin))
                elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("INPUT"):
                    inputs.add(norm(pin))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        fail(f"{path}: MACRO {name} has no SIZE")
                    old = masters.get(name)
                    if old and old[:2] != size:
                        fail(f"{path}: MACRO {name} has another size than in an earlier LEF")
                    masters[name] = (size[0], size[1], kind, outputs, inputs)
                    name = None
    if not masters:
        fail(f"no MACRO in the LEFs {' '.join(paths)}")
    return masters


COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path, masters, nets=False):
    """The routed DEF: die box, instance footprints (um, numpy arrays), and with nets=True the signal nets'
    connections as lists of (instance or PIN, pin), their names and USE, and the special nets' connections by name."""
    design = {"names": [], "masters": [], "nets": [], "net_names": [], "net_uses": [], "special_nets": {}}
    xs, ys, ws, hs = [], [], [], []
    section = None
    declared = None
    units = None
    current = None
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = COMPONENT.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed component line: {line.strip()[:120]}")
                name, master, x, y, orient = match.groups()
                if master not in masters:
                    fail(f"{path}:{number}: master {master} of {name} is in no LEF given")
                width, height = masters[master][:2]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                design["names"].append(norm(name))
                design["masters"].append(master)
                xs.append(int(x) / units)
                ys.append(int(y) / units)
                ws.append(width)
                hs.append(height)
            elif section in ("NETS", "SPECIALNETS"):
                if line.startswith(f"END {section}"):
                    section = None
                    continue
                if line.startswith("    - "):
                    current = [line]
                elif current is not None:
                    current.append(line)
                else:
                    continue
                if "+" in line or ";" in line:
                    text = " ".join(current)
                    connections = CONNECTION.findall(text.split(" + ")[0].split(";")[0])
                    net = norm(current[0].split()[1])
                    if section == "SPECIALNETS":
                        design["special_nets"][net] = connections
                    else:
                        use = re.search(r"\+ USE (\w+)", text)
                        design["nets"].append(connections)
                        design["net_names"].append(net)
                        design["net_uses"].append(use.group(1) if use else None)
                    current = None
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("DESIGN "):
                design["design"] = line.split()[1]
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
                declared = int(line.split()[1])
            elif line.startswith("NETS ") and nets:
                section = "NETS"
            elif line.startswith("SPECIALNETS ") and nets:
                section = "SPECIALNETS"
            elif line.startswith("NETS ") and not nets:
                break
    if units is None or "die" not in design:
        fail(f"{path}: no UNITS or DIEAREA line: is it a DEF?")
    if not design["names"]:
        fail(f"{path}: no placed component")
    if declared != len(design["names"]):
        fail(f"{path}: COMPONENTS says {declared}, {len(design['names'])} read")
    if nets and not design["nets"]:
        fail(f"{path}: no NETS section")
    design["x0"], design["y0"] = np.array(xs), np.array(ys)
    design["x1"], design["y1"] = design["x0"] + np.array(ws), design["y0"] + np.array(hs)
    design["index"] = {name: i for i, name in enumerate(design["names"])}
    return design


def cell_class(name, master, masters):
    if masters[master][2].startswith("BLOCK"):
        return "macros"
    if PHYSICAL_MASTER.match(master) or PHYSICAL_NAME.match(name):
        return "fill/tap/decap"
    if SPARE_NAME.match(name):
        return "spares"
    if FLOP_MASTER.match(master):
        return "flip-flops"
    if CLOCK_MASTER.match(master) or CLOCK_NAME.match(name):
        return "clock buffers/gates"
    if HOLD_NAME.match(name):
        return "hold buffers"
    if REPEATER_NAME.match(name):
        return "repeaters/inserted buffers"
    return "logic"


def units_of(design, masters, classes, depth=1):
    """Each instance's unit: the first DEPTH parts of a dotted name. A cell without one (inserted buffers, clock
    buffers, the synthesis cells _<N>_) takes the unit that most of the cells on its output nets have, repeated so
    that chains of buffers resolve. A macro of the level's own scope is a unit "to NAME" with the copy number
    starred (to u_part*), so the cells that feed the partitions are told apart."""
    units = []
    for name, kind in zip(design["names"], classes):
        if kind == "fill/tap/decap":
            units.append(PHYSICAL_UNIT)
        elif kind == "spares":
            units.append(SPARE_UNIT)
        elif kind == "macros" and "." not in name:
            units.append("to " + re.sub(r"\d+$", "*", name))
        elif "." in name:
            units.append(".".join(name.split(".")[:depth]))
        elif "$_" in name:
            units.append(NO_UNIT)
        else:
            units.append(None)
    index = design["index"]
    drives = collections.defaultdict(list)   # instance -> its output nets' sinks (instance numbers, -1 a port)
    for connections in design["nets"]:
        drivers, sinks = [], []
        for instance, pin in connections:
            if instance == "PIN":
                sinks.append(-1)
                continue
            i = index.get(norm(instance))
            if i is None:
                fail(f"a net connects {instance}, which is no component")
            (drivers if norm(pin) in masters[design["masters"][i]][3] else sinks).append(i)
        for i in drivers:
            drives[i].extend(sinks)
    open_cells = [i for i, unit in enumerate(units) if unit is None]
    while open_cells:
        settled = {}
        for i in open_cells:
            votes = collections.Counter(PORTS if j < 0 else units[j] for j in drives.get(i, ()))
            votes.pop(None, None)
            if votes:
                settled[i] = max(sorted(votes), key=votes.get)
        if not settled:
            break
        for i, unit in settled.items():
            units[i] = unit
        open_cells = [i for i in open_cells if units[i] is None]
    return [UNRESOLVED if unit is None else unit for unit in units]


TCL_STRING = re.compile(r'"((?:[^"\\]|\\.)*)"')


def read_tcl(path):
    """NET.tcl of the sign-off: supply volts, instance -> virus watts, and the ideal sources (layer, box in um)."""
    with opened(path) as handle:
        text = handle.read()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and watts and sources):
        fail(f"{path}: no ::so::volts, ::so::watts or ::so::sources line")
    tokens = [re.sub(r"\\(.)", r"\1", token) for token in TCL_STRING.findall(watts.group(1))]
    if len(tokens) % 2 or not tokens:
        fail(f"{path}: ::so::watts is not a list of name, watts pairs")
    try:
        power = {name: float(value) for name, value in zip(tokens[::2], tokens[1::2])}
        supply = float(volts.group(1))
    except ValueError as error:
        fail(f"{path}: unparsed number in ::so::watts or ::so::volts: {error}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes or len(boxes) != sources.group(1).count("[list") // 2:
        fail(f"{path}: unparsed ::so::sources")
    return supply, power, [(layer, *(int(value) / 1000 for value in box)) for layer, *box in boxes]


VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def read_voltages(path, rail, supply):
    """NET.voltage.csv: instance -> (x, y, drop V) of its worst terminal; drop is supply - V on VDD, V on VSS."""
    worst = {}
    with opened(path) as handle:
        header = handle.readline().strip()
        if header != VOLTAGE_HEADER:
            fail(f"{path}:1: header is not {VOLTAGE_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            drop = supply - volts if rail == "VDD" else volts
            name = norm(fields[0])
            if name not in worst or drop > worst[name][2]:
                worst[name] = (x, y, drop)
    if not worst:
        fail(f"{path}: no voltage rows")
    return worst


def read_report(path):
    """report.json of a sign-off run: rail -> worst drop in mV from its ir check (drop/VDD, drop/VSS items)."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} is missing or unreadable as a sign-off report ({error.__class__.__name__}: {error})")
    drops = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", str(item.get("name")))
        value = re.match(r"\s*([\d.]+) %", str(item.get("text")))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    return report, drops


def rail_files(ir_dir, rail):
    return os.path.join(ir_dir, "ir", f"{rail}.voltage.csv"), os.path.join(ir_dir, "ir", f"{rail}.tcl")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/thrasher_dpc/final.def")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS)
    parser.add_argument("--ir-dir", default="build/signoff/thrasher_dpc", help="sign-off folder with ir/NET.tcl")
    parser.add_argument("--rail", default="VSS", choices=["VDD", "VSS"], help="whose NET.tcl gives the watts")
    parser.add_argument("--window", nargs=4, type=float, default=[0, 240, 25.92, 280], metavar=("X0", "Y0", "X1", "Y1"),
                        help="um; a cell is inside when its footprint's centre is")
    parser.add_argument("--depth", type=int, default=1, help="name parts that make a unit")
    args = parser.parse_args()

    _, power, _ = read_tcl(rail_files(args.ir_dir, args.rail)[1])
    masters = read_lef(args.lef)
    design = read_def(args.def_file, masters, nets=True)
    missing = [name for name in power if name not in design["index"]]
    if missing:
        fail(f"{len(missing)} instances of the NET.tcl watts are not in {args.def_file}, e.g. {missing[0]}")
    classes = [cell_class(name, master, masters) for name, master in zip(design["names"], design["masters"])]
    units = units_of(design, masters, classes, args.depth)
    watts = np.array([power.get(name, 0.0) for name in design["names"]])
    x0, y0, x1, y1 = args.window
    cx, cy = (design["x0"] + design["x1"]) / 2, (design["y0"] + design["y1"]) / 2
    inside = np.flatnonzero((cx >= x0) & (cx <= x1) & (cy >= y0) & (cy <= y1))
    if not len(inside):
        fail(f"the window ({x0:g}, {y0:g})-({x1:g}, {y1:g}) um holds no instance of {args.def_file}")
    total = watts[inside].sum()
    level_total = watts.sum()

    print(f"window ({x0:g}, {y0:g})-({x1:g}, {y1:g}) um of {design.get('design', '?')}: {len(inside)} cells, "
          f"{total * 1e3:.3f} mW of the level's {level_total * 1e3:.3f} mW ({100 * total / level_total:.1f} %)")
    print(f"DEF {args.def_file}; virus watts from {rail_files(args.ir_dir, args.rail)[1]}")
    print()
    print(f"{'class':<28} {'window':>8} {'level':>8} {'mW':>9} {'%':>6}")
    in_window = collections.Counter(classes[i] for i in inside)
    in_level = collections.Counter(classes)
    by_class = collections.defaultdict(float)
    for i in inside:
        by_class[classes[i]] += watts[i]
    for kind in CLASSES:
        if in_level[kind]:
            share = 100 * by_class[kind] / total if total else 0.0
            print(f"{kind:<28} {in_window[kind]:>8} {in_level[kind]:>8} {by_class[kind] * 1e3:>9.4f} {share:>6.1f}")
    print(f"{'total':<28} {len(inside):>8} {len(classes):>8} {total * 1e3:>9.4f} {100.0:>6.1f}")
    print()
    print(f"{'unit (buffers and _N_ cells by the cells they drive)':<52} {'cells':>6} {'mW':>9} {'%':>6}")
    by_unit = collections.defaultdict(float)
    cells = collections.Counter(units[i] for i in inside)
    for i in inside:
        by_unit[units[i]] += watts[i]
    for unit in sorted(by_unit, key=lambda unit: (-by_unit[unit], unit)):
        share = 100 * by_unit[unit] / total if total else 0.0
        print(f"{unit:<52} {cells[unit]:>6} {by_unit[unit] * 1e3:>9.4f} {share:>6.1f}")


if __name__ == "__main__":
    main()
