#!/usr/bin/env python3
# ============================================================================
# test_mode_verdict.py   Verdict of the test-mode bench runs
# ============================================================================

import argparse
import glob
import os
import re
import sys

BENCH_PASSED = "test_mode_tb: bench checks passed"


def assertion_labels(folder):
    labels = set()
    for path in glob.glob(os.path.join(folder, "*.sv")):
        with open(path) as handle:
            labels.update(re.findall(r"^\s*(a_\w+)\s*:\s*assert\b", handle.read(), re.M))
    return sorted(labels)


# A failure names the assertion by its full path under the bench, in either
# simulator's report.
def failures(text, labels):
    counts = {}
    for label in labels:
        count = len(re.findall(r"\btest_mode_tb\.dut\.[\w.]*\b%s\b" % label, text))
        if count:
            counts[label] = count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL folder the assertion labels are read from")
    parser.add_argument("--refuse", metavar="LABEL", help="every run must fail on this assertion")
    parser.add_argument("runs", nargs="+", help="run folders, each with sim.log and status")
    args = parser.parse_args()

    labels = assertion_labels(args.rtl)
    if not labels:
        sys.exit("test_mode_verdict: no assertions found in %s" % args.rtl)
    if args.refuse and args.refuse not in labels:
        sys.exit("test_mode_verdict: %s is not an assertion of %s" % (args.refuse, args.rtl))

    wrong = 0
    for run in args.runs:
        with open(os.path.join(run, "sim.log"), errors="replace") as handle:
            text = handle.read()
        with open(os.path.join(run, "status")) as handle:
            status = int(handle.read().strip() or "-1")
        counts = failures(text, labels)
        bench_passed = BENCH_PASSED in text
        found = ", ".join("%s %d" % item for item in sorted(counts.items())) or "none"
        passed = status == 0 and bench_passed and not counts
        if args.refuse:
            as_expected = bench_passed and args.refuse in counts
        else:
            as_expected = passed
        wrong += not as_expected
        print("%-40s %s  exit %d, bench checks %s, assertion failures: %s"
              % (run, "PASS" if passed else "FAIL", status, "passed" if bench_passed else "FAILED", found))

    runs = len(args.runs)
    if args.refuse:
        print("test_mode_verdict: %d of %d runs failed on %s as required" % (runs - wrong, runs, args.refuse))
    else:
        print("test_mode_verdict: %d of %d runs passed" % (runs - wrong, runs))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
