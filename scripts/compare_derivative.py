#!/usr/bin/env python3
# ==============================================================================
# compare_derivative.py         Abstract of a derivative against a grade
# ==============================================================================

# A derivative with its own outline keeps the grade's pins: the same names,
# directions, layers and sizes, on the same edges in the same order along
# each edge. The outline, the pins' coordinates and the supply taps differ,
# and are reported.

import argparse
import os
import sys
import tomllib
from decimal import InvalidOperation

from compare_grades import DESIGN, SIDES, SUPPLY_USES, edges_of, number, read_lef

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def signal_pins(macro):
    return {name: pin for name, pin in macro.pins.items() if pin.use not in SUPPLY_USES}


def pin_box(pin):
    boxes = [shape.box() for shape in pin.shapes() if shape.box()]
    return boxes[0] if len(boxes) == 1 else None


def along(box, side):
    # Position along the edge, west to east or south to north
    if side in ("south", "north"):
        return (box[0] + box[2]) / 2
    return (box[1] + box[3]) / 2


def edge_order(macro, side):
    outline = macro.outline()
    pins = []
    for name, pin in signal_pins(macro).items():
        box = pin_box(pin)
        if box and edges_of(pin, outline) == side:
            pins.append((along(box, side), name))
    return [name for _, name in sorted(pins)]


def read_sources(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    return power.get("sources", {})


def main():
    parser = argparse.ArgumentParser(description="Compare a derivative's abstract with a grade's.")
    parser.add_argument("--grade", nargs=2, required=True, metavar=("LEF", "SIGNOFF"))
    parser.add_argument("--derivative", nargs=2, required=True, metavar=("LEF", "SIGNOFF"))
    parser.add_argument("--design", default=DESIGN)
    args = parser.parse_args()

    macros = []
    for lef, config in (args.grade, args.derivative):
        for path in (lef, config):
            if not os.path.exists(path):
                fail(f"no file {path}")
        if failures:
            continue
        try:
            macro = read_lef(lef, args.design)
        except (ValueError, IndexError, InvalidOperation):
            fail(f"{lef} is not a LEF that can be read")
            continue
        if macro is None or macro.size is None:
            fail(f"macro {args.design} with a size is not in {lef}")
            continue
        macros.append(macro)
    if failures:
        print(f"compare derivative: {len(failures)} differences in what must be shared")
        return 1
    grade, derivative = macros

    # Shared: names, directions, layers, sizes, edges and order
    grade_pins, derivative_pins = signal_pins(grade), signal_pins(derivative)
    for name in sorted(set(grade_pins) ^ set(derivative_pins)):
        fail(f"pin {name} is in {'the grade' if name in grade_pins else 'the derivative'} alone")
    shared = sorted(set(grade_pins) & set(derivative_pins))
    for name in shared:
        first, second = grade_pins[name], derivative_pins[name]
        if first.direction != second.direction:
            fail(f"pin {name} is {first.direction} in the grade and {second.direction} in the derivative")
        first_box, second_box = pin_box(first), pin_box(second)
        if first_box is None or second_box is None:
            fail(f"pin {name} has no single shape in both abstracts")
            continue
        first_layers = {shape.layer for shape in first.shapes()}
        second_layers = {shape.layer for shape in second.shapes()}
        if first_layers != second_layers:
            fail(f"pin {name} is on {sorted(first_layers)} in the grade and {sorted(second_layers)} in the derivative")
        first_size = (first_box[2] - first_box[0], first_box[3] - first_box[1])
        second_size = (second_box[2] - second_box[0], second_box[3] - second_box[1])
        if first_size != second_size:
            fail(f"pin {name} is {number(first_size[0])} x {number(first_size[1])} um in the grade and "
                 f"{number(second_size[0])} x {number(second_size[1])} um in the derivative")
        first_edge = edges_of(first, grade.outline())
        second_edge = edges_of(second, derivative.outline())
        if first_edge != second_edge:
            fail(f"pin {name} is on the {first_edge} edge in the grade and the {second_edge} edge in the derivative")
    for side in SIDES:
        first_order, second_order = edge_order(grade, side), edge_order(derivative, side)
        if first_order != second_order:
            at = next((index for index, pair in enumerate(zip(first_order, second_order)) if pair[0] != pair[1]),
                      min(len(first_order), len(second_order)))
            fail(f"the {side} edge's order differs from pin {at + 1}: "
                 f"{first_order[at:at + 3]} in the grade, {second_order[at:at + 3]} in the derivative")
        elif first_order:
            print(f"compare derivative: {side} edge, {len(first_order)} pins in the same order, "
                  f"{first_order[0]} to {first_order[-1]}")

    # Different: outline, pin places and supply taps
    print(f"compare derivative: outline {number(grade.size[0])} BY {number(grade.size[1])} in the grade, "
          f"{number(derivative.size[0])} BY {number(derivative.size[1])} in the derivative")
    for side in SIDES:
        moves = sorted((along(pin_box(derivative_pins[name]), side) - along(pin_box(grade_pins[name]), side), name)
                       for name in edge_order(grade, side) if name in derivative_pins and pin_box(derivative_pins[name]))
        if moves:
            print(f"compare derivative: {side} edge pins moved along the edge by {number(moves[0][0])} to "
                  f"{number(moves[-1][0])} um")
    grade_taps, derivative_taps = read_sources(args.grade[1]), read_sources(args.derivative[1])
    for net in sorted(set(grade_taps) | set(derivative_taps)):
        taps = derivative_taps.get(net, [])
        height = derivative.size[1]
        south = sorted(x for _, x, y in taps if y < float(height) / 2)
        north = sorted(x for _, x, y in taps if y >= float(height) / 2)
        if len(south) != 5 or len(north) != 5:
            fail(f"{net} has {len(south)} taps on the south edge and {len(north)} on the north in the derivative, "
                 f"not five on each")
        grade_x = sorted({x for _, x, _ in grade_taps.get(net, [])})
        print(f"compare derivative: {net} taps at x = {', '.join(f'{x:g}' for x in grade_x)} um in the grade and "
              f"{', '.join(f'{x:g}' for x in sorted(set(south)))} um in the derivative")

    print(f"compare derivative: {len(shared)} signal pins, {len(failures)} differences in what must be shared")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
