#!/usr/bin/env python3
# ==============================================================================
# make_case.py                  Changed copies of a released GDS layout
# ==============================================================================

import argparse
import sys

import klayout.db as db

CASES = ("wiring", "gatpoly", "instance", "cell")
METAL1, METAL2, VIA1, GATPOLY = (8, 0), (10, 0), (19, 0), (5, 0)
NAME_PROPERTY = 1


def first_shape(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None or cell.shapes(index).is_empty():
        sys.exit(f"make_case: cell {cell.name} has no shape on {layer[0]}/{layer[1]}")
    shapes = sorted(cell.shapes(index).each(), key=lambda shape: str(shape.polygon))
    return index, shapes[0]


def add_wiring(layout, top):
    # A Metal2 stub with a Via1 cut in it, at the middle of the die
    center = top.bbox().center()
    x, y = center.x // 480 * 480, center.y // 420 * 420
    top.shapes(layout.layer(*METAL2)).insert(db.Box(x - 100, y - 500, x + 100, y + 500))
    top.shapes(layout.layer(*VIA1)).insert(db.Box(x - 95, y - 95, x + 95, y + 95))
    return f"one Metal2 and one Via1 shape added in {top.name} at ({x}, {y})"


def move_gatpoly(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"make_case: no cell {name}")
    index, shape = first_shape(layout, cell, GATPOLY)
    shape.transform(db.Trans(0, 10))
    return f"one GatPoly shape of {name} moved up by 10 nm"


def move_instance(layout, top, name):
    for instance in top.each_inst():
        if instance.property(NAME_PROPERTY) == name:
            instance.transform(db.Trans(480, 0))
            return f"instance {name} ({instance.cell.name}) moved right by 480 nm"
    sys.exit(f"make_case: no instance {name} in {top.name}")


def change_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"make_case: no cell {name}")
    index, shape = first_shape(layout, cell, METAL1)
    polygon = shape.polygon.sized(10)
    cell.shapes(index).erase(shape)
    cell.shapes(index).insert(polygon)
    return f"one Metal1 shape of {name} widened by 10 nm on each side"


def main():
    parser = argparse.ArgumentParser(description="Derive a changed copy of a GDS layout for the mask list.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="sg13g2_inv_1", help="standard cell of the gatpoly and cell cases")
    parser.add_argument("--instance", default="clk_trunk_0", help="instance of the instance case")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    if args.case == "wiring":
        done = add_wiring(layout, top)
    elif args.case == "gatpoly":
        done = move_gatpoly(layout, args.cell)
    elif args.case == "instance":
        done = move_instance(layout, top, args.instance)
    else:
        done = change_cell(layout, args.cell)
    layout.write(args.out)
    print(f"make_case: {done}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
