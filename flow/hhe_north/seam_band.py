#!/usr/bin/env python3
"""A flat band of the stack's GDS across the seam, for the kit's deck."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--seam", type=float, required=True)
    parser.add_argument("--half", type=float, default=20.0, help="band height on each side of the seam, um")
    parser.add_argument("--lower-only", action="store_true", help="leave the mirrored copy out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # The band without the upper copy is the reference: whatever the deck
    # finds there is the lower copy's own, or comes from the cut lines.
    if args.lower_only:
        for inst in list(top.each_inst()):
            if inst.cell.name == "hhe" and inst.dcplx_trans.is_mirror():
                inst.delete()

    # The band is flattened into a fresh layout, so the deck sees no cell
    # that the cut has changed under its kit name.
    box = db.DBox(top.dbbox().left - 1, args.seam - args.half, top.dbbox().right + 1, args.seam + args.half)
    band = layout.cell(layout.clip(top.cell_index(), box.to_itype(layout.dbu)))
    band.flatten(True)
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell("seam")
    for index in layout.layer_indexes():
        cell.shapes(flat.layer(layout.get_info(index))).insert(band.shapes(index))
    flat.write(args.out)
    print(f"{args.out}: {cell.dbbox()}")


if __name__ == "__main__":
    main()
