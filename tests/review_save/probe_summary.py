#!/usr/bin/env python3
# ==============================================================================
# probe_summary.py       Save probe lines tabled per part
# ==============================================================================

import argparse
import collections
import os
import re

STATES = ("idle", "load", "run", "writeback", "save", "saved")

STROBE = re.compile(r"PROBE \d+ strobe in state (\d) after_last_beat=(\d+)")
HELD = re.compile(r"PROBE \d+ load after strobe in state \d held=(\d+)")
SAVE_END = re.compile(r"PROBE \d+ save_end after_last_beat=(\d+)")
DROPPED = re.compile(r"PROBE \d+ beat dropped")


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return str(low) if low == high else "%d-%d" % (low, high)


def summarize(log):
    found = collections.defaultdict(list)
    held = collections.Counter()
    ends = []
    dropped = 0
    verdict = "no BENCH line"
    for line in open(log, errors="replace"):
        if line.startswith("BENCH PASS"):
            verdict = "PASS"
        elif line.startswith("BENCH FAIL"):
            verdict = "FAIL"
        match = STROBE.match(line)
        if match:
            found[STATES[int(match.group(1))]].append(int(match.group(2)))
        match = HELD.match(line)
        if match:
            held[int(match.group(1))] += 1
        match = SAVE_END.match(line)
        if match:
            ends.append(int(match.group(1)))
        if DROPPED.match(line):
            dropped += 1

    # Idle strobes follow a drain, so their distance from the last beat says nothing.
    strobes = ", ".join("%s %d" % (state, len(found[state])) if state == "idle"
                        else "%s %d at %s" % (state, len(found[state]), span(found[state]))
                        for state in STATES if found[state])
    holds = ", ".join("%d x%d" % (cycles, count) for cycles, count in sorted(held.items())) or "none"
    return verdict, strobes, holds, span(ends), dropped


def main():
    parser = argparse.ArgumentParser(description="Table the save probe's lines of each run, part by part.")
    parser.add_argument("--runs", required=True, help="folder with PART/CASE/sim.log")
    parser.add_argument("--parts", nargs="+", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    args = parser.parse_args()

    header = ("Case", "Bench", "Strobes by state found, at cycles after the last beat", "Held",
              "Save end", "Dropped")
    for part in args.parts:
        rows = []
        for name in args.cases:
            log = os.path.join(args.runs, part, name, "sim.log")
            if os.path.exists(log):
                verdict, strobes, holds, ends, dropped = summarize(log)
                rows.append((name, verdict, strobes, holds, ends, str(dropped)))
            else:
                rows.append((name, "no log", "", "", "", ""))
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        print("\n%s\n" % part)
        for row in [header, ["-" * width for width in widths]] + rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
