import os
import re
import shutil
import subprocess
import sys

import pya

views = os.environ["VIEWS_DIR"]
work = os.path.join(os.environ["VIEWS_WORK"], "check")
top = "octa_chip"
corner_libs = {
    "slow_1p08V_125C": os.environ["VIEWS_SLOW_LIBS"],
    "typ_1p20V_25C": os.environ["VIEWS_TYP_LIBS"],
    "fast_1p32V_m40C": os.environ["VIEWS_FAST_LIBS"],
}
os.makedirs(work, exist_ok=True)


def view(name):
    return os.path.join(views, name)


# ports of the netlists, buses by bit; the supplies are those that only the netlist with supply pins has
def module_ports(netlist):
    ports = {}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = (direction, None)
                else:
                    ports[name] = (direction, (int(high), int(low)))
    return ports


def bits(ports):
    names = []
    for name, (direction, bus) in ports.items():
        if bus is None:
            names.append(name)
        else:
            high, low = bus
            names += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return names


signals = module_ports(view(f"{top}.v"))
supplies = [name for name in module_ports(view(f"{top}.pg.v")) if name not in signals]

with open(os.environ["VIEWS_DEF"]) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            die = [float(value) / units for value in re.findall(r"-?\d+", line)]
            break

# a wrapper with the chip's ports, in which the timing model is linked
wrapper = os.path.join(work, "views_wrapper.v")
with open(wrapper, "w") as text:
    text.write(f"module views_wrapper ({', '.join(signals)});\n")
    for name, (direction, bus) in signals.items():
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        text.write(f"  {direction} {width}{name};\n")
    connections = ", ".join(f".{name}({name})" for name in signals)
    text.write(f"  {top} u_chip ({connections});\nendmodule\n")

settings = {
    "VIEWS_PORTS": " ".join(bits(signals)),
    "VIEWS_SUPPLIES": " ".join(supplies),
    "VIEWS_DIE": f"{die[2] - die[0]} {die[3] - die[1]}",
    "VIEWS_WRAPPER": wrapper,
    "VIEWS_NETLIST": view(f"{top}.v"),
}


def read_gds(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return False, [f"views: FAIL {error}"]
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        return False, [f"views: FAIL top cells {names}"]
    box = layout.top_cell().dbbox()
    corners = [box.left, box.bottom, box.right, box.top]
    if any(abs(corner - edge) > 0.001 for corner, edge in zip(corners, die)):
        return False, [f"views: FAIL bounding box {box}, die {die} um"]
    return True, [f"views: gds pass, top cell {top}, bounding box {box} um, equal to the die"]


def read_by_timer(check, path, **extra):
    environment = dict(os.environ, **settings, **extra, VIEWS_CHECK=check, VIEWS_FILE=path)
    run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", os.environ["VIEWS_THREADS"],
                          "scripts/views_check.tcl"], env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(work, f"{os.path.basename(path)}.log"), "w") as text:
        text.write(log)
    lines = [line for line in log.splitlines() if line.startswith(("views:", "Error", "[ERROR"))]
    read_by_timer.last_warnings = [line for line in log.splitlines() if line.startswith("[WARNING STA")]
    started = bool(lines) and lines[0] == f"views: {check} {path}"
    return run.returncode == 0 and started, lines, started


# the kit's pin order of each cell, from the .SUBCKT lines of the CDL files that the netlist writer took
def subckt_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as text:
            statement = ""
            for line in text:
                if line.startswith("+") and statement:
                    statement += " " + line[1:].strip()
                    continue
                if statement.upper().startswith(".SUBCKT"):
                    words = statement.split()
                    pins[words[1].upper()] = [word.upper() for word in words[2:] if "=" not in word]
                statement = line.strip()
            if statement.upper().startswith(".SUBCKT"):
                words = statement.split()
                pins[words[1].upper()] = [word.upper() for word in words[2:] if "=" not in word]
    return pins


def def_components(path):
    components = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    return components


# the LVS netlist, read by KLayout's netlist reader with the cells as the calls define them: its subcircuit is the
# chip with the netlist's ports and supplies, it calls every component of the final layout that has a CDL cell
# (the bond pads, metal alone, have none), and every cell's supply pins lie on the chip's supplies
def read_cdl(path):
    netlist = pya.Netlist()
    try:
        netlist.read(path, pya.NetlistSpiceReader())
    except RuntimeError as error:
        return False, [f"views: FAIL {error}"]
    circuit = netlist.circuit_by_name(top.upper()) or netlist.circuit_by_name(top)
    if circuit is None:
        return False, [f"views: FAIL no subcircuit {top}"]
    pins = sorted(pin.name().upper() for pin in circuit.each_pin())
    expected = sorted(name.upper() for name in bits(signals) + supplies)
    if pins != expected:
        return False, [f"views: FAIL pins differ from the netlist's ports: {len(pins)} against {len(expected)}"]
    order = subckt_pins(os.environ["VIEWS_CDLS"].split())
    components = def_components(os.environ["VIEWS_DEF"])
    wanted = {name.upper() for name, master in components.items() if master.upper() in order}
    called = set()
    supply_names = {name.upper() for name in supplies}
    wrong = []
    for subcircuit in circuit.each_subcircuit():
        name = subcircuit.name.upper()
        called.add(name[1:] if name.startswith("X") else name)
        cell = subcircuit.circuit_ref().name.upper()
        for index, pin in enumerate(order.get(cell, [])):
            if pin in supply_names:
                net = subcircuit.net_for_pin(index)
                if net is None or net.name.upper() != pin:
                    wrong.append(f"{subcircuit.name}/{pin}")
    if called != wanted:
        return False, [f"views: FAIL {len(called)} cells called, {len(wanted)} components with a CDL cell; "
                       f"{len(called - wanted)} not in the layout, {len(wanted - called)} missing"]
    if wrong:
        return False, [f"views: FAIL {len(wrong)} supply pins off their supply: {', '.join(wrong[:5])}"]
    left_out = sorted({master for name, master in components.items() if master.upper() not in order})
    return True, [f"views: cdl pass, {len(pins)} pins, {len(called)} cells called, every supply pin on its supply "
                  f"(left out, with no CDL cell: {', '.join(left_out)})"]


# the netlist with supply pins, read by Yosys beside the one without: the same cells, the ports and supplies, and
# every VDD and VSS pin on the supply of its name
def read_pg_netlist(path):
    script = os.path.join(work, "pg_netlist.ys")
    counts = {}
    with open(script, "w") as text:
        for tag, netlist in (("plain", view(f"{top}.v")), ("pg", path)):
            text.write(f"design -reset\nread_verilog {netlist}\nhierarchy -top {top}\n")
            text.write(f"tee -o {work}/{tag}_cells.txt select -list t:*\n")
            if tag == "pg":
                text.write(f"tee -o {work}/pg_ports.txt select -list x:*\n")
                for supply in ("VDD", "VSS"):
                    text.write(f"tee -o {work}/pg_{supply}_any.txt select -count w:* %x:+[{supply}] t:* %i\n")
                    text.write(f"tee -o {work}/pg_{supply}.txt select -count w:{supply} %x:+[{supply}] t:* %i\n")
    for name in os.listdir(work):
        if name.startswith(("plain_", "pg_")) and name.endswith(".txt"):
            os.remove(os.path.join(work, name))
    run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    with open(os.path.join(work, "pg_netlist.log"), "w") as text:
        text.write(run.stdout + run.stderr)
    if run.returncode != 0:
        error = next((line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line), "yosys failed")
        return False, [f"views: FAIL {error}"]

    def listed(name):
        with open(os.path.join(work, name)) as text:
            return {line.strip().split("/", 1)[-1] for line in text if line.strip()}

    def counted(name):
        with open(os.path.join(work, name)) as text:
            return int(re.search(r"(\d+) objects", text.read()).group(1))

    plain, pg = listed("plain_cells.txt"), listed("pg_cells.txt")
    if plain != pg:
        return False, [f"views: FAIL {len(pg)} cells against {len(plain)} in the netlist without supplies"]
    ports = sorted(listed("pg_ports.txt"))
    if ports != sorted(list(signals) + supplies):
        return False, [f"views: FAIL ports {ports}"]
    for supply in ("VDD", "VSS"):
        if counted(f"pg_{supply}_any.txt") != counted(f"pg_{supply}.txt"):
            return False, [f"views: FAIL a {supply} pin is not on {supply}"]
    return True, [f"views: pg.v pass, {len(pg)} cells as in the netlist, {len(ports)} ports, "
                  f"{counted('pg_VDD.txt')} VDD and {counted('pg_VSS.txt')} VSS pins on their supplies"]


# each mode's constraints, read by the timer on the final netlist and written out again: the result must equal
# that of the constraints as signed off, read the same way
def read_sdc(path, reference):
    results = []
    for tag, sdc in (("view", path), ("signed_off", reference)):
        output = os.path.join(work, f"{tag}_{os.path.basename(path)}")
        if os.path.exists(output):
            os.remove(output)
        passed, lines, started = read_by_timer("sdc", sdc, VIEWS_LIBS=corner_libs["slow_1p08V_125C"],
                                               VIEWS_SDC_OUT=output)
        warnings = read_by_timer.last_warnings
        if not passed or not os.path.exists(output):
            return False, lines + [f"views: FAIL {tag} constraints {sdc} not read"], started
        if warnings:
            return False, lines + [f"views: FAIL {warnings[0]}"], started
        with open(output) as text:
            results.append(text.read())
    if results[0] != results[1]:
        return False, [f"views: FAIL {path} reads otherwise than {reference}"], True
    clocks = re.findall(r"^create_clock -name (\S+)", results[0], re.M)
    return True, [f"views: sdc pass, {os.path.basename(path)} reads as signed off "
                  f"({len(results[0].splitlines())} lines written, clocks {', '.join(clocks)})"], True


def read(check, path, libs=None):
    if check == "gds":
        passed, lines = read_gds(path)
        return passed, lines, True
    if check == "cdl":
        passed, lines = read_cdl(path)
        return passed, lines, True
    if check == "pg.v":
        passed, lines = read_pg_netlist(path)
        return passed, lines, True
    if check == "sdc":
        return read_sdc(path, libs)
    extra = {"VIEWS_LIBS": libs} if libs else {}
    if check == "liberty":
        extra["VIEWS_LEFS"] = f"{os.environ['VIEWS_LEFS'].split()[0]} {view(top + '.lef')}"
    return read_by_timer(check, path, **extra)


reads = [("gds", view(f"{top}.gds"), None), ("lef", view(f"{top}.lef"), None)]
reads += [("liberty", view(f"{top}_{corner}.lib"), None) for corner in corner_libs]
reads += [("spef", view(f"{top}_{corner}.spef"), libs) for corner, libs in corner_libs.items()]
reads += [("cdl", view(f"{top}.cdl"), None), ("pg.v", view(f"{top}.pg.v"), None)]
# for constraints, the third entry is the signed-off file that the copy must read as
reads += [("sdc", view(os.path.join("sdc", mode)), os.path.join("constraints", mode))
          for mode in os.environ["VIEWS_MODES"].split()]

failures = 0
slowest = {}
for check, path, libs in reads:
    passed, lines, started = read(check, path, libs)
    print("\n".join(lines))
    if not passed:
        failures += 1
    for line in lines:
        match = re.search(r"slowest output \S+ at (\S+) ns", line)
        if match:
            slowest[path] = float(match.group(1))

# a model of the wrong corner shows in its clock to output, which must fall from slow to fast
delays = [slowest.get(view(f"{top}_{corner}.lib")) for corner in corner_libs]
if None in delays or not delays[0] > delays[1] > delays[2]:
    print(f"views: FAIL slowest clock to output by corner, slow to fast: {delays}")
    failures += 1
else:
    print(f"views: corners pass, slowest clock to output {delays[0]}, {delays[1]}, {delays[2]} ns from slow to fast")

# each reader must refuse a copy cut to half its length
damaged_reads = {check: (path, libs) for check, path, libs in reversed(reads)}
for check, (path, libs) in damaged_reads.items():
    damaged = os.path.join(work, "damaged_" + os.path.basename(path))
    if check == "sdc":
        # the constraints source their neighbours, so the damaged copy sits in a copy of their folder
        folder = os.path.join(work, "damaged_sdc")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(view("sdc"), folder)
        damaged = os.path.join(folder, os.path.relpath(path, view("sdc")))
    with open(path, "rb") as original, open(damaged, "wb") as copy:
        copy.write(original.read(os.path.getsize(path) // 2))
    passed, lines, started = read(check, damaged, libs)
    if passed or not started:
        print(f"views: FAIL {check} read a damaged copy without error, or did not run: {damaged}")
        failures += 1
    else:
        reason = next((line for line in lines if line.startswith(("[ERROR", "views: FAIL"))), lines[-1])
        print(f"views: damaged {check} refused: {reason}")
    os.remove(damaged)

print(f"views: {'FAIL' if failures else 'pass'}, {len(reads)} views read, {failures} failures")
sys.exit(1 if failures else 0)
