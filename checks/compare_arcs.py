#!/usr/bin/env python3
"""Hold the arcs of hhe's Liberty view to those of its own timing at one corner."""

import argparse
import re
import sys

RELATIVE = 0.05
ABSOLUTE = 0.050
RING_BITS = [f"data[{bit}]" for bit in range(40)] + ["valid", "step"]
RING_ARCS = {"in": ("setup", "hold"), "out": ("clock_to_output_max", "clock_to_output_min")}

# The neighbour's ring_out_* arcs are timed into 10 fF (set_load in the
# functional constraints), so no ring_in_* pin may present more.
RING_IN_CAPACITANCE = 0.010
CAPACITANCE_UNITS = {"pf": 1.0, "ff": 1e-3}


def read_arcs(path):
    arcs = {}
    for line in open(path):
        port, arc, value = line.split()
        arcs[(port, arc)] = float(value)
    return arcs


def ring_in_capacitance(path):
    """Each ring_in_* pin's capacitance in pF, from the view's Liberty."""
    text = open(path).read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).lower() not in CAPACITANCE_UNITS:
        sys.exit(f"{path}: no capacitive_load_unit in pF or fF")
    scale = float(unit.group(1)) * CAPACITANCE_UNITS[unit.group(2).lower()]
    headers = list(re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text))
    found = {}
    for header, following in zip(headers, headers[1:] + [None]):
        name = header.group(1)
        if not name.startswith("ring_in_"):
            continue
        body = text[header.end():following.start() if following else len(text)]
        value = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", body, re.M)
        if value:
            found[name] = float(value.group(1)) * scale
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("view")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", help="the view's Liberty, for the ring_in_* capacitance")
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
    summary = (f"{args.corner}: {len(netlist)} arcs, {failures} outside the tolerance, "
               f"closest {port} {arc}, {difference:+.3f} ns of {allowed:.3f} allowed")

    if args.liberty:
        loads = ring_in_capacitance(args.liberty)
        for bit in RING_BITS:
            name = f"ring_in_{bit}"
            if name not in loads:
                print(f"FAIL {args.corner} {name}: no capacitance in {args.liberty}")
                failures += 1
            elif loads[name] > RING_IN_CAPACITANCE:
                print(f"FAIL {args.corner} {name}: capacitance {loads[name] * 1e3:.1f} fF "
                      f"(at most {RING_IN_CAPACITANCE * 1e3:.0f})")
                failures += 1
        if loads:
            worst = max(loads, key=loads.get)
            over = sum(1 for value in loads.values() if value > RING_IN_CAPACITANCE)
            summary += (f", ring_in capacitance {over} of {len(loads)} over {RING_IN_CAPACITANCE * 1e3:.0f} fF, "
                        f"worst {worst} {loads[worst] * 1e3:.1f} fF")

    print(summary)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
