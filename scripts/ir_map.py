#!/usr/bin/env python3
"""A PNG map of one level: each cell's footprint shaded by its static drop on one rail (--by drop), with the worst
cells numbered and listed, or coloured by its unit (--by unit). Reads the routed DEF, the LEFs and the sign-off's
ir/NET.voltage.csv and ir/NET.tcl; writes the PNG itself (zlib, struct)."""

import argparse
import collections
import os
import struct
import zlib

import numpy as np

from ir_load import (DEFAULT_LEFS, PHYSICAL_UNIT, cell_class, fail, opened, rail_files, read_def, read_lef, read_tcl,
                     read_voltages, units_of)

# 5x7 bitmap font: seven rows of five bits each, left bit first
FONT = {
    "0": "0E1113151911 0E", "1": "040C0404040 40E", "2": "0E110102040 81F", "3": "1F020402011 10E",
    "4": "02060A121F0 202", "5": "1F101E01011 10E", "6": "060810 1E11110E", "7": "1F010204080 808",
    "8": "0E11110E111 10E", "9": "0E11110F010 20C", "A": "0E11111F111 111", "B": "1E11111E111 11E",
    "C": "0E111010101 10E", "D": "1C121111111 21C", "E": "1F10101E101 01F", "F": "1F10101E101 010",
    "G": "0E111017111 10F", "H": "1111111F111 111", "I": "0E040404040 40E", "J": "070202020 2120C",
    "K": "11121418141 211", "L": "10101010101 01F", "M": "111B1515111 111", "N": "11111915131 111",
    "O": "0E111111111 10E", "P": "1E11111E101 010", "Q": "0E111111151 20D", "R": "1E11111E141 211",
    "S": "0F10100E010 11E", "T": "1F040404040 404", "U": "11111111111 10E", "V": "11111111110 A04",
    "W": "11111115151 50A", "X": "11110A040A1 111", "Y": "1111110A040 404", "Z": "1F010204081 01F",
    "a": "00000E010F1 10F", "b": "10101619111 11E", "c": "00000E10101 10E", "d": "01010D13111 10F",
    "e": "00000E111F1 00E", "f": "0609081C080 808", "g": "000F11110F0 10E", "h": "10101619111 111",
    "i": "04000C04040 40E", "j": "02000602021 20C", "k": "10101214181 412", "l": "0C040404040 40E",
    "m": "00001A15151 111", "n": "00001619111 111", "o": "00000E11111 10E", "p": "00001E111E1 010",
    "q": "00000D130F0 101", "r": "00001619101 010", "s": "00000E100E0 11E", "t": "08081C08080 906",
    "u": "00001111111 30D", "v": "00001111110 A04", "w": "00001111151 50A", "x": "0000110A040 A11",
    "y": "000011110F0 10E", "z": "00001F02040 81F", " ": "00000000000 000", ".": "00000000000 C0C",
    ",": "000000000C0 408", "-": "0000001F000 000", "_": "00000000000 01F", "%": "18190204081 303",
    "(": "02040808080 402", ")": "08040202020 408", "/": "00010204081 000", ":": "000C0C000C0 C00",
    "+": "0004041F040 400", "=": "00001F001F0 000", "[": "0E080808080 80E", "]": "0E020202020 20E",
    "#": "0A0A1F0A1F0 A0A", "<": "02040810080 402", ">": "08040201020 408", "*": "0004150E150 400",
    "$": "040F140E051 E04", "?": "0E110102040 004", "'": "04040800000 000",
}
GLYPHS = {}
for char, code in FONT.items():
    code = code.replace(" ", "")
    if len(char) == 1 and len(code) == 14:
        rows = [int(code[i:i + 2], 16) for i in range(0, 14, 2)]
        GLYPHS[char] = np.array([[(row >> (4 - bit)) & 1 for bit in range(5)] for row in rows], dtype=bool)

WHITE, BLACK, GREY, LIGHT = (255, 255, 255), (0, 0, 0), (200, 200, 200), (232, 232, 232)
STOPS = [(0.0, (40, 60, 190)), (0.25, (40, 160, 225)), (0.5, (60, 190, 80)), (0.75, (245, 215, 40)),
         (1.0, (215, 30, 30))]
PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
           (227, 119, 194), (23, 190, 207), (188, 189, 34), (90, 90, 90), (255, 187, 120), (152, 223, 138),
           (174, 199, 232), (197, 176, 213)]


def colours(fractions):
    fractions = np.clip(fractions, 0.0, 1.0)
    return np.stack([np.interp(fractions, [s[0] for s in STOPS], [s[1][c] for s in STOPS]) for c in range(3)],
                    axis=-1).astype(np.uint8)


def text_width(text, scale):
    return len(text) * 6 * scale - scale


def text(img, x, y, string, scale=2, colour=BLACK, back=None):
    """Writes STRING with its top left corner at (x, y); BACK paints a box behind it."""
    x, y = int(x), int(y)
    if back is not None:
        box(img, x - scale, y - scale, x + text_width(string, scale) + scale, y + 8 * scale, back)
    for char in string:
        glyph = np.kron(GLYPHS.get(char, GLYPHS["?"]), np.ones((scale, scale), dtype=bool))
        h, w = glyph.shape
        if 0 <= y and y + h <= img.shape[0] and 0 <= x and x + w <= img.shape[1]:
            img[y:y + h, x:x + w][glyph] = colour
        x += 6 * scale


def box(img, x0, y0, x1, y1, colour):
    x0, x1 = sorted((max(0, int(round(x0))), min(img.shape[1], int(round(x1)))))
    y0, y1 = sorted((max(0, int(round(y0))), min(img.shape[0], int(round(y1)))))
    img[y0:y1, x0:x1] = colour


def outline(img, x0, y0, x1, y1, colour, width=2):
    box(img, x0, y0, x1, y0 + width, colour)
    box(img, x0, y1 - width, x1, y1, colour)
    box(img, x0, y0, x0 + width, y1, colour)
    box(img, x1 - width, y0, x1, y1, colour)


def line(img, xa, ya, xb, yb, colour, width=1):
    count = int(max(abs(xb - xa), abs(yb - ya))) + 1
    xs = np.rint(np.linspace(xa, xb, count)).astype(int)
    ys = np.rint(np.linspace(ya, yb, count)).astype(int)
    for dx in range(-(width // 2), width // 2 + 1):
        for dy in range(-(width // 2), width // 2 + 1):
            keep = (xs + dx >= 0) & (xs + dx < img.shape[1]) & (ys + dy >= 0) & (ys + dy < img.shape[0])
            img[ys[keep] + dy, xs[keep] + dx] = colour


def ring(img, cx, cy, radius, colour, width):
    yy, xx = np.ogrid[-radius - width:radius + width + 1, -radius - width:radius + width + 1]
    mask = np.abs(np.hypot(xx, yy) - radius) <= width / 2
    for dy, dx in zip(*np.nonzero(mask)):
        px, py = int(cx) + dx - radius - width, int(cy) + dy - radius - width
        if 0 <= px < img.shape[1] and 0 <= py < img.shape[0]:
            img[py, px] = colour


def write_png(path, img):
    height, width, _ = img.shape
    raw = np.hstack([np.zeros((height, 1), dtype=np.uint8), img.reshape(height, width * 3)]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def cover(design, cells, to_px):
    """Pixels (rows, columns) under the footprints of CELLS, and which cell each one belongs to."""
    px0, py1 = to_px(design["x0"][cells], design["y0"][cells])
    px1, py0 = to_px(design["x1"][cells], design["y1"][cells])
    c0, r0 = np.floor(px0).astype(int), np.floor(py0).astype(int)
    widths = np.maximum(1, np.ceil(px1).astype(int) - c0)
    heights = np.maximum(1, np.ceil(py1).astype(int) - r0)
    counts = widths * heights
    owner = np.repeat(np.arange(len(cells)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    return r0[owner] + offset // widths[owner], c0[owner] + offset % widths[owner], owner


def read_bumps(path, rail):
    pads = []
    with opened(path) as handle:
        if handle.readline().split() != ["net", "x_um", "y_um", "pad_um"]:
            fail(f"{path}:1: header is not 'net x_um y_um pad_um'")
        for number, row in enumerate(handle, 2):
            words = row.split()
            try:
                if len(words) != 4:
                    raise ValueError
                if words[0] == rail:
                    pads.append((float(words[1]), float(words[2]), float(words[3])))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {row.strip()}")
    if not pads:
        fail(f"{path}: no bump of {rail}")
    return pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS)
    parser.add_argument("--ir-dir", help="sign-off folder holding ir/NET.voltage.csv and ir/NET.tcl (--by drop)")
    parser.add_argument("--rail", default="VSS", choices=["VDD", "VSS"])
    parser.add_argument("--by", default="drop", choices=["drop", "unit"])
    parser.add_argument("--bumps", help="bumps.txt of the top (net x_um y_um pad_um); pads of --rail are drawn")
    parser.add_argument("--worst", type=int, default=10, help="cells numbered on the map and listed")
    parser.add_argument("--depth", type=int, default=1, help="name parts that make a unit (--by unit)")
    parser.add_argument("--size", type=int, default=1400, help="pixels along the die's long side")
    parser.add_argument("--title", help="first line of the picture; default design and rail")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()
    if args.by == "drop" and not args.ir_dir:
        fail("--by drop needs --ir-dir")

    masters = read_lef(args.lef)
    if args.by == "drop":
        csv_path, tcl_path = rail_files(args.ir_dir, args.rail)
        supply, _, sources = read_tcl(tcl_path)
        drops = read_voltages(csv_path, args.rail, supply)
        pads = read_bumps(args.bumps, args.rail) if args.bumps else []
    design = read_def(args.def_file, masters, nets=args.by == "unit")
    name = design.get("design", "?")
    classes = [cell_class(cell, master, masters) for cell, master in zip(design["names"], design["masters"])]
    macro = np.array([kind == "macros" for kind in classes])
    cells = np.flatnonzero(~macro)
    macros = np.flatnonzero(macro)

    dx0, dy0, dx1, dy1 = design["die"]
    scale = args.size / max(dx1 - dx0, dy1 - dy0)
    map_w, map_h = int(np.ceil((dx1 - dx0) * scale)), int(np.ceil((dy1 - dy0) * scale))
    left, top, gap = 16, 64, 80
    legend_x = left + map_w + gap
    width, height = max(legend_x + 330, left + 1000), top + max(map_h, 600) + 24
    img = np.full((height, width, 3), 255, dtype=np.uint8)

    def to_px(x, y):
        return left + (np.asarray(x) - dx0) * scale, top + (dy1 - np.asarray(y)) * scale

    rows, columns, owner = cover(design, cells, to_px)
    if args.by == "drop":
        missing = [cell for cell in drops if cell not in design["index"]]
        if missing:
            fail(f"{len(missing)} instances of {csv_path} are not in {args.def_file}, e.g. {missing[0]}")
        drop = np.full(len(design["names"]), -1.0)
        for cell, (_, _, value) in drops.items():
            drop[design["index"][cell]] = value
        shaded = drop[cells] >= 0
        if not shaded.any():
            fail(f"no cell of {args.def_file} has a voltage in {csv_path}")
        worst = drop[cells].max()
        if worst <= 0:
            fail(f"{csv_path}: no drop anywhere (worst {worst * 1e3:.3f} mV)")
        values = np.full((height, width), -1.0)
        np.maximum.at(values, (rows, columns), drop[cells][owner])
        painted = values >= 0
        img[painted] = colours(values[painted] / worst)
    else:
        units = units_of(design, masters, classes, args.depth)
        counts = collections.Counter(unit for unit, kind in zip(units, classes) if kind not in ("macros",))
        ranked = [unit for unit, _ in counts.most_common() if unit != PHYSICAL_UNIT]
        if not ranked:
            fail(f"{args.def_file}: no cell other than fill and tap cells")
        shown = ranked[:len(PALETTE) - 1] if len(ranked) > len(PALETTE) else ranked
        colour_of = {unit: PALETTE[i] for i, unit in enumerate(shown)}
        colour_of[PHYSICAL_UNIT] = LIGHT
        table = np.array([colour_of.get(units[i], PALETTE[-1]) for i in cells], dtype=np.uint8)
        physical = np.array([units[i] == PHYSICAL_UNIT for i in cells])
        first = physical[owner]
        img[rows[first], columns[first]] = table[owner[first]]
        img[rows[~first], columns[~first]] = table[owner[~first]]

    # macros: partitions at the top, register files in the partition; their names go on last
    for i in macros:
        (x0, y1), (x1, y0) = to_px(design["x0"][i], design["y0"][i]), to_px(design["x1"][i], design["y1"][i])
        box(img, x0, y0, x1, y1, GREY)
        outline(img, x0, y0, x1, y1, BLACK, 2)
    outline(img, *to_px(dx0, dy1), *to_px(dx1, dy0), BLACK, 1)

    def macro_labels():
        for i in macros:
            (x0, y1), (x1, y0) = to_px(design["x0"][i], design["y0"][i]), to_px(design["x1"][i], design["y1"][i])
            macro_label(i, x0, y0, x1, y1)

    def macro_label(i, x0, y0, x1, y1):
        labels = [design["names"][i].split(".")[0]]
        if args.by == "drop" and design["names"][i] in drops:
            labels += [f"{args.rail} pin", f"{drops[design['names'][i]][2] * 1e3:.2f} mV"]
        size = 2 if max(text_width(label, 2) for label in labels) < x1 - x0 + 20 else 1
        for k, label in enumerate(labels):
            if text_width(label, size) < x1 - x0 + 20:
                text(img, (x0 + x1 - text_width(label, size)) / 2, (y0 + y1) / 2 + (k - len(labels) / 2) * 10 * size,
                     label, size, BLACK, WHITE)

    if args.by == "drop":
        for layer, x0, y0, x1, y1 in sources:
            (px0, py1), (px1, py0) = to_px(x0, y0), to_px(x1, y1)
            cx, cy = (px0 + px1) / 2, (py0 + py1) / 2
            half = max(2.0, (px1 - px0) / 2)
            box(img, cx - half - 1, cy - half - 1, cx + half + 1, cy + half + 1, WHITE)
            box(img, cx - half, cy - half, cx + half, cy + half, BLACK)
        for x, y, pad in pads:
            (px0, py1), (px1, py0) = to_px(x - pad / 2, y - pad / 2), to_px(x + pad / 2, y + pad / 2)
            outline(img, px0 - 1, py0 - 1, px1 + 1, py1 + 1, WHITE, 4)
            outline(img, px0, py0, px1, py1, BLACK, 2)

        ranked = sorted((i for i in cells if drop[i] >= 0 and classes[i] != "fill/tap/decap"),
                        key=lambda i: (-drop[i], design["names"][i]))[:args.worst]
        if not ranked:
            fail(f"{csv_path}: no cell other than fill and tap cells has a voltage")
        # the numbers stand in a column right of the die, at the height of their cells where they fit
        spots = [to_px((design["x0"][i] + design["x1"][i]) / 2, (design["y0"][i] + design["y1"][i]) / 2)
                 for i in ranked]
        order = sorted(range(len(ranked)), key=lambda k: spots[k][1])
        step, label_y = 20, {}
        floor = top - step
        for k in order:
            label_y[k] = max(spots[k][1] - 7, floor + step)
            floor = label_y[k]
        overflow = floor + 14 - (top + map_h)
        if overflow > 0:
            for k in order:
                label_y[k] -= overflow
        label_x = left + map_w + 14
        for k in order:
            sx, sy = spots[k]
            for colour, width_ in ((WHITE, 3), (BLACK, 1)):
                line(img, sx + 8, sy, label_x - 4, label_y[k] + 7, colour, width_)
        for k in order:
            sx, sy = spots[k]
            ring(img, sx, sy, 7, WHITE, 4)
            ring(img, sx, sy, 7, BLACK, 2)
            text(img, label_x, label_y[k], str(k + 1), 2, BLACK, WHITE)

        # legend: the colour bar with its ends and quarters, then the keys
        bar_top, bar_h, bar_x = top + 30, 400, legend_x + 10
        text(img, legend_x, top, f"{args.rail} drop, mV", 2)
        fractions = np.linspace(1, 0, bar_h)
        img[bar_top:bar_top + bar_h, bar_x:bar_x + 34] = colours(fractions)[:, None, :]
        outline(img, bar_x - 1, bar_top - 1, bar_x + 35, bar_top + bar_h + 1, BLACK, 1)
        for fraction in (1, 0.75, 0.5, 0.25, 0):
            y = bar_top + (1 - fraction) * (bar_h - 1)
            box(img, bar_x + 34, y, bar_x + 42, y + 1, BLACK)
            value = fraction * worst * 1e3
            label = f"{value:.2f} ({100 * value / 1e3 / supply:.2f} %)" if fraction in (0, 1) else f"{value:.2f}"
            text(img, bar_x + 48, y - 7, label, 2)
        keys = top + 30 + bar_h + 24
        if pads:
            outline(img, bar_x, keys, bar_x + 24, keys + 24, BLACK, 2)
            text(img, bar_x + 34, keys + 5, f"{args.rail} bump pad", 2)
            keys += 34
        box(img, bar_x + 9, keys + 6, bar_x + 15, keys + 12, BLACK)
        text(img, bar_x + 34, keys + 2, "ideal source", 2)
        keys += 28
        ring(img, bar_x + 12, keys + 8, 7, BLACK, 2)
        text(img, bar_x + 34, keys + 2, f"worst {len(ranked)} cells", 2)
        keys += 28
        box(img, bar_x, keys, bar_x + 24, keys + 16, GREY)
        outline(img, bar_x, keys, bar_x + 24, keys + 16, BLACK, 2)
        text(img, bar_x + 34, keys + 1, "macro", 2)
        keys += 28
        outline(img, bar_x, keys, bar_x + 24, keys + 16, BLACK, 1)
        text(img, bar_x + 34, keys + 1, "no cell", 2)
        text(img, left, 8, args.title or f"{name} {args.rail}: static drop at virus power, "
             f"worst {worst * 1e3:.2f} mV = {100 * worst / supply:.2f} % of {supply:g} V", 2)
        text(img, left, 34, f"{csv_path}, {scale:.2f} px/um", 2)

        print(f"{name} {args.rail}: worst {len(ranked)} cells (fill and tap left out) of {csv_path}")
        print(f"{'#':>3}  {'instance':<44} {'master':<22} {'x um':>8} {'y um':>8} {'drop mV':>8} "
              f"{'% of ' + format(supply, 'g') + ' V':>9}")
        for k, i in enumerate(ranked, 1):
            x, y, value = drops[design["names"][i]]
            print(f"{k:>3}  {design['names'][i]:<44} {design['masters'][i]:<22} {x:>8.3f} {y:>8.3f} "
                  f"{value * 1e3:>8.3f} {100 * value / supply:>9.3f}")
    else:
        text(img, left, 8, args.title or f"{name}: cells by unit (buffers and synthesis cells by the cells they drive)",
             2)
        text(img, left, 34, f"{args.def_file}, {scale:.2f} px/um", 2)
        keys = top
        legend = shown + ([f"other ({len(ranked) - len(shown)} units)"] if len(shown) < len(ranked) else [])
        for k, unit in enumerate(legend + [PHYSICAL_UNIT, "macro"]):
            colour = colour_of.get(unit, PALETTE[-1] if unit != "macro" else GREY)
            box(img, legend_x, keys, legend_x + 24, keys + 16, colour)
            outline(img, legend_x, keys, legend_x + 24, keys + 16, BLACK, 1)
            count = f" {counts[unit]}" if unit in counts else ""
            text(img, legend_x + 32, keys + 1, f"{unit}{count}", 2)
            keys += 26
        print(f"{name}: {len(cells)} cells; by unit: "
              + ", ".join(f"{unit} {counts[unit]}" for unit in ranked + [PHYSICAL_UNIT]))

    macro_labels()
    write_png(args.out, img)
    print(f"wrote {args.out} ({width} x {height} px, {scale:.2f} px/um)")


if __name__ == "__main__":
    main()
