#!/usr/bin/env python3
# ==============================================================================
# queue_check.py         Raw-beat queue occupancy, model against simulation
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ganga_eq_model as m  # noqa: E402
import make_cases  # noqa: E402
from kit import SIM_MODELS  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "ganga_eq_tb.sv")
MONITOR = os.path.join(ROOT, "tests", "queue", "queue_monitor.sv")
BIND_RTL = os.path.join(ROOT, "tests", "queue", "queue_bind.sv")
BIND_NETLIST = os.path.join(ROOT, "tests", "queue", "queue_bind_netlist.sv")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# ------------------------------------------------------------------------------
# Case and sources
# ------------------------------------------------------------------------------


def build_case(name, cold_load, folder):
    match = re.fullmatch(r"limits_lanes(\d)", name)
    if not match:
        raise SystemExit("queue_check: %s is not a limits case" % name)
    case = make_cases.limits_case(int(match.group(1)), cold_load)
    cases = os.path.join(folder, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    case.write(cases)
    return case


def source_list(args, folder):
    lines = []
    if args.netlist:
        lines += ["-DFUNCTIONAL", os.path.abspath(args.netlist)]
        lines += SIM_MODELS + [BENCH, MONITOR, BIND_NETLIST]
        return write_list(folder, lines)
    with open(args.design) as handle:
        design = json.load(handle)
    for define in design["defines"]:
        if args.lanes and define.startswith("GANGA_EQ_LANES="):
            define = "GANGA_EQ_LANES=%d" % args.lanes
        lines.append("-D" + define)
    lines += [os.path.join(ROOT, path) for path in design["files"]]
    lines += SIM_MODELS + [BENCH, MONITOR, BIND_RTL]
    return write_list(folder, lines)


def write_list(folder, lines):
    path = os.path.join(folder, "sources.f")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------


class Trace:

    def __init__(self, text):
        self.strobes = [int(c) for c in re.findall(r"^strobe \d+ in clk cycle (\d+)", text, re.M)]
        self.changes = [(int(c), int(n)) for c, n in re.findall(r"^QUEUE (\d+) count (\d+)", text, re.M)]
        self.overruns = set(int(c) for c in re.findall(r"^QUEUE (\d+) overrun", text, re.M))
        self.unknown = re.findall(r"^QUEUE \d+ count \D", text, re.M)

    def counts(self, first, length):
        values = []
        value = 0
        index = 0
        for cycle in range(first, first + length):
            while index < len(self.changes) and self.changes[index][0] <= cycle:
                value = self.changes[index][1]
                index += 1
            values.append(value)
        return values


def compare(case, trace, netlist):
    rows = []
    for part, section in case.sections:
        if section.first_strobe >= len(trace.strobes):
            fail("%s: strobe %d never reached the block" % (part, section.first_strobe))
            continue
        base = trace.strobes[section.first_strobe] - section.strobe_cycles[0]
        model = section.queue.occupancy
        simulated = trace.counts(base, len(model))
        differ = [i for i in range(len(model)) if model[i] != simulated[i]]
        if differ:
            first = differ[0]
            fail("occupancy of section %s differs in %d of %d cycles, first in cycle %d: model %d, simulation %d"
                 % (part, len(differ), len(model), base + first, model[first], simulated[first]))
        lost_model = section.dropped()
        lost_simulated = None
        if not netlist:
            lost_simulated = [(burst, index) for cycle, _, burst, index in section.beats
                              if base + cycle in trace.overruns]
            if lost_simulated != lost_model:
                fail("section %s: model loses %s, simulation %s" % (part, lost_model, lost_simulated))
        rows.append((part, base, len(model), max(model), max(simulated), lost_model, lost_simulated))
    return rows


def beats_text(beats):
    if beats is None:
        return "(no overrun net)"
    return ", ".join("%d.%d" % beat for beat in beats) or "none"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Raw-beat queue occupancy of a limits case against the model")
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description whose RTL is simulated")
    source.add_argument("--netlist", help="netlist simulated instead of RTL")
    parser.add_argument("--lanes", type=int, help="GANGA_EQ_LANES in place of the design's")
    parser.add_argument("--case", required=True, help="limits_lanes4, limits_lanes6 or limits_lanes8")
    parser.add_argument("--cold-load", choices=(m.COLD_LOAD_HELD, m.COLD_LOAD_EARLY),
                        help="the model's cold load, by default the case grade's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    case = build_case(args.case, args.cold_load, folder)
    files = source_list(args, folder)
    command = args.simulate.format(files=files, top="ganga_eq_tb")
    command += " +test=%s +word_trace" % args.case
    with open(os.path.join(folder, "sim.cmd"), "w") as out:
        out.write(command + "\n")
    with open(os.path.join(folder, "sim.log"), "w") as log:
        status = subprocess.call(shlex.split(command), cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, "sim.log")) as handle:
        text = handle.read()

    if status != 0:
        fail("simulator exited with %d (%s/sim.log)" % (status, args.out))
    lines = [line for line in text.splitlines() if line.startswith("BENCH")]
    if not lines or lines[-1] != "BENCH PASS" or any("FAIL" in line for line in lines):
        fail("bench: %s" % (lines[-1] if lines else "no verdict"))
    trace = Trace(text)
    if trace.unknown:
        fail("queue counter unknown after reset (%d changes)" % len(trace.unknown))
    rows = compare(case, trace, bool(args.netlist))

    cold_load = args.cold_load or m.cold_load_of(case.model.lanes)
    print("%s on %s, model cold load %s" % (args.case, args.netlist or args.design, cold_load))
    print("%-8s %9s %7s %11s %11s %-24s %s" % ("Section", "Cycle", "Cycles", "Peak model", "Peak sim",
                                            "Lost, model", "Lost, simulation"))
    for part, base, length, peak_model, peak_simulated, lost_model, lost_simulated in rows:
        print("%-8s %9d %7d %11d %11d %-24s %s" % (part, base, length, peak_model, peak_simulated,
                                                 beats_text(lost_model), beats_text(lost_simulated)))
    if failures:
        print("queue-check: FAIL %s, %d failures" % (args.case, len(failures)))
        return 1
    print("queue-check: PASS %s" % args.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
