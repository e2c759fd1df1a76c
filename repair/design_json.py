#!/usr/bin/env python3
"""Write a design description of the repaired copy, with every source path
under the copy, so that sign-off reads the patched files from the project's
root."""
import json
import sys

source, prefix, output = sys.argv[1:4]


def moved(path):
    return f"{prefix}/{path}"


design = json.load(open(source))
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design.get("bench")
if bench:
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
flow = design.get("flow")
if flow:
    flow["config"] = moved(flow["config"])
    flow["sdc"] = [moved(path) for path in flow["sdc"]]
if design.get("model"):
    design["model"] = moved(design["model"])
with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
