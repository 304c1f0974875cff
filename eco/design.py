#!/usr/bin/env python3
"""Point a copied design description at the files of its copy."""

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(path))
design["files"] = [prefix + name for name in design["files"]]
design["model"] = prefix + design["model"]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["data"] = [prefix + name for name in bench["data"]]
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
