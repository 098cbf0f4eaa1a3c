#!/usr/bin/env python3
"""Writes an ECO's design.json, whose paths lead into the ECO's patched copy of the checkout."""
import json
import sys

source = sys.argv[1]
design = json.load(open(f"{source}/design.json"))


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
if design.get("flow"):
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
