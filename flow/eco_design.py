#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py -- design description of the patched source copy
# ----------------------------------------------------------------------------

import json
import os
import sys

# The sign-off and the testbench run from the repository root, so the copy's
# sources are named by their path from there. Test data stays where it is.
copy = sys.argv[1].rstrip("/")
path = os.path.join(copy, "design.json")
with open(path) as stream:
    design = json.load(stream)

design["files"] = [os.path.join(copy, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(copy, name) for name in design["bench"]["files"]]
design["model"] = os.path.join(copy, design["model"])
for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.exists(name):
        sys.exit(f"eco_design: {name} is missing from the copy")

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
