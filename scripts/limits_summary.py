#!/usr/bin/env python3
"""Summary of the flow's limits reports (report_check_types -max_slew -max_capacitance -max_fanout -violators).

    limits_summary.py [--max-core-slew N] REPORT...

For each report and each section, the violating pins on the board side (top-level ports, the pad cells' pad pins
and the bond pads, which face the board's loads and drivers) and inside the pad ring, and the worst of each.
Board-side pins are listed apart and never counted against the limits. With --max-core-slew N the script fails
when a report's max slew section has more than N violators inside the ring. A report with a line that it can't
read, or with no section at all, fails it.
"""
import re
import sys

SECTIONS = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}
ROW = re.compile(r"^(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+\(VIOLATED\)$")
SKIP = re.compile(r"^(Pin\s+Limit\s+\S+\s+Slack|-+|\s*)$")


def board_side(pin):
    return "/" not in pin or re.match(r"^(u_pad_[^/]+/pad|IO_BOND_[^/]+/pad)$", pin) is not None


def read(path):
    sections = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.strip() in SECTIONS:
                current = SECTIONS[line.strip()]
                sections.setdefault(current, [])
                continue
            if SKIP.match(line):
                continue
            match = ROW.match(line.strip())
            if not match or current is None:
                raise ValueError(f"{path}:{number}: line not read: {line!r}")
            pin, limit, value, slack = match.groups()
            sections[current].append((pin, float(limit), float(value), float(slack)))
    return sections


def main(argv):
    max_core = None
    if len(argv) > 1 and argv[0] == "--max-core-slew":
        max_core = int(argv[1])
        argv = argv[2:]
    if not argv:
        print(__doc__)
        return 2
    failed = False
    for path in argv:
        try:
            sections = read(path)
        except (OSError, ValueError) as error:
            print(f"limits: {error}")
            failed = True
            continue
        if not sections and open(path).read().strip():
            print(f"limits: {path}: no section read")
            failed = True
            continue
        for kind in ("slew", "capacitance", "fanout"):
            rows = sections.get(kind, [])
            core = [row for row in rows if not board_side(row[0])]
            board = [row for row in rows if board_side(row[0])]
            worst = min(core, key=lambda row: row[3]) if core else None
            text = f"limits {path}: {kind}: {len(core)} pins over inside the ring"
            if worst:
                text += f", worst {worst[0]} {worst[2]:g} against {worst[1]:g}"
            text += f"; {len(board)} board-side pins over (not counted)"
            print(text)
            if kind == "slew" and max_core is not None and len(core) > max_core:
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
