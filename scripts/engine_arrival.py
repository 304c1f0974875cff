#!/usr/bin/env python3
"""Mean clock arrival at the engine's registers, from its sign-off report, for the pair's SDCs and port entries."""

import argparse
import json
import sys

CLOCKS = ("clk_core", "clk_fabric")
CORNERS = ("slow", "typ", "fast")
SHIFT_BUDGET = 20.0

# the pair's ports: names, clock, functional budget in ns, direction
PAIR_PORTS = [
    (["ring_in_*"], "clk_core", 2.55, "input"),
    (["ring_out_*"], "clk_core", 2.55, "output"),
    (["s0_axi_*", "s1_axi_*"], "clk_fabric", 7.3, "both"),
    (["rst_core_n"], "clk_core", 3.6, "input"),
    (["rst_fabric_n"], "clk_fabric", 3.6, "input"),
    (["scan_*"], "clk_core", 3.636, "both"),
]


def arrivals(figures):
    """{clock: {corner: ns}} of the functional mode, by the corner's leading word."""
    found = {clock: {} for clock in CLOCKS}
    for name, value in figures.items():
        for clock in CLOCKS:
            head = f"clock_arrival_{clock}_func_"
            if name.startswith(head) and name.endswith("_ns"):
                corner = name[len(head):].split("_")[0]
                if corner in CORNERS:
                    found[clock][corner] = value
    missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if corner not in found[clock]]
    if missing:
        sys.exit(f"the report has no clock arrival for {', '.join(missing)}")
    return found


def port_entries(found, source):
    """[[timing.port]] entries of the pair, counted from its clock pins.

    The pair's SDCs count each engine budget from the engines' register clock
    arrival E, which differs by corner, and sign-off holds the SDC to one
    window at every corner. An input's window is therefore [E slow, budget +
    E fast] and an output's [-E fast, budget - E slow].
    """
    lines = [
        "# hhe_pair port budgets at its own pins, written by scripts/engine_arrival.py",
        "# (make pair-arrival); do not edit.",
        f"# Source: {source}.",
        "# Each is the engine's budget moved by the engine's mean clock arrival,",
        "# since the pair has no registers, and holds at every corner.",
    ]
    for mode, budget_of in (("func", None), ("shift", SHIFT_BUDGET)):
        for names, clock, budget, direction in PAIR_PORTS:
            budget = budget if budget_of is None else budget_of
            slow = round(found[clock]["slow"], 3)
            fast = round(found[clock]["fast"], 3)
            lines += ["", "[[timing.port]]", f"name = {json.dumps(names)}", f'modes = ["{mode}"]']
            if direction in ("input", "both"):
                lines.append(f"input_ns = [{slow:.3f}, {fast + budget:.3f}]")
            if direction in ("output", "both"):
                lines.append(f"output_ns = [{-fast:.3f}, {budget - slow:.3f}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run of hhe")
    parser.add_argument("--source", required=True, help="the run's name, as the run records give it")
    parser.add_argument("--out", required=True, help="Tcl fragment to write")
    parser.add_argument("--ports", help="TOML of the pair's port entries to write")
    parser.add_argument("--against", help="committed arrivals to hold the report to")
    parser.add_argument("--tolerance", type=float, default=0.0, help="largest difference allowed, ns")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if report.get("top") != "hhe":
        sys.exit(f"{args.report} is a report of {report.get('top')}, not of hhe")
    found = arrivals(report["figures"])
    layout = next((digest for path, digest in report.get("inputs", {}).items() if path.endswith("6_final.def")), "unknown")

    width = max(len(clock) for clock in CLOCKS)
    rows = [f"    {clock:<{width}} {{{' '.join(f'{corner} {found[clock][corner]:.3f}' for corner in CORNERS)}}}"
            for clock in CLOCKS]
    text = [
        "# Mean clock arrival at the engine's registers in ns, written by",
        "# scripts/engine_arrival.py (make pair-arrival); do not edit.",
        f"# Source: {args.source}, layout sha256 {layout[:16]}.",
        "",
        "set ::hhe_arrival {",
        *rows,
        "}",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    if args.ports:
        with open(args.ports, "w") as handle:
            handle.write(port_entries(found, args.source))
    for clock in CLOCKS:
        print(clock, " ".join(f"{corner} {found[clock][corner]:.3f}" for corner in CORNERS))

    if args.against:
        committed = {}
        for line in open(args.against):
            words = line.replace("{", " ").replace("}", " ").split()
            if words and words[0] in CLOCKS:
                committed[words[0]] = dict(zip(words[1::2], map(float, words[2::2])))
        worst, where = 0.0, "none"
        for clock in CLOCKS:
            for corner in CORNERS:
                if corner not in committed.get(clock, {}):
                    sys.exit(f"{args.against} has no arrival for {clock} {corner}")
                difference = abs(round(found[clock][corner], 3) - committed[clock][corner])
                if difference > worst:
                    worst, where = difference, f"{clock} {corner}"
        verdict = "within" if worst <= args.tolerance + 1e-9 else "over"
        print(f"largest difference {worst:.3f} ns ({where}), {verdict} {args.tolerance:.3f} ns")
        if verdict == "over":
            sys.exit(1)


if __name__ == "__main__":
    main()
