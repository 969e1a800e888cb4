#!/usr/bin/env python3
"""Hold the partition's floorplan and placed DEF to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import shutil
import sys
import tempfile

from spare_cells import SPARE_PREFIX, is_spare

ORIENT_DEF = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
TAP_LIMIT_UM = 30.0
SLVT_LIMIT = 0.25
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.05
CHANNEL_TOLERANCE = 0.5
CHAIN_SPREAD = 1.05


# SETTINGS
def tcl_words(text):
    """Splits a Tcl list, keeping braced groups as nested lists."""
    words, stack, word = [], [], ""
    current = words
    for char in text:
        if char == "{":
            stack.append(current)
            current.append([])
            current = current[-1]
        elif char == "}":
            if word:
                current.append(word)
                word = ""
            current = stack.pop()
        elif char.isspace():
            if word:
                current.append(word)
                word = ""
        else:
            word += char
    if word:
        current.append(word)
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
            if not match:
                continue
            value = match.group(2).split(";#")[0].strip()
            if value.startswith("["):
                continue
            words = tcl_words(value)
            settings[match.group(1)] = words[0] if len(words) == 1 else words
    return settings


def read_limits_top_layer(path):
    section = ""
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("["):
                section = line.strip("[]")
            elif section == "routing" and line.startswith("top_layer"):
                return line.split("=", 1)[1].strip().strip('"')
    raise SystemExit(f"{path} has no [routing] top_layer")


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin is not None and macros[name]["pins"][pin]["use"] == "SIGNAL":
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
    return macros


# DEF
def def_statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    return [s.split() for s in text[start.end():end].split(";") if s.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x, y, x + count_x * step_x, count_y))
    design["rows"] = rows

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        status, location, orient = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
            elif word == "UNPLACED":
                status = word
        components[words[1]] = {"master": words[2], "status": status, "location": location, "orient": orient}
    design["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"layers": set(), "location": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    for words in def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = terms
    design["nets"] = nets

    special_layers = set()
    for words in def_statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                special_layers.add(words[index + 1])
    design["special_layers"] = special_layers
    return design


def core_box(design):
    rows = design["rows"]
    height = design["site_height"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def unescape(name):
    return name.replace("\\", "")


# CHECKS
class Report:
    def __init__(self, quiet=False):
        self.results = []
        self.quiet = quiet

    def check(self, name, passed, detail):
        self.results.append((name, passed, detail))
        if not self.quiet:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def failed(self):
        return [name for name, passed, _ in self.results if not passed]


def cell_area(design, macros, include):
    total = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise SystemExit(f"no LEF view of {component['master']}")
        if include(macro):
            total += macro["size"][0] * macro["size"][1]
    return total


def is_std_cell(macro):
    return macro["class"].startswith("CORE") and "WELLTAP" not in macro["class"] and "SPACER" not in macro["class"]


def is_block(macro):
    return macro["class"].startswith("BLOCK")


def check_floorplan(report, design, macros, settings):
    dbu = design["dbu"]
    core = core_box(design)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    used = cell_area(design, macros, lambda m: is_std_cell(m) or is_block(m))
    utilization = 100.0 * used / (width * height)
    target = float(settings["core_utilization"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of a {width:.3f} x {height:.3f} um core at the floorplan, target {target}%")
    aspect = height / width
    target_aspect = float(settings["core_aspect"])
    report.check("aspect", abs(aspect - target_aspect) <= ASPECT_TOLERANCE,
                 f"core height over width {aspect:.3f}, target {target_aspect}")


def check_macros(report, design, macros, settings):
    dbu = design["dbu"]
    master = settings["sram_master"]
    placed = [(name, c) for name, c in design["components"].items() if c["master"] == master]
    if len(placed) != 2:
        report.check("macros", False, f"{len(placed)} instances of {master}, expected 2")
        return
    width, height = macros[master]["size"]
    pin_x = macros[master]["pin_x"]
    left_pins = all(x < width / 2 for x in pin_x)
    report.check("macro pin edge", left_pins and pin_x != [],
                 f"{master} has all {len(pin_x)} signal pins on its left edge in R0")

    placed.sort(key=lambda item: item[1]["location"][0] if item[1]["location"] else 0)
    (west_name, west), (east_name, east) = placed
    for name, component in placed:
        report.check(f"macro placed {unescape(name)}", component["status"] in ("FIXED", "FIRM"),
                     f"status {component['status']}")
    if west["location"] is None or east["location"] is None:
        return
    report.check("macro orientation", west["orient"] == ORIENT_DEF[settings["sram_west_orient"]]
                 and east["orient"] == ORIENT_DEF[settings["sram_east_orient"]],
                 f"west {unescape(west_name)} {west['orient']}, east {unescape(east_name)} {east['orient']}")

    def pin_edge(component):
        x = component["location"][0] / dbu
        if component["orient"] in ("N", "FS"):
            return x, "west"
        if component["orient"] in ("FN", "S"):
            return x + width, "east"
        return None, "turned"

    west_edge, west_side = pin_edge(west)
    east_edge, east_side = pin_edge(east)
    facing = west_side == "east" and east_side == "west"
    channel = (east_edge - west_edge) if facing else float("nan")
    report.check("macro pins face the channel", facing and abs(channel - float(settings["sram_channel"])) <= CHANNEL_TOLERANCE,
                 f"pin edges {west_side} of the west SRAM and {east_side} of the east one, channel {channel:.3f} um")

    core = core_box(design)
    inside = True
    boxes = []
    for _, component in placed:
        x, y = component["location"]
        box = (x, y, x + width * dbu, y + height * dbu)
        boxes.append(box)
        inside &= box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
    overlap = not (boxes[0][2] <= boxes[1][0] or boxes[1][2] <= boxes[0][0]
                   or boxes[0][3] <= boxes[1][1] or boxes[1][3] <= boxes[0][1])
    on_tracks = all((c["location"][1] / dbu / 0.048) % 1 < 1e-6 or (c["location"][1] / dbu / 0.048) % 1 > 1 - 1e-6
                    for _, c in placed)
    report.check("macros legal", inside and not overlap and on_tracks,
                 f"inside the core {inside}, overlapping {overlap}, M4 pins on track {on_tracks}")

    halo_x = float(settings["sram_halo_x"]) * dbu
    halo_y = float(settings["sram_halo_y"]) * dbu
    intruders = []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if not is_std_cell(macro) or component["location"] is None:
            continue
        x, y = component["location"]
        cell = (x, y, x + macro["size"][0] * dbu, y + macro["size"][1] * dbu)
        for box in boxes:
            if cell[0] < box[2] + halo_x and cell[2] > box[0] - halo_x and cell[1] < box[3] + halo_y and cell[3] > box[1] - halo_y:
                intruders.append(unescape(name))
    report.check("macro halos", not intruders,
                 f"{len(intruders)} cells inside the halos" + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(report, design, settings):
    die = design["die"]
    sides = {"west": settings["pins_west"], "east": settings["pins_east"], "south": settings["pins_south"]}
    layers = {"west": settings["pin_layer_side"], "east": settings["pin_layer_side"], "south": settings["pin_layer_south"]}
    wrong = []
    counts = {side: 0 for side in sides}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        plain = unescape(name)
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(plain, p) for p in patterns)]
        if len(wanted) != 1:
            wrong.append(f"{plain} matches {len(wanted)} sides")
            continue
        if pin["location"] is None:
            wrong.append(f"{plain} is not placed")
            continue
        x, y = pin["location"]
        found = []
        if x <= die[0] + 100:
            found.append("west")
        if x >= die[2] - 100:
            found.append("east")
        if y <= die[1] + 100:
            found.append("south")
        if y >= die[3] - 100:
            found.append("north")
        side = wanted[0]
        if found != [side]:
            wrong.append(f"{plain} on {found or 'no edge'}, wants {side}")
        elif pin["layers"] != {layers[side]}:
            wrong.append(f"{plain} on {sorted(pin['layers'])}, wants {layers[side]}")
        else:
            counts[side] += 1
    report.check("pin sides", not wrong,
                 ", ".join(f"{counts[s]} {s}" for s in sides) + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


def check_layers(report, design, settings, limits_top):
    top = settings["top_routing_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    report.check("routing top layer", top == limits_top == signal_top,
                 f"flow {signal_top} ({settings['signal_layers']}), settings {top}, limits {limits_top}")
    top_number = layer_number(limits_top)
    high = sorted(layer for pin in design["pins"].values() for layer in pin["layers"]
                  if layer_number(layer) and layer_number(layer) > top_number)
    high += sorted(layer for layer in design["special_layers"] if layer_number(layer) and layer_number(layer) > top_number)
    report.check("layers used", not high, f"no pin or grid shape above {limits_top}" if not high else f"above {limits_top}: {sorted(set(high))}")
    supply = {name: pin["layers"] for name, pin in design["pins"].items() if pin["special"]}
    report.check("supply pins", set(supply) == {"VDD", "VSS"} and all(layers == {"M6"} for layers in supply.values()),
                 ", ".join(f"{name} on {sorted(layers)}" for name, layers in sorted(supply.items())))


def check_cells(report, design, macros):
    placed_std = [c for n, c in design["components"].items()
                  if is_std_cell(macros[c["master"]]) and not is_spare(n)]
    spares = sum(1 for n in design["components"] if is_spare(n))
    unplaced = [n for n, c in design["components"].items() if c["status"] not in ("PLACED", "FIXED", "FIRM")]
    report.check("placed", not unplaced, f"{len(design['components'])} instances" +
                 (f", {len(unplaced)} unplaced such as {unescape(unplaced[0])}" if unplaced else ", all placed"))
    slvt = sum(1 for c in placed_std if c["master"].endswith("_SL"))
    share = slvt / len(placed_std) if placed_std else 1.0
    report.check("SLVT share", share <= SLVT_LIMIT, f"{slvt} of {len(placed_std)} cells, {100 * share:.1f}% "
                 f"(limit {100 * SLVT_LIMIT:.0f}%), {spares} spare cells left out")

    dbu = design["dbu"]
    taps = {}
    for component in design["components"].values():
        if "WELLTAP" in macros[component["master"]]["class"]:
            x, y = component["location"]
            taps.setdefault(y, []).append(x / dbu)
    far = []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if not is_std_cell(macro):
            continue
        x, y = component["location"]
        centre = x / dbu + macro["size"][0] / 2
        nearest = min((abs(centre - tap) for tap in taps.get(y, [])), default=math.inf)
        if nearest > TAP_LIMIT_UM:
            far.append(unescape(name))
    report.check("tap distance", not far,
                 f"{len(far)} cells farther than {TAP_LIMIT_UM:.0f} um from a tap in their row" + (f", such as {far[0]}" if far else ""))


def check_scan(report, design, macros, settings):
    scan_cell = settings["scan_cell"]
    components = design["components"]
    plain_flops = sorted(unescape(n) for n, c in components.items()
                         if re.match(r"DFF", c["master"]) and not is_spare(n))
    report.check("scan swap", not plain_flops, f"{len(plain_flops)} flops without scan" +
                 (f", such as {plain_flops[0]}" if plain_flops else ""))

    sinks = {}
    driver = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                direction = "INPUT" if design["pins"].get(pin) is not None and pin_is_input(design, pin) else "OUTPUT"
                if direction == "INPUT":
                    driver[net] = (inst, pin)
                else:
                    sinks.setdefault(net, []).append((inst, pin))
                continue
            direction = macros[components[inst]["master"]]["pins"][pin]["direction"]
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                sinks.setdefault(net, []).append((inst, pin))

    def is_repeater(inst):
        return re.match(r"(BUF|INV|CKINV|HB)", components[inst]["master"]) is not None

    def reach(net, inverted, seen):
        """Scan-path sinks reached from net through buffers and inverters, with their inversion."""
        found = []
        for inst, pin in sinks.get(net, []):
            if inst != "PIN" and is_repeater(inst) and pin == "A":
                out = pin_net.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += reach(out, inverted ^ components[inst]["master"].startswith(("INV", "CKINV")), seen)
            else:
                found.append((inst, pin, inverted))
        return found

    chain_settings = settings["scan_chains"]
    clock_ports = chain_settings[0::2]
    numbers = [number for group in chain_settings[1::2] for number in group]
    # Spare flops are on no chain and their scan enable and clock are tied low, so the chain, clock and enable
    # checks leave them out.
    scan_flops = {n for n, c in components.items()
                  if (c["master"] == scan_cell or c["master"].startswith("SDFH")) and not is_spare(n)}
    spare_flops = sum(1 for n, c in components.items()
                      if is_spare(n) and (c["master"] == scan_cell or c["master"].startswith("SDFH")))
    on_chain = set()
    lengths = []
    broken = []
    for number in numbers:
        start = pin_net.get(("PIN", f"scan_in[{number}]"))
        end_name = f"scan_out[{number}]"
        net = start
        length = 0
        while True:
            if net is None:
                broken.append(f"chain {number} stops after {length} flops")
                break
            reached = [(i, p) for i, p, _ in reach(net, False, {net})
                       if (i in scan_flops and p == "SI") or (i == "PIN" and unescape(p) == end_name)]
            if len(reached) != 1:
                broken.append(f"chain {number} forks or stops after {length} flops ({len(reached)} next)")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                break
            if inst in on_chain:
                broken.append(f"chain {number} meets {unescape(inst)} twice")
                break
            on_chain.add(inst)
            length += 1
            net = pin_net.get((inst, "QN"))
        lengths.append(length)
    missing = scan_flops - on_chain
    spread = (max(lengths) / max(min(lengths), 1)) if lengths else 0
    report.check("scan chains", not broken and not missing and lengths and spread <= CHAIN_SPREAD,
                 f"lengths {lengths} for {len(scan_flops)} scan flops, {spare_flops} spare flops left out" +
                 (f"; {broken[0]}" if broken else "") + (f"; {len(missing)} flops on no chain" if missing else ""))

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return unescape(pin)
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source, "CLK"))
            elif is_repeater(source):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None
    roots = {clock_root(inst) for inst in scan_flops}
    report.check("chain clocks", roots <= set(clock_ports), f"scan flops clocked from {sorted(str(r) for r in roots)}")

    enable = pin_net.get(("PIN", settings["scan_enable"]))
    reached = reach(enable, False, {enable}) if enable else []
    enabled = {i for i, p, inverted in reached if p == "SE" and not inverted}
    gates = {n for n, c in components.items() if c["master"].startswith("ICG")}
    unreached = (scan_flops | gates) - enabled
    report.check("scan enable", not unreached,
                 f"{len(enabled)} SE pins on {settings['scan_enable']}" + (f", {len(unreached)} not, such as {unescape(sorted(unreached)[0])}" if unreached else ""))


def pin_is_input(design, pin):
    return design["pins"][pin].get("direction", "INPUT") == "INPUT"


def add_pin_directions(path, design):
    with open(path) as handle:
        text = handle.read()
    for words in def_statements(text, "PINS"):
        if words[0] == "-" and "DIRECTION" in words:
            design["pins"][words[1]]["direction"] = words[words.index("DIRECTION") + 1]


def run_checks(args, floorplan_path, placed_path, quiet=False):
    report = Report(quiet)
    settings = read_settings(args.settings)
    limits_top = read_limits_top_layer(args.limits)
    macros = read_lef(args.lef)
    site_height = 0.27
    floorplan = read_def(floorplan_path)
    placed = read_def(placed_path)
    for design, path in ((floorplan, floorplan_path), (placed, placed_path)):
        design["site_height"] = int(round(site_height * design["dbu"]))
        add_pin_directions(path, design)
    check_floorplan(report, floorplan, macros, settings)
    report.check("outline kept", core_box(floorplan) == core_box(placed) and floorplan["die"] == placed["die"],
                 f"die {placed['die']} and core {core_box(placed)} as at the floorplan")
    check_macros(report, placed, macros, settings)
    check_pins(report, placed, settings)
    check_layers(report, placed, settings, limits_top)
    check_cells(report, placed, macros)
    check_scan(report, placed, macros, settings)
    return report


# SELF TEST
# Each bad copy breaks one target, and the check must fail on that target.
def mutate(source, target, edit):
    with open(source) as handle:
        text = handle.read()
    new = edit(text)
    if new == text:
        raise SystemExit(f"self-test: the edit for {target} changed nothing")
    with open(target, "w") as handle:
        handle.write(new)


def move_west_pin(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = die.group(3)
    match = re.search(r"(- fill_data\[0\] \+ NET .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", text, re.S)
    return text[:match.start(2)] + east + text[match.end(2):]


def turn_macro(text):
    return re.sub(r"(fakeregfile_\w+ \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)


def break_chain(text):
    match = re.search(rf"\( (?!{SPARE_PREFIX})(\S+) SI \) ", text[text.index("\nNETS "):])
    start = text.index("\nNETS ") + match.start()
    return text[:start] + text[start + len(match.group(0)):]


def raise_slvt(text):
    count = [0]
    def swap(match):
        count[0] += 1
        return match.group(1) + "_SL " if count[0] % 3 else match.group(0)
    return re.sub(r"(- \S+ (?:AND|OR|NAND|NOR|AO|OA|INV|BUF)\w*_ASAP7_75t)_[LR] ", swap, text)


def drop_cells(text):
    lines = text.split("\n")
    kept = [line for index, line in enumerate(lines)
            if not (re.match(r"\s+- \S+ (AO|OA)\w+_ASAP7_75t_\w+ ", line) and index % 2)]
    return "\n".join(kept)


def self_test(args):
    cases = [
        ("pin moved to the east edge", "placed", move_west_pin, "pin sides"),
        ("west SRAM not mirrored", "placed", turn_macro, "macro orientation"),
        ("one scan input cut", "placed", break_chain, "scan chains"),
        ("a third of the logic in SLVT", "placed", raise_slvt, "SLVT share"),
        ("half the AO and OA cells missing", "floorplan", drop_cells, "utilization"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, which, edit, expected in cases:
            floorplan = args.floorplan
            placed = args.placed
            bad = os.path.join(folder, f"{which}.def")
            mutate(floorplan if which == "floorplan" else placed, bad, edit)
            if which == "floorplan":
                floorplan = bad
            else:
                placed = bad
            report = run_checks(args, floorplan, placed, quiet=True)
            caught = expected in report.failed()
            failures += not caught
            print(f"{'PASS' if caught else 'FAIL'} self-test {title}: fails {report.failed() or 'nothing'}")
            os.remove(bad)
    return failures


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by the placement stage")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--limits", required=True, help="the level's limits TOML")
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(platform, name) for name in (
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")])
    parser.add_argument("--self-test", action="store_true", help="also check that bad copies of the layout fail")
    args = parser.parse_args()
    for path in [args.floorplan, args.placed, args.settings, args.limits] + args.lef:
        if not os.path.isfile(path):
            raise SystemExit(f"missing input {path}")

    report = run_checks(args, args.floorplan, args.placed)
    failed = len(report.failed())
    passed = len(report.results) - failed
    if args.self_test:
        missed = self_test(args)
        passed += 5 - missed
        failed += missed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
