#!/usr/bin/env python3
import argparse
import os
import re
import sys

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("VDD", "power", "vdd"),
    "sg13g2_IOPadVss": ("VSS", "ground", "vss"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power", "iovdd"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground", "iovss"),
}
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"pinout: {message}", file=sys.stderr)
    sys.exit(1)


# the statements of one DEF section, each joined onto one line
def statements(path, section, required=True):
    inside = False
    text = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if not inside:
                if re.match(rf"{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                return
            text.append(line)
            if line.endswith(";"):
                yield " ".join(text)
                text = []
    if inside:
        fail(f"{path} ends inside {section}")
    if required:
        fail(f"{path} has no {section} section")


def read_def(path):
    units = None
    die = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA before its components")

    components = {}
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)

    directions = {}
    for statement in statements(path, "PINS"):
        match = re.match(r"- (\S+) .*\+ DIRECTION (\S+)", statement)
        if match and "+ USE SIGNAL" in statement:
            directions[match.group(1)] = match.group(2).lower()

    # the port on the pad pin of each signal pad; the router writes the pads' nets as special nets
    ports = {}
    for section, required in (("SPECIALNETS", False), ("NETS", True)):
        for statement in statements(path, section, required):
            if "( PIN " not in statement:
                continue
            pins = re.findall(r"\( PIN (\S+) \)", statement)
            pads = re.findall(r"\( (u_pad_\S+) pad \)", statement)
            for pad in pads:
                if len(pins) != 1:
                    fail(f"pad {pad} is on a net with {len(pins)} ports")
                ports[pad] = pins[0]

    return units, die, components, directions, ports


def bond_pad_size(path):
    with open(path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not match:
        fail(f"{path} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def cell_block(text, cell):
    start = re.search(rf"cell\s*\(\s*\"?{cell}\"?\s*\)\s*{{", text)
    if not start:
        fail(f"the I/O Liberty has no cell {cell}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start.end():index]
    fail(f"cell {cell} is cut short in the I/O Liberty")


def pad_pin_value(text, cell, attribute):
    block = cell_block(text, cell)
    pin = re.search(r"pin\s*\(\s*\"?pad\"?\s*\)\s*{", block)
    if not pin:
        fail(f"{cell} has no pad pin in the I/O Liberty")
    match = re.search(rf"\b{attribute}\s*:\s*([\d.]+)", block[pin.end():])
    if not match:
        fail(f"the pad pin of {cell} has no {attribute}")
    return float(match.group(1))


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="pinout as a reStructuredText table, from a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", help="bond pad LEF",
                        default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"))
    parser.add_argument("--liberty", help="I/O cell Liberty, for pad capacitance, drive and rail voltages",
                        default=os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_io/lib",
                                             "sg13g2_io_typ_1p2V_3p3V_25C.lib"))
    parser.add_argument("--sdc", help="constraints with the board load", default="constraints/func.sdc")
    args = parser.parse_args()
    for path in (args.def_file, args.lef, args.liberty, args.sdc):
        if not os.path.isfile(path):
            fail(f"no such file: {path}")

    units, die, components, directions, ports = read_def(args.def_file)
    bond_width, bond_height = bond_pad_size(args.lef)
    with open(args.liberty) as liberty:
        library = liberty.read()
    rails = {name: float(value)
             for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", library)}
    with open(args.sdc) as sdc:
        match = re.search(r"set_load\s+([\d.]+)\s+\[all_outputs\]", sdc.read())
    if not match:
        fail(f"{args.sdc} sets no load on all outputs")
    board_load = float(match.group(1))

    input_load = pad_pin_value(library, "sg13g2_IOPadIn", "capacitance")
    output_drive = pad_pin_value(library, "sg13g2_IOPadOut16mA", "drive_current")
    drive = {
        "sg13g2_IOPadIn": f"{input_load:.2f} pF",
        "sg13g2_IOPadOut16mA": f"{output_drive:.0f} mA into {board_load:g} pF",
    }

    x_min, y_min, x_max, y_max = die
    rows = []
    for name, (master, *_) in components.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = components.get(f"IO_BOND_{name}")
        if bond is None:
            fail(f"pad {name} has no bond pad IO_BOND_{name}")
        _, bond_x, bond_y, bond_orient = bond
        width, height = (bond_width, bond_height)
        if bond_orient in ROTATED:
            width, height = height, width
        centre_x = (bond_x - x_min) / units + width / 2
        centre_y = (bond_y - y_min) / units + height / 2

        distances = {
            "west": centre_x,
            "east": (x_max - x_min) / units - centre_x,
            "south": centre_y,
            "north": (y_max - y_min) / units - centre_y,
        }
        side = min(distances, key=distances.get)
        if sorted(distances.values())[0] == sorted(distances.values())[1]:
            fail(f"the bond pad of {name} lies as near to two die edges")

        if master in SUPPLY_CELLS:
            rail, direction, voltage_name = SUPPLY_CELLS[master]
            if voltage_name not in rails:
                fail(f"the I/O Liberty has no voltage_map for {voltage_name}")
            label = rail
            load = f"{rails[voltage_name]:g} V"
        else:
            if name not in ports:
                fail(f"signal pad {name} reaches no port")
            label = f"``{ports[name]}``"
            direction = directions.get(ports[name])
            if direction is None:
                fail(f"port {ports[name]} has no direction in the DEF")
            if master not in drive:
                fail(f"pad {name} is a {master}, which has no drive or load here")
            load = drive[master]
        # the ring's order: south to north on the west and east sides, west to east on the others
        along = centre_y if side in ("west", "east") else centre_x
        rows.append([side, along, label, name, centre_x, centre_y, master, direction, load])

    pads_on_ports = {ports[row[3]] for row in rows if row[3] in ports}
    missing = sorted(set(directions) - pads_on_ports)
    if missing:
        fail(f"ports without a pad: {' '.join(missing)}")
    if not rows:
        fail("no pad cells in the DEF")

    side_order = ["west", "north", "east", "south"]
    rows.sort(key=lambda row: (side_order.index(row[0]), row[1]))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    table = [["pad", "instance", "side", "order", "x (um)", "y (um)", "cell", "direction", "drive or load"]]
    counts = {}
    for side, _, label, name, x, y, master, direction, load in rows:
        counts[side] = counts.get(side, 0) + 1
        table.append([label, f"``{name}``", side, str(counts[side]), f"{x:.1f}", f"{y:.1f}", f"``{master}``",
                      direction, load])
    for row in table:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    print(f"pinout: {len(rows)} pads, " + ", ".join(f"{side} {counts.get(side, 0)}" for side in side_order),
          file=sys.stderr)


if __name__ == "__main__":
    main()
