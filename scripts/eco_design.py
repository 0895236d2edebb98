#!/usr/bin/env python3
# ==============================================================================
# eco_design.py : design description of the patched copy
# ==============================================================================

import json
import sys

folder = sys.argv[1]
path = f"{folder}/design.json"
design = json.load(open(path))

# Sign-off reads the paths from the project's root
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
