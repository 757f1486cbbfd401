#!/usr/bin/env python3
# ==============================================================================
# ir_scale.py                   Shift-mode drop and the IR limit of both loads
# ==============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import PLATFORM, SRAM, SRAM_MASTERS  # noqa: E402
from netlist import Netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# Static drop per rail at 1.25 times the higher of the two loads
DROP_PCT = 2.0
LOAD_MARGIN = 1.25
MIN_ANNOTATED_PCT = 95.0

# The grid analysis runs at the typical corner, whose supply is 1.2 V.
SUPPLY_V = 1.2
RAILS = (("VDD", SUPPLY_V), ("VSS", 0.0))

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG (\d+)\))?\)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ------------------------------------------------------------------------------
# Activity at every cell pin
# ------------------------------------------------------------------------------

def pin_activity(saif_path, netlist, out_path):
    """The simulator gives activity by net. The timer wants it by pin, so each
    net's toggles are written for every cell pin on the net."""
    text = open(saif_path).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE ([^)]+)\)", text)
    if not duration or not timescale:
        raise SystemExit(f"ir scale: FAIL, {saif_path} has no duration or time scale")
    nets = {}
    for line in text.splitlines():
        match = SAIF_NET.match(line.strip())
        if match:
            fields = [int(value or 0) for value in match.groups()[1:]]
            nets[match.group(1).replace("\\", "")] = fields
    if not nets:
        raise SystemExit(f"ir scale: FAIL, no net activity in {saif_path}")

    def entry(name, fields):
        t0, t1, tx, tc, ig = fields
        return f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}) (IG {ig}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {timescale.group(1)})", f"(DURATION {duration.group(1)})",
             "(INSTANCE shift_tb", "(INSTANCE dut", "(NET"]
    for bit in netlist.port_bits("input") + netlist.port_bits("output"):
        if bit in nets:
            lines.append(entry(bit, nets[bit]))
    lines.append(")")
    pins = 0
    found = 0
    for name, (master, connections) in netlist.cells.items():
        entries = []
        for pin, net in connections.items():
            pins += 1
            fields = nets.get(netlist.source(net)) or nets.get(net)
            if fields:
                entries.append(entry(pin, fields))
                found += 1
        if entries:
            lines.append(f"(INSTANCE {escape(name)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append("))")
    lines.extend([")", ")", ")"])
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return pins, found


# ------------------------------------------------------------------------------
# Shift power
# ------------------------------------------------------------------------------

def write_sources(signoff, size, out):
    """Feed points of the sign-off power table as the analysis' source files."""
    table = tomllib.load(open(signoff, "rb")).get("power", {}).get("sources", {})
    for net, volts in RAILS:
        points = table.get(net)
        if not points:
            raise SystemExit(f"ir scale: FAIL, {signoff} gives no power sources for {net}")
        with open(os.path.join(out, f"{net}.vsrc"), "w") as handle:
            for _, x, y in points:
                handle.write(f"{x:.3f}, {y:.3f}, {size:g}, {volts:g}\n")
    return {net: len(table[net]) for net, _ in RAILS}


def shift_power(args, saif, log):
    environment = dict(
        os.environ,
        POWER_LEFS=" ".join([f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
                            + [f"{SRAM}/lef/{master}.lef" for master in SRAM_MASTERS]),
        POWER_LIBS=" ".join([f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
                            + [f"{SRAM}/lib/{master}_typ_1p20V_25C.lib" for master in SRAM_MASTERS]),
        POWER_DEF=args.def_file, POWER_SDC=args.sdc, POWER_SPEF=args.spef or "",
        POWER_RC=f"{PLATFORM}/setRC.tcl", POWER_SCOPE="shift_tb/dut", POWER_SAIF=saif,
        POWER_SOURCES=args.out, CHECK_THREADS=str(args.threads))
    command = shlex.split(args.shell) + [os.path.join(HERE, "shift_power.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"power run timed out after {args.timeout} s")
        return None, None, {}
    output = open(log).read()
    errors = [line for line in output.splitlines() if "[ERROR" in line]
    if status != 0 or errors:
        fail(f"power run exited with {status}: {errors[0] if errors else 'see ' + log}")
        return None, None, {}
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.M)
    annotated = re.search(r"^Annotated (\d+) pin activities", output, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", output, re.M)
    if not total or not annotated:
        fail(f"no power total or annotation count in {log}")
        return None, None, {}
    missing = int(unannotated.group(1)) if unannotated else 0
    share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + missing)

    # Each rail's analysis starts by naming its source file.
    drops = {}
    parts = re.split(r"Reading location of sources from: \S+/(\w+)\.vsrc", output)
    for net, body in zip(parts[1::2], parts[2::2]):
        match = re.search(r"^Percentage drop\s*:\s*([\d.]+)\s*%", body, re.M)
        if match:
            drops[net] = float(match.group(1))
    return float(total.group(4)) * 1000.0, share, drops


# ------------------------------------------------------------------------------
# Drop at the highest power
# ------------------------------------------------------------------------------

def peak_drop(args):
    """Finds the mode and corner of highest power among the part's power
    reports and analyses both rails at that load, fed at the same taps."""
    from power_table import ReportError, parse_report, SPEF_NAMES
    reports = {}
    for path in sorted(glob.glob(os.path.join(args.peak_reports, "*_*.log"))):
        mode, corner = os.path.basename(path)[:-4].rsplit("_", 1)
        if corner not in SPEF_NAMES or mode not in ("func", "shift", "capture", "mbist"):
            continue
        try:
            reports[(mode, corner)] = parse_report(path)["groups"]["Total"][3] * 1e3
        except ReportError as error:
            fail(f"peak: {error}")
    expected = {(mode, corner) for mode in ("func", "shift", "capture", "mbist") for corner in SPEF_NAMES}
    if expected - set(reports):
        missing = ", ".join(f"{mode} at {corner}" for mode, corner in sorted(expected - set(reports)))
        fail(f"peak: no power report of {missing} in {args.peak_reports}")
        return None
    (mode, corner), power_mw = max(reports.items(), key=lambda item: item[1])
    print(f"highest power {power_mw:.3f} mW in {mode} at the {corner} corner, of {len(reports)} reports")
    activity = (["--activity", args.peak_workload] if mode == "func"
                else ["--pins", os.path.join(args.peak_reports, f"{mode}_pins.tsv")])
    return load_drop(args.def_file, os.path.join(args.peak_parasitics, SPEF_NAMES[corner]), corner, mode,
                     activity, args.signoff, os.path.join(args.out, "peak"), args.peak_shell, args.threads,
                     args.tap_size, args.timeout)


def load_drop(def_file, spef, corner, mode, activity, signoff, out, shell, threads, tap_size, timeout):
    """Grid analysis of both rails at one load, fed at the sign-off's taps
    and held at the corner's supply."""
    from power_table import ReportError, SUPPLY_V, parse_report
    os.makedirs(out, exist_ok=True)
    table = tomllib.load(open(signoff, "rb")).get("power", {}).get("sources", {})
    for net, volts in (("VDD", SUPPLY_V[corner]), ("VSS", 0.0)):
        if not table.get(net):
            fail(f"peak: {signoff} gives no power sources for {net}")
            return None
        with open(os.path.join(out, f"{net}.vsrc"), "w") as handle:
            for _, x, y in table[net]:
                handle.write(f"{x:.3f}, {y:.3f}, {tap_size:g}, {volts:g}\n")
    log = os.path.join(out, f"{mode}_{corner}.log")
    command = [sys.executable, os.path.join(HERE, "power_table.py"), "run", "--def", def_file,
               "--spef", spef, "--corner", corner, *activity, "--sources", out, "--shell", shell,
               "--threads", str(threads), "--out", log]
    status = subprocess.run(command, timeout=timeout).returncode
    if status != 0:
        fail(f"peak: the grid analysis of {mode} at {corner} failed")
        return None
    try:
        report = parse_report(log)
    except ReportError as error:
        fail(f"peak: {error}")
        return None
    for net, _ in RAILS:
        if net not in report["drops"]:
            fail(f"peak: no drop of {net} in {log}")
            return None
    return mode, corner, report["groups"]["Total"][3] * 1e3, report["drops"], SUPPLY_V[corner]


# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

def signoff_figures(path):
    if not os.path.exists(path):
        fail(f"no sign-off report {path}")
        return None, None
    report = json.load(open(path))
    checks = report.get("checks", {})
    values = {}
    for check, figure in (("power", "power_mw"), ("ir", "ir_drop_pct")):
        entry = checks.get(check)
        if not entry or entry.get("status") in (None, "n/a", "not run"):
            fail(f"the sign-off report has no {check} check")
            continue
        value = entry.get("figures", {}).get(figure, report.get("figures", {}).get(figure))

        # A check's own figures are tables with the number under "value".
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            fail(f"the sign-off {check} check gives no {figure}")
            continue
        values[figure] = float(value)
    return values.get("power_mw"), values.get("ir_drop_pct")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static drop of the shift load and IR limit at the workload.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="net activity of the scan-shift simulation")
    parser.add_argument("--spef", help="typical-corner parasitics of the layout")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics where no SPEF is given")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--report", required=True, help="sign-off report.json with the power and ir checks")
    parser.add_argument("--signoff", default="signoff/ganga_eq.toml", help="sign-off table of power sources")
    parser.add_argument("--tap-size", type=float, default=10.0, help="side of a supply tap in um")
    parser.add_argument("--shell", default="openroad -no_init -exit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--peak-reports", help="folder of the part's power reports of every mode and corner")
    parser.add_argument("--peak-parasitics", help="folder of the sign-off's SPEF of each corner")
    parser.add_argument("--peak-workload", help="the sign-off's pin activity of the workload")
    parser.add_argument("--peak-shell", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--peak-basis", default="func,shift",
                        help="modes whose drop the specification's allowance covers")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in [args.def_file, args.netlist, args.saif, args.sdc] + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            fail(f"no file {path}")
    if not args.spef and not args.estimate:
        fail("no SPEF of the layout")
    if not failures and os.path.getmtime(args.saif) < os.path.getmtime(args.netlist):
        fail(f"{args.saif} is older than {args.netlist}, so the shift simulation must be run again")
    if failures:
        print(f"ir scale: FAIL, {len(failures)} failures before the power run")
        return 1
    netlist = Netlist(args.netlist)
    saif = os.path.join(args.out, "shift_pins.saif")
    pins, found = pin_activity(args.saif, netlist, saif)
    print(f"activity: {found} of {pins} cell pins on nets of {args.saif}")
    taps = write_sources(args.signoff, args.tap_size, args.out)
    shift_mw, annotated, drops = shift_power(args, saif, os.path.join(args.out, "shift_power.log"))

    # The grid analysis of the shift load stands beside the sign-off's drop,
    # which runs on the workload alone. The 2% at 1.25 times the load leaves
    # 1.6% at the shift load itself.
    shift_limit_pct = DROP_PCT / LOAD_MARGIN
    for net, _ in RAILS:
        if net not in drops:
            fail(f"no drop of {net} in the grid analysis")
            continue
        print(f"shift drop on {net} {drops[net]:.2f}% from {taps[net]} taps, limit {shift_limit_pct:.2f}% "
              f"({DROP_PCT:g}% at {LOAD_MARGIN:g} times the shift load)")
        if drops[net] > shift_limit_pct:
            fail(f"shift drop on {net} {drops[net]:.2f}% is over the limit of {shift_limit_pct:.2f}%")
    if shift_mw is not None:
        print(f"shift power {shift_mw:.3f} mW at the typical corner, {annotated:.1f}% of pins annotated")
        if annotated < MIN_ANNOTATED_PCT:
            fail(f"only {annotated:.1f}% of pins have shift activity, under {MIN_ANNOTATED_PCT:g}%")

    # The highest load is at least the higher of the workload and shift, so
    # taking it as the load of the 2% leaves 1.6% of the corner's supply.
    # The allowance is stated for the training load and scan shift alone, so
    # a peak in another mode is reported against it and does not fail.
    peak = None
    if args.peak_reports:
        missing = [name for name in ("peak_parasitics", "peak_workload")
                   if not getattr(args, name) or not os.path.exists(getattr(args, name))]
        for name in missing:
            fail(f"peak: no {name.replace('_', ' ')} {getattr(args, name)}")
        if not missing:
            peak = peak_drop(args)
    if peak:
        mode, corner, peak_mw, peak_drops, volts = peak
        for net, _ in RAILS:
            percent, worst_v = peak_drops[net]
            print(f"peak drop on {net} {percent:.2f}% ({worst_v * 1000:.2f} mV of {volts:g} V) in {mode} at {corner}, "
                  f"{peak_mw:.3f} mW, limit {shift_limit_pct:.2f}% ({DROP_PCT:g}% at {LOAD_MARGIN:g} times this load)")
            if percent <= shift_limit_pct:
                continue
            if mode in args.peak_basis.split(","):
                fail(f"peak drop on {net} {percent:.2f}% in {mode} at {corner} is over the limit of "
                     f"{shift_limit_pct:.2f}%")
            else:
                print(f"NOTE peak drop on {net} {percent:.2f}% in {mode} at {corner} is over "
                      f"{shift_limit_pct:.2f}%, in a mode outside the allowance's basis ({args.peak_basis})")
    elif not args.peak_reports:
        print("peak drop: not analysed, no power reports given")

    workload_mw, drop_pct = signoff_figures(args.report)
    if shift_mw is None or workload_mw is None or drop_pct is None:
        print(f"ir scale: FAIL, {len(failures)} failures, no limit derived")
        return 1

    # Static drop scales with the current, so the 2% at 1.25 times the higher
    # load is a limit on the drop at the workload.
    ratio = shift_mw / workload_mw
    limit_pct = DROP_PCT * workload_mw / (LOAD_MARGIN * max(workload_mw, shift_mw))
    binding = "scan shift" if shift_mw > workload_mw else "the training workload"
    print(f"workload power {workload_mw:.3f} mW, shift power {shift_mw:.3f} mW, ratio {ratio:.3f}, "
          f"{binding} sets the load")
    if drop_pct > limit_pct:
        fail(f"sign-off drop {drop_pct:.3f}% at the workload is over the limit of {limit_pct:.3f}%")
    verdict = "FAIL" if failures else "PASS"
    shift_text = ", ".join(f"{net} {drops[net]:.2f}%" for net, _ in RAILS if net in drops)
    peak_text = (", ".join(f"{net} {peak[3][net][0]:.2f}%" for net, _ in RAILS) + f" in {peak[0]} at {peak[1]}"
                 if peak else "not analysed")
    print(f"ir scale: {verdict}, limit {limit_pct:.3f}% at the workload ({DROP_PCT:g}% at {LOAD_MARGIN:g} times "
          f"{binding}), sign-off drop {drop_pct:.3f}%, shift drop {shift_text or 'not analysed'}, "
          f"peak drop {peak_text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
