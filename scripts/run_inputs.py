#!/usr/bin/env python3
"""Compare the files that an earlier sign-off run read with those of this checkout: each input that the run's
report.json lists, by its SHA-256, and the configuration that the run read (signoff/NAME.toml, the limits file that
it includes, and every constraint file under constraints/), by git against the run's commit. In signoff/pending and
runs/signoff.csv every changed line must be a row of the configuration NEW. A GDS is listed but not compared, since
the merge's fill is not written byte for byte the same twice.

usage: run_inputs.py REPORT_JSON NAME COMMIT NEW   (from the repository root, with build/ holding this checkout's build)
"""
import hashlib
import json
import os
import re
import subprocess
import sys

report_path, name, commit, new = sys.argv[1:5]
report = json.load(open(report_path))
failed = False


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


for path, recorded in sorted(report["inputs"].items()):
    if path.endswith(".gds"):
        print(f"run_inputs: {path}: GDS, not compared")
        continue
    if not os.path.isfile(path):
        print(f"run_inputs: {path}: MISSING")
        failed = True
        continue
    if sha256(path) == recorded:
        print(f"run_inputs: {path}: same")
    else:
        print(f"run_inputs: {path}: DIFFERS")
        failed = True


def changed_lines(path):
    diff = subprocess.run(["git", "diff", "--unified=0", commit, "--", path], capture_output=True, text=True,
                          check=True).stdout
    return [line[1:] for line in diff.splitlines() if line[:1] in "+-" and not line.startswith(("+++", "---"))]


config = f"signoff/{name.replace('-', '_')}.toml"
include = [line.split("=", 1)[1].strip().strip('"') for line in open(config) if line.startswith("include")]
constraints = subprocess.run(["git", "ls-files", "constraints"], capture_output=True, text=True, check=True).stdout.split()
for path in [config] + include + constraints:
    lines = changed_lines(path)
    print(f"run_inputs: {path}: {'same as at ' + commit if not lines else 'CHANGED'}")
    failed = failed or bool(lines)
for path in ["signoff/pending", "runs/signoff.csv"]:
    lines = changed_lines(path)
    others = [line for line in lines if re.match(r"[^,:/\s]*", line).group(0) != new]
    print(f"run_inputs: {path}: {len(lines)} lines changed since {commit}, "
          f"{'all of them rows of ' + new if not others else str(len(others)) + ' of them NOT rows of ' + new}")
    failed = failed or bool(others)
sys.exit(1 if failed else 0)
