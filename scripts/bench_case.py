#!/usr/bin/env python3
# ==============================================================================
# bench_case.py                 One bench case on a design's RTL
# ==============================================================================

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

from kit import SIM_MODELS


def main():
    parser = argparse.ArgumentParser(description="Run one case of the top-level testbench on a design's RTL.")
    parser.add_argument("--design", required=True, help="design description, designs/NAME.json")
    parser.add_argument("--case", required=True, help="case name in tests/cases")
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--fail-line", default="", help="text that a BENCH FAIL line must hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = os.getcwd()
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "tests", "cases"))
    for suffix in (".script.hex", ".expect.hex"):
        shutil.copy(os.path.join(root, "tests", "cases", args.case + suffix), os.path.join(out, "tests", "cases"))

    design = json.load(open(args.design))
    lines = ["-D" + define for define in design["defines"]]
    lines += [os.path.join(root, path) for path in design["files"]]
    lines += SIM_MODELS + [os.path.join(root, "tb", "ganga_eq_tb.sv")]
    files = os.path.join(out, "sources.f")
    with open(files, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    command = shlex.split(args.simulate.format(files=files, top="ganga_eq_tb")) + ["+test=" + args.case]
    log = os.path.join(out, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT)

    # The simulator can exit 0 on a failed bench, so the BENCH lines decide.
    bench = [line for line in open(log).read().splitlines() if line.startswith("BENCH")]
    for line in bench:
        print(line)
    passed = any(line.startswith("BENCH PASS") for line in bench)
    failed = [line for line in bench if line.startswith("BENCH FAIL")]
    if not bench:
        print(f"bench case: no BENCH line in {log} (exit {status})")
        return 1
    if args.expect == "pass":
        ok = passed and not failed
    else:
        ok = bool(failed) and not passed and any(args.fail_line in line for line in failed)
    print(f"bench case {args.case} on {args.design}: {'as expected' if ok else 'NOT as expected'} ({args.expect})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
