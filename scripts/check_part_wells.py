import argparse
import hashlib
import json
import re
import sys

import klayout.db as db

NWELL = (1, 0)


def fail(message):
    print(f"check_part_wells: FAIL: {message}")
    sys.exit(1)


def check_item(report_path, check, item):
    with open(report_path) as source:
        report = json.load(source)
    checks = report.get("checks", {})
    if check not in checks:
        fail(f"{report_path} has no {check} check")
    for entry in checks[check].get("items", []):
        if entry.get("name") == item:
            return entry
    fail(f"{report_path} has no {check} item {item}")


def layer_digest(layout, cell):
    """A digest of every layer of the cell, flattened and merged, in database units."""
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            continue
        digest.update(f"{info.layer}/{info.datatype}:".encode())
        for polygon in sorted(str(p) for p in region.each()):
            digest.update(polygon.encode())
    return digest.hexdigest()


def nwell_count(layout, cell):
    index = layout.find_layer(*NWELL)
    if index is None:
        fail(f"{cell.name} has no n-well layer")
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region.count()


parser = argparse.ArgumentParser()
parser.add_argument("--top-gds", required=True)
parser.add_argument("--part-gds", required=True)
parser.add_argument("--part", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--part-report", required=True)
args = parser.parse_args()

# THE PARTITION'S OWN RUN
part_wells = check_item(args.part_report, "lvs", "wells")
if part_wells.get("status") != "pass":
    fail(f"the partition's own wells item is {part_wells.get('status')}: {part_wells.get('text')}")
with open(args.part_report) as source:
    inputs = json.load(source).get("inputs", {})
with open(args.part_gds, "rb") as source:
    part_hash = hashlib.sha256(source.read()).hexdigest()
if part_hash not in inputs.values():
    fail(f"{args.part_report} was not run on {args.part_gds} as it is now")

# THE SAME LAYOUT IN THE TOP
part_layout = db.Layout()
part_layout.read(args.part_gds)
if len(part_layout.top_cells()) != 1 or part_layout.top_cells()[0].name != args.part:
    fail(f"{args.part_gds} must hold the single top cell {args.part}")
part_cell = part_layout.top_cells()[0]

top_layout = db.Layout()
top_layout.read(args.top_gds)
if len(top_layout.top_cells()) != 1:
    fail(f"{args.top_gds} must hold one top cell")
top_cell = top_layout.top_cells()[0]
placed = top_layout.cell_by_name(args.part)
if placed is None:
    fail(f"{args.top_gds} has no cell {args.part}")
copies = sum(1 for instance in top_cell.each_inst() if instance.cell_index == placed)
if copies == 0:
    fail(f"the top places no copy of {args.part}")
if layer_digest(part_layout, part_cell) != layer_digest(top_layout, top_layout.cell(placed)):
    fail(f"{args.part} in {args.top_gds} differs from {args.part_gds}")

# THE TOP'S COUNT
top_wells = check_item(args.top_report, "lvs", "wells")
if top_wells.get("status") == "pass":
    print(f"check_part_wells: PASS, the top's own wells item passes: {top_wells.get('text')}")
    sys.exit(0)
match = re.match(r"(\d+) n-wells reach no tap", top_wells.get("text", ""))
if not match:
    fail(f"unparsed wells item: {top_wells.get('text')!r}")
unreached = int(match.group(1))
per_copy = nwell_count(part_layout, part_cell)
print(f"check_part_wells: {copies} copies of {args.part}, {per_copy} n-wells each, identical to the signed layout")
print(f"check_part_wells: the top reports {unreached} n-wells without a tap, {copies * per_copy} lie inside the copies")
if unreached != copies * per_copy:
    fail(f"{unreached - copies * per_copy} unreached n-wells lie outside the partitions")
print("check_part_wells: PASS")
