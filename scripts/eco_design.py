#!/usr/bin/env python3
"""Design description of a patched copy of the tree, with its paths taken from the project's root.

usage: eco_design.py TREE > DESIGN.json

The constraints and the flow settings are the release's, so their paths are kept.
"""

import json
import os
import sys

tree = sys.argv[1]
design = json.load(open(os.path.join(tree, "design.json")))


def moved(path):
    return os.path.join(tree, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
