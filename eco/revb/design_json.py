"""Writes the design description of the patched copy: every file and folder
of the released description, taken from the copy instead."""

import json
import sys

released, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(released))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
