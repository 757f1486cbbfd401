#!/usr/bin/env python3
# ==============================================================================
# power_table.py                Power of every part, mode and corner
# ==============================================================================

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import CORNERS, PLATFORM, SRAM, SRAM_MASTERS  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

MODES = ("func", "shift", "capture", "mbist")
MODE_NAMES = {"func": "Workload", "shift": "Shift", "capture": "Capture", "mbist": "MBIST"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
SPEF_NAMES = {"slow": "slow_1p08V_125C.spef", "typ": "typ_1p20V_25C.spef", "fast": "fast_1p32V_m40C.spef"}
SUPPLY_V = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
MIN_ANNOTATED_PCT = 95.0

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
GROUP_LINE = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
SHARE_LINE = re.compile(rf"^(?:{NUMBER}%\s*)+$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG (\d+)\))?\)$")


class ReportError(Exception):
    pass


def libraries(corner):
    cell, sram = CORNERS[corner]
    return ([f"{PLATFORM}/lib/sg13g2_stdcell_{cell}.lib"]
            + [f"{SRAM}/lib/{master}_{sram}.lib" for master in SRAM_MASTERS])


def typical_only(corner, parasitics=None):
    """Models that a corner borrows from the typical corner: a typical Liberty
    file, or a SPEF that is the typical extraction with its capacitance
    scaled (a C_UNIT other than 1)."""
    if corner == "typ":
        return []
    borrowed = [path for path in libraries(corner) if "typ_" in os.path.basename(path)]
    if parasitics:
        spef = os.path.join(parasitics, SPEF_NAMES[corner])
        if not os.path.exists(spef):
            raise ReportError(f"no parasitics {spef}")
        with open(spef) as handle:
            head = handle.read(2048)
        unit = re.search(r"^\*C_UNIT (\S+) ", head, re.M)
        if not unit:
            raise ReportError(f"{spef}: no C_UNIT")
        if float(unit.group(1)) != 1.0:
            borrowed.append(f"{spef} (C_UNIT {unit.group(1)})")
    return borrowed


# ------------------------------------------------------------------------------
# Pin activity
# ------------------------------------------------------------------------------

def command_pins(args):
    """Density and duty of every cell pin and port, from the simulation's net
    activity, for the timer's own pin setter. OpenROAD's SAIF reader finds no
    instance whose flat name holds brackets, which is most of the flops."""
    from netlist import Netlist
    for path in (args.netlist, args.saif):
        if not os.path.exists(path):
            raise SystemExit(f"power table: FAIL, no file {path}")
    text = open(args.saif).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    scale = re.search(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", text)
    if not duration or not scale:
        raise SystemExit(f"power table: FAIL, {args.saif} has no duration or time scale")
    ticks = int(duration.group(1))
    seconds = ticks * int(scale.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[scale.group(2)]
    nets = {}
    for line in text.splitlines():
        match = SAIF_NET.match(line.strip())
        if match:
            nets[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(5) or 0))
    if not nets:
        raise SystemExit(f"power table: FAIL, no net activity in {args.saif}")

    netlist = Netlist(args.netlist)
    pins = found = 0
    with open(args.out, "w") as handle:
        for bit in netlist.port_bits("input") + netlist.port_bits("output"):
            if bit in nets:
                high, toggles = nets[bit]
                handle.write(f"{bit}\t{toggles / seconds:.6g}\t{high / ticks:.6g}\n")
        for name, (master, connections) in netlist.cells.items():
            for pin, net in connections.items():
                pins += 1
                fields = nets.get(netlist.source(net)) or nets.get(net)
                if fields:
                    high, toggles = fields
                    handle.write(f"{name}/{pin}\t{toggles / seconds:.6g}\t{high / ticks:.6g}\n")
                    found += 1
    print(f"activity: {found} of {pins} cell pins on nets of {args.saif}, over {seconds * 1e6:.3f} us")
    return 0


# ------------------------------------------------------------------------------
# One analysis
# ------------------------------------------------------------------------------

def command_run(args):
    inputs = [args.def_file, args.spef] + [path for path in (args.pins, args.activity) if path]
    missing = [path for path in inputs + libraries(args.corner) if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"power run: FAIL, no file {missing[0]}")
    if bool(args.pins) == bool(args.activity):
        raise SystemExit("power run: FAIL, give exactly one of --pins and --activity")
    environment = dict(
        os.environ,
        POWER_LEFS=" ".join([f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
                            + [f"{SRAM}/lef/{master}.lef" for master in SRAM_MASTERS]),
        POWER_LIBS=" ".join(libraries(args.corner)), POWER_DEF=args.def_file, POWER_SPEF=args.spef,
        POWER_PINS=args.pins or "", POWER_ACTIVITY=args.activity or "",
        POWER_CORNER=args.corner, POWER_SOURCES=args.sources or "", POWER_INSTANCES=args.instances or "",
        CHECK_THREADS=str(args.threads))
    command = shlex.split(args.shell) + [os.path.join(HERE, "mode_power.tcl")]
    partial = args.out + ".part"
    with open(partial, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    text = open(partial).read()
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if status != 0 or errors or "POWER DONE" not in text:
        raise SystemExit(f"power run: FAIL, exit {status}, {errors[0] if errors else 'no end mark'}, see {partial}")
    os.replace(partial, args.out)
    print(f"power run: {args.out}")
    return 0


# ------------------------------------------------------------------------------
# Highest of several activities
# ------------------------------------------------------------------------------

def command_pick(args):
    """Runs each activity at one corner and keeps the one of highest power."""
    import shutil
    os.makedirs(args.work, exist_ok=True)
    results = []
    for saif in args.saif:
        stem = os.path.join(args.work, os.path.splitext(os.path.basename(saif))[0])
        command_pins(argparse.Namespace(netlist=args.netlist, saif=saif, out=stem + "_pins.tsv"))
        command_run(argparse.Namespace(def_file=args.def_file, spef=args.spef, corner=args.corner, pins=stem + "_pins.tsv",
                                       activity=None, sources=None, instances=None, shell=args.shell,
                                       threads=args.threads, timeout=args.timeout, out=stem + f"_{args.corner}.log"))
        try:
            report = parse_report(stem + f"_{args.corner}.log")
        except ReportError as error:
            raise SystemExit(f"power pick: FAIL, {error}")
        results.append((report["groups"]["Total"][3] * 1e3, report["groups"]["Macro"][3] * 1e3, saif))
    lines = [f"{total:9.3f} mW, macros {macro:8.3f} mW  {saif}" for total, macro, saif in results]
    totals = [total for total, _, _ in results]
    best = max(results)
    lines.append(f"highest {best[0]:.3f} mW of {len(results)}, mean {sum(totals) / len(totals):.3f} mW, "
                 f"lowest {min(totals):.3f} mW, at {args.corner}: {best[2]}")
    with open(os.path.join(args.work, "pick.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    shutil.copyfile(best[2], args.out)
    return 0


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def parse_report(path):
    """Group table of one analysis, in W. Every line of the table must parse."""
    if not os.path.exists(path):
        raise ReportError(f"no report {path}")
    lines = open(path).read().splitlines()
    if "POWER DONE" not in lines:
        raise ReportError(f"{path}: the analysis did not finish")
    annotated = {}
    for line in lines:
        match = re.match(r"^(user|input|saif|vcd|unannotated|clock)\s+(\d+)$", line.strip())
        if match:
            annotated[match.group(1)] = int(match.group(2))
    if not annotated:
        raise ReportError(f"{path}: no activity annotation counts")
    start = next((index for index, line in enumerate(lines) if line.startswith("Group ")), None)
    if start is None:
        raise ReportError(f"{path}: no power table")
    groups = {}
    for number, line in enumerate(lines[start + 1:], start + 2):
        text = line.strip()
        if not text or text.startswith("Power (Watts)") or set(text) == {"-"}:
            continue
        if re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text):
            continue
        if SHARE_LINE.match(text):
            break
        match = GROUP_LINE.match(text)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line in the power table: {text!r}")
        name = match.group(1)
        if name != "Total" and name not in GROUPS:
            raise ReportError(f"{path}:{number}: unknown group {name}")
        groups[name] = tuple(float(value) for value in match.groups()[1:])
    for name in GROUPS + ("Total",):
        if name not in groups:
            raise ReportError(f"{path}: no {name} line in the power table")
    total = groups["Total"]
    summed = [sum(groups[name][column] for name in GROUPS) for column in range(4)]
    if abs(summed[3] - total[3]) > 1e-6 * max(1.0, abs(total[3])) + 1e-9:
        raise ReportError(f"{path}: the groups sum to {summed[3]:.6e} W, the total is {total[3]:.6e} W")
    known = sum(value for key, value in annotated.items() if key != "unannotated")
    share = 100.0 * known / max(1, known + annotated.get("unannotated", 0))
    drops = {}
    parts = re.split(r"Reading location of sources from: \S+/(\w+)\.vsrc", "\n".join(lines))
    for net, body in zip(parts[1::2], parts[2::2]):
        match = re.search(r"^Percentage drop\s*:\s*([\d.]+)\s*%", body, re.M)
        worst = re.search(r"^Worstcase IR drop:\s*(\S+)\s*V", body, re.M)
        if not match or not worst:
            raise ReportError(f"{path}: grid analysis of {net} without a drop")
        drops[net] = (float(match.group(1)), float(worst.group(1)))
    return {"groups": groups, "annotated_pct": share, "drops": drops}


# ------------------------------------------------------------------------------
# Activity of each mode
# ------------------------------------------------------------------------------

def saif_duration_ns(path):
    if not os.path.exists(path):
        raise ReportError(f"no activity file {path}")
    with open(path) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    scale = re.search(r"\(TIMESCALE (\d+) ?(ps|ns)\)", head)
    if not duration or not scale:
        raise ReportError(f"{path}: no duration or time scale")
    return int(duration.group(1)) * int(scale.group(1)) * (1e-3 if scale.group(2) == "ps" else 1.0)


def workload_window(signoff):
    log = os.path.join(signoff, "activity", "run.log")
    if not os.path.exists(log):
        raise ReportError(f"no workload run log {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", open(log).read(), re.M))
    clock = re.search(r"^SIGNOFF clock clk (\S+) (\d+)", open(log).read(), re.M)
    needed = ("cycles_per_symbol", "workload_from_ns", "workload_to_ns")
    if not clock or any(name not in figures for name in needed):
        raise ReportError(f"{log}: no workload figures or clock count")
    length_ns = float(clock.group(1)) * int(clock.group(2))
    return (f"sign-off workload run, T = {float(figures['cycles_per_symbol']):g}, "
            f"{length_ns / 1000:.2f} us from reset to the end (burst {figures['workload_from_ns']} "
            f"to {figures['workload_to_ns']} ns)")


def activities(part_dir, signoff):
    return {
        "func": workload_window(signoff),
        "shift": f"own shift simulation, clk 40 ns, {saif_duration_ns(os.path.join(part_dir, 'shift.saif')) / 1000:.2f}"
                 " us of random bits",
        "capture": f"scan load then 2 pulses at 7.04 ns, {saif_duration_ns(os.path.join(part_dir, 'capture.saif')):.2f}"
                   " ns counted",
        "mbist": f"March test, clk 7.04 ns and tck 50 ns, "
                 f"{saif_duration_ns(os.path.join(part_dir, 'mbist.saif')) / 1000:.2f} us counted",
    }


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def command_table(args):
    failures = []
    rows = []
    notes = {}
    signoffs = dict(item.split("=", 1) for item in args.signoff)
    estimates = {}
    for part in args.parts:
        part_dir = os.path.join(args.reports, part)
        try:
            notes[part] = activities(part_dir, signoffs[part])
            for corner in args.corners:
                estimates[(part, corner)] = typical_only(corner, os.path.join(signoffs[part], "parasitics"))
        except (ReportError, KeyError) as error:
            failures.append(f"{part}: {error}")
        for mode in MODES:
            for corner in args.corners:
                path = os.path.join(part_dir, f"{mode}_{corner}.log")
                try:
                    report = parse_report(path)
                except ReportError as error:
                    failures.append(str(error))
                    continue
                if report["annotated_pct"] < MIN_ANNOTATED_PCT:
                    failures.append(f"{path}: {report['annotated_pct']:.1f}% of pins annotated, under "
                                    f"{MIN_ANNOTATED_PCT:g}%")
                internal, switching, leakage, total = report["groups"]["Total"]
                rows.append({
                    "part": part, "mode": mode, "corner": corner,
                    "dynamic_mw": (internal + switching) * 1e3, "leakage_mw": leakage * 1e3,
                    "total_mw": total * 1e3, "current_ma": total * 1e3 / SUPPLY_V[corner],
                    "macro_mw": report["groups"]["Macro"][3] * 1e3,
                    "annotated_pct": report["annotated_pct"],
                    "estimate": "yes" if estimates.get((part, corner)) else "no",
                })
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"power table: FAIL, {len(failures)} failures")
        return 1

    # full table as CSV, and the datasheet form with one line a part and mode
    with open(args.out + ".csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})
    by_key = {(row["part"], row["mode"], row["corner"]): row for row in rows}
    header = ["Part", "Mode"] + [f"{corner} {kind}" for corner in args.corners for kind in ("dyn.", "leak.")]
    widths = [14, 9] + [9] * (2 * len(args.corners))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{title:{width}}" for title, width in zip(header, widths)).rstrip(), rule]
    for part in args.parts:
        for mode in MODES:
            cells = [f"``{part}``", MODE_NAMES[mode]]
            for corner in args.corners:
                row = by_key[(part, mode, corner)]
                mark = " e" if row["estimate"] == "yes" else ""
                cells += [f"{row['dynamic_mw']:.2f}{mark}", f"{row['leakage_mw']:.3f}{mark}"]
            lines.append("  ".join(f"{cell:{width}}" for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    for part in args.parts:
        for mode in MODES:
            lines.append(f"{part} {mode}: {notes[part][mode]}")
    for (part, corner), borrowed in sorted(estimates.items()):
        for model in borrowed:
            lines.append(f"estimate, {part} at {corner}: {model}")
    with open(args.out + ".rst", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    peak = max(rows, key=lambda row: row["total_mw"])
    print(f"highest power: {peak['part']} {peak['mode']} at {peak['corner']}, {peak['total_mw']:.2f} mW")
    print(f"power table: PASS, {len(rows)} analyses of {len(args.parts)} parts in {args.out}.csv")
    return 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of every part, mode and corner.")
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="net activity of a simulation onto every cell pin")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--saif", required=True, help="net activity of a simulation")
    pins.add_argument("--out", required=True)

    run = commands.add_parser("run", help="one mode at one corner")
    run.add_argument("--def", dest="def_file", required=True)
    run.add_argument("--spef", required=True)
    run.add_argument("--corner", choices=tuple(CORNERS), required=True)
    run.add_argument("--pins", help="pin activity that the pins command wrote")
    run.add_argument("--activity", help="the sign-off's pin activity of the workload")
    run.add_argument("--sources", help="folder of VDD.vsrc and VSS.vsrc for a grid analysis")
    run.add_argument("--instances", help="table of every instance's power to write")
    run.add_argument("--shell", default="openroad -no_init -no_splash -exit")
    run.add_argument("--threads", type=int, default=1)
    run.add_argument("--timeout", type=int, default=1800)
    run.add_argument("--out", required=True)

    pick = commands.add_parser("pick", help="the activity of highest power of several")
    pick.add_argument("--netlist", required=True)
    pick.add_argument("--def", dest="def_file", required=True)
    pick.add_argument("--spef", required=True)
    pick.add_argument("--corner", choices=tuple(CORNERS), default="typ")
    pick.add_argument("--saif", nargs="+", required=True)
    pick.add_argument("--work", required=True)
    pick.add_argument("--shell", default="openroad -no_init -no_splash -exit")
    pick.add_argument("--threads", type=int, default=1)
    pick.add_argument("--timeout", type=int, default=1800)
    pick.add_argument("--out", required=True)

    table = commands.add_parser("table", help="the table of every part")
    table.add_argument("--reports", required=True)
    table.add_argument("--parts", nargs="+", required=True)
    table.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    table.add_argument("--signoff", nargs="+", default=[], help="PART=FOLDER of the sign-off run")
    table.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "pins":
        return command_pins(args)
    if args.command == "run":
        return command_run(args)
    if args.command == "pick":
        return command_pick(args)
    return command_table(args)


if __name__ == "__main__":
    sys.exit(main())
