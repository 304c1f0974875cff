#!/usr/bin/env python3
"""Hold the arcs of hhe's Liberty view to those of its own timing at one corner."""

import argparse
import sys

RELATIVE = 0.05
ABSOLUTE = 0.050
RING_BITS = [f"data[{bit}]" for bit in range(40)] + ["valid", "step"]
RING_ARCS = {"in": ("setup", "hold"), "out": ("clock_to_output_max", "clock_to_output_min")}


def read_arcs(path):
    arcs = {}
    for line in open(path):
        port, arc, value = line.split()
        arcs[(port, arc)] = float(value)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("view")
    parser.add_argument("netlist")
    args = parser.parse_args()

    view = read_arcs(args.view)
    netlist = read_arcs(args.netlist)
    missing = [f"ring_{side}_{bit} {arc}" for side, arcs in RING_ARCS.items() for bit in RING_BITS
               for arc in arcs if (f"ring_{side}_{bit}", arc) not in netlist]
    if missing:
        sys.exit(f"{args.corner}: the netlist has no arc for {', '.join(missing[:6])}")

    failures = 0
    worst_margin, worst_arc = None, None
    for key in sorted(set(view) | set(netlist)):
        if key not in view or key not in netlist:
            where = "view" if key not in view else "netlist"
            print(f"FAIL {args.corner} {key[0]} {key[1]}: missing from the {where}")
            failures += 1
            continue
        difference = view[key] - netlist[key]
        allowed = max(RELATIVE * abs(netlist[key]), ABSOLUTE)
        margin = allowed - abs(difference)
        if worst_margin is None or margin < worst_margin:
            worst_margin, worst_arc = margin, (key, difference, allowed)
        if margin < 0:
            print(f"FAIL {args.corner} {key[0]} {key[1]}: view {view[key]:.3f} ns, "
                  f"netlist {netlist[key]:.3f} ns, off by {difference:+.3f} (allowed {allowed:.3f})")
            failures += 1

    (port, arc), difference, allowed = worst_arc
    print(f"{args.corner}: {len(netlist)} arcs, {failures} outside the tolerance, "
          f"closest {port} {arc}, {difference:+.3f} ns of {allowed:.3f} allowed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
