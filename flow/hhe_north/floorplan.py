#!/usr/bin/env python3
"""Outline, macro places, pins and supply pitches of hhe_north, from the abstract LEF of hhe."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from pair_floorplan import CORE_INSET_X, CORE_INSET_Y, GRID, ROW_HEIGHT, SITE_WIDTH, read_lef, snap  # noqa: E402

# Supply stripes, as in the pair: TopMetal2 pairs (VSS, VDD) east to west from
# 1 um above the south edge to 1 um below the north edge, and TopMetal1 pairs
# (VDD, VSS) south to north in the side margins. "first" and "last_from_edge"
# place the centre of the first net's stripe.
STRIPE = {"width": 5.0, "spacing": 2.0, "pitch": 18.6, "first": 3.5, "last_from_edge": 10.5, "slack": 0.25}
STRAP = {"width": 2.2, "spacing": 2.0, "pitch": 40.0, "first": 6.4, "last_from_edge": 10.6, "slack": 0.45}


def stretch(extent, core_start, rule):
    """Pitch and offset (from the core edge) of a stripe set that starts and
    ends at its rule's places in a die of this extent."""
    # Over the height of two engines the pitch nearest the rule can miss the
    # grid by more than the slack, so the next counts are tried in turn.
    span = extent - rule["last_from_edge"] - rule["first"]
    nearest = round(span / rule["pitch"])
    for count in (nearest, nearest - 1, nearest + 1, nearest - 2, nearest + 2):
        pitch = snap(span / count, GRID)
        if abs(count * pitch - span) <= rule["slack"]:
            break
    else:
        sys.exit(f"no pitch near {rule['pitch']} um spans {span:.3f} um")
    return pitch, round(rule["first"] - core_start, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--margin-x", type=float, required=True)
    parser.add_argument("--margin-y", type=float, required=True)
    parser.add_argument("--make", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef, "hhe")
    margin_x = snap(args.margin_x, SITE_WIDTH)
    margin_y = snap(args.margin_y, ROW_HEIGHT)
    die_x = round(width + 2 * margin_x, 3)
    die_y = round(2 * height + 2 * margin_y, 3)
    seam = round(margin_y + height, 3)

    # The upper copy is placed at MX with its outline directly on the lower
    # one's, so its north edge lies on the seam as well.
    copies = {"lower": ("u_lower", margin_y, "R0", "south", 0.0),
              "upper": ("u_upper", seam, "MX", "north", die_y)}

    def to_die(copy, x, y):
        _, y0, orient, _, _ = copies[copy]
        return round(margin_x + x, 3), round(y0 + (height - y if orient == "MX" else y), 3)

    placed = []
    for copy, (_, _, _, pin_edge, pin_y) in copies.items():
        for name, (layer, x0, y0, x1, y1) in sorted(pins.items()):
            x, y = to_die(copy, (x0 + x1) / 2, (y0 + y1) / 2)
            port = f"{copy}_{name}"
            if name.startswith("ring_in_"):
                placed.append((port, layer, "west", 0.0, y))
            elif name.startswith("ring_out_"):
                placed.append((port, layer, "east", die_x, y))
            else:
                placed.append((port, layer, pin_edge, x, pin_y))

    with open(args.make, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_x} {die_y}\n")
        out.write(f"export CORE_AREA = {CORE_INSET_X} {CORE_INSET_Y} "
                  f"{round(die_x - CORE_INSET_X, 3)} {round(die_y - CORE_INSET_Y, 3)}\n")

    stripe_pitch, stripe_offset = stretch(die_y, CORE_INSET_Y, STRIPE)
    strap_pitch, strap_offset = stretch(die_x, CORE_INSET_X, STRAP)

    with open(args.tcl, "w") as out:
        out.write(f"set north_seam {seam}\n")
        out.write("set north_macros {\n")
        for instance, y, orient, _, _ in copies.values():
            out.write(f"    {{{instance} {margin_x} {y} {orient}}}\n")
        out.write("}\n")
        out.write("set north_pins {\n")
        for name, layer, edge, x, y in placed:
            out.write(f"    {{{name} {layer} {edge} {x} {y}}}\n")
        out.write("}\n")
        out.write(f"set north_stripes {{{STRIPE['width']} {STRIPE['spacing']} {stripe_pitch} {stripe_offset}}}\n")
        out.write(f"set north_straps {{{STRAP['width']} {STRAP['spacing']} {strap_pitch} {strap_offset}}}\n")


if __name__ == "__main__":
    main()
