#!/usr/bin/env python3
# ==============================================================================
# read_views.py                 Read-back of the hand-off views
# ==============================================================================

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from kit import CORNERS, PLATFORM, SRAM, SRAM_MASTERS  # noqa: E402

MODES = ("func", "shift", "capture", "mbist")
MODEL_MODE = "func"

# The read-back's own model writer gives no pulse-width or period groups, so
# those are left out when a timing model is compared with one written here.
UNCOMPARED_ROLES = {"width", "period"}

VIEW_KINDS = ("lef", "gds", "netlist", "stil", "sdc", "spef", "liberty")


def kit_lefs():
    return [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"] + [
        f"{SRAM}/lef/{master}.lef" for master in SRAM_MASTERS]


def kit_libraries(corner):
    cells, macros = CORNERS[corner]
    return [f"{PLATFORM}/lib/sg13g2_stdcell_{cells}.lib"] + [
        f"{SRAM}/lib/{master}_{macros}.lib" for master in SRAM_MASTERS]


class View:
    def __init__(self, kind, path):
        self.kind = kind
        self.path = path
        self.name = os.path.basename(path)
        self.failures = []
        self.notes = []
        self.summary = ""

    def fail(self, message):
        self.failures.append(message)

    def line(self):
        if not self.failures:
            return f"view {self.name}: read, {self.summary}"
        more = f" (and {len(self.failures) - 1} more)" if len(self.failures) > 1 else ""
        return f"view {self.name}: FAIL {self.failures[0]}{more}"


def count(number):
    return f"{number:,}"


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

class Session:
    def __init__(self, name, command, record, log, environment=None):
        self.name = name
        self.command = command
        self.record = record
        self.log = log
        self.environment = environment
        self.rows = []
        self.messages = []
        self.problem = None


def run(session, timeout):
    if os.path.exists(session.record):
        os.remove(session.record)
    environment = dict(os.environ, **(session.environment or {}))
    try:
        with open(session.log, "w") as handle:
            status = subprocess.run(session.command, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        session.problem = f"{session.name} timed out after {timeout} s"
        return session
    except OSError as error:
        session.problem = f"{session.name} did not start: {error}"
        return session
    for line in open(session.log, errors="replace"):
        if "[WARNING" in line or "[ERROR" in line or line.startswith("Error"):
            session.messages.append(line.strip())
    if status != 0 or not os.path.exists(session.record):
        session.problem = f"{session.name} exited with {status}, see {session.log}"
        return session
    session.rows = [line.rstrip("\n").split("\t") for line in open(session.record)]
    return session


def openroad_session(args, name, step, **values):
    environment = {"VIEW_STEP": step, "VIEW_RECORD": os.path.join(args.out, f"{name}.tsv"),
                   "VIEW_THREADS": str(max(1, args.threads // args.jobs)),
                   "VIEW_KIT_LEFS": " ".join(kit_lefs()), "VIEW_TOP": args.design}
    environment.update({f"VIEW_{key.upper()}": value for key, value in values.items()})
    command = shlex.split(args.openroad) + [os.path.join(HERE, "read_views.tcl")]
    return Session(name, command, environment["VIEW_RECORD"], os.path.join(args.out, f"{name}.log"),
                   environment)


def rows_of(session, kind):
    return [row[1:] for row in session.rows if row[0] == kind]


def session_problems(view, session):
    if session is None:
        view.fail("no read-back session ran")
        return True
    for message in session.messages:
        view.fail(message)
    if session.problem:
        view.fail(session.problem)
    return bool(session.problem)


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def edge(box, area, tolerance):
    gaps = {"west": box[0] - area[0], "east": area[2] - box[2],
            "south": box[1] - area[1], "north": area[3] - box[3]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= tolerance else "inside"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_shapes(rows, offset=(0, 0)):
    pins = {}
    for name, io, use, layer, *corners in rows:
        x0, y0, x1, y1 = (int(value) for value in corners)
        box = (x0 - offset[0], y0 - offset[1], x1 - offset[0], y1 - offset[1])
        pin = pins.setdefault(name, {"io": io, "use": use, "shapes": []})
        pin["shapes"].append((layer, box))
    return pins


def judge_lef(view, session, args, design):
    abstract = {}
    if session_problems(view, session):
        return abstract
    units = int(rows_of(session, "units")[0][0])
    tolerance = args.tolerance * units
    masters = rows_of(session, "master")
    if len(masters) != 1:
        view.fail(f"{len(masters)} macros in the LEF, not one")
        return abstract
    name, kind, width, height, origin_x, origin_y = masters[0]
    width, height = int(width), int(height)
    if name != design:
        view.fail(f"macro {name}, not {design}")
    if kind != "BLOCK":
        view.fail(f"macro class {kind}, not BLOCK")
    if (int(origin_x), int(origin_y)) != (0, 0):
        view.fail(f"macro origin ({int(origin_x) / units:g}, {int(origin_y) / units:g}), not (0, 0)")

    x0, y0, x1, y1 = (int(value) for value in rows_of(session, "die")[0])
    if (width, height) != (x1 - x0, y1 - y0):
        view.fail(f"SIZE {width / units:g} BY {height / units:g} against the DEF die "
                  f"{(x1 - x0) / units:g} by {(y1 - y0) / units:g} um")
    macro_area = (0, 0, width, height)
    die_area = (0, 0, x1 - x0, y1 - y0)
    lef_pins = pin_shapes(rows_of(session, "lefpin"))
    def_pins = pin_shapes(rows_of(session, "defpin"), (x0, y0))

    def place(box):
        x, y = centre(box)
        return f"({x / units:g}, {y / units:g})"

    for name in sorted(def_pins):
        wanted = def_pins[name]
        if name not in lef_pins:
            view.fail(f"pin {name}: in the DEF, not in the LEF")
            continue
        found = lef_pins[name]
        if (found["io"], found["use"]) != (wanted["io"], wanted["use"]):
            view.fail(f"pin {name}: {found['io']} {found['use']} in the LEF, "
                      f"{wanted['io']} {wanted['use']} in the DEF")
        left = list(found["shapes"])
        for layer, box in wanted["shapes"]:
            match = [shape for shape in left if shape[0] == layer
                     and max(abs(a - b) for a, b in zip(shape[1], box)) <= tolerance]
            if match:
                left.remove(match[0])
                continue
            if not left:
                view.fail(f"pin {name}: {len(wanted['shapes'])} shapes in the DEF, "
                          f"{len(found['shapes'])} in the LEF")
                break
            nearest = min(left, key=lambda shape: math.dist(centre(shape[1]), centre(box)))
            left.remove(nearest)
            lef_edge = edge(nearest[1], macro_area, tolerance)
            def_edge = edge(box, die_area, tolerance)
            if lef_edge != def_edge:
                view.fail(f"pin {name}: {lef_edge} edge in the LEF, {def_edge} in the DEF")
            elif nearest[0] != layer:
                view.fail(f"pin {name}: layer {nearest[0]} in the LEF, {layer} in the DEF")
            else:
                view.fail(f"pin {name}: shape at {place(nearest[1])} in the LEF, {place(box)} um in the DEF")
        else:
            if left:
                view.fail(f"pin {name}: {len(found['shapes'])} shapes in the LEF, "
                          f"{len(wanted['shapes'])} in the DEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        view.fail(f"pin {name}: in the LEF, not in the DEF")

    edges = {}
    for pin in def_pins.values():
        for _, box in pin["shapes"]:
            side = edge(box, die_area, tolerance)
            edges[side] = edges.get(side, 0) + 1
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    sides = ", ".join(f"{edges[side]} {side}" for side in ("west", "east", "south", "north", "inside")
                      if side in edges)
    view.summary = (f"macro {masters[0][0]} {width / units:g} x {height / units:g} um equal to the DEF die, "
                    f"{len(def_pins)} pins in {shapes} shapes ({sides}) match the DEF in name, "
                    f"edge, layer and position within {args.tolerance:g} um")
    abstract.update(name=masters[0][0], units=units, size=(width / units, height / units),
                    pins={name: pin["io"] for name, pin in lef_pins.items()
                          if pin["use"] not in ("POWER", "GROUND")},
                    supplies={name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")})
    return abstract


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_gds(path, record):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    with open(record, "w") as out:
        out.write(f"dbu\t{layout.dbu}\n")
        out.write(f"cells\t{layout.cells()}\n")
        for cell in layout.top_cells():
            box = cell.dbbox()
            out.write(f"top\t{cell.name}\t{box.left}\t{box.bottom}\t{box.right}\t{box.top}\n")
    return 0


def judge_gds(view, session, abstract):
    if session_problems(view, session):
        return
    tops = rows_of(session, "top")
    dbu = float(rows_of(session, "dbu")[0][0])
    cells = int(rows_of(session, "cells")[0][0])
    if len(tops) != 1:
        view.fail(f"{len(tops)} top cells ({', '.join(top[0] for top in tops)}), not one")
        return
    name, *box = tops[0]
    box = [float(value) for value in box]
    if not abstract:
        view.fail("no LEF SIZE to compare with, the LEF was not read")
        return
    if name != abstract["name"]:
        view.fail(f"top cell {name}, the LEF macro is {abstract['name']}")
    width, height = abstract["size"]
    if max(abs(a - b) for a, b in zip(box, (0, 0, width, height))) > dbu / 2:
        view.fail(f"bounding box ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um, "
                  f"the LEF SIZE is {width:g} BY {height:g}")
    view.summary = (f"top cell {name} of {cells} cells, bounding box ({box[0]:g}, {box[1]:g}) to "
                    f"({box[2]:g}, {box[3]:g}) um equal to the LEF SIZE")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def judge_netlist(view, session, abstract, names_path):
    instances = {}
    if session is not None:
        for message in session.messages:
            if "black box" in message:
                view.fail(f"unresolved: {message}")
        session.messages = [message for message in session.messages if "black box" not in message]
    if session_problems(view, session):
        return instances
    cells = int(rows_of(session, "cells")[0][0])
    modules = int(rows_of(session, "modules")[0][0])
    masters = rows_of(session, "master")
    untimed = []
    for name, number, liberty, signals in masters:
        if liberty == "0" and signals != "0":
            view.fail(f"master {name} ({number} cells) has {signals} signal pins and no Liberty cell")
        elif liberty == "0":
            untimed.append(name)
    for line in open(names_path):
        name, master = line.rstrip("\n").split("\t")
        instances[name] = master
    if len(instances) != cells:
        view.fail(f"{len(instances)} instance names listed for {cells} cells")

    ports = {name: direction for name, direction in rows_of(session, "port")}
    if abstract:
        lef_directions = {name: io.lower() for name, io in abstract["pins"].items()}
        for name in sorted(set(ports) | set(lef_directions)):
            if name not in lef_directions:
                view.fail(f"port {name} is not a LEF signal pin")
            elif name not in ports:
                view.fail(f"LEF pin {name} is not a netlist port")
            elif ports[name] != lef_directions[name]:
                view.fail(f"port {name} is {ports[name]}, {lef_directions[name]} in the LEF")
        against = "equal to the LEF signal pins"
    else:
        view.fail("no LEF pins to compare the ports with, the LEF was not read")
        against = ""
    hierarchy = "flat" if modules == 1 else f"{modules - 1} modules below the top"
    physical = f", {len(untimed)} masters without Liberty have supply pins alone ({', '.join(untimed)})" \
        if untimed else ""
    view.summary = (f"{count(cells)} cells of {len(masters)} masters linked to the kit LEF and Liberty, "
                    f"none unresolved, {hierarchy}, {len(ports)} ports {against}{physical}")
    return instances


def judge_stil(view, path, instances, ports, settings):
    wanted = int(read_settings(settings)["scan_chains"])
    text = open(path).read()
    chains = re.findall(r'ScanChain\s+"([^"]+)"\s*\{(.*?)\n\s*\}', text, re.S)
    if len(chains) != wanted:
        view.fail(f"{len(chains)} chains, not {wanted}")
    if not instances:
        view.fail("no netlist to find the scan cells in, the netlist was not read")
    lengths = []
    seen = {}
    masters = {}
    for name, body in chains:
        fields = dict(re.findall(r'(ScanLength|ScanIn|ScanOut|ScanEnable|ScanMasterClock)\s+"?([^";]+)"?\s*;',
                                 body))
        cells_part = body.split("ScanCells", 1)[1] if "ScanCells" in body else ""
        cells = re.findall(r'"([^"]+)"', cells_part)
        length = int(fields.get("ScanLength", -1))
        lengths.append(len(cells))
        if length != len(cells):
            view.fail(f"{name}: ScanLength {length} for {len(cells)} cells")
        for key in ("ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock"):
            if key not in fields:
                view.fail(f"{name}: no {key}")
            elif ports and fields[key] not in ports:
                view.fail(f"{name}: {key} {fields[key]} is not a netlist port")
        missing = [cell for cell in cells if instances and cell not in instances]
        for cell in missing[:5]:
            view.fail(f"{name}: scan cell {cell} is not in the netlist")
        for latch in re.findall(r"Ann \{\* lockup latch (\S+) \*\}", cells_part):
            if instances and latch not in instances:
                view.fail(f"{name}: lockup latch {latch} is not in the netlist")
        if len(missing) > 5:
            view.fail(f"{name}: {len(missing) - 5} more scan cells are not in the netlist")
        for cell in cells:
            if cell in seen:
                view.fail(f"{name}: scan cell {cell} is also in {seen[cell]}")
            seen[cell] = name
            if cell in instances:
                masters[instances[cell]] = masters.get(instances[cell], 0) + 1
    kinds = ", ".join(f"{count(number)} {master}" for master, number in sorted(masters.items(), key=lambda item: -item[1]))
    view.summary = (f"{len(chains)} chains of {', '.join(str(length) for length in lengths)} cells "
                    f"({count(sum(lengths))}), every scan cell and scan port in the netlist ({kinds})")


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def judge_sdc(view, session):
    clocks = {}
    if session is None:
        view.fail("no read-back session ran")
        return clocks
    if session.problem:
        view.fail(session.problem)
        for message in session.messages:
            view.fail(message)
        return clocks
    for message in session.messages:
        view.fail(f"unmatched or refused name: {message}")
    for name, period, *sources in rows_of(session, "clock"):
        clocks[name] = (float(period), set(sources))
    findings = [row[0].removeprefix("Warning: ").removeprefix("There are ").rstrip(".")
                for row in rows_of(session, "finding")]
    multiple = rows_of(session, "multiclock")
    single = sum(1 for row in multiple if len(row) == 2)
    listed = []
    for finding in findings:
        if "multiple clocks" in finding and multiple:
            finding += f" (the timer propagates one clock at {single} of them)"
        listed.append(finding)
        view.notes.append(f"check_setup: {finding}")
    clock_text = ", ".join(f"{name} {period:g} ns" for name, (period, _) in sorted(clocks.items()))
    setup = "check_setup: " + "; ".join(listed) if listed else "check_setup clean"
    view.summary = f"{len(clocks)} clock{'s' if len(clocks) != 1 else ''} ({clock_text}), no unmatched name, {setup}"
    return clocks


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

def scan_spef(path):
    design, nets, total, unit = None, 0, 0.0, "no unit"
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                nets += 1
                total += float(fields[2])
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
    return design, nets, total, unit


def judge_spef(view, session, design):
    if session_problems(view, session):
        return
    spef_design, spef_nets, total, unit = scan_spef(view.path)
    if spef_design != design:
        view.fail(f"*DESIGN {spef_design}, not {design}")
    nets = int(rows_of(session, "nets")[0][0])
    found = {group: int(number) for number, group in rows_of(session, "found")}
    if "unannotated drivers" not in found:
        view.fail("report_parasitic_annotation gave no count of unannotated drivers")
    # A driver without a load is a cell that serves nothing, so it fails too,
    # but for the outputs of the spare cells, which are left open on no net,
    # and for a spare tie cell whose every input a metal change has taken.
    spare_outputs = 0
    emptied_ties = 0
    for group, pin, net, loads in rows_of(session, "driver"):
        if net == "-" and pin.startswith("spare_"):
            spare_outputs += 1
        elif re.fullmatch(r"spare_\d+_\d+_tie_\d+/L_HI", pin) and re.fullmatch(r"spare_\d+_\d+_high_\d+", net) \
                and loads == "0":
            emptied_ties += 1
        else:
            view.fail(f"{group}: {pin} on net {net} with {loads} loads")
    view.summary = (f"{count(spef_nets)} nets read of {count(nets)} in the netlist, every driven net "
                    f"annotated, {count(spare_outputs)} open spare outputs on no net, "
                    f"{count(emptied_ties)} spare tie nets without loads, total capacitance "
                    f"{total:.3f} {'pF' if unit == '1 PF' else 'x ' + unit}")


# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

def liberty_nominal(path):
    values = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-+0-9.eE]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            if len(values) == 2 or number > 2000:
                break
    return values


def conditions(values):
    return f"{values.get('nom_voltage', float('nan')):g} V {values.get('nom_temperature', float('nan')):g} C"


def model_of(session):
    pins = {}
    arcs = set()
    for name, direction, clock in rows_of(session, "pin"):
        pins[name] = (direction, clock == "1")
    for source, target, role in rows_of(session, "arc"):
        if role not in UNCOMPARED_ROLES:
            arcs.add((source, target, role))
    return pins, arcs


def library_name(design, corner, mode):
    return f"{design}_{corner}" if mode == MODEL_MODE else f"{design}_{mode}_{corner}"


def judge_liberty(view, session, corner, mode, design, abstract, models, clocks):
    if session_problems(view, session):
        return
    libraries = [row[0] for row in rows_of(session, "library")]
    cells = [row[0] for row in rows_of(session, "cell")]
    wanted_library = library_name(design, corner, mode)
    if libraries != [wanted_library]:
        view.fail(f"libraries {', '.join(libraries)}, not {wanted_library}")
    if cells != [design]:
        view.fail(f"cells {', '.join(cells) or 'none'}, not {design}")
        return
    pins, arcs = model_of(session)

    if abstract:
        for name in sorted(set(pins) | set(abstract["pins"])):
            if name not in abstract["pins"]:
                view.fail(f"pin {name} is not a LEF signal pin")
            elif name not in pins:
                view.fail(f"LEF pin {name} is not a Liberty pin")
            elif pins[name][0] != abstract["pins"][name].lower():
                view.fail(f"pin {name} is {pins[name][0]}, {abstract['pins'][name].lower()} in the LEF")
        supplies = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', open(view.path, errors="replace").read()))
        if supplies != abstract["supplies"]:
            view.fail(f"supply pins {', '.join(sorted(supplies)) or 'none'}, "
                      f"{', '.join(sorted(abstract['supplies'])) or 'none'} in the LEF")
    else:
        view.fail("no LEF pins to compare with, the LEF was not read")

    # The corner's cells and SRAMs need not share a temperature (the fast SRAMs
    # are at -55 C), so the model may take the nominal of either.
    nominal = liberty_nominal(view.path)
    kit = {os.path.basename(path): liberty_nominal(path) for path in kit_libraries(corner)}
    sources = sorted({"cells" if name.startswith("sg13g2_stdcell") else "SRAMs"
                      for name, values in kit.items() if values == nominal}, key=len)
    if not nominal or not sources:
        view.fail(f"nominal {conditions(nominal)}, none of the kit's {corner} Liberty files has it "
                  f"({', '.join(sorted(set(conditions(values) for values in kit.values())))})")

    clock_pins = {name for name, (_, clock) in pins.items() if clock}
    matches = []
    for other in MODES:
        if other not in models or other not in clocks:
            continue
        ports = set().union(*(ports for _, ports in clocks[other].values())) if clocks[other] else set()
        if models[other][1] == arcs and ports == clock_pins:
            matches.append(other)
    if mode not in models or mode not in clocks:
        view.fail(f"no {mode} model was written to compare with")
        return
    if mode not in matches:
        wanted = models[mode][1]
        view.fail(f"not a {mode} model: {len(arcs - wanted)} arcs more and {len(wanted - arcs)} "
                  f"fewer than the {mode} SDC gives, clock pins {', '.join(sorted(clock_pins))}"
                  f"{', matches ' + ', '.join(matches) if matches else ''}")
    others = [other for other in matches if other != mode]
    rest = [other for other in MODES if other in models and other not in matches]
    for other in MODES:
        if other not in models:
            view.notes.append(f"no model of the {other} SDC to compare with")
    same = f", {' and '.join(others)} gives the same model" if others else ""
    apart = f", {' and '.join(rest)} do not" if rest else ""
    view.summary = (f"cell {design}, {len(pins)} pins and {len(abstract.get('supplies', ()))} supply pins "
                    f"equal to the LEF, nominal {conditions(nominal)} as the kit's {corner} "
                    f"{' and '.join(sources)}, models {mode}: clock pins {', '.join(sorted(clock_pins))} "
                    f"and {len(arcs)} arcs equal to the model of the {mode} SDC{same}{apart}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Read back every hand-off view with open tools.")
    parser.add_argument("--handoff")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    parser.add_argument("--design", default="ganga_eq")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--views", default=",".join(VIEW_KINDS), help="comma-separated kinds of view")
    parser.add_argument("--openroad", default="openroad -no_init -exit")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", ""))
    parser.add_argument("--tolerance", type=float, default=0.005, help="pin position tolerance in um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4, help="threads over all jobs")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--read-gds", help=argparse.SUPPRESS)
    parser.add_argument("--record", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.read_gds:
        return read_gds(args.read_gds, args.record)
    for option in ("handoff", "def_file", "out"):
        if not getattr(args, option):
            parser.error(f"--{option.replace('_file', '')} is required")
    kinds = [kind for kind in args.views.split(",") if kind]
    for kind in kinds:
        if kind not in VIEW_KINDS:
            parser.error(f"no view kind {kind}")
    os.makedirs(args.out, exist_ok=True)
    design = args.design

    def handoff(suffix):
        return os.path.join(args.handoff, f"{design}{suffix}")

    views = {("lef",): View("lef", handoff(".lef")), ("gds",): View("gds", handoff(".gds")),
             ("netlist",): View("netlist", handoff(".v")), ("stil",): View("stil", handoff(".stil"))}
    for mode in MODES:
        views[("sdc", mode)] = View("sdc", handoff(f"_{mode}.sdc"))
    for corner in CORNERS:
        views[("spef", corner)] = View("spef", handoff(f"_{corner}.spef"))
    # Every corner has a model per mode, the functional one under the plain
    # corner name.
    for corner in CORNERS:
        for mode in MODES:
            library = library_name(design, corner, mode)
            views[("liberty", corner, mode)] = View("liberty", os.path.join(args.handoff, f"{library}.lib"))
    chosen = {key: view for key, view in views.items() if view.kind in kinds}

    # Read-back sessions, with the inputs that each chosen view compares with
    needs = set(kinds)
    if needs & {"gds", "netlist", "liberty"}:
        needs.add("lef")
    if "stil" in needs:
        needs.add("netlist")
    if "liberty" in needs:
        needs.add("sdc")
    present = {key: os.path.exists(view.path) for key, view in views.items()}
    for key, view in chosen.items():
        if not present[key]:
            view.fail(f"no file {view.path}")
    if not os.path.exists(args.def_file):
        views[("lef",)].fail(f"no file {args.def_file}")
        present[("lef",)] = False

    sessions = {}
    if "spef" in needs:
        for corner in CORNERS:
            if present[("spef", corner)]:
                sessions[("spef", corner)] = openroad_session(
                    args, f"spef_{corner}", "spef", netlist=views[("netlist",)].path,
                    kit_libs=" ".join(kit_libraries(corner)), spef=views[("spef", corner)].path,
                    annotation=os.path.join(args.out, f"annotation_{corner}.txt"))
    if "netlist" in needs and present[("netlist",)]:
        sessions[("netlist",)] = openroad_session(
            args, "netlist", "netlist", netlist=views[("netlist",)].path,
            kit_libs=" ".join(kit_libraries("slow")), names=os.path.join(args.out, "instances.tsv"))
    if "sdc" in needs:
        for mode in MODES:
            if present[("sdc", mode)]:
                sessions[("sdc", mode)] = openroad_session(
                    args, f"sdc_{mode}", "mode", netlist=views[("netlist",)].path,
                    kit_libs=" ".join(kit_libraries("slow")), sdc=views[("sdc", mode)].path,
                    setup=os.path.join(args.out, f"check_setup_{mode}.txt"),
                    model=os.path.join(args.out, f"model_{mode}.lib"), model_name=f"model_{mode}")
    if "lef" in needs and present[("lef",)]:
        sessions[("lef",)] = openroad_session(args, "lef", "lef", lef=views[("lef",)].path,
                                              **{"def": args.def_file})
    if "gds" in needs and present[("gds",)]:
        if args.klayout_python:
            record = os.path.join(args.out, "gds.tsv")
            sessions[("gds",)] = Session("gds", [args.klayout_python, os.path.abspath(__file__), "--read-gds",
                                                 views[("gds",)].path, "--record", record],
                                         record, os.path.join(args.out, "gds.log"))
        else:
            views[("gds",)].fail("no klayout Python, set PYTHON_EXE or --klayout-python")
    if "liberty" in needs:
        for corner in CORNERS:
            for mode in MODES:
                key = ("liberty", corner, mode)
                if present[key]:
                    name = library_name("liberty", corner, mode)
                    sessions[key] = openroad_session(args, name, "liberty", liberty=views[key].path)
    if not present[("netlist",)]:
        for key in list(sessions):
            if key[0] in ("spef", "sdc"):
                views[key].fail(f"no netlist {views[('netlist',)].path} to read it on")
                del sessions[key]

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda session: run(session, args.timeout), sessions.values()))

        # The models written from each SDC are read back once their sessions end.
        model_sessions = {}
        for mode in MODES:
            session = sessions.get(("sdc", mode))
            if session and not session.problem:
                model_sessions[mode] = openroad_session(args, f"model_{mode}", "liberty",
                                                        liberty=os.path.join(args.out, f"model_{mode}.lib"))
        list(pool.map(lambda session: run(session, args.timeout), model_sessions.values()))

    # Judgement
    def judge(key, function, *values, default=None):
        try:
            return function(views[key], *values)
        except Exception as error:
            views[key].fail(f"read-back broke on {type(error).__name__}: {error}")
            return default

    abstract = {}
    if ("lef",) in sessions:
        abstract = judge(("lef",), judge_lef, sessions[("lef",)], args, design, default={})
    if ("gds",) in chosen and ("gds",) in sessions:
        judge(("gds",), judge_gds, sessions[("gds",)], abstract)
    instances, ports = {}, set()
    if ("netlist",) in sessions:
        instances = judge(("netlist",), judge_netlist, sessions[("netlist",)], abstract,
                          os.path.join(args.out, "instances.tsv"), default={})
        ports = {row[0] for row in rows_of(sessions[("netlist",)], "port")}
    if ("stil",) in chosen and present[("stil",)]:
        judge(("stil",), judge_stil, views[("stil",)].path, instances, ports, args.settings)
    clocks = {}
    for mode in MODES:
        if ("sdc", mode) in sessions:
            found = judge(("sdc", mode), judge_sdc, sessions[("sdc", mode)], default={})
            if found:
                clocks[mode] = found
    for corner in CORNERS:
        if ("spef", corner) in sessions:
            judge(("spef", corner), judge_spef, sessions[("spef", corner)], design)
    models = {}
    for mode, session in model_sessions.items():
        if not session.problem and not session.messages:
            models[mode] = model_of(session)
    for corner in CORNERS:
        for mode in MODES:
            key = ("liberty", corner, mode)
            if key in sessions:
                judge(key, judge_liberty, sessions[key], corner, mode, design, abstract, models, clocks)

    for view in chosen.values():
        if not view.failures and not view.summary:
            view.fail("was not read")

    # Report
    report_path = os.path.join(args.out, "read_views.txt")
    with open(report_path, "w") as report:
        for view in chosen.values():
            report.write(view.line() + "\n")
            for failure in view.failures:
                report.write(f"    FAIL {failure}\n")
            for note in view.notes:
                report.write(f"    note {note}\n")
    for view in chosen.values():
        print(view.line())
    failed = sum(1 for view in chosen.values() if view.failures)
    print(f"read views: {len(chosen) - failed} read, {failed} failed, details in {report_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
