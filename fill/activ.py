#!/usr/bin/env python3
"""Activ fill in the engine's GDS, in the space around the SRAMs that no cell takes.

Activ has no layer in the router's database, so this fill goes into the GDS
alone, as Activ:filler shapes in the design's top cell. It lies only where
no cell stands: inside the core, at least --keep um from every cell's
outline, so that it clears each cell's Activ, GatPoly, contacts and NWell
by the kit's fill rules (AFil.c 1.1 um to GatPoly and Cont, AFil.d 1.0 um
to NWell, AFil.c1 0.42 um to Activ). Squares of the sizes given, largest
first, stand on one grid with --space um between them (AFil.b 0.42 um);
each smaller size fills only what the larger ones left. The script fails
if the top cell already holds Activ:filler, or if no fill fits.
"""

import argparse
import sys

import klayout.db as db

ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
# Activ, GatPoly, Cont, NWell, pSD, nSD:block
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (31, 0), (14, 0), (7, 21)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--keep", type=float, default=1.2, help="distance from every cell's outline, um")
    parser.add_argument("--space", type=float, default=0.6, help="space between fill squares, um")
    parser.add_argument("--sizes", type=float, nargs="+", default=[5.0, 3.0, 2.0, 1.0])
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    um = 1.0 / layout.dbu
    filler = layout.layer(*ACTIV_FILLER)
    if not top.shapes(filler).is_empty():
        sys.exit(f"activ: {args.gds} already holds Activ:filler in {top.name}")

    # cells with a device layer anywhere inside; the metal fill's cell and
    # the vias have none
    device_layers = [layout.find_layer(*spec) for spec in DEVICE_LAYERS]
    device_layers = [index for index in device_layers if index is not None]
    with_devices = {}
    cells = db.Region()
    for inst in top.each_inst():
        index = inst.cell_index
        if index not in with_devices:
            cell = layout.cell(index)
            with_devices[index] = any(not cell.bbox(layer).empty() for layer in device_layers)
        if with_devices[index]:
            cells.insert(inst.bbox())
    cells.merge()
    x0, y0, x1, y1 = (round(v * um) for v in args.core)
    free = db.Region(db.Box(x0, y0, x1, y1)) - cells.sized(round(args.keep * um))
    free.merge()

    space = round(args.space * um)
    placed = db.Region()
    counts = []
    for size_um in args.sizes:
        size = round(size_um * um)
        pitch = size + space
        room = free - placed.sized(space)
        squares = db.Region()
        for polygon in room.each():
            box = polygon.bbox()
            # one grid for the whole die, so that the result follows from the layout alone
            start_x = -(-box.left // pitch) * pitch
            start_y = -(-box.bottom // pitch) * pitch
            for x in range(start_x, box.right - size + 1, pitch):
                for y in range(start_y, box.top - size + 1, pitch):
                    squares.insert(db.Box(x, y, x + size, y + size))
        # whole squares only: one that the room cuts is dropped
        kept = squares.inside(room)
        placed += kept
        counts.append((size_um, kept.count()))

    if placed.is_empty():
        sys.exit("activ: no Activ fill fits")
    top.shapes(filler).insert(placed)

    die = top.bbox()
    die_area = die.width() * die.height()
    activ = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV))).merged()
    before = activ.area() / die_area
    after = (activ + placed).merged().area() / die_area
    for size_um, count in counts:
        print(f"activ: {count} squares of {size_um:g} um")
    print(f"activ: {placed.area() / um / um:.0f} um2 of Activ:filler; Activ over the die "
          f"{100 * before:.2f}% before, {100 * after:.2f}% after")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
