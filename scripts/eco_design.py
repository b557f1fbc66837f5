#!/usr/bin/env python3
"""Write the design description of a patched source copy, with every path moved into the copy."""
import json
import sys

source_dir = sys.argv[1].rstrip("/")
design = json.load(open(f"{source_dir}/design.json"))


def moved(path):
    return f"{source_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [path for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
