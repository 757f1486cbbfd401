#!/usr/bin/env python3
# ==============================================================================
# integration_figures.py        Integration figures of a signed-off grade
# ==============================================================================

import csv
import json
import re
import statistics
import sys
import tomllib
from collections import defaultdict

# A grade's build folder after make signoff, and the sign-off configuration
if len(sys.argv) != 3:
    sys.exit("usage: integration_figures.py BUILD_DIR SIGNOFF_CONFIG")
ROOT = sys.argv[1]
SIGNOFF = f"{ROOT}/signoff"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture", "mbist")

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report = json.load(open(f"{SIGNOFF}/report.json"))
figures = report["figures"]
workload_mw = figures["power_mw"]
shift_log = open(f"{ROOT}/checks/ir_scale/shift_power.log").read()
groups = {}
for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
    match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shift_log, re.M)
    groups[name] = float(match.group(4)) * 1000
shift_mw = groups["Total"]
annotated = int(re.search(r"^saif\s+(\d+)", shift_log, re.M).group(1))
missing = int(re.search(r"^unannotated\s+(\d+)", shift_log, re.M).group(1))
ratio = shift_mw / workload_mw
print(f"power: workload {workload_mw:.2f} mW (sequential {figures['sequential_power_mw']:.2f}, "
      f"combinational {figures['combinational_power_mw']:.2f}, clock {figures['clock_power_mw']:.2f}, "
      f"macro {figures['macro_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.3f}), "
      f"window {figures['workload_ns'] / 1000:.2f} us")
print(f"power: shift {shift_mw:.2f} mW (sequential {groups['Sequential']:.2f}, combinational "
      f"{groups['Combinational']:.2f}, clock {groups['Clock']:.2f}, macro {groups['Macro']:.2f}), "
      f"{100 * annotated / (annotated + missing):.1f}% of pins annotated, ratio {ratio:.4f}")
for item in report["checks"]["ir"]["items"]:
    print(f"ir: {item['name']} {item['text']}")

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Each feed point is one node of the solver's grid, so the tap current is the
# sum over every segment with exactly one end inside the 5 um source box.
sources = tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"]
half = 2.5
for net, taps in sources.items():
    totals = [0.0] * len(taps)
    counts = [0] * len(taps)
    with open(f"{SIGNOFF}/ir/{net}.current.csv") as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, amps in rows:
            ends = ((layer0, float(x0), float(y0)), (layer1, float(x1), float(y1)))
            for index, (layer, x, y) in enumerate(taps):
                inside = [end[0] == layer and abs(end[1] - x) <= half and abs(end[2] - y) <= half for end in ends]
                if inside[0] != inside[1]:
                    totals[index] += float(amps)
                    counts[index] += 1
    for (layer, x, y), amps, count in zip(taps, totals, counts):
        print(f"tap: {net} ({x:.3f}, {y:.3f}) {layer} {count} segment(s) {amps * 1e3:.2f} mA, "
              f"shift by ratio {amps * ratio * 1e3:.2f} mA")
    print(f"tap: {net} total {sum(totals) * 1e3:.2f} mA, workload power over 1.2 V "
          f"{workload_mw / 1.2:.2f} mA, shift by ratio {sum(totals) * ratio * 1e3:.2f} mA")

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

for mode in MODES:
    for short, corner in CORNERS.items():
        arrivals = defaultdict(list)
        with open(f"{SIGNOFF}/timing/{mode}/{corner}/sta.tsv") as handle:
            for line in handle:
                if line.startswith("sink\t"):
                    _, clock, pin, value = line.rstrip("\n").split("\t")
                    arrivals[clock].append(float(value))
        for clock, values in sorted(arrivals.items()):
            print(f"arrival: sign-off {mode} {short} {clock} {len(values)} sinks, min {min(values):.3f} "
                  f"max {max(values):.3f} mean {statistics.fmean(values):.3f} ns")

for mode in MODES:
    for short in CORNERS:
        sinks = []
        with open(f"{ROOT}/checks/clock_tree/{mode}_{short}.tsv") as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 4 and fields[0] != "sink":
                    sinks.append((fields[1], float(fields[2]), float(fields[3])))
        middles = [(early + late) / 2 for _, early, late in sinks]
        registers = sum(1 for kind, _, _ in sinks if kind == "register")
        print(f"arrival: own check {mode} {short} clk {registers} registers {len(sinks) - registers} macros, "
              f"earliest {min(s[1] for s in sinks):.3f} latest {max(s[2] for s in sinks):.3f} "
              f"skew {max(middles) - min(middles):.3f} ns")

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------

text = open(f"{ROOT}/flow/final.def").read()
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
width, height = int(die.group(1)) / 1000, int(die.group(2)) / 1000
print(f"outline: die {width:.2f} x {height:.2f} um, core {figures['core_width_um']:.2f} x "
      f"{figures['core_height_um']:.2f} um")
section = text[text.index("\nPINS "):text.index("END PINS")]
buses = defaultdict(list)
for entry in section.split("\n    - ")[1:]:
    if "+ SPECIAL" in entry:
        continue
    name = entry.split()[0]
    layer = re.search(r"LAYER (\w+)", entry).group(1)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    x, y = int(place.group(1)) / 1000, int(place.group(2)) / 1000
    edge = "west" if x < 1 else "east" if x > width - 1 else "south" if y < 1 else "north"
    along = x if edge in ("south", "north") else y
    buses[(edge, re.sub(r"\[\d+\]$", "", name), layer)].append((along, name))
for (edge, base, layer), members in sorted(buses.items(), key=lambda item: (item[0][0], min(item[1]))):
    members.sort()
    print(f"pin: {edge} {base} {layer} {len(members)} bits, {members[0][0]:.2f} ({members[0][1]}) to "
          f"{members[-1][0]:.2f} ({members[-1][1]})")
