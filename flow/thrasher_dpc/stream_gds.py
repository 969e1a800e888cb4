import os
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


# READ THE DEF
# def_file, out, tech, lefs, cells, blocks and empty arrive as globals from KLayout's -rd options.
# The technology's layer map and reader settings apply. The LEFs are given by absolute paths: a relative one is
# looked for in the DEF's own folder, and any LEF that is missed leaves the layout without its vias, with warnings
# only.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
for path in lefs.split():
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]

# Standard cells and partitions come in as empty placeholders, to be filled from their GDS.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"expected one top cell in {def_file}, found {len(top_cells)}")
top = top_cells[0]
top_name = top.name
block_names = set()

# CELL LAYOUTS
for path in cells.split():
    layout.read(path)

# A partition's GDS holds its own copies of the standard cells, the same as the kit's. Its cells replace those of
# the same name rather than add to them, so no shape is drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks.split():
    if not os.path.isfile(path):
        fail(f"missing partition GDS {path}")
    block_layout = pya.Layout()
    block_layout.read(path)
    if len(block_layout.top_cells()) != 1:
        fail(f"expected one top cell in {path}")
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a database unit of {block_layout.dbu}, the DEF {layout.dbu}")
    block_names.add(block_layout.top_cells()[0].name)
    layout.read(path, block_options)

for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.prune_cell(cell.cell_index(), -1)

# Each partition must be placed and drawn.
called = {layout.cell(index).name for index in top.called_cells()}
for name in block_names:
    if name not in called:
        fail(f"the top places no {name}")
    if layout.cell_by_name(name) is None or layout.cell(layout.cell_by_name(name)).bbox().empty():
        fail(f"{name} has no layout")

empty_pattern = re.compile(empty)
missing = []
left_empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.bbox().empty():
        continue
    if empty_pattern.fullmatch(cell.name):
        left_empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# CHECK THE VIAS
# V2 to V5 belong to the routing and the power grid alone, never to a cell's own layout. The partitions' own vias
# are left out of the count.
vias = 0
block_indexes = [layout.cell_by_name(name) for name in block_names]
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).layer in (25, 35, 45, 55):
        shapes = top.begin_shapes_rec(layer_index)
        shapes.unselect_cells(block_indexes)
        while not shapes.at_end():
            vias += 1
            shapes.next()
if vias == 0:
    fail("the top has no vias above V1: the DEF's vias were not resolved")

# The stream's library and structure records carry no date, so that equal layouts give equal files.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
partitions = sum(1 for instance in top.each_inst() if instance.cell.name in block_names)
print(f"stream_gds: {out} with top cell {top_name}, {len(list(top.each_child_cell()))} cell masters, "
      f"{partitions} partitions, {vias} via shapes outside the partitions")
print(f"stream_gds: left empty: {' '.join(sorted(set(left_empty))) or 'none'}")
