#!/usr/bin/env python3
import os
import sys

import klayout.db as db

DIE = (0, 0, 20, 20)
M2, M3, DIEAREA = (20, 0), (30, 0), (235, 0)

# SHARED BY EVERY CASE
# n_keep lies outside the clip. The 12 nm M3 wires break M3.W.1: one inside the window, one in the halo between
# window and cut, and one outside the cut, so only the first can count.
COMMON = [
    (M2, (1.991, 1.991, 6.009, 2.009)),
    (M3, (2.0, 15.0, 2.5, 15.012)),
    (M3, (13.3, 10.0, 13.8, 10.012)),
]
NARROW_M3 = (M3, (8.0, 8.0, 8.5, 8.012))
BASE_MOVE = (M2, (8.991, 9.999, 11.009, 10.017))
PATCHED_MOVE = (M2, (8.991, 10.035, 11.009, 10.053))
PATCHED_NEW = (M3, (9.991, 9.491, 10.009, 10.509))

# PATCHED CASES
# corner: a wire of another net starts 10 nm right of and 10 nm above the moved wire's end (M2.S.6, 20 nm).
# moved: the narrow M3 wire of the base sits 0.3 um higher, the same rule at another place.
# pin: the corner wire drawn as a pin shape alone, which the clip counts as metal.
# parallel: a wire 10 nm beside the moved one, along its whole length, which the deck's M2 spacing rules miss.
PATCHED = [PATCHED_MOVE, PATCHED_NEW]
CORNER = (11.019, 10.063, 12.0, 10.081)
CASES = {
    "base": [BASE_MOVE, NARROW_M3],
    "clean": PATCHED + [NARROW_M3],
    "corner": PATCHED + [NARROW_M3, (M2, CORNER)],
    "pin": PATCHED + [NARROW_M3, ((M2[0], 251), CORNER)],
    "moved": PATCHED + [(M3, (8.0, 8.3, 8.5, 8.312))],
    "parallel": PATCHED + [NARROW_M3, (M2, (8.991, 10.063, 11.009, 10.081))],
}


def write(name, shapes, folder):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("clip_case")
    for (layer, datatype), box in COMMON + shapes + [(DIEAREA, DIE)]:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(os.path.join(folder, f"{name}.gds"))


if __name__ == "__main__":
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, shapes in CASES.items():
        write(name, shapes, folder)

    # cut: the base's GDS stopped halfway, as a stream that was killed
    with open(os.path.join(folder, "base.gds"), "rb") as handle:
        data = handle.read()
    with open(os.path.join(folder, "cut.gds"), "wb") as handle:
        handle.write(data[:len(data) // 2])
