#!/usr/bin/env python3
"""Density of each fill layer of a GDS over the die and in its sparsest window.

For Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 it merges the drawn
shapes with the filler datatype and reports the share of the top cell's
box that they cover, and the lowest and highest share in square windows
(800 um, the kit's window rules' size) stepped by half a window from the
south-west corner, with the last row and column set flush with the north
and east edges. These figures describe the layout; the sign-off command's
density check judges it. The script fails on an empty layout or a layer
that it can't read.
"""

import argparse
import sys

import klayout.db as db

# name: (layer, drawn datatype, filler datatype)
LAYERS = {
    "Activ": (1, 0, 22),
    "Metal1": (8, 0, 22),
    "Metal2": (10, 0, 22),
    "Metal3": (30, 0, 22),
    "Metal4": (50, 0, 22),
    "Metal5": (67, 0, 22),
    "TopMetal1": (126, 0, 22),
    "TopMetal2": (134, 0, 22),
}


def starts(low, high, size, step):
    if high - low <= size:
        return [low]
    points = list(range(low, high - size, step))
    points.append(high - size)
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--window", type=float, default=800.0, help="window side, um")
    parser.add_argument("--top", help="top cell, if the file has several")
    parser.add_argument("--across-y", type=float, help="also the lowest window across this line, um (a seam)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None or top.bbox().empty():
        sys.exit(f"density: {args.gds}: no top cell or an empty one")
    die = top.bbox()
    um = 1.0 / layout.dbu
    size = round(args.window * um)
    step = size // 2
    windows = [db.Box(x, y, x + min(size, die.width()), y + min(size, die.height()))
               for x in starts(die.left, die.right, size, step)
               for y in starts(die.bottom, die.top, size, step)]

    print(f"density: {args.gds}, {top.name}, die {die.width() / um:.2f} x {die.height() / um:.2f} um, "
          f"{len(windows)} windows of {args.window:g} um")
    seam = None if args.across_y is None else round(args.across_y * um)
    if seam is not None and not any(w.bottom < seam < w.top for w in windows):
        sys.exit(f"density: no window lies across y = {args.across_y} um")
    print(f"{'layer':<10} {'die':>7} {'lowest window':>14} {'at (um)':>20} {'highest window':>15}"
          + ("" if seam is None else f" {'lowest across the seam':>23}"))
    for name, (number, drawn, filler) in LAYERS.items():
        shapes = db.Region()
        for datatype in (drawn, filler):
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes += db.Region(top.begin_shapes_rec(index))
        shapes.merge()
        overall = shapes.area(die) / die.area()
        shares = []
        for window in windows:
            shares.append((shapes.area(window) / window.area(), window))
        low, low_window = min(shares, key=lambda item: item[0])
        high = max(share for share, _ in shares)
        where = f"({low_window.left / um:.0f}, {low_window.bottom / um:.0f})"
        line = f"{name:<10} {100 * overall:6.2f}% {100 * low:13.2f}% {where:>20} {100 * high:14.2f}%"
        if seam is not None:
            across = min(share for share, window in shares if window.bottom < seam < window.top)
            line += f" {100 * across:22.2f}%"
        print(line)


if __name__ == "__main__":
    main()
