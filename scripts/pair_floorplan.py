#!/usr/bin/env python3
"""Outline, macro places, pins and supply pitches of hhe_pair, from the abstract LEF of hhe."""

import argparse
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
# The core keeps the rails and cells off the die edge, where the pins are.
CORE_INSET_X = round(10 * SITE_WIDTH, 3)
CORE_INSET_Y = ROW_HEIGHT

# Ports that both copies share enter at the seam, so that each reaches its
# two macro pins over equal lengths.
SHARED = ["clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "scan_en", "scan_mode"]

RING = re.compile(r"ring_(in|out)_")

# Supply stripes. TopMetal2 runs east to west in VSS and VDD pairs, with the
# first pair 1 um above the south edge. Its pitch is stretched from about
# 18.6 um until the last pair ends 1 um below the north edge, so that each pin
# margin holds one whole pair. TopMetal1 runs south to north in VDD and VSS
# pairs from the west margin, and its pitch is stretched from about 40 um
# until the last pair lies in the east margin, 4 um clear of the engine.
# "first" and "last_from_edge" place the centre of the first net's stripe.
STRIPE = {"width": 5.0, "spacing": 2.0, "pitch": 18.6, "first": 3.5, "last_from_edge": 10.5, "slack": 0.25}
STRAP = {"width": 2.2, "spacing": 2.0, "pitch": 40.0, "first": 6.4, "last_from_edge": 10.6, "slack": 0.45}
GRID = 0.005


def read_lef(path, macro):
    """Size and signal pins of one macro: {name: (layer, x0, y0, x1, y1)}."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                layer = None
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins.pop(pin, None)
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer and pin not in pins:
                pins[pin] = (layer, *map(float, words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[:2] == ["END", macro]:
                break
    if size is None:
        sys.exit(f"{path}: no macro {macro}")
    return size, pins


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def stretch(extent, core_start, rule):
    """Pitch and offset (from the core edge) of a stripe set that starts and
    ends at its rule's places in a die of this extent."""
    span = extent - rule["last_from_edge"] - rule["first"]
    count = round(span / rule["pitch"])
    pitch = snap(span / count, GRID)
    if abs(count * pitch - span) > rule["slack"]:
        sys.exit(f"no pitch near {rule['pitch']} um spans {span:.3f} um")
    return pitch, round(rule["first"] - core_start, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--variant", choices=["r0", "mx"], required=True)
    parser.add_argument("--margin-x", type=float, required=True)
    parser.add_argument("--margin-y", type=float, required=True)
    parser.add_argument("--make", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef, "hhe")
    margin_x = snap(args.margin_x, SITE_WIDTH)
    margin_y = snap(args.margin_y, ROW_HEIGHT)
    die_x = round(2 * width + 2 * margin_x, 3)
    die_y = round(height + 2 * margin_y, 3)
    mirrored = args.variant == "mx"
    orient = "MX" if mirrored else "R0"
    seam = round(margin_x + width, 3)
    origins = {"u_hhe0": (margin_x, margin_y), "u_hhe1": (seam, margin_y)}

    def to_pair(instance, x, y):
        """A point of the macro's own frame, placed in the pair."""
        x0, y0 = origins[instance]
        return round(x0 + x, 3), round(y0 + (height - y if mirrored else y), 3)

    # MX turns the macro's south pin edge to the north, and the pair's own
    # pins follow it to that edge.
    pin_edge = "north" if mirrored else "south"
    pin_y = die_y if mirrored else 0.0
    placed = []

    def edge_pin(name, layer, x):
        placed.append((name, layer, pin_edge, round(x, 3), pin_y))

    for name, (layer, x0, y0, x1, y1) in sorted(pins.items()):
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        if RING.match(name):
            if name.startswith("ring_in_"):
                placed.append((name, layer, "west", 0.0, to_pair("u_hhe0", x, y)[1]))
            else:
                placed.append((name, layer, "east", die_x, to_pair("u_hhe1", x, y)[1]))
        elif name.startswith("s_axi_"):
            edge_pin("s0_" + name[2:], layer, to_pair("u_hhe0", x, y)[0])
            edge_pin("s1_" + name[2:], layer, to_pair("u_hhe1", x, y)[0])
        elif name.startswith("scan_in["):
            edge_pin(name, layer, to_pair("u_hhe0", x, y)[0])
        elif name.startswith("scan_out["):
            edge_pin(name, layer, to_pair("u_hhe1", x, y)[0])
        elif name not in SHARED:
            sys.exit(f"{args.lef}: pin {name} has no place in the pair")

    # shared ports keep their offsets from clk_core, which sits on the seam
    clock_x = sum(pins["clk_core"][1:5:2]) / 2
    for name in SHARED:
        layer, x0, _, x1, _ = pins[name]
        edge_pin(name, layer, seam + (x0 + x1) / 2 - clock_x)

    with open(args.make, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_x} {die_y}\n")
        out.write(f"export CORE_AREA = {CORE_INSET_X} {CORE_INSET_Y} "
                  f"{round(die_x - CORE_INSET_X, 3)} {round(die_y - CORE_INSET_Y, 3)}\n")

    stripe_pitch, stripe_offset = stretch(die_y, CORE_INSET_Y, STRIPE)
    strap_pitch, strap_offset = stretch(die_x, CORE_INSET_X, STRAP)

    with open(args.tcl, "w") as out:
        out.write(f"set pair_variant {args.variant}\n")
        out.write(f"set pair_seam {seam}\n")
        out.write("set pair_macros {\n")
        for instance, (x, y) in origins.items():
            out.write(f"    {{{instance} {x} {y} {orient}}}\n")
        out.write("}\n")
        out.write("set pair_pins {\n")
        for name, layer, edge, x, y in placed:
            out.write(f"    {{{name} {layer} {edge} {x} {y}}}\n")
        out.write("}\n")
        out.write(f"set pair_stripes {{{STRIPE['width']} {STRIPE['spacing']} {stripe_pitch} {stripe_offset}}}\n")
        out.write(f"set pair_straps {{{STRAP['width']} {STRAP['spacing']} {strap_pitch} {strap_offset}}}\n")
        # clock pins of both copies, for the split
        out.write("set pair_clock_pins {\n")
        for name in ("clk_core", "clk_fabric"):
            layer, x0, y0, x1, y1 = pins[name]
            for instance in origins:
                x, y = to_pair(instance, (x0 + x1) / 2, (y0 + y1) / 2)
                out.write(f"    {{{instance} {name} {x} {y}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
