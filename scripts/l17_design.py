#!/usr/bin/env python3
"""Write the wide-capture derivative's design description: release 2.2's (the low-power revision's), with the RTL,
the bench, the model and the include folder taken from the derivative's patched copy.

usage: l17_design.py RELEASE_2_2_DESIGN_JSON SRC_DIR > DESIGN_JSON
"""
import json
import os
import sys

design_path, src_dir = sys.argv[1:3]
design = json.load(open(design_path))


def moved(path, folder):
    """The file of the same name in the copy's folder, which must exist."""
    new = os.path.join(src_dir, folder, os.path.basename(path))
    if not os.path.isfile(new):
        sys.exit(f"l17_design: {new} missing")
    return new


design["files"] = [moved(path, "rtl") for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path, os.path.basename(os.path.dirname(path))) for path in bench["files"]]
bench["inc"] = [os.path.join(src_dir, "tb")]
json.dump(design, sys.stdout, indent=2)
print()
