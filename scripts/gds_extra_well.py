import sys

import klayout.db as db

# A copy of a layout with one more n-well box in the named cell (the top cell if none is named), as a bad input for
# check_part_wells.py.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell(sys.argv[3]) if len(sys.argv) > 3 else layout.top_cells()[0]
if cell is None:
    sys.exit(f"gds_extra_well: {source} has no cell {sys.argv[3]}")
box = cell.bbox()
cell.shapes(layout.layer(1, 0)).insert(db.Box(box.left, box.bottom, box.left + 400, box.bottom + 400))
layout.write(target)
