#!/usr/bin/env python3
# ==============================================================================
# workload_window.py            Workload activity of the whole run and its windows
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import SIM_MODELS  # noqa: E402

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG (\d+)\))?\)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_saif(path):
    text = open(path).read()
    duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
    nets = {}
    for line in text.splitlines():
        match = SAIF_NET.match(line.strip())
        if match:
            nets[match.group(1)] = [int(value or 0) for value in match.groups()[1:]]
    return duration, nets


def write_saif(path, duration, nets):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", "(INSTANCE ganga_eq_tb", "(INSTANCE dut", "(NET"]
    for name, (t0, t1, tx, tc, ig) in nets.items():
        lines.append(f"({name} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}) (IG {ig}))")
    lines.extend([")", ")", ")", ")"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def difference(early, late):
    """Counts from the earlier start less those from the later one: the
    activity between the two starts."""
    duration = early[0] - late[0]
    nets = {}
    for name, counts in early[1].items():
        later = late[1].get(name, [0, 0, 0, 0, 0])
        nets[name] = [max(0, first - second) for first, second in zip(counts, later)]
    return duration, nets


def main():
    parser = argparse.ArgumentParser(description="Workload activity of the windows around the burst.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder whose workload run is repeated")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--activity-options", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    run_log = os.path.join(args.signoff, "activity", "run.log")
    if not os.path.exists(run_log):
        raise SystemExit(f"workload window: FAIL, no file {run_log}")
    signoff = dict(re.findall(r"^FIGURE (\w+) (\S+)", open(run_log).read(), re.M))
    starts = {"run": 0, "burst": round(float(signoff["workload_from_ns"]) * 1000),
              "drain": round(float(signoff["workload_to_ns"]) * 1000)}

    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(SIM_MODELS + [os.path.abspath(args.netlist), os.path.abspath("tb/ganga_eq_tb.sv")]) + "\n")
    saifs = {}
    for name, start in starts.items():
        saif = os.path.join(args.out, f"from_{name}.saif")
        command = (args.simulate.format(files=files, top="ganga_eq_tb") + " +test=workload +period_ns=7.04 "
                   + args.activity_options.format(activity=saif, scope="ganga_eq_tb.dut", start=start))
        log = os.path.join(args.out, f"from_{name}.log")
        print(f"simulate: {command}")
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        output = open(log).read()
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.M))
        if status != 0 or "BENCH PASS" not in output:
            fail(f"the workload run failed, see {log}")
            continue
        for figure in ("cycles_per_symbol", "workload_from_ns", "workload_to_ns", "cycles"):
            if figures.get(figure) != signoff.get(figure):
                fail(f"{figure} {figures.get(figure)} here, {signoff.get(figure)} in {run_log}")
        saifs[name] = read_saif(saif)
    if failures:
        print(f"workload window: FAIL, {len(failures)} failures")
        return 1

    windows = {"before": difference(saifs["run"], saifs["burst"]),
               "burst": difference(saifs["burst"], saifs["drain"]),
               "after": saifs["drain"],
               "run": saifs["run"]}
    for name, (duration, nets) in windows.items():
        write_saif(os.path.join(args.out, f"{name}.saif"), duration, nets)
        print(f"window {name}: {duration / 1e6:.2f} us, {len(nets)} nets")
    print(f"workload window: PASS, T = {signoff['cycles_per_symbol']}, windows in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
