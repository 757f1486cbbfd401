#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py            Sign-off workload power by unit and class
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

# Units by the first name of a flat instance
UNITS = (
    ("u_derot", "derotator"),
    ("u_lanes", "lanes"),
    ("u_combiner", "combiner"),
    ("u_seq_", "sequencer"),
    ("u_regfile", "ring and register file"),
    ("u_ring_", "ring and register file"),
    ("u_fifo", "symbol FIFO"),
    ("u_tap.", "TAP and MBIST"),
    ("u_mbist", "TAP and MBIST"),
    ("u_tck_", "TAP and MBIST"),
    ("u_tapm", "memory wrappers"),
    ("u_hist", "memory wrappers"),
    ("u_soft", "memory wrappers"),
    ("u_train", "memory wrappers"),
)
TREE = re.compile(r"^(clkbuf_|clk_trunk|clkload|clk_leaf|cts_)")
CLASSES = ("clock network", "registers", "combinational", "macros")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def named_unit(instance, master):
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if TREE.match(instance):
        return "clock tree cells"
    if instance.startswith("spare_"):
        return "spare cells"
    for prefix, unit in UNITS:
        if instance.startswith(prefix):
            return unit
    return None


# ------------------------------------------------------------------------------
# Units of the cells without a unit name
# ------------------------------------------------------------------------------

def attribute(netlist):
    """Buffers and gates that synthesis and the layout named by number take the
    unit of the cells they feed, else of the cells that feed them."""
    units = {name: named_unit(name, master) for name, (master, _) in netlist.cells.items()}
    outputs = collections.defaultdict(list)
    for net, (cell, _) in netlist.driver.items():
        outputs[cell].append(net)
    inputs = {name: [net for pin, net in pins.items() if netlist.driver.get(net, (None,))[0] != name]
              for name, (_, pins) in netlist.cells.items()}

    def settle(neighbours):
        changed = True
        while changed:
            changed = False
            for name in [name for name, unit in units.items() if unit is None]:
                seen = collections.Counter(units[other] for other in neighbours(name)
                                           if units.get(other) not in (None, "clock tree cells", "macros"))
                if seen:
                    units[name] = seen.most_common(1)[0][0]
                    changed = True

    settle(lambda name: [cell for net in outputs[name] for cell, _ in netlist.loads.get(net, [])])
    settle(lambda name: [netlist.driver[net][0] for net in inputs[name] if net in netlist.driver])
    return units


# ------------------------------------------------------------------------------
# One part
# ------------------------------------------------------------------------------

def read_part(name, signoff, netlist_path, window=None):
    power = os.path.join(signoff, "power")
    table_path = window["instances"] if window else os.path.join(power, "instances.tsv")
    groups_path = os.path.join(power, "clocks.log")
    report_path = os.path.join(signoff, "report.json")
    run_path = os.path.join(signoff, "activity", "run.log")
    activity_path = os.path.join(signoff, "activity", "activity.tcl")
    for path in (table_path, groups_path, report_path, run_path, activity_path, netlist_path):
        if not os.path.exists(path):
            raise SystemExit(f"power breakdown: FAIL, no file {path}")

    groups = {}
    sinks = {}
    for line in open(groups_path):
        words = line.split()
        if words[:1] == ["GROUP"]:
            # a register whose output carries a clock counts with the clock network
            if groups.get(words[2]) != "clock":
                groups[words[2]] = words[1]
        elif words[:1] == ["CLOCK"]:
            sinks[words[1]] = int(words[3])
        elif line.strip() and line.strip() != "SCRIPT FINISHED":
            fail(f"{groups_path}: unparsed line {line.strip()!r}")

    units = attribute(Netlist(netlist_path))
    rows = []
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power breakdown: FAIL, {table_path} has the columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table_path}:{number}: unparsed line")
                continue
            instance, master = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if master.startswith("RM_IHPSG13"):
                kind = "macros"
            elif groups.get(instance) == "clock":
                kind = "clock network"
            elif groups.get(instance) == "sequential":
                kind = "registers"
            else:
                kind = "combinational"
            unit = units.get(instance)
            if unit is None:
                unit = named_unit(instance, master) or ("fill and taps" if total == 0.0 else "top level")
            rows.append((instance, master, unit, kind, internal + switching, leakage))

    report = json.load(open(report_path))
    figures = {key: value["value"] for key, value in report["checks"]["power"]["figures"].items()
               if isinstance(value, dict)}
    run = open(run_path).read()
    run_figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", run, re.M))
    clocks = {clock: (float(period), int(count))
              for clock, period, count in re.findall(r"^SIGNOFF clock (\w+) (\S+) (\d+)", run, re.M)}

    # register output toggles per clk cycle, from the sign-off's own activity
    # or from the window's pin table
    density = {}
    if window:
        for line in open(window["pins"]):
            pin, rate, _ = line.rstrip("\n").split("\t")
            if pin.endswith("/Q"):
                density[pin[:-2]] = float(rate)
    else:
        pattern = re.compile(r'^set "::so::activity\((.+)\.(Q|Q_N)\)" \{(\S+) (\S+)\}$')
        for line in open(activity_path):
            match = pattern.match(line)
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(3))
    return {"name": name, "rows": rows, "figures": figures, "run": run_figures, "clocks": clocks,
            "sinks": sinks, "density": density, "window": window}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def summary(part):
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    toggles = collections.defaultdict(list)
    period_s = part["clocks"]["clk"][0] * 1e-9
    for instance, master, unit, kind, dynamic, leakage in part["rows"]:
        if unit == "fill and taps":
            continue
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += kind == "registers"
        entry[2] += dynamic
        entry[3] += leakage
        by_class[kind][0] += 1
        by_class[kind][1] += dynamic
        by_class[kind][2] += leakage
        if kind == "registers" and instance in part["density"]:
            toggles[unit].append(part["density"][instance] * period_s)
    return by_unit, by_class, toggles


def main():
    parser = argparse.ArgumentParser(description="Sign-off workload power of two parts by unit and class.")
    parser.add_argument("--part", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF", "NETLIST"))
    parser.add_argument("--window", nargs=3, action="append", default=[], metavar=("NAME", "INSTANCES", "PINS"),
                        help="instance power and pin activity of one window of a part, in place of the sign-off's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    windows = {name: {"instances": instances, "pins": pins} for name, instances, pins in args.window}
    parts = [read_part(*entry, window=windows.get(entry[0])) for entry in args.part]
    summaries = [summary(part) for part in parts]
    lines = []
    names = [part["name"] for part in parts]

    # classes against the sign-off's own figures
    checks = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
              "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    lines.append("Class (mW)                " + "".join(f"{name:>24}" for name in names) + f"{'change':>10}")
    lines.append("                          " + "".join(f"{'cells':>8}{'dynamic':>9}{'leak.':>7}" for _ in names))
    for kind in CLASSES:
        cells = ""
        values = []
        for part, (_, by_class, _) in zip(parts, summaries):
            count, dynamic, leakage = by_class.get(kind, [0, 0.0, 0.0])
            cells += f"{count:8d}{dynamic * 1e3:9.3f}{leakage * 1e3:7.3f}"
            values.append((dynamic + leakage) * 1e3)
            signoff = part["figures"].get(checks[kind])
            if part["window"]:
                continue
            if signoff is None or abs(signoff - (dynamic + leakage) * 1e3) > 0.01:
                fail(f"{part['name']} {kind}: {(dynamic + leakage) * 1e3:.3f} mW here, sign-off {signoff}")
        lines.append(f"{kind:26}{cells}{values[-1] - values[0]:10.3f}")
    totals = []
    for part, (_, by_class, _) in zip(parts, summaries):
        total = sum(dynamic + leakage for _, dynamic, leakage in by_class.values()) * 1e3
        totals.append(total)
        if not part["window"] and abs(total - part["figures"]["power_mw"]) > 0.01:
            fail(f"{part['name']}: instances sum to {total:.3f} mW, the sign-off gives {part['figures']['power_mw']:.3f}")
    lines.append(f"{'total':26}" + "".join(f"{'':8}{total:9.3f}{'':7}" for total in totals)
                 + f"{totals[-1] - totals[0]:10.3f}")
    lines.append("")

    # units
    units = sorted({unit for by_unit, _, _ in summaries for unit in by_unit},
                   key=lambda unit: -max(by_unit.get(unit, [0, 0, 0.0, 0.0])[2] for by_unit, _, _ in summaries))
    lines.append("Unit (mW)                 " + "".join(f"{name:>40}" for name in names) + f"{'change':>10}")
    lines.append("                          " + "".join(f"{'cells':>8}{'flops':>7}{'dynamic':>9}{'leak.':>7}"
                                                        f"{'toggles':>9}" for _ in names))
    for unit in units:
        cells = ""
        values = []
        for by_unit, _, toggles in summaries:
            count, flops, dynamic, leakage = by_unit.get(unit, [0, 0, 0.0, 0.0])
            rate = sum(toggles[unit]) / len(toggles[unit]) if toggles.get(unit) else 0.0
            cells += f"{count:8d}{flops:7d}{dynamic * 1e3:9.3f}{leakage * 1e3:7.3f}{rate:9.4f}"
            values.append(dynamic * 1e3)
        lines.append(f"{unit:26}{cells}{values[-1] - values[0]:10.3f}")
    lines.append("toggles: mean output toggles of a register per clk cycle over the "
                 + ("window" if any(part["window"] for part in parts) else "whole run"))
    lines.append("")

    # units by class, dynamic power
    lines.append("Unit by class (mW)        " + "".join(f"{name:>36}" for name in names))
    lines.append("                          " + "".join(f"{'clock':>9}{'regs':>9}{'comb.':>9}{'macro':>9}" for _ in names))
    for unit in units:
        cells = ""
        for part in parts:
            split = collections.Counter()
            for instance, master, row_unit, kind, dynamic, leakage in part["rows"]:
                if row_unit == unit:
                    split[kind] += dynamic * 1e3
            cells += "".join(f"{split[kind]:9.3f}" for kind in CLASSES)
        lines.append(f"{unit:26}{cells}")
    lines.append("")

    # run and clock facts
    for part in parts:
        run = part["run"]
        period, count = part["clocks"]["clk"]
        length = period * count
        busy = float(run["workload_to_ns"]) - float(run["workload_from_ns"])
        lines.append(f"{part['name']}: T = {float(run['cycles_per_symbol']):g}, run {length / 1000:.2f} us "
                     f"({count} clk cycles), burst {float(run['workload_from_ns']) / 1000:.2f} to "
                     f"{float(run['workload_to_ns']) / 1000:.2f} us ({busy / 1000:.2f} us, {100 * busy / length:.1f}% "
                     f"of the run), clock sinks " + ", ".join(f"{clock} {number}" for clock, number in
                                                              part["sinks"].items()))
    text = "\n".join(lines)
    print(text)
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    if failures:
        print(f"power breakdown: FAIL, {len(failures)} failures")
        return 1
    print("power breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
