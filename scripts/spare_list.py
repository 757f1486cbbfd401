#!/usr/bin/env python3
# ==============================================================================
# spare_list.py                 Spare cells of a layout for the hand-off
# ==============================================================================

import argparse
import re
import sys

OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "L_HI", "L_LO")


def read_nets(text):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    nets = {}
    for statement in section.group(1).split(";") if section else []:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue

        # Connections come before the first property, so that the points of
        # a routed net's wiring are not read as pins.
        connections = re.split(r"\s\+\s", statement[1:], maxsplit=1)[0]
        name = connections.split()[0].replace("\\", "")
        nets[name] = [(instance.replace("\\", ""), pin)
                      for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return nets


# A cell is used when an input is off the tie nets of its group or an output
# is connected. The output of a tie cell always is, so a tie cell is used
# when its net reaches past the spare cells of its group.
def used_spares(cells, nets):
    pins = {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance in cells:
                pins.setdefault(instance, {})[pin] = net
    tie_nets = {}
    for name, cell in cells.items():
        if cell.startswith("sg13g2_tie"):
            group = name.rsplit("_", 2)[0]
            for net in pins.get(name, {}).values():
                tie_nets.setdefault(group, set()).add(net)

    used = set()
    for name, cell in cells.items():
        group = name.rsplit("_", 2)[0]
        for pin, net in pins.get(name, {}).items():
            if cell.startswith("sg13g2_tie"):
                if any(not member[0].startswith(group + "_") for member in nets[net]):
                    used.add(name)
            elif pin in OUTPUT_PINS or net not in tie_nets.get(group, set()):
                used.add(name)
    return used, pins


def agree(path, cells, used, pins):
    listed = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            problems.append(f"line {number} of {path} is not instance, cell, group, pin and net")
            continue
        name, cell, _, pin, net = fields
        listed.setdefault(name, cell)
        if name not in cells:
            problems.append(f"{name} of {path} is not a spare cell of the layout")
        elif cells[name] != cell:
            problems.append(f"{name} is a {cells[name]}, not a {cell} as {path} says")
        elif pins.get(name, {}).get(pin) != net:
            problems.append(f"pin {pin} of {name} is on {pins.get(name, {}).get(pin, 'no net')}, not on {net}")
    for name in sorted(used - set(listed)):
        problems.append(f"{name} is used in the layout but not in {path}")
    for name in sorted(set(listed) & set(cells) - used):
        problems.append(f"{name} is in {path} but free in the layout")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a layout with type, location and use.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--spares-used", metavar="LIST", help="list of the used spares that the layout must match")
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

    cells = {row[0]: row[1] for row in rows}
    used, pins = used_spares(cells, read_nets(text))
    if args.spares_used:
        problems = agree(args.spares_used, cells, used, pins)
        for problem in problems:
            print(f"spare_list: FAIL {problem}")
        if problems:
            count = len(problems)
            sys.exit(f"spare_list: the layout and {args.spares_used} disagree in {count} point{'s' * (count != 1)}")

    with open(args.output, "w") as handle:
        handle.write(f"# Spare cells of ganga_eq, written by scripts/spare_list.py from the final layout\n")
        handle.write("# instance\tcell\tx (um)\ty (um)\torientation\tuse\n")
        for name, cell, x, y, orientation in sorted(rows):
            handle.write(f"{name}\t{cell}\t{x:.3f}\t{y:.3f}\t{orientation}\t{'used' if name in used else 'free'}\n")
    print(f"spare_list: {len(rows)} spare cells in {len({row[0].rsplit('_', 2)[0] for row in rows})} groups, "
          f"{len(used)} used")


if __name__ == "__main__":
    main()
