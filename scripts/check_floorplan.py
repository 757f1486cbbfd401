#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py            Placed layout against floorplan and scan rules
# ==============================================================================

import argparse
import math
import os
import re
import sys
import tomllib
from decimal import Decimal

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Orientation of each macro and the DEF names of R0 and MX
MACROS = {
    "u_tapm0": "R0", "u_tapm1": "R0", "u_tapm2": "MX", "u_tapm3": "MX",
    "u_hist0": "R0", "u_hist1": "MX", "u_hist2": "R0", "u_hist3": "MX",
    "u_train": "MX", "u_soft": "MX",
}
DEF_ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                   "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}

# Edge of each port, by the start of its name
PIN_EDGES = [
    ("smp_", "west"), ("bst_", "west"), ("sym_", "east"),
    ("clk", "south"), ("rst_n", "south"), ("ring_", "south"), ("tck", "south"),
    ("tms", "south"), ("tdi", "south"), ("tdo", "south"), ("trst_n", "south"),
    ("test_mode", "south"), ("scan_", "south"),
]
CORNER_PINS = ("clk", "rst_n")
SUPPLY_NETS = ("VDD", "VSS")
FORBIDDEN_LAYERS = ("TopMetal2",)

# The netlist of release 1.0 that sized the slot started at 53.1%, and from
# release 1.3 the six-lane grade must start at 53.0% at most.
SIZING_UTILIZATION = 0.531
GRADE_UTILIZATION = {"lanes6": 0.530}

failures = []
opened = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_pending(path):
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


# A miss whose key stands in the pending list is printed and left open, and
# does not fail the check.
def fail_or_open(message, key, pending):
    if key in pending:
        opened.append(message)
        print(f"FAIL {message} (open: {key} in the pending list)")
    else:
        fail(message)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    # A braced value may run over several lines.
    settings = {}
    name, lines = None, []
    for line in open(path):
        if name:
            if line.strip() == "}":
                settings[name] = " ".join(lines)
                name = None
            else:
                lines.append(line.strip())
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match and match.group(2) == "{":
            name, lines = match.group(1), []
        elif match:
            value = match.group(2).strip("{}")
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths, directions=None):
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words and words[0] == "MACRO":
                macro = words[1]
            elif words and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words and words[0] == "PIN" and macro:
                pin = words[1]
            elif words and words[0] == "DIRECTION" and macro and pin and directions is not None:
                directions.setdefault(macro, {})[pin] = words[1]
            elif words and words[0] == "USE" and macro and pin and directions is not None and \
                    words[1] in ("POWER", "GROUND"):
                directions.get(macro, {}).pop(pin, None)
    return sizes


def read_lef_pin_centres(paths, pattern):
    centres = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1] if re.search(pattern, words[1]) else None
            elif words[0] == "RECT" and macro and pin and (macro, pin) not in centres:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                centres[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return centres


def def_sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, die, sections, rows


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(settings, core, units, macros, sizes, netlist, grade, pending, spare_area):
    cell_area = 0.0
    for line in open(netlist):
        match = re.match(r"\s*(sg13g2_\w+)\s+\S", line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            cell_area += width * height

    # The spare cells stand in the layout alone, and count as cells.
    cell_area += spare_area
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in macros.values())
    x0, y0, x1, y1 = (value / units for value in core)
    area = (x1 - x0) * (y1 - y0)
    utilization = (cell_area + macro_area) / area
    sizing = (float(settings["core_cell_area"]) + macro_area) / area
    target = float(settings["core_utilization"])
    aspect = (x1 - x0) / (y1 - y0)
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, cells {cell_area:.0f} um2 with {spare_area:.0f} um2 of spares, "
          f"macros {macro_area:.0f} um2, "
          f"starting utilization {100 * utilization:.2f}% ({grade}), aspect {aspect:.3f}")
    if abs(sizing - target) > 0.005:
        fail(f"core sized for {100 * sizing:.1f}% of its set cell area against {100 * target:.0f}%")

    # Every netlist keeps the slot that the sizing grade's netlist filled at
    # the target. One that starts denser than the slot allows can only stand
    # open, and a lighter one is reported against the sizing.
    ceiling = float(settings["slot_utilization"])
    if utilization > ceiling:
        fail_or_open(f"starting utilization {100 * utilization:.1f}% against at most {100 * ceiling:.1f}% "
                     f"in the outline of {settings['core_sizing_grade']}", f"utilization-{grade}", pending)
    else:
        print(f"starting utilization {100 * utilization:.1f}% ({grade}) against {100 * SIZING_UTILIZATION:.1f}% "
              f"for the netlist that sized the slot")
    limit = GRADE_UTILIZATION.get(grade)
    if limit is not None and utilization > limit:
        fail_or_open(f"starting utilization {100 * utilization:.1f}% against at most {100 * limit:.1f}% "
                     f"for {grade}", f"utilization-target-{grade}", pending)
    if "utilization_range" in settings:
        low, high = (float(value) for value in settings["utilization_range"].split())
        # A netlist that has grown past the range in its frozen outline can
        # stand open, and an outline sized past it cannot.
        if utilization > high:
            fail_or_open(f"starting utilization {100 * utilization:.2f}% outside {100 * low:.1f}% to "
                         f"{100 * high:.1f}% for {grade}", f"utilization-range-{grade}", pending)
        elif utilization < low:
            fail(f"starting utilization {100 * utilization:.2f}% outside {100 * low:.1f}% to {100 * high:.1f}% "
                 f"for {grade}")
        else:
            print(f"starting utilization {100 * utilization:.2f}% within {100 * low:.1f}% to {100 * high:.1f}% "
                  f"for {grade}")
    if abs(aspect - float(settings["core_aspect"])) > 0.01:
        fail(f"core aspect {aspect:.3f} against {settings['core_aspect']}")


def check_macros(settings, core, units, macros, sizes, cells, rows):
    halo = float(settings["macro_halo"]) * units
    channel = float(settings["macro_channel"]) * units
    boxes = {}
    for prefix, orientation in MACROS.items():
        name = f"{prefix}.u_macro"
        if name not in macros:
            fail(f"macro {name} is missing")
            continue
        master, x, y, placed = macros[name]
        width, height = (round(size * units) for size in sizes[master])
        boxes[prefix] = (x, y, x + width, y + height)
        if DEF_ORIENTATION.get(placed) != orientation:
            fail(f"{name} is {DEF_ORIENTATION.get(placed, placed)}, not {orientation}")
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            fail(f"{name} lies outside the core")
    for first in sorted(boxes):
        for second in sorted(boxes):
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                fail(f"{first} overlaps {second}")
            elif max(gap_x, gap_y) < channel and min(gap_x, gap_y) < 0:
                fail(f"{first} and {second} face each other {max(gap_x, gap_y) / units:.1f} um apart")

    # Keep-outs: no cell and no row within the halo of a macro
    inside = 0
    for name, (master, x, y) in cells.items():
        width, height = (round(size * units) for size in sizes.get(master, (0, 0)))
        for box in boxes.values():
            if x < box[2] + halo and x + width > box[0] - halo and y < box[3] + halo and y + height > box[1] - halo:
                inside += 1
                break
    if inside:
        fail(f"{inside} cells inside the keep-out of a macro")
    for x, y, count, _, step_x, _ in rows:
        x, y, count, step_x = int(x), int(y), int(count), int(step_x)
        for prefix, box in boxes.items():
            if x < box[2] + halo - 1 and x + count * step_x > box[0] - halo + 1 and y < box[3] + halo - 1 and y > box[1] - halo - round(3.78 * units) + 1:
                fail(f"a row at ({x / units:.2f}, {y / units:.2f}) enters the keep-out of {prefix}")
                break

    # Arrangement: tap rows across the width, history pairs west between them,
    # training and soft-symbol macros in the southeast corner
    if len(boxes) == len(MACROS):
        tolerance = units
        for west, east in (("u_tapm0", "u_tapm1"), ("u_tapm2", "u_tapm3")):
            if abs(boxes[west][0] - core[0]) > tolerance or abs(boxes[east][2] - core[2]) > tolerance:
                fail(f"the row of {west} and {east} does not span the core")
        if abs(boxes["u_tapm0"][3] - core[3]) > tolerance:
            fail("the north tap row is not at the north edge")
        for prefix in ("u_hist0", "u_hist1", "u_hist2", "u_hist3"):
            box = boxes[prefix]
            if abs(box[0] - core[0]) > tolerance or box[1] < boxes["u_tapm2"][3] or box[3] > boxes["u_tapm0"][1]:
                fail(f"{prefix} is not at the west end between the tap rows")
        order = [boxes[prefix][1] for prefix in ("u_hist0", "u_hist1", "u_hist2", "u_hist3")]
        if order != sorted(order, reverse=True):
            fail("the history macros are not stacked hist0 to hist3 from the north")
        for prefix in ("u_train", "u_soft"):
            if abs(boxes[prefix][1] - core[1]) > tolerance or boxes[prefix][3] > boxes["u_tapm3"][1]:
                fail(f"{prefix} is not in the south band")
        if abs(boxes["u_soft"][2] - core[2]) > tolerance:
            fail("u_soft is not at the east edge")


def check_pins(units, die, core, pins):
    width = core[2] - core[0]
    for name, (layer, x, y, net) in pins.items():
        if layer in FORBIDDEN_LAYERS:
            fail(f"pin {name} on {layer}")
        if net in SUPPLY_NETS:
            continue
        edge = {abs(x - die[0]): "west", abs(die[2] - x): "east", abs(y - die[1]): "south", abs(die[3] - y): "north"}
        side = edge[min(edge)]
        for prefix, wanted in PIN_EDGES:
            if name.startswith(prefix):
                if side != wanted:
                    fail(f"pin {name} on the {side} edge, not {wanted}")
                if name in CORNER_PINS and x - core[0] > 0.05 * width:
                    fail(f"pin {name} is {(x - core[0]) / units:.0f} um from the southwest corner")
                break
        else:
            fail(f"pin {name} has no edge in the rules")


def check_capture_registers(settings, units, macros, sizes, components, nets, pin_nets, pin_centres):
    # The farthest capture register of each macro, by Manhattan distance from
    # its DOUT pin to the register's centre, through buffers that repair may
    # have put on the wire
    bound = float(settings["capture_distance_max"]) if "capture_distance_max" in settings else None
    missing = 0
    print(f"capture registers: farthest from its DOUT pin by macro"
          + (f", against {bound:.0f} um" if bound is not None else ", no bound set"))
    for name in sorted(macros):
        master, x, y, orientation = macros[name]
        width, height = sizes[master]
        worst, worst_register, count = 0.0, None, 0
        for (macro_master, pin), (pin_x, pin_y) in sorted(pin_centres.items()):
            if macro_master != master or (name, pin) not in pin_nets:
                continue
            if DEF_ORIENTATION.get(orientation) == "MX":
                pin_y = height - pin_y
            pin_x, pin_y = x / units + pin_x, y / units + pin_y
            register, frontier = None, [pin_nets[(name, pin)]]
            for _ in range(4):
                following = []
                for net in frontier:
                    for instance, load in nets.get(net, []):
                        master_name = components.get(instance, ("",))[0]
                        if load == "D" and re.match(r"sg13g2_s?df", master_name):
                            register = instance
                        elif load == "A" and re.match(r"sg13g2_(buf|dlygate)", master_name):
                            following += [pin_nets[key] for key in ((instance, "X"),) if key in pin_nets]
                if register or not following:
                    break
                frontier = following
            if register is None:
                missing += 1
                print(f"capture registers: {name}/{pin} reaches no register")
                continue
            register_master, register_x, register_y, _ = components[register]
            register_width, register_height = sizes[register_master]
            centre_x = register_x / units + register_width / 2
            centre_y = register_y / units + register_height / 2
            distance = abs(centre_x - pin_x) + abs(centre_y - pin_y)
            count += 1
            if distance > worst:
                worst, worst_register = distance, register
        print(f"capture registers: {name:24s} {count:3d} registers, farthest {worst:7.1f} um ({worst_register})")
        if bound is not None and worst > bound:
            fail(f"capture register {worst_register} lies {worst:.1f} um from its pin of {name}, "
                 f"against {bound:.0f} um")
    if bound is not None and missing:
        fail(f"{missing} DOUT pins reach no capture register")


def check_pin_table(path, units, signal_boxes):
    rows = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail(f"unread line in {path}: {line.strip()}")
            continue
        name, layer, x, y, width, height = fields[:6]
        x, y, width, height = (Decimal(value) for value in (x, y, width, height))
        rows[name] = (layer, x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    if not rows:
        fail(f"{path} holds no pins")
    for name in sorted(set(rows) | set(signal_boxes)):
        if name not in rows:
            fail(f"pin {name} has no row in {path}")
        elif name not in signal_boxes:
            fail(f"pin {name} of {path} is not placed")
        else:
            layer, x0, y0, x1, y1 = signal_boxes[name]
            placed = (layer,) + tuple(Decimal(value) / units for value in (x0, y0, x1, y1))
            if placed != rows[name]:
                shown = " ".join([placed[0]] + [f"{value.normalize():f}" for value in placed[1:]])
                wanted = " ".join([rows[name][0]] + [f"{value.normalize():f}" for value in rows[name][1:]])
                fail(f"pin {name} is {shown}, not {wanted} as in {path}")


def check_supply_taps(settings, units, die, supply_pins, signoff):
    taps = int(settings["supply_taps"])
    for net in SUPPLY_NETS:
        boxes = supply_pins.get(net, [])
        north = [box for box in boxes if box[4] >= die[3]]
        south = [box for box in boxes if box[2] <= die[1]]
        if len(north) != taps or len(south) != taps or any(box[0] != "TopMetal1" for box in boxes):
            fail(f"{net} has {len(north)} north and {len(south)} south taps on "
                 f"{sorted(set(box[0] for box in boxes))}, not {taps} each on TopMetal1")
        sources = signoff.get("power", {}).get("sources", {}).get(net, [])
        for layer, x, y in sources:
            point_x, point_y = round(x * units), round(y * units)
            if not any(box[0] == layer and box[1] <= point_x <= box[3] and box[2] <= point_y <= box[4]
                       for box in boxes):
                fail(f"power source of {net} at ({x}, {y}) lies on none of its taps")
        if len(sources) != 2 * taps:
            fail(f"{net} has {len(sources)} power sources in the sign-off file, not {2 * taps}")


def check_layers(settings, sections):
    if settings["signal_layers"] != "Metal1-TopMetal1":
        fail(f"signal layers {settings['signal_layers']}, not Metal1-TopMetal1")
    for layer in FORBIDDEN_LAYERS:
        for section in ("NETS", "SPECIALNETS", "PINS"):
            if re.search(rf"\b{layer}\b", sections[section]):
                fail(f"{section.lower()} use {layer}")


def check_chains(settings, chains_path, flops, nets, drivers, cells, pin_nets):
    chains = []
    chain_latches = {}
    text = open(chains_path).read()
    for match in re.finditer(r'ScanChain "(\w+)" \{(.*?)\n  \}', text, re.S):
        body = match.group(2)
        length = int(re.search(r"ScanLength (\d+);", body).group(1))
        scan_in = re.search(r'ScanIn "([^"]+)";', body).group(1)
        scan_out = re.search(r'ScanOut "([^"]+)";', body).group(1)
        cells_text = body.split("ScanCells", 1)[1]
        members = re.findall(r'^\s+"([^"]+)"\s*$', cells_text, re.M)
        chains.append((match.group(1), length, scan_in, scan_out, members))
        if "Ann {* lockup latch" in text:
            chain_latches[match.group(1)] = re.findall(r"Ann \{\* lockup latch (\S+) \*\}", cells_text)
    wanted = int(settings["scan_chains"])
    if len(chains) != wanted:
        fail(f"{len(chains)} chains, not {wanted}")
    lengths = [len(chain[4]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chains of {min(lengths)} to {max(lengths)} flops")
    listed = [member for chain in chains for member in chain[4]]
    if len(set(listed)) != len(listed):
        fail("a flop is on two chains")
    missing = set(flops) - set(listed)
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    print(f"scan: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(listed)} in all, {len(flops)} scan flops in the layout")

    # Trace each chain through the layout: from its scan input through buffers
    # and lockup latches to each SCD pin in turn, and out to its scan output.
    net_drivers = {net: key for key, net in drivers.items()}
    distant = 0
    latch_total = 0
    for name, length, scan_in, scan_out, members in chains:
        if length != len(members):
            fail(f"{name} says {length} cells and lists {len(members)}")
        net = drivers.get(("PIN", scan_in))
        traced = []
        latches = []
        for _ in range(len(members) + 1):
            sink = scan_sink(net, nets, cells, pin_nets)
            if sink is None:
                fail(f"{name} breaks after {len(traced)} flops")
                break
            latches.extend(sink[2])
            if sink[:2] == ("PIN", scan_out):
                break
            if traced and not sink[2]:
                distant += check_lockup(name, traced[-1], sink[0], pin_nets, net_drivers, cells)
            traced.append(sink[0])
            net = drivers.get((sink[0], "Q"))
        latch_total += len(latches)
        listed_latches = chain_latches.get(name)
        if listed_latches is not None and listed_latches != latches:
            fail(f"{name} lists {len(listed_latches)} lockup latches and the layout has {len(latches)} on it")
        if traced != members[:len(traced)] or len(traced) != len(members):
            if len(traced) == len(members):
                fail(f"{name} in the layout differs from the chain file")
            elif traced == members[:len(traced)]:
                fail(f"{name} traced {len(traced)} of {len(members)} flops")
            else:
                fail(f"{name} in the layout differs from the chain file")
    print(f"lockup latches: {latch_total} on the chains, {distant} flop pairs on distant clock branches without one")


def scan_sink(net, nets, cells, pin_nets):
    # The scan pins behind a net: SCD pins and scan outputs, also behind
    # buffers, hold delay cells, inverters (counting inversions) and lockup
    # latches, with the latches passed on the way
    found = []
    seen = set()
    pending = [(net, 0, ())]
    while pending:
        net, inversions, latches = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(((instance, pin), inversions, latches))
            elif pin == "SCD":
                found.append(((instance, pin), inversions, latches))
            elif instance != "PIN":
                master = cells.get(instance, ("",))[0]
                if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                    pending.append((pin_nets.get((instance, "X")), inversions, latches))
                elif master.startswith("sg13g2_inv_") and pin == "A":
                    pending.append((pin_nets.get((instance, "Y")), inversions + 1, latches))
                elif master == "sg13g2_dllrq_1" and pin == "D":
                    pending.append((pin_nets.get((instance, "Q")), inversions, latches + (instance,)))
    if len(found) != 1 or found[0][1] % 2:
        return None
    return found[0][0] + (list(found[0][2]),)


# Tree cells from a clock pin up to the root: buffers, inverters, clock gates
# and the first cell of any other kind, then the net where the walk stopped
def clock_path(instance, pin_nets, net_drivers, cells):
    path, inversions = [], 0
    net = pin_nets.get((instance, "CLK"))
    while net is not None and len(path) < 100:
        driver = net_drivers.get(net)
        if driver is None or driver[0] == "PIN":
            break
        cell = driver[0]
        master = cells.get(cell, ("",))[0]
        path.append(cell)
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            inversions += master.startswith("sg13g2_inv_")
            net = pin_nets.get((cell, "A"))
        elif master == "sg13g2_slgcp_1":
            net = pin_nets.get((cell, "CLK"))
        else:
            net = None
    if net is not None:
        path.append(f"net:{net}")
    return path, inversions


# Consecutive chain flops on distant branches of the built tree need a lockup
# latch between them: their clock paths must meet within the first three tree
# cells above each flop. A falling-edge flop ahead of a rising-edge one needs
# none.
def check_lockup(chain, first, second, pin_nets, net_drivers, cells):
    path_first, inversions = clock_path(first, pin_nets, net_drivers, cells)
    path_second, _ = clock_path(second, pin_nets, net_drivers, cells)
    if inversions % 2:
        return 0
    for index_first, cell in enumerate(path_first):
        if cell in path_second:
            if index_first <= 2 and path_second.index(cell) <= 2:
                return 0
            break
    fail(f"{chain}: {first} and {second} sit on distant clock branches with no lockup latch between them")
    return 1


def check_scan_enable(nets, drivers):
    net = drivers.get(("PIN", "scan_en"))
    loads = [member for member in nets.get(net, []) if member[0] != "PIN"]
    print(f"scan_en: {len(loads)} loads on the port net")
    if len(loads) > 8:
        fail(f"scan_en drives {len(loads)} pins without a buffer tree")


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z]+)_(\d+)$")
TIE_NET = re.compile(r"spare_\d+_\d+_high_\d+$")
ROW_HEIGHT = 3.78


def spare_plan(settings, directions):
    # Cells of one group in their filling order, each tie cell ahead of the
    # inputs that it serves, as the flow builds them
    words = settings["spare_cells"].split()
    fanout = int(settings["spare_tie_fanout"])
    plan, loads, ties = [], 0, 0
    for function, master, count in zip(words[0::3], words[1::3], words[2::3]):
        for index in range(int(count)):
            inputs = [pin for pin, kind in directions.get(master, {}).items() if kind == "INPUT"]
            if ties == 0 or loads + len(inputs) > fanout:
                plan.append(("tie", ties, settings["spare_tie_cell"]))
                ties += 1
                loads = 0
            plan.append((function, index, master))
            loads += len(inputs)
    return plan


def group_layout(plan, sizes):
    # Offset and row of each cell: the lower row up to half the total width
    total = sum(sizes[master][0] for _, _, master in plan)
    layout, level, x, width = {}, 0, 0.0, 0.0
    for function, index, master in plan:
        cell_width = sizes[master][0]
        if level == 0 and x + cell_width / 2 > total / 2:
            level, x = 1, 0.0
        layout[(function, index)] = (x, level)
        x += cell_width
        width = max(width, x)
    return layout, width, 2 * ROW_HEIGHT


def spare_keep_outs(settings, boxes, orientations, clock_pin):
    clearance = float(settings["spare_clearance"])
    pin_clearance = float(settings["spare_pin_clearance"])
    trunk = float(settings["spare_trunk_clearance"])
    gap = float(settings["spare_channel_gap"])
    keep_outs, channels = [], []
    edges = {}
    for prefix, (x0, y0, x1, y1) in boxes.items():
        edge = "north" if orientations[prefix] == "MX" else "south"
        edges[prefix] = edge
        south = y0 - clearance - (pin_clearance if edge == "south" else 0.0)
        north = y1 + clearance + (pin_clearance if edge == "north" else 0.0)
        keep_outs.append((x0 - clearance, south, x1 + clearance, north))
    for upper, (ux0, uy0, ux1, uy1) in boxes.items():
        for lower, (lx0, ly0, lx1, ly1) in boxes.items():
            if edges[upper] != "south" or edges[lower] != "north" or uy0 < ly1 or uy0 - ly1 > gap:
                continue
            if min(ux1, lx1) <= max(ux0, lx0):
                continue
            channels.append((max(ux0, lx0), ly1, min(ux1, lx1), uy0))
            keep_outs.append((max(ux0, lx0) - clearance, ly1, min(ux1, lx1) + clearance, uy0))

    # Clock trunk legs, as the clock tree stage lays them
    pin_x, pin_y = clock_pin
    channel_y = (boxes["u_train"][3] + boxes["u_tapm2"][1]) / 2
    gap_x = (boxes["u_tapm2"][2] + boxes["u_tapm3"][0]) / 2
    pool_y = (boxes["u_tapm2"][3] + boxes["u_tapm0"][1]) / 2
    for x0, y0, x1, y1 in ((pin_x, pin_y, pin_x, channel_y), (pin_x, channel_y, gap_x, channel_y),
                           (gap_x, channel_y, gap_x, pool_y)):
        keep_outs.append((min(x0, x1) - trunk, min(y0, y1) - trunk, max(x0, x1) + trunk, max(y0, y1) + trunk))
    return keep_outs, channels


def expected_groups(settings, core, keep_outs, width, height, site):
    pitch = float(settings["spare_pitch"])
    reach = float(settings["spare_reach"])
    step = float(settings["spare_step"])
    separation = float(settings["spare_separation"])
    edge = float(settings["spare_edge_clearance"])
    x0, y0, x1, y1 = core
    columns = int((x1 - x0) // pitch) + 1
    rows = int((y1 - y0) // pitch) + 1
    origin_x = x0 + ((x1 - x0) - (columns - 1) * pitch) / 2
    origin_y = y0 + ((y1 - y0) - (rows - 1) * pitch) / 2

    offsets = []
    radius = 0.0
    while radius <= reach:
        dx = -radius
        while dx <= radius:
            dy = radius - abs(dx)
            offsets.append((dx, -dy))
            if dy != 0:
                offsets.append((dx, dy))
            dx += step
        radius += step

    def snapped(x, y):
        left = x0 + math.floor((x - width / 2 - x0) / site) * site
        bottom = y0 + math.floor((y - height / 2 - y0) / ROW_HEIGHT) * ROW_HEIGHT
        return (left, bottom, left + width, bottom + height)

    def free(box):
        if box[0] < x0 + edge or box[2] > x1 - edge or box[1] < y0 + edge or box[3] > y1 - edge:
            return False
        return not any(box[2] > k[0] and box[0] < k[2] and box[3] > k[1] and box[1] < k[3] for k in keep_outs)

    groups = {}
    for row in range(rows):
        for column in range(columns):
            edge_row = settings.get("spare_edge_rows", "0") != "0" and row in (0, rows - 1)
            if (row + column) % 2 and column not in (0, columns - 1) and not edge_row:
                continue
            x, y = origin_x + column * pitch, origin_y + row * pitch
            for dx, dy in offsets:
                box = snapped(x + dx, y + dy)
                if not free(box):
                    continue
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if any(abs(centre[0] - other[4]) + abs(centre[1] - other[5]) < separation
                       for other in groups.values()):
                    continue
                groups[(column, row)] = box + centre
                break
    return groups


def read_spares_used(path):
    # Cell, group and net of each listed pin, by instance and then by pin
    used = {}
    rejected = 0
    try:
        lines = open(path).readlines()
    except OSError as error:
        fail(f"the spare list {path} can't be read: {error.strerror}")
        return used
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or not all(fields):
            fail(f"line {number} of the spare list {path} is not instance, cell, group, pin and net: {line.strip()}")
            rejected += 1
            continue
        name, cell, group, pin, net = fields
        if pin in used.get(name, {}):
            fail(f"the spare list names pin {pin} of {name} twice")
            continue
        used.setdefault(name, {})[pin] = (cell, group, net)
    if not used and not rejected:
        fail(f"the spare list {path} names no cell")
    return used


def check_used_spares(used, planned, components, directions, nets, tie_nets):
    connections = {}
    for net, members in nets.items():
        for member in members:
            if member[0] in used:
                connections.setdefault(member, []).append(net)

    by_cell, by_group = {}, {}
    for name in sorted(used):
        rows = used[name]
        if name not in components:
            fail(f"{name} of the spare list is not in the layout")
            continue
        if name not in planned:
            fail(f"{name} of the spare list is not a spare of the plan")
            continue
        master = components[name][0]
        group = name.rsplit("_", 2)[0].removeprefix("spare_")
        other_cells = sorted({cell for cell, _, _ in rows.values()} - {master})
        other_groups = sorted({listed for _, listed, _ in rows.values()} - {group})
        if other_cells:
            fail(f"{name} is a {master}, not a {' or '.join(other_cells)} as the spare list says")
        if other_groups:
            fail(f"{name} is in group {group}, not in {' or '.join(other_groups)} as the spare list says")
        by_cell[master] = by_cell.get(master, 0) + 1
        by_group.setdefault(group, []).append(name)

        pins = directions.get(master, {})
        for pin in sorted(set(rows) - set(pins)):
            fail(f"{name} has no pin {pin}, which the spare list names")
        for pin, kind in sorted(pins.items()):
            on = connections.get((name, pin), [])
            tied = sorted(set(on) & tie_nets)
            if kind == "INPUT" and tied:
                fail(f"input {pin} of {name} is used by the change but still tied to {tied[0]}")
            if pin not in rows:
                if kind == "INPUT":
                    fail(f"input {pin} of {name} is not in the spare list")
                elif on:
                    fail(f"output {pin} of {name} is on {on[0]}, which the spare list does not name")
                continue
            listed = rows[pin][2]
            if on != [listed]:
                fail(f"{kind.lower()} {pin} of {name} is on {' and '.join(on) or 'no net'}, "
                     f"not on {listed} as the spare list says")
            if kind == "OUTPUT" and on and not [member for member in nets[on[0]] if member != (name, pin)]:
                fail(f"output {pin} of {name} is open on {on[0]}")

    groups = f"{len(by_group)} group" + ("" if len(by_group) == 1 else "s")
    print(f"spares used: {sum(by_cell.values())} cells in {groups}"
          + "".join(f", {count} {master}" for master, count in sorted(by_cell.items())))
    for group, names in sorted(by_group.items()):
        print(f"spares used in group {group}: {len(names)} cells, {' '.join(names)}")


def check_spares(settings, units, core, sizes, directions, components, macros, nets, pin_nets, clock_nets,
                 chains_path, clock_pin, used=None):
    plan = spare_plan(settings, directions)
    layout, width, height = group_layout(plan, sizes)
    boxes, orientations = {}, {}
    for name, (master, x, y, placed) in macros.items():
        prefix = name.split(".")[0]
        boxes[prefix] = (x / units, y / units, x / units + sizes[master][0], y / units + sizes[master][1])
        orientations[prefix] = DEF_ORIENTATION.get(placed, placed)
    core_um = tuple(value / units for value in core)
    keep_outs, channels = spare_keep_outs(settings, boxes, orientations, clock_pin)
    expected = expected_groups(settings, core_um, keep_outs, width, height, 0.48)

    # Spare cells by group
    found = {}
    for name, (master, x, y, status) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"spare cell {name} is not named spare_COLUMN_ROW_FUNCTION_INDEX")
            continue
        column, row, function, index = int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4))
        found.setdefault((column, row), {})[(function, index)] = (name, master, x / units, y / units, status)
    wanted = {(function, index): master for function, index, master in plan}
    counts = {}
    for _, _, master in plan:
        counts[master] = counts.get(master, 0) + 1
    print(f"spares: {len(found)} groups in the layout, {len(expected)} in the plan, "
          + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) + " each")
    for key in sorted(set(expected) - set(found)):
        fail(f"spare group {key[0]}_{key[1]} of the plan is missing")
    for key in sorted(set(found) - set(expected)):
        fail(f"spare group {key[0]}_{key[1]} is not in the plan")

    spare_names, planned = set(), set()
    for key in sorted(set(found) & set(expected)):
        cells = found[key]
        group = f"spare_{key[0]}_{key[1]}"
        have = {}
        for (function, index), (name, master, x, y, status) in cells.items():
            have[master] = have.get(master, 0) + 1
            spare_names.add(name)
        if have != counts:
            fail(f"{group} holds {sorted(have.items())}, not {sorted(counts.items())}")
        left, bottom = expected[key][0], expected[key][1]
        for (function, index), (name, master, x, y, status) in cells.items():
            if (function, index) not in wanted or wanted[(function, index)] != master:
                fail(f"{name} is a {master}, which the plan does not hold")
                continue
            planned.add(name)
            if status != "FIXED":
                fail(f"{name} is {status}, not FIXED")
            offset, level = layout[(function, index)]
            if abs(x - (left + offset)) > 0.001 or abs(y - (bottom + level * ROW_HEIGHT)) > 0.001:
                fail(f"{name} at ({x:.2f}, {y:.2f}) is not at its grid place "
                     f"({left + offset:.2f}, {bottom + level * ROW_HEIGHT:.2f})")

    # Connections: inputs on a tie cell of the group, outputs open, tie nets
    # of spares alone and within the fanout limit
    fanout = int(settings["spare_tie_fanout"])
    tie_cell = settings["spare_tie_cell"]
    floating = tied_elsewhere = driven = 0
    used = used if used is not None else {}
    for name in sorted(spare_names - set(used)):
        master = components[name][0]
        group = name.rsplit("_", 2)[0]
        for pin, kind in directions.get(master, {}).items():
            net = pin_nets.get((name, pin))
            if kind == "OUTPUT":
                members = nets.get(net, []) if net else []
                if master == tie_cell:
                    loads = [member for member in members if member != (name, pin)]
                    if len(loads) > fanout:
                        fail(f"{name} drives {len(loads)} inputs, over the fanout limit of {fanout}")
                    if any(not member[0].startswith(group + "_") for member in loads):
                        fail(f"{name} drives a pin outside its group")
                elif net is not None:
                    driven += 1
                    if driven <= 3:
                        fail(f"output {pin} of {name} is connected to {net}")
            elif kind == "INPUT":
                driver = [member for member in nets.get(net, []) if member[0].startswith(group + "_tie_")] \
                    if net else []
                if net is None:
                    floating += 1
                    if floating <= 3:
                        fail(f"input {pin} of {name} is floating")
                elif not driver:
                    tied_elsewhere += 1
                    if tied_elsewhere <= 3:
                        fail(f"input {pin} of {name} is on {net}, not on a tie cell of its group")
    if floating > 3 or tied_elsewhere > 3 or driven > 3:
        fail(f"{floating} floating spare inputs, {tied_elsewhere} tied elsewhere and {driven} connected outputs in all")

    # Cells that the metal change used, against its list. A net counts as a
    # tie net by its driver or by its name, so that a used input is still
    # caught on a tie net whose tie cell was disconnected.
    if used:
        tie_nets = {net for net, members in nets.items() if TIE_NET.match(net)
                    or any(instance in spare_names and components[instance][0] == tie_cell
                           for instance, _ in members)}
        check_used_spares(used, planned, components, directions, nets, tie_nets)

    # Neither on a chain nor on the clock tree
    chain_text = open(chains_path).read()
    on_chain = sorted(name for name in spare_names if f'"{name}"' in chain_text)
    if on_chain:
        fail(f"{len(on_chain)} spare cells on a scan chain, such as {on_chain[0]}")
    clocked = sorted(name for name in spare_names - set(used)
                     for pin in directions.get(components[name][0], {}) if pin_nets.get((name, pin)) in clock_nets)
    if clocked:
        fail(f"{len(clocked)} spare cells on a clock net, such as {clocked[0]}")

    # Distance from every other standard cell, and from every free point of
    # the rows on a 10 um grid, to the nearest group. A wire from a cell in a
    # history channel leaves by the channel's mouth, so its distance is taken
    # through the mouth.
    limit = float(settings["spare_distance"])
    channel_limit = float(settings["spare_channel_distance"])
    halo = float(settings["macro_halo"])
    centres = []
    for cells in found.values():
        extents = [(x, y, x + sizes[master][0], y + sizes[master][1]) for name, master, x, y, status in cells.values()
                   if master in sizes]
        if extents:
            centres.append(((min(e[0] for e in extents) + max(e[2] for e in extents)) / 2,
                            (min(e[1] for e in extents) + max(e[3] for e in extents)) / 2))

    # Gaps between macros that stand side by side, narrower than a group with
    # its clearance, hold no group, and their points are held to the channel
    # limit.
    gap = float(settings["spare_channel_gap"])
    strips = []
    for first, a in boxes.items():
        for second, b in boxes.items():
            if a[2] <= b[0] and b[0] - a[2] < gap and min(a[3], b[3]) > max(a[1], b[1]):
                strips.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))

    def nearest(x, y):
        for strip in strips:
            if strip[0] <= x <= strip[2] and strip[1] <= y <= strip[3]:
                return min((abs(x - gx) + abs(y - gy) for gx, gy in centres), default=float("inf")), True
        for channel in channels:
            if channel[0] <= x <= channel[2] and channel[1] <= y <= channel[3]:
                mouth = channel[2]
                return (mouth - x) + min((abs(mouth - gx) + abs(y - gy) for gx, gy in centres),
                                         default=float("inf")), True
        return min((abs(x - gx) + abs(y - gy) for gx, gy in centres), default=float("inf")), False

    worst = {False: (0.0, None), True: (0.0, None)}
    for name, (master, x, y, status) in components.items():
        if name.startswith("spare_") or master not in sizes or master.startswith(("RM_", "sg13g2_fill", "sg13g2_decap")):
            continue
        distance, inside = nearest(x / units + sizes[master][0] / 2, y / units + sizes[master][1] / 2)
        worst[inside] = max(worst[inside], (distance, name))
    free = {False: (0.0, None), True: (0.0, None)}
    step = 10.0
    x0, y0, x1, y1 = core_um
    y = y0 + step / 2
    while y < y1:
        x = x0 + step / 2
        while x < x1:
            if not any(b[0] - halo <= x <= b[2] + halo and b[1] - halo <= y <= b[3] + halo for b in boxes.values()):
                distance, inside = nearest(x, y)
                free[inside] = max(free[inside], (distance, (round(x), round(y))))
            x += step
        y += step
    print(f"spares: farthest cell {worst[False][1]} at {worst[False][0]:.0f} um from a group and farthest free "
          f"point {free[False][1]} at {free[False][0]:.0f} um, against {limit:.0f} um")
    print(f"spares: in the history channels through their mouths and in the gaps between side-by-side "
          f"macros, farthest cell {worst[True][1]} at "
          f"{worst[True][0]:.0f} um and free point {free[True][1]} at {free[True][0]:.0f} um, "
          f"against {channel_limit:.0f} um")
    for where, (distance, what) in (("cell", worst[False]), ("free point", free[False])):
        if distance > limit:
            fail(f"{where} {what} lies {distance:.0f} um from the nearest spare group, over {limit:.0f} um")
    for where, (distance, what) in (("cell", worst[True]), ("free point", free[True])):
        if distance > channel_limit:
            fail(f"{where} {what} in a history channel or a gap between macros lies {distance:.0f} um from "
                 f"the nearest spare group, over {channel_limit:.0f} um")

    # No net may share a name with an instance, since a netlist that
    # declares both cannot be read.
    shared = sorted(set(nets) & set(components))
    if shared:
        fail(f"{len(shared)} nets share a name with an instance, such as {shared[0]}")
    return sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spare_names)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed layout against the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="settings files, each later one over the ones before")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--pins", required=True, help="the slot's signal pin table")
    parser.add_argument("--pending", help="pending list whose keys leave a miss open")
    parser.add_argument("--spares-used", metavar="LIST", help="spare cells that a metal change used, by pin and net")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
    sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = args.lef or [f"{platform}/sg13g2_stdcell.lef"] + [
        f"{sram}/{master}.lef" for master in settings["sram_masters"].split()]
    directions = {}
    sizes = read_lef_sizes(lefs, directions)
    with open(args.signoff, "rb") as handle:
        signoff = tomllib.load(handle)

    units, die, sections, rows = def_sections(args.def_file)
    if not rows:
        fail("the layout has no rows")
        return 1
    core = [min(int(row[0]) for row in rows), min(int(row[1]) for row in rows),
            max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows),
            max(int(row[1]) for row in rows) + round(3.78 * units)]

    macros, cells, flops, components = {}, {}, [], {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        name, master = unescape(words[0]), words[1]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not placed:
            fail(f"{name} is not placed")
            continue
        x, y, orientation = int(placed.group(2)), int(placed.group(3)), placed.group(4)
        components[name] = (master, x / 1.0, y / 1.0, placed.group(1))
        if master.startswith("RM_IHPSG13"):
            macros[name] = (master, x, y, orientation)
        else:
            cells[name] = (master, x, y)
            if master.startswith("sg13g2_sdf"):
                flops.append(name)

    pins, supply_pins, signal_boxes = {}, {}, {}
    for statement in statements(sections["PINS"]):
        name = unescape(statement.split()[0])
        net = unescape(re.search(r"\+ NET (\S+)", statement).group(1))
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", port)
            if not layer or not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            box = (layer.group(1), x + int(layer.group(2)), y + int(layer.group(3)),
                   x + int(layer.group(4)), y + int(layer.group(5)))
            if net in SUPPLY_NETS:
                supply_pins.setdefault(net, []).append(box)
            elif name in signal_boxes:
                fail(f"pin {name} has more than one shape")
            else:
                signal_boxes[name] = box
            pins[name] = (layer.group(1), x, y, net)

    nets, drivers, pin_nets, clock_nets = {}, {}, {}, set()
    outputs = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
    for statement in statements(sections["NETS"]):
        name = unescape(statement.split()[0])
        if re.search(r"\+ USE CLOCK", statement):
            clock_nets.add(name)

        # Connections come before the first property, so that the points of
        # a routed net's wiring are not read as pins.
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        members = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name] = members
        for instance, pin in members:
            pin_nets[(instance, pin)] = name
            if instance == "PIN" or pin in outputs:
                drivers[(instance, pin)] = name

    clock_pin = None
    for name, (layer, x, y, net) in pins.items():
        if name == "clk":
            clock_pin = (x / units, y / units)
    if clock_pin is None:
        fail("the layout has no clk pin")
        return 1
    used = read_spares_used(args.spares_used) if args.spares_used else None
    spare_area = check_spares(settings, units, core, sizes, directions, components, macros, nets, pin_nets,
                              clock_nets, args.chains, clock_pin, used)
    check_utilization(settings, core, units, macros, sizes, args.netlist, args.grade, read_pending(args.pending),
                      spare_area)
    check_macros(settings, core, units, macros, sizes, cells, rows)
    check_pins(units, die, core, pins)
    check_pin_table(args.pins, units, signal_boxes)
    check_capture_registers(settings, units, macros, sizes, components, nets, pin_nets,
                            read_lef_pin_centres(lefs, r"DOUT\["))
    check_supply_taps(settings, units, die, supply_pins, signoff)
    check_layers(settings, sections)
    check_chains(settings, args.chains, flops, nets, drivers, cells, pin_nets)
    check_scan_enable(nets, drivers)

    print(f"floorplan check: {len(failures)} failures, {len(opened)} open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
