#!/usr/bin/env python3

import json
import sys


def fail(message):
    sys.exit(f"eco_design: {message}")


if len(sys.argv) != 3:
    fail("usage: eco_design.py DESIGN FOLDER")
design_path, folder = sys.argv[1:]

try:
    with open(design_path) as design_file:
        design = json.load(design_file)
except (OSError, ValueError) as error:
    fail(f"cannot read {error}")


def moved(path):
    return f"{folder}/{path}"


# PATCHED COPY
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
