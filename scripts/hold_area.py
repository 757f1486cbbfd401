#!/usr/bin/env python3
# ==============================================================================
# hold_area.py                  Hold-buffer area as a share of cell area
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

# Hold repair names its cells hold<N> and takes them from the buffers and
# delay cells of the library. Every delay cell counts as a hold cell,
# whatever its name, because other repairs that insert one do so for hold
# margin too.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate\w*$")
LIMIT_PCT = 8.0


def read_lef(path):
    cells = {}
    master = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            cells[master] = {"class": "", "area": 0.0}
        elif master and words[0] == "CLASS":
            cells[master]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif master and words[0] == "SIZE":
            cells[master]["area"] = float(words[1]) * float(words[3])
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None
    return cells


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"hold area: FAIL, {path} has no COMPONENTS section")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        source = re.search(r"\+ SOURCE (\w+)", statement)
        components.append((words[1].replace("\\", ""), words[2], source.group(1) if source else ""))
    return components


def main():
    parser = argparse.ArgumentParser(description="Share of the cell area taken by hold buffers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=LEF)
    args = parser.parse_args()

    for path in (args.def_file, args.lef):
        if not os.path.exists(path):
            print(f"hold area: FAIL, no file {path}")
            return 1
    cells = read_lef(args.lef)
    components = read_components(args.def_file)

    # Cell area as sign-off counts it: standard cells without fill, decap or taps
    total = 0.0
    hold = 0.0
    holds = Counter()
    other_delay = Counter()
    unknown = Counter()
    sources = Counter()
    for name, master, source in components:
        if master not in cells:
            if not master.startswith("RM_IHPSG13"):
                unknown[master] += 1
            continue
        info = cells[master]
        if info["class"].startswith(("CORE SPACER", "CORE WELLTAP", "BLOCK")) or "ANTENNA" in info["class"]:
            continue
        total += info["area"]
        if HOLD_NAME.match(name) and HOLD_MASTER.match(master):
            hold += info["area"]
            holds[master] += 1
            sources[source or "none"] += 1
        elif DELAY_MASTER.match(master):
            hold += info["area"]
            holds[master] += 1
            other_delay[master] += 1

    if unknown:
        print(f"hold area: FAIL, masters missing from {args.lef}: {dict(unknown)}")
        return 1
    if total <= 0:
        print(f"hold area: FAIL, no standard cells in {args.def_file}")
        return 1

    print(f"{'master':24} {'hold cells':>10}")
    for master, count in sorted(holds.items()):
        print(f"{master:24} {count:10d}")
    print(f"hold cells by DEF source: {dict(sources)}")
    if other_delay:
        print(f"delay cells not named as hold repair's, counted: {dict(other_delay)}")
    share = 100.0 * hold / total
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"hold area: {verdict}, {sum(holds.values())} hold buffers of {hold:.1f} um2 are {share:.2f}% "
          f"of {total:.0f} um2 of cells (limit under {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
