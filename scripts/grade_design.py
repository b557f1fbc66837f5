#!/usr/bin/env python3
"""Write a speed grade's design description: ECO 1's, with only the core clock's period and target taken from
the grade's core clock setting (the 'set core_period' line of its constraints).

With RTL_DIR, the RTL files are taken from that folder instead (the low-power revision's patched copy).

usage: grade_design.py ECO1_DESIGN_JSON GRADE_CORE_CLOCK_SDC [RTL_DIR] > DESIGN_JSON
"""
import json
import os
import re
import sys

design_path, clock_sdc = sys.argv[1:3]
design = json.load(open(design_path))

periods = re.findall(r"^\s*set\s+core_period\s+([0-9.]+)\s*$", open(clock_sdc).read(), re.M)
if len(periods) != 1:
    sys.exit(f"grade_design: {clock_sdc} sets core_period {len(periods)} times, not once")
period = float(periods[0])

cores = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(cores) != 1:
    sys.exit(f"grade_design: {design_path} has {len(cores)} core_clk entries, not one")
cores[0]["period_ns"] = period
cores[0]["target_ns"] = period
if len(sys.argv) > 3:
    rtl_dir = sys.argv[3]
    files = [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"grade_design: {', '.join(missing)} missing")
    design["files"] = files

json.dump(design, sys.stdout, indent=2)
print()
