import os
import re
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
    started = bool(lines) and lines[0] == f"views: {check} {path}"
    return run.returncode == 0 and started, lines, started


def read(check, path, libs=None):
    if check == "gds":
        passed, lines = read_gds(path)
        return passed, lines, True
    extra = {"VIEWS_LIBS": libs} if libs else {}
    if check == "liberty":
        extra["VIEWS_LEFS"] = f"{os.environ['VIEWS_LEFS'].split()[0]} {view(top + '.lef')}"
    return read_by_timer(check, path, **extra)


reads = [("gds", view(f"{top}.gds"), None), ("lef", view(f"{top}.lef"), None)]
reads += [("liberty", view(f"{top}_{corner}.lib"), None) for corner in corner_libs]
reads += [("spef", view(f"{top}_{corner}.spef"), libs) for corner, libs in corner_libs.items()]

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
