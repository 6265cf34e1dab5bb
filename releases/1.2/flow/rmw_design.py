"""Write the design description of the patched tree with paths from the project's root"""

import json
import os
import sys

tree = sys.argv[1]
with open(os.path.join(tree, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    full = os.path.join(tree, path)
    if not os.path.exists(full):
        sys.exit(f"rmw_design: {full} does not exist")
    return full


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
design["flow"]["config"] = moved(design["flow"]["config"])
json.dump(design, sys.stdout, indent=2)
print()
