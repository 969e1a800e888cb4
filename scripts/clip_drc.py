#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

from def_wire_diff import read_nets

DBU = 0.00025
DRAWN, PIN = 0, 251


def fail(message):
    print(f"ECO CLIP DRC FAIL: {message}")
    sys.exit(1)


# CHANGED NETS
def def_header(path):
    """(database units per micron, die box in microns) of a DEF"""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return units, db.DBox(x1, y1, x2, y2)
            if re.match(r"\s*(COMPONENTS|NETS|SPECIALNETS)\b", line):
                break
    fail(f"{path}: no UNITS line followed by a DIEAREA line before the components")


def shape_box(shape, units, net, path):
    """Box in microns round every point and rectangle of one wiring statement"""
    tokens = shape.split()
    points = []
    last = None
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            index += 1
            continue
        if ")" not in tokens[index:]:
            fail(f"{path}: unclosed point in the wiring of {net}: {shape}")
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        relative = index > 0 and tokens[index - 1] == "RECT"
        index = end + 1
        try:
            if relative:
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                points += [(last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2)]
                continue
            if len(values) not in (2, 3):
                raise ValueError
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
        except (ValueError, TypeError):
            fail(f"{path}: unread point in the wiring of {net}: {shape}")
        last = (x, y)
        points.append(last)
    if not points:
        fail(f"{path}: no point in the wiring of {net}: {shape}")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def changed_nets(base_def, patched_def):
    """(net, box round its wiring in both DEFs) of each net whose wiring or pins differ, and the die"""
    units, die = def_header(base_def)
    if def_header(patched_def) != (units, die):
        fail(f"the DEFs differ in units or die: {def_header(base_def)} and {def_header(patched_def)}")
    base = read_nets(base_def, "NETS")
    patched = read_nets(patched_def, "NETS")
    empty = {"pins": set(), "shapes": []}
    rows = []
    for name in sorted(set(base) | set(patched)):
        old = base.get(name, empty)
        new = patched.get(name, empty)
        if collections.Counter(old["shapes"]) == collections.Counter(new["shapes"]) and old["pins"] == new["pins"]:
            continue
        box = db.DBox()
        for path, net in ((base_def, old), (patched_def, new)):
            for _, shape in net["shapes"]:
                box += shape_box(shape, units, name, path)
        if box.empty():
            fail(f"{name} differs between the DEFs but has no wiring in either")
        rows.append((name, box))
    if not rows:
        fail("no net differs between the two DEFs")
    return rows, die


# CLIPS
def write_clip(path, box, die, out):
    """Flat copy of the GDS's top cell inside box, with its pin shapes drawn as metal"""
    if not os.path.isfile(path):
        fail(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"unreadable GDS {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    if abs(layout.dbu - DBU) > 1e-12:
        fail(f"{path}: database unit {layout.dbu}, not the kit's {DBU} um")
    top = layout.top_cell()
    if top.dbbox() != die:
        fail(f"{path}: top cell {top.dbbox()} is not the DEF's die {die}")
    clip = layout.cell(layout.clip(top.cell_index(), box))
    layout.flatten(clip.cell_index(), -1, True)
    clip.name = "clip"

    # The deck reads datatype 0 alone. Pin shapes are added to it, as the sign-off counts them as metal; those
    # that no drawn shape covers are counted, because only these change what the deck sees.
    bare = {}
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN or clip.shapes(index).is_empty():
            continue
        drawn = layout.layer(info.layer, DRAWN)
        left = db.Region(clip.shapes(index)) - db.Region(clip.shapes(drawn))
        if not left.is_empty():
            bare[f"{info.layer}/{PIN}"] = left.count()
        clip.shapes(drawn).insert(clip.shapes(index))

    options = db.SaveLayoutOptions()
    options.add_cell(clip.cell_index())
    layout.write(out, options)
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not clip.shapes(index).is_empty():
            region = db.Region()
            region.insert(clip.shapes(index))
            regions[(info.layer, info.datatype)] = region
    if not regions:
        fail(f"the clip of {path} is empty")
    return regions, bare


# DECK
def label(name, description):
    """The rule that a category of the deck stands for"""
    text = (name.strip() or (description or "").strip()).split(" : ")[0].strip()
    # Some of the deck's outputs have no comma between name and description, so Ruby joins the two strings and the
    # category comes out as the rule twice followed by the description.
    half = len(text) // 2
    if text and len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


def deck_rules(text):
    """The rules that the deck writes, its grid section left out when its switch is off"""
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    if re.search(r"^OFFGRID\s*=\s*false", text, re.M):
        text = re.split(r"^if OFFGRID", text, flags=re.M)[0]
    rules = {label(name, description)
             for name, description in re.findall(r'\.output\(\s*"([^"]*)"\s*,?\s*(?:"([^"]*)")?', text)}
    rules.discard("")
    if not rules:
        fail("the deck writes no rule")
    return rules


def run_deck(klayout, deck, clip, report, log, timeout):
    started = time.time()
    if os.path.exists(report):
        os.remove(report)
    command = [klayout, "-b", "-rd", f"in_gds={os.path.abspath(clip)}", "-rd", f"report_file={os.path.abspath(report)}",
               "-r", deck]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"the deck ran past {timeout} s on {clip} (log {log})"
        except OSError as error:
            return f"the deck could not start on {clip}: {error}"
    if status != 0:
        return f"the deck exited with {status} on {clip} (log {log})"
    if not os.path.isfile(report):
        return f"the deck wrote no report for {clip} (log {log})"
    return time.time() - started


def read_markers(report, rules):
    """Markers as (rule, box in database units) with their count, and each rule's meaning"""
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        fail(f"unreadable report {report}: {error}")
    categories = {}
    meanings = {}
    for category in database.each_category():
        rule = label(category.name(), category.description)
        categories[category.rdb_id()] = rule
        description = category.description or category.name()
        meanings.setdefault(rule, description.split(" : ", 1)[-1].strip() if " : " in description else "")
    missing = sorted(rules - set(categories.values()))
    if missing:
        fail(f"{report} misses rules that the deck writes: {' '.join(missing[:8])}")
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
    markers = collections.Counter()
    for item in database.each_item():
        if item.category_id() not in categories:
            fail(f"{report}: a marker of an unlisted category {item.category_id()}")
        if cells.get(item.cell_id()) != "clip":
            fail(f"{report}: a marker in cell {cells.get(item.cell_id())}, not in the flat clip")
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_box():
                box += value.box()
            elif value.is_path():
                box += value.path().bbox()
            else:
                fail(f"{report}: a marker whose value is not a shape: {value.to_s()}")
        if box.empty():
            fail(f"{report}: a marker without a shape")
        markers[(categories[item.category_id()], box.to_itype(DBU))] += 1
    return markers, meanings


def main():
    parser = argparse.ArgumentParser(description="The kit's DRC deck on a clip round every net that differs "
                                     "between two DEFs, on the base and the patched GDS")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--patched-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--patched-gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--margin", type=float, default=5.0, help="um round the changed nets, where markers count")
    parser.add_argument("--halo", type=float, default=2.0, help="um of layout beyond the margin, where they don't")
    parser.add_argument("--threads", type=int, default=4, help="for both runs of the deck together")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run of the deck")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()
    if args.threads < 2:
        fail("the two runs of the deck need 2 threads or more")
    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    lines = []

    def say(text="", echo=True):
        if echo:
            print(text)
        lines.append(text)

    # BOX
    for path in (args.base_def, args.patched_def, args.deck):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    rows, die = changed_nets(args.base_def, args.patched_def)
    union = db.DBox()
    say("# CHANGED NETS")
    say(f"{'net':32} {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9}")
    for name, box in rows:
        union += box
        say(f"{name:32} {box.left:9.3f} {box.bottom:9.3f} {box.right:9.3f} {box.top:9.3f}")
    window = union.enlarged(args.margin, args.margin) & die
    cut = union.enlarged(args.margin + args.halo, args.margin + args.halo) & die
    say(f"{len(rows)} nets within ({union.left:.3f}, {union.bottom:.3f}) to ({union.right:.3f}, {union.top:.3f})")
    say(f"window ({window.left:.3f}, {window.bottom:.3f}) to ({window.right:.3f}, {window.top:.3f}), "
        f"{window.width():.3f} x {window.height():.3f} um with the {args.margin:g} um margin; the clip adds "
        f"{args.halo:g} um beyond it, where markers are not counted")
    if window != union.enlarged(args.margin, args.margin):
        say(f"note: the die's edge cuts the margin (die {die})")

    # CLIPS
    say()
    say("# CLIPS")
    clips = {}
    regions = {}
    for run, path in (("base", args.base_gds), ("patched", args.patched_gds)):
        clips[run] = os.path.join(args.out, f"{run}_clip.gds")
        regions[run], bare = write_clip(path, cut, die, clips[run])
        say(f"{run}: {path}, {sum(region.count() for region in regions[run].values())} polygons on "
            f"{len(regions[run])} layers; pin shapes that no drawn shape covers: "
            f"{', '.join(f'{key} {count}' for key, count in bare.items()) or 'none'}")
    differ = []
    for key in sorted(set(regions["base"]) | set(regions["patched"])):
        difference = regions["base"].get(key, db.Region()) ^ regions["patched"].get(key, db.Region())
        if not difference.is_empty():
            differ.append(f"{key[0]}/{key[1]} {difference.area() * DBU ** 2:.4f} um2")
    if not differ:
        fail("the two clips are the same: the patched GDS does not hold the change of its DEF")
    say("layers that differ: " + ", ".join(differ))

    # DECK
    # The deck asks for eight threads. Its run-time copy takes half the run's share, as base and patched run side
    # by side.
    with open(args.deck) as handle:
        deck_text = handle.read()
    rules = deck_rules(deck_text)
    deck_text, count = re.subn(r"^threads\(\d+\)", f"threads({args.threads // 2})", deck_text, flags=re.M)
    if count != 1:
        fail(f"{args.deck} has {count} threads() lines, not one")
    deck_copy = os.path.join(args.out, "deck.lydrc")
    with open(deck_copy, "w") as handle:
        handle.write(deck_text)
    reports = {run: os.path.join(args.out, f"{run}.lyrdb") for run in clips}
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        results = {run: pool.submit(run_deck, args.klayout, deck_copy, clips[run], reports[run],
                                    os.path.join(args.out, f"{run}_drc.log"), args.timeout) for run in clips}
        results = {run: result.result() for run, result in results.items()}
    for run, result in results.items():
        if isinstance(result, str):
            fail(result)
    say()
    say("# DECK")
    markers = {}
    meanings = {}
    inside = window.to_itype(DBU)
    for run in ("base", "patched"):
        found, run_meanings = read_markers(reports[run], rules)
        meanings.update(run_meanings)
        markers[run] = collections.Counter({key: count for key, count in found.items() if key[1].touches(inside)})
        say(f"{run}: {len(rules)} rules, {sum(found.values())} markers in {results[run]:.0f} s, "
            f"{sum(markers[run].values())} of them in the window; report {reports[run]}")

    # MARKERS
    base = markers["base"]
    patched = markers["patched"]
    new = patched - base
    gone = base - patched
    say()
    say("# MARKERS BY RULE")
    say(f"{'rule':20} {'base':>5} {'patched':>8} {'new':>4} {'gone':>5}  meaning")
    for rule in sorted({rule for rule, _ in base} | {rule for rule, _ in patched}):
        counts = [sum(count for (name, _), count in table.items() if name == rule)
                  for table in (base, patched, new, gone)]
        say(f"{rule:20} {counts[0]:>5} {counts[1]:>8} {counts[2]:>4} {counts[3]:>5}  {meanings.get(rule, '')}")
    say(f"{'total':20} {sum(base.values()):>5} {sum(patched.values()):>8} {sum(new.values()):>4} "
        f"{sum(gone.values()):>5}")
    say()
    say("# MARKERS")
    say(f"{'rule':20} {'state':6} {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9}")
    for rule, marker in sorted(base | patched, key=lambda key: (key[0], key[1].left, key[1].bottom, key[1].right)):
        key = (rule, marker)
        states = ["both"] * min(base[key], patched[key]) + ["new"] * new[key] + ["gone"] * gone[key]
        shown = marker.to_dtype(DBU)
        for state in states:
            say(f"{rule:20} {state:6} {shown.left:9.4f} {shown.bottom:9.4f} {shown.right:9.4f} {shown.top:9.4f}",
                echo=state == "new")
    say()
    say(f"runtime {time.time() - started:.0f} s")
    if new:
        count = sum(new.values())
        say(f"ECO CLIP DRC FAIL: {count} new marker{'s' * (count != 1)} in the patched clip "
            f"({' '.join(sorted({rule for rule, _ in new}))}), not in the base clip at the same place")
    else:
        say(f"ECO CLIP DRC PASS: no new marker in the patched clip ({sum(patched.values())} in all, each in the base "
            f"clip at the same place); {sum(gone.values())} of the base clip's are gone")
    with open(os.path.join(args.out, "markers.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if new else 0


if __name__ == "__main__":
    sys.exit(main())
