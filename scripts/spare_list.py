#!/usr/bin/env python3
# ==============================================================================
# spare_list.py                 Spare cells of a layout for the hand-off
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a layout with type and location.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"spare_list: {args.def_file} has no components")

    rows = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        placed = re.search(r"\+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not placed or placed.group(1) != "FIXED":
            sys.exit(f"spare_list: {words[1]} is not fixed in {args.def_file}")
        rows.append((words[1], words[2], int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4)))
    if not rows:
        sys.exit(f"spare_list: no spare cells in {args.def_file}")

    with open(args.output, "w") as handle:
        handle.write(f"# Spare cells of ganga_eq, written by scripts/spare_list.py from the final layout\n")
        handle.write("# instance\tcell\tx (um)\ty (um)\torientation\n")
        for name, cell, x, y, orientation in sorted(rows):
            handle.write(f"{name}\t{cell}\t{x:.3f}\t{y:.3f}\t{orientation}\n")
    print(f"spare_list: {len(rows)} spare cells in {len({row[0].rsplit('_', 2)[0] for row in rows})} groups")


if __name__ == "__main__":
    main()
