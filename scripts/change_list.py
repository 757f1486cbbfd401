# ==============================================================================
# change_list.py                Change list of a metal-only change
# ==============================================================================

import argparse
import sys
from collections import defaultdict


def read_rows(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        rows.append(line.rstrip("\n").split("\t"))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares-used", required=True)
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--masks", required=True, help="mask list of the change")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--purpose", default="adds the GRADE register", help="what the change does, after 'that'")
    parser.add_argument("--connections", help="pins that the change moves, for their own table")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Cells used, one row a cell with its connections
    cells = {}
    pins = defaultdict(list)
    for instance, cell, group, pin, net in read_rows(args.spares_used):
        cells[instance] = (cell, group)
        pins[instance].append(f"{pin} {net}")
    if not cells:
        sys.exit(f"change_list: no used spare in {args.spares_used}")

    nets = [row[0] for row in read_rows(args.changed_nets)]
    added = [net for net in nets if net.startswith("eco_")]
    ties = [net for net in nets if net.startswith("spare_")]
    changed = [net for net in nets if net not in added and net not in ties]

    # Layers marked changed in the mask list's table
    layers = []
    in_table = False
    for line in open(args.masks):
        words = line.split()
        if words[:2] == ["Layer", "GDS"]:
            in_table = True
            continue
        if in_table and len(words) >= 7 and words[-1] in ("yes", "no"):
            if words[-1] == "yes":
                layers.append((words[0], words[1], words[4], words[5]))
    if not in_table:
        sys.exit(f"change_list: no layer table in {args.masks}")

    with open(args.output, "w") as out:
        out.write("Change list\n===========\n\n")
        out.write(f"This is the metal-only change of the ``{args.grade}`` grade that {args.purpose}. "
                  f"It uses {len(cells)} spare cells, adds {len(added)} nets, reconnects {len(changed)} nets "
                  f"of the design and takes inputs off {len(ties)} tie nets. No cell is added, removed, "
                  f"moved or resized.\n\n")
        out.write("The spare cells used are the following.\n\n")
        out.write(table(["Instance", "Cell", "Group", "Connections"],
                        [(name, cell, group, ", ".join(pins[name])) for name, (cell, group) in sorted(cells.items())]))
        out.write("\n\nThe nets of the design that gain or lose a connection are the following.\n\n")
        out.write(table(["Net", "Kind"], [(net, "added") for net in added] + [(net, "reconnected") for net in changed]
                        + [(net, "tie net, inputs taken off") for net in ties]))
        if args.connections:
            moved = [row for row in read_rows(args.connections)]
            out.write("\n\nThe pins that the change moves, each to the net given, are the following.\n\n")
            out.write(table(["Instance", "Pin", "Net"], moved))
        out.write("\n\nThe layers that the change touches are the following.\n\n")
        out.write(table(["Layer", "GDS", "Shapes added", "Shapes removed"], layers or [("none", "", "", "")]))
        out.write("\n")
    print(f"change list: {len(cells)} cells, {len(added)} nets added, {len(changed)} reconnected, "
          f"{len(ties)} tie nets, layers {' '.join(layer[0] for layer in layers) or 'none'}")


if __name__ == "__main__":
    main()
