#!/usr/bin/env python3
# ==============================================================================
# clock_network.py              Clock tree size and power share
# ==============================================================================

import argparse
import json
import re
import sys
from collections import Counter

BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)\w*$")
REGISTER = re.compile(r"^sg13g2_(s?df|dll|dlh)\w*$")
GATE = re.compile(r"^sg13g2_(slgcp|lgcp)\w*$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise SystemExit(f"clock network: FAIL, {path} lacks its COMPONENTS or NETS section")
    masters = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[unescape(words[1])] = words[2]
    clock_nets = []
    for statement in nets.group(1).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        members = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        clock_nets.append(members)
    return masters, clock_nets


def main():
    parser = argparse.ArgumentParser(description="Counts the clock tree's cells and sinks and its share of power.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--grade", required=True)
    args = parser.parse_args()

    masters, clock_nets = read_def(args.def_file)
    if not clock_nets:
        print(f"clock network: FAIL, no clock nets in {args.def_file}")
        return 1

    # Tree cells drive a clock net, sinks take one at a clock pin
    tree_cells = set()
    sinks = Counter()
    for members in clock_nets:
        for instance, pin in members:
            master = masters.get(instance, "")
            if BUFFER.match(master) and pin in ("X", "Y"):
                tree_cells.add(instance)
            elif REGISTER.match(master) and pin in ("CLK", "GATE", "GATE_N"):
                sinks["registers and latches"] += 1
            elif GATE.match(master) and pin == "CLK":
                sinks["clock gates"] += 1
            elif master.startswith("RM_IHPSG13") and pin.endswith("CLK"):
                sinks["macro clock pins"] += 1
    cell_masters = Counter(masters[name] for name in tree_cells)

    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "clock_power_mw" not in figures or "power_mw" not in figures:
        print(f"clock network: FAIL, {args.report} has no clock or total power figure")
        return 1
    clock_mw = figures["clock_power_mw"]
    total_mw = figures["power_mw"]

    sink_count = sum(sinks.values())
    print(f"{'tree cell':24} {'count':>6}")
    for master, count in sorted(cell_masters.items()):
        print(f"{master:24} {count:6d}")
    for kind, count in sorted(sinks.items()):
        print(f"sinks, {kind}: {count}")
    print(f"clock network of {args.grade}: {len(tree_cells)} tree cells for {sink_count} sinks, "
          f"{len(tree_cells) / sink_count:.3f} a sink; clock power {clock_mw:.2f} mW of {total_mw:.2f} mW "
          f"({100.0 * clock_mw / total_mw:.1f}%) at the workload")
    return 0


if __name__ == "__main__":
    sys.exit(main())
