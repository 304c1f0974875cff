#!/usr/bin/env python3
"""Point a copied design description, and the copied bench's case files, at
the files of the copy."""

import json
import sys
from pathlib import Path

path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(path))
design["files"] = [prefix + name for name in design["files"]]
design["model"] = prefix + design["model"]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]

# The bench runs from the project's root and opens its cases by their path
# there, so the copy's bench is given the copy's cases.
for folder in bench["data"]:
    for name in bench["files"]:
        source = Path(name)
        text = source.read_text()
        source.write_text(text.replace(f'"{folder}/', f'"{prefix}{folder}/'))
bench["data"] = [prefix + name for name in bench["data"]]

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
