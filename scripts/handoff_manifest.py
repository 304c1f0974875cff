#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its commit, the run that made it and its sha256."""

import argparse
import hashlib
import os
import struct
import subprocess
import sys

# GDSII record types
STRNAME, SNAME, ENDLIB = 0x06, 0x12, 0x04
GEOMETRY = {0x08, 0x09, 0x2D}  # BOUNDARY, PATH, BOX


def read_gds(path):
    """Structures of a GDS: {name: (shapes of its own, names it references)}."""
    data = open(path, "rb").read()
    structures = {}
    current = None
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            sys.exit(f"handoff_manifest: {path} is cut off at byte {position}")
        if kind == STRNAME:
            current = data[position + 4:position + length].rstrip(b"\0").decode()
            structures[current] = [0, set()]
        elif kind == SNAME:
            structures[current][1].add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif kind in GEOMETRY and current is not None:
            structures[current][0] += 1
        elif kind == ENDLIB:
            break
        position += length
    return structures


def macro_state(structures, name):
    """'merged' when the macro and every cell below it are in the GDS with shapes, else 'reference'."""
    if name not in structures:
        return "reference", "not defined"
    seen, missing, shapes = set(), set(), 0
    pending = [name]
    while pending:
        cell = pending.pop()
        if cell in seen:
            continue
        seen.add(cell)
        if cell not in structures:
            missing.add(cell)
            continue
        shapes += structures[cell][0]
        pending.extend(structures[cell][1])
    if missing:
        return "reference", f"{len(missing)} cells below it not defined"
    if not shapes:
        return "reference", "defined without shapes"
    return "merged", f"{len(seen)} cells, {shapes} shapes"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--made-by", nargs="+", required=True, metavar="FILE=RUN",
                        help="the flow stage or make target that made each file")
    parser.add_argument("--gds", required=True, help="the layout, by its name in the folder")
    parser.add_argument("--macro", nargs="+", default=[], help="kit macros to look for in the GDS")
    parser.add_argument("--out", default="MANIFEST.txt")
    args = parser.parse_args()

    made_by = dict(entry.split("=", 1) for entry in args.made_by)
    skipped = {args.out}
    files = sorted(name for name in os.listdir(args.folder)
                   if os.path.isfile(os.path.join(args.folder, name)) and name not in skipped)
    unlisted = [name for name in files if name not in made_by]
    absent = [name for name in made_by if name not in files]
    if unlisted or absent:
        sys.exit(f"handoff_manifest: no run given for {unlisted}; missing from the folder: {absent}")

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                            text=True, check=True).stdout.strip()

    structures = read_gds(os.path.join(args.folder, args.gds))
    macros = [(name, *macro_state(structures, name)) for name in args.macro]
    states = {state for _, state, _ in macros}
    if states == {"merged"}:
        summary = "every kit SRAM is merged into the GDS"
    elif states == {"reference"}:
        summary = "the kit SRAMs are left as references and must be merged by the chip"
    else:
        summary = "some kit SRAMs are merged and some are left as references"

    width = max(len(name) for name in files)
    run_width = max(len(made_by[name]) for name in files)
    lines = [f"hhe hand-off, commit {commit}", ""]
    lines.append(f"{args.gds}: {summary}")
    for name, state, detail in macros:
        lines.append(f"  {name}: {state} ({detail})")
    lines.append("")
    lines.append(f"{'file':<{width}}  {'commit':<{len(commit)}}  {'made by':<{run_width}}  sha256")
    for name in files:
        digest = sha256(os.path.join(args.folder, name))
        lines.append(f"{name:<{width}}  {commit}  {made_by[name]:<{run_width}}  {digest}")

    with open(os.path.join(args.folder, args.out), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
