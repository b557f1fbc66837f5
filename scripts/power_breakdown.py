#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

FIGURES = [
    ("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("pad", "pad_power_mw"),
]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
CATEGORIES = ["clock", "registers", "logic", "SRAMs", "pads", "fill"]
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
TERM = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhH][0-9a-fA-FxXzZ]+")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_sram(cell):
    return cell.startswith("RM_IHPSG13")


def category_of(cell):
    if is_register(cell):
        return "registers"
    if is_sram(cell):
        return "SRAMs"
    if re.match(r"sg13g2_(IOPad|Filler\d|Corner)|bondpad", cell):
        return "pads"
    if re.match(r"sg13g2_(fill|decap)_", cell):
        return "fill"
    return "logic"


def opened(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    return open(path)


# inputs

def read_figures(run):
    with opened(os.path.join(run, "report.json")) as source:
        try:
            figures = json.load(source).get("figures", {})
        except ValueError as error:
            raise Failure(f"report.json: not read: {error}")
    missing = [key for key in [key for _, key in FIGURES] + ["workload_ns", "workload_energy_nj"]
               if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"report.json: no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    powers = {}
    with opened(path) as source:
        header = source.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                powers[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                raise Failure(f"{path}:{number}: line not read: {line.rstrip()!r}")
    return powers


def read_activity(path):
    rates = {}
    with opened(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            match = ACTIVITY.match(line)
            try:
                if not match:
                    raise ValueError
                rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: line not read: {line!r}")
        else:
            raise Failure(f"{path}: ends before its closing loop, so it is cut short")
    return rates


def read_wire_caps(path):
    names, caps = {}, {}
    with opened(path) as source:
        mapping = False
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                try:
                    caps[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: line not read: {line.rstrip()!r}")
            elif line.startswith("*") and line[1:2].isalpha():
                mapping = line.startswith("*NAME_MAP")
            elif mapping and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not caps:
        raise Failure(f"{path}: no *D_NET")
    return caps


def read_netlist(path):
    with opened(path) as source:
        text = source.read()
    body = text[text.find(");") + 2:text.rfind("endmodule")]
    cells, pins = {}, {}
    drivers, loads = {}, collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: statement not read: {statement[:80]!r}")
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        cells[name] = cell
        pins[name] = {}
        for pin, value in CONNECTION.findall(connections):
            nets = [term.lstrip("\\") for term in TERM.findall(value) if "'" not in term]
            pins[name][pin] = nets
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return cells, pins, drivers, loads


# clock network

def trace_clocks(cells, pins, loads, rates):
    roots = [name for name, cell in cells.items() if cell == "sg13g2_IOPadIn"]
    place, sinks, found = {}, {}, set()
    for root in roots:
        queue = [(pins[root]["p2c"][0], root, None, 0)]
        while queue:
            net, parent, gate, level = queue.pop()
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if (is_register(cell) and pin == "CLK") or (is_sram(cell) and pin in ("A_CLK", "A_BIST_CLK")):
                    sinks[(name, pin)] = (root, gate, level, parent)
                    found.add(root)
                    continue
                if re.match(r"sg13g2_(buf|inv|dlygate)", cell) and pin == "A":
                    output = "Y" if "_inv_" in cell else "X"
                elif cell.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                    # only the input that the workload selects is followed, to keep test clocks out
                    select = rates.get(f"{name}.S")
                    if select is None:
                        raise Failure(f"no activity for clock mux select {name}.S")
                    if pin != ("A1" if select[1] > 0.5 else "A0"):
                        continue
                    output = "X"
                elif cell == "sg13g2_slgcp_1" and pin == "CLK":
                    place[name] = (root, gate, level + 1, parent)
                    queue.append((pins[name]["GCLK"][0], name, name, 0))
                    continue
                else:
                    continue
                place[name] = (root, gate, level + 1, parent)
                queue.extend((out, name, gate, level + 1) for out in pins[name].get(output, []))

    # a buffer or inverter that reaches no sink carries data, not a clock
    kept = set()
    for _, _, _, parent in sinks.values():
        while parent in place and parent not in kept:
            kept.add(parent)
            parent = place[parent][3]
    place = {name: where for name, where in place.items() if name in kept}
    return [root for root in roots if root in found], place, sinks


def clock_net(pins, name):
    for pin in ("X", "Y", "GCLK", "p2c"):
        if pin in pins[name]:
            return pins[name][pin][0]
    raise Failure(f"clock cell {name} has no output")


# units

def unit_by_name(name, cell):
    parts = name.split(".")
    if parts[0] == "u_core":
        return ".".join(parts[:2]) if len(parts) > 2 else "u_core"
    if category_of(cell) in ("pads", "fill"):
        return "pads" if category_of(cell) == "pads" else "fill and decap"
    if name.startswith("spare_"):
        return "spare cells"
    return None


def assign_units(cells, pins, drivers, loads, place, sinks):
    unit = {}
    for name, cell in cells.items():
        if name not in place:
            unit[name] = unit_by_name(name, cell)

    owners = collections.defaultdict(set)
    for (name, _), (_, _, _, parent) in sinks.items():
        while parent in place:
            owners[parent].add(unit[name] or "unknown")
            parent = place[parent][3]
    for name in place:
        unit[name] = min(owners[name]) if len(owners[name]) == 1 else "clock trunk"

    # a buffer sits in the unit of what it drives, else in that of its driver
    def vote(pending, outputs):
        found = {}
        for name in pending:
            votes = collections.Counter()
            for pin, nets in pins[name].items():
                if (pin in OUTPUTS) != outputs:
                    continue
                for net in nets:
                    others = [load for load, _ in loads.get(net, [])] if outputs else [drivers.get(net)]
                    votes.update(unit[other] for other in others if unit.get(other))
            if votes:
                found[name] = max(votes, key=lambda owner: (votes[owner], owner))
        return found

    pending = {name for name, owner in unit.items() if owner is None}
    while pending:
        found = vote(pending, True) or vote(pending, False)
        if not found:
            raise Failure(f"{len(pending)} instances cannot be placed in a unit, e.g. {min(pending)}")
        unit.update(found)
        pending -= found.keys()
    return unit


# report

def table(rows, header):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+0-9.,e]+", row[column]) for row in rows) for column in range(len(header))]
    lines = ["  ".join(value.rjust(width) if right else value.ljust(width)
                       for value, width, right in zip(row, widths, numeric)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(fraction):
    return f"{100 * fraction:.3f}"


def main():
    parser = argparse.ArgumentParser(description="power breakdown of a sign-off power run")
    parser.add_argument("run", help="sign-off run folder (with report.json, power/, activity/)")
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("spef", nargs="?", help="parasitics (default: the run's typical SPEF)")
    parser.add_argument("--banks", type=int, default=20, help="ungated register banks listed")
    args = parser.parse_args()

    figures = read_figures(args.run)
    powers = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    rates = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    caps = read_wire_caps(args.spef or os.path.join(args.run, "parasitics", "typ_1p20V_25C.spef"))
    cells, pins, drivers, loads = read_netlist(args.netlist)

    # fill cells and bond pads exist in the layout only
    for name in set(powers) - set(cells):
        if unit_by_name(name, powers[name][0]) is None:
            raise Failure(f"{name} of instances.tsv is not in the netlist and cannot be placed by its name")
        cells[name], pins[name] = powers[name][0], {}
    extra = sorted(set(cells) - set(powers))
    if extra:
        raise Failure(f"{len(extra)} netlist instances are missing from instances.tsv, e.g. {extra[0]}")
    summed = sum(power[4] for power in powers.values()) * 1e3
    if abs(summed - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise Failure(f"instances.tsv sums to {summed:.3f} mW, report.json gives {figures['power_mw']:.3f} mW")

    def rate(pin):
        if pin not in rates:
            raise Failure(f"no activity for {pin}")
        return rates[pin]

    roots, place, sinks = trace_clocks(cells, pins, loads, rates)
    unit = assign_units(cells, pins, drivers, loads, place, sinks)
    category = {name: "clock" if name in place else category_of(cell) for name, cell in cells.items()}

    def total(name):
        return powers[name][4]

    out = []

    # groups
    rows = [[label, f"{figures[key]:.3f}", f"{100 * figures[key] / figures['power_mw']:.1f}"] for label, key in FIGURES]
    out += ["Groups (report.json)", table(rows, ["group", "mW", "%"]),
            f"workload {figures['workload_ns']:,.0f} ns, energy {figures['workload_energy_nj']:,.0f} nJ",
            f"instances.tsv: {len(powers)} instances, {summed:.3f} mW", ""]

    # units
    shares = collections.defaultdict(collections.Counter)
    for name in cells:
        shares[unit[name]][category[name]] += total(name)
    used = [column for column in CATEGORIES if any(share[column] for share in shares.values())]
    rows = [[owner] + [mw(share[column]) for column in used] + [mw(sum(share.values())),
            f"{100 * sum(share.values()) * 1e3 / summed:.1f}"]
            for owner, share in sorted(shares.items(), key=lambda item: -sum(item[1].values()))]
    sums = collections.Counter()
    for share in shares.values():
        sums.update(share)
    rows.append(["all"] + [mw(sums[column]) for column in used] + [mw(sum(sums.values())), "100.0"])
    out += ["Units (mW)", table(rows, ["unit"] + used + ["total", "%"]), ""]

    # clock network
    def wire(net):
        if net not in caps:
            raise Failure(f"clock net {net} not in the SPEF")
        return caps[net]

    gates = sorted(name for name in place if cells[name] == "sg13g2_slgcp_1")
    regions = {key: collections.Counter() for key in roots + gates}
    for root in roots:
        regions[root]["cap"] += wire(pins[root]["p2c"][0])
    for name, (root, gate, level, _) in place.items():
        region = regions[gate or root]
        region["power"] += total(name)
        if name in regions:
            region["levels"] = max(region["levels"], level - 1)
            regions[name]["cap"] += wire(pins[name]["GCLK"][0])
        else:
            region["buffers"] += 1
            region["cap"] += wire(clock_net(pins, name))
    for (name, pin), (root, gate, level, _) in sinks.items():
        region = regions[gate or root]
        region["levels"] = max(region["levels"], level)
        if pin != "A_BIST_CLK":
            region["registers" if is_register(cells[name]) else "SRAMs"] += 1
            region["sinks"] += total(name)
    rows = [[f"{key} ahead of the gates" if key in roots else f"behind {key}", region["buffers"], region["levels"],
             f"{region['cap']:.2f}", region["registers"], region["SRAMs"], mw(region["power"]), mw(region["sinks"])]
            for key, region in regions.items()]
    out += ["Clock network (buffers: buffers, inverters and clock muxes; a gate's own power is in the part ahead of it)",
            table(rows, ["part", "buffers", "levels", "wire pF", "registers", "SRAMs", "tree mW", "sinks mW"]), ""]
    rows = []
    for gate in gates:
        region = regions[gate]
        owners = sorted({unit[name] for (name, _), (_, behind, _, _) in sinks.items() if behind == gate})
        rows.append([gate, " ".join(owners), region["registers"], region["SRAMs"],
                     percent(rate(f"{gate}.GCLK")[0] / rate(f"{gate}.CLK")[0]), mw(region["power"] + region["sinks"])])
    out += ["Clock gates (open: GCLK toggles over CLK toggles; branch: buffers and sinks behind the gate)",
            table(rows, ["gate", "sinks in", "registers", "SRAMs", "open %", "branch mW"])]
    untraced = sorted(name for name in cells if (is_register(cells[name]) and (name, "CLK") not in sinks)
                      or (name.startswith("clkbuf") and name not in place))
    out += [f"clock roots: {', '.join(roots)}", f"registers and clkbuf cells off the traced network: {len(untraced)}",
            *untraced, ""]

    # ungated registers
    per_unit = collections.defaultdict(list)
    banks = collections.defaultdict(list)
    for (name, pin), (root, gate, _, _) in sinks.items():
        if gate is None and is_register(cells[name]):
            clock = rate(f"{name}.CLK")[0] / 2
            change = rate(f"{name}.Q")[0] / clock if clock else 0.0
            per_unit[unit[name]].append((change, total(name)))
            banks[(unit[name], re.sub(r"\[\d+\]", "", name.split("$")[0]))].append((change, total(name), clock))
    rows = [[owner, len(items), percent(sum(c for c, _ in items) / len(items)), mw(sum(p for _, p in items))]
            for owner, items in sorted(per_unit.items(), key=lambda item: -sum(p for _, p in item[1]))]
    out += ["Registers no clock gate stops (change: mean share of their clock cycles in which Q changes)",
            table(rows, ["unit", "registers", "change %", "mW"]), ""]
    rows = [[bank, len(items), f"{items[0][2] / 1e6:.1f}", percent(sum(c for c, _, _ in items) / len(items)),
             mw(sum(p for _, p, _ in items))]
            for (_, bank), items in sorted(banks.items(), key=lambda item: -sum(p for _, p, _ in item[1]))[:args.banks]]
    out += [f"Ungated register banks, the {args.banks} with the most power",
            table(rows, ["bank", "bits", "clock MHz", "change %", "mW"]), ""]

    # SRAMs
    rows = []
    for name in sorted(name for name in cells if is_sram(cells[name])):
        clock = rate(f"{name}.A_CLK")[0]
        if (name, "A_CLK") not in sinks:
            raise Failure(f"{name}.A_CLK is not reached from a clock root")
        root = sinks[(name, "A_CLK")][0]
        rows.append([name, percent(clock / rate(f"{root}.p2c")[0]),
                     percent(rate(f"{name}.A_MEN")[1]), percent(rate(f"{name}.A_BIST_MEN")[1]), mw(total(name))])
    out += ["SRAMs (clock: share of root clock edges reaching A_CLK; enables: time high)",
            table(rows, ["SRAM", "clock %", "A_MEN %", "A_BIST_MEN %", "mW"]), ""]

    # largest instances
    rows = [[name, cells[name], unit[name], category[name], mw(total(name))]
            for name in sorted(cells, key=total, reverse=True)[:10]]
    out += ["Ten largest instances", table(rows, ["instance", "cell", "unit", "kind", "mW"])]
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"power_breakdown: {error}")
