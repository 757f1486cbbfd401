#!/usr/bin/env python3
# ==============================================================================
# break_floorplan.py            Layouts that break the eight-lane floorplan
# ==============================================================================

import argparse
import re
import sys


def widen_core(text, sites):
    # Every row gets more sites, and the die grows with it.
    text, rows = re.subn(r"^(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + sites}",
                         text, flags=re.M)
    if not rows:
        sys.exit("break_floorplan: the layout has no rows")
    step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
    text = re.sub(r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + sites * step}",
                  text, count=1, flags=re.M)
    return text


def move_instance(text, name, dx):
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+)", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx}", text, count=1)
    if not count:
        sys.exit(f"break_floorplan: no placed instance {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a placed layout that breaks the floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--widen-core", type=int, metavar="SITES", help="sites to add to every row")
    parser.add_argument("--move", metavar="INSTANCE=DX",
                        help="instance, as the DEF writes its name, to move east by DX database units")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    if args.widen_core:
        text = widen_core(text, args.widen_core)
    if args.move:
        name, _, dx = args.move.rpartition("=")
        text = move_instance(text, name, int(dx))
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
