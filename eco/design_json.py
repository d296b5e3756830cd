#!/usr/bin/env python3
"""Patched design description"""

import json
import sys

released, source_root, output = sys.argv[1:4]
patched_dirs = ("rtl/", "model/", "tb/")


def patched(path):
    if path.startswith(patched_dirs):
        return f"{source_root}/{path}"
    return path


with open(released) as handle:
    design = json.load(handle)

# Point every source of the RTL, the model and the bench at the patched copy
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not path.startswith(source_root):
        sys.exit(f"design_json: {path} is not in the patched copy {source_root}")

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_json: wrote {output} with {len(design['files'])} RTL files from {source_root}")
