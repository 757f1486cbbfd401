#!/usr/bin/env python3
# ==============================================================================
# clock_tree.py                 Core clock insertion delay and skew
# ==============================================================================

import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from kit import CORNERS, PLATFORM, SRAM, SRAM_MASTERS  # noqa: E402

MODES = {mode: f"constraints/{mode}.sdc" for mode in ("func", "shift", "capture", "mbist")}
TEST_MODES = ("shift", "capture")

MAX_INSERTION_NS = 3.0
MAX_SKEW_NS = 0.6

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def lefs():
    return [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"] + [
        f"{SRAM}/lef/{master}.lef" for master in SRAM_MASTERS]


def libraries(corner):
    cells, macros = CORNERS[corner]
    return [f"{PLATFORM}/lib/sg13g2_stdcell_{cells}.lib"] + [
        f"{SRAM}/lib/{master}_{macros}.lib" for master in SRAM_MASTERS]


# ------------------------------------------------------------------------------
# One mode at one corner
# ------------------------------------------------------------------------------

def measure(args, mode, sdc, corner, spef):
    out = os.path.join(args.out, f"{mode}_{corner}.tsv")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    environment = dict(os.environ, CLOCK_LEFS=" ".join(lefs()), CLOCK_LIBS=" ".join(libraries(corner)),
                       CLOCK_DEF=args.def_file, CLOCK_SPEF=spef or "", CLOCK_SDC=sdc,
                       CLOCK_RC=f"{PLATFORM}/setRC.tcl", CLOCK_NAME=args.clock, CLOCK_OUT=out,
                       CHECK_THREADS=str(max(1, args.threads // args.jobs)))
    if os.path.exists(out):
        os.remove(out)
    command = shlex.split(args.shell) + [os.path.join(HERE, "clock_tree.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"timed out after {args.timeout} s"
    if status != 0 or not os.path.exists(out):
        return mode, corner, None, f"timing run exited with {status}, see {log}"
    for line in open(log):
        if "[ERROR" in line:
            return mode, corner, None, f"{line.strip()} (see {log})"
    return mode, corner, out, None


def judge(path, mode, corner):
    sinks, slews, limit, registers = [], [], None, None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            continue
        if fields[0] == "#registers":
            registers = int(fields[1])
        elif fields[0] == "#spares":
            continue
        elif fields[0] == "#limit":
            limit = float(fields[1])
        elif fields[0] == "#slew":
            slews.append((fields[1], float(fields[2])))
        elif len(fields) == 4:
            sinks.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
        else:
            fail(f"{mode} {corner}: unread line '{line.strip()}' in {path}")
    place = f"{mode} at {corner}"
    if registers is None:
        fail(f"{place}: the report has no register count")
        return None
    if not sinks:
        fail(f"{place}: no clock sink reached by the clock")
        return None
    for name, kind, _, _ in sinks:
        if kind == "spare":
            fail(f"{place}: the clock reaches the spare flop pin {name}")
    sinks = [sink for sink in sinks if sink[1] != "spare"]
    reached = sum(1 for sink in sinks if sink[1] == "register")
    macros = len(sinks) - reached
    if mode in TEST_MODES and reached != registers:
        fail(f"{place}: the clock reaches {reached} of {registers} register clock pins")

    latest = max(sinks, key=lambda sink: sink[3])
    middles = [((early + late) / 2, name) for name, _, early, late in sinks]
    first, last = min(middles), max(middles)
    skew = last[0] - first[0]
    if latest[3] > MAX_INSERTION_NS:
        fail(f"{place}: insertion {latest[3]:.3f} ns at {latest[0]}, over {MAX_INSERTION_NS}")
    if skew > MAX_SKEW_NS:
        fail(f"{place}: skew {skew:.3f} ns from {first[1]} to {last[1]}, over {MAX_SKEW_NS}")
    worst_slew = None
    if limit is not None:
        over = [(slew, name) for name, slew in slews if slew > limit]
        worst_slew = max(slews, key=lambda item: item[1]) if slews else None
        if not slews:
            fail(f"{place}: a clock-path slew limit of {limit} ns but no clock pin was read")
        for slew, name in sorted(over, reverse=True)[:5]:
            fail(f"{place}: clock slew {slew:.3f} ns at {name}, over the SDC's {limit}")
        if len(over) > 5:
            fail(f"{place}: {len(over) - 5} more clock pins over the slew limit")
    return {"mode": mode, "corner": corner, "registers": reached, "macros": macros,
            "insertion": latest[3], "earliest": min(sink[2] for sink in sinks), "skew": skew,
            "limit": limit, "slew": worst_slew[1] if worst_slew else None, "pins": len(slews)}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the core clock in every mode and corner.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=FILE for each corner, or one FILE for all")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from the placement where no SPEF is given")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC, default the four modes")
    parser.add_argument("--corner", action="append", default=[], choices=sorted(CORNERS))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--shell", default="openroad -no_init -exit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4, help="threads over all jobs")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plan", nargs=2, type=float, metavar=("INSERTION", "SKEW"),
                        help="the tree's planned insertion and skew in ns, reported beside the limits")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    modes = dict(item.split("=", 1) for item in args.mode) if args.mode else MODES
    corners = args.corner or list(CORNERS)
    spefs = {}
    for item in args.spef:
        corner, _, path = item.rpartition("=")
        for name in ([corner] if corner else corners):
            spefs[name] = path
    for path in [args.def_file, *modes.values(), *spefs.values()]:
        if not os.path.exists(path):
            fail(f"no file {path}")
    for corner in corners:
        if corner not in spefs and not args.estimate:
            fail(f"no SPEF for the {corner} corner")
    if failures:
        print(f"clock tree: FAIL, {len(failures)} failures before timing")
        return 1
    source = "extracted parasitics" if spefs else "parasitics estimated from the placement"

    jobs = [(mode, sdc, corner, spefs.get(corner)) for mode, sdc in modes.items() for corner in corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: measure(args, *job), jobs))

    rows = []
    for mode, corner, path, problem in results:
        if problem:
            fail(f"{mode} at {corner}: {problem}")
            continue
        row = judge(path, mode, corner)
        if row:
            rows.append(row)

    print(f"{'mode':8} {'corner':6} {'registers':>9} {'macros':>6} {'earliest':>9} {'insertion':>9} "
          f"{'skew':>6} {'clock slew':>10}")
    for row in rows:
        slew = f"{row['slew']:.3f}/{row['limit']:g}" if row["limit"] is not None else "no limit"
        print(f"{row['mode']:8} {row['corner']:6} {row['registers']:9d} {row['macros']:6d} "
              f"{row['earliest']:9.3f} {row['insertion']:9.3f} {row['skew']:6.3f} {slew:>10}")
    if rows and all(row["limit"] is None for row in rows):
        print("note: no mode's SDC sets a clock-path transition limit, so clock slew is not judged here")

    worst_insertion = max((row["insertion"] for row in rows), default=float("nan"))
    worst_skew = max((row["skew"] for row in rows), default=float("nan"))
    verdict = "FAIL" if failures or len(rows) != len(jobs) else "PASS"
    print(f"clock tree: {verdict}, {len(rows)} of {len(jobs)} mode and corner runs, worst insertion "
          f"{worst_insertion:.3f} ns (limit {MAX_INSERTION_NS}), worst skew {worst_skew:.3f} ns "
          f"(limit {MAX_SKEW_NS}), {source}")
    if args.plan and rows:
        insertion, skew = args.plan
        print(f"clock tree plan: insertion {worst_insertion:.3f} ns against the planned {insertion:.2f} ns "
              f"({'within' if worst_insertion <= insertion else 'over'} by {abs(insertion - worst_insertion):.3f} ns), "
              f"skew {worst_skew:.3f} ns against the planned {skew:.2f} ns "
              f"({'within' if worst_skew <= skew else 'over'} by {abs(skew - worst_skew):.3f} ns)")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
