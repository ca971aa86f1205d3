#!/usr/bin/env python3

import json
import sys


def fail(message):
    sys.exit(f"eco_design: {message}")


if len(sys.argv) != 4:
    fail("usage: eco_design.py DESIGN PATCH FOLDER")
design_path, patch_path, folder = sys.argv[1:]

try:
    with open(design_path) as design_file:
        design = json.load(design_file)
    with open(patch_path) as patch_file:
        patch = patch_file.read().splitlines()
except (OSError, ValueError) as error:
    fail(f"cannot read {error}")

# NEW BENCH FILES
# A file that the patch creates in tb/ itself joins the bench. Its folders hold benches of their own.
added = []
for before, after in zip(patch, patch[1:]):
    path = after[len("+++ b/"):]
    if before == "--- /dev/null" and after.startswith("+++ b/") and path.startswith("tb/") and path.endswith(".sv") \
            and path.count("/") == 1:
        added.append(path)


def moved(path):
    return f"{folder}/{path}"


# PATCHED COPY
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"] + added]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
