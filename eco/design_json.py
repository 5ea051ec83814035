"""Writes the design description of a patched copy of the sources.

Usage: design_json.py DESIGN.json COPY_DIR OUT.json

The RTL, bench and model paths are moved into COPY_DIR. The specification
stays where it is, since the documents are not part of the copy.
"""
import json
import os
import sys

source, copy_dir, target = sys.argv[1:]
design = json.load(open(source))

# The patch may add files or runs, so the copy's own description is read
patched = os.path.join(copy_dir, os.path.basename(source))
if os.path.exists(patched):
    design = json.load(open(patched))


def moved(path):
    full = os.path.join(copy_dir, path)
    if not os.path.exists(full):
        sys.exit(f"design_json: {full} is not in the copy")
    return full


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
