#!/usr/bin/env python3
# ==============================================================================
# make_case.py                  Abstract with one pin moved along its edge
# ==============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal

NUMBER = r"-?[\d.]+"


def number(value):
    return f"{value.normalize():f}"


def move_pin(text, pin, shift):
    size = re.search(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", text, re.M)
    if not size:
        sys.exit("make_case: no SIZE in the LEF")
    width, height = Decimal(size.group(1)), Decimal(size.group(2))
    block = re.search(rf"^\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*END\s+{re.escape(pin)}\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"make_case: no pin {pin} in the LEF")
    rect = rf"RECT\s+(MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;"
    rects = list(re.finditer(rect, block.group(0)))
    if len(rects) != 1:
        sys.exit(f"make_case: pin {pin} has {len(rects)} shapes, the case needs one")
    mask = rects[0].group(1) or ""
    x0, y0, x1, y1 = (Decimal(value) for value in rects[0].groups()[1:])

    # A pin on the east or west edge moves up, one on the north or south
    # edge moves right, so that it stays on the same edge.
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    if edge in ("west", "east"):
        y0, y1 = y0 + shift, y1 + shift
    else:
        x0, x1 = x0 + shift, x1 + shift
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
        sys.exit(f"make_case: pin {pin} moved by {shift} um leaves the outline")

    moved = f"RECT  {mask}{' '.join(number(value) for value in (x0, y0, x1, y1))} ;"
    start = block.start() + rects[0].start()
    end = block.start() + rects[0].end()
    return text[:start] + moved + text[end:], edge


def main():
    parser = argparse.ArgumentParser(description="Derive an abstract with one signal pin moved along its edge.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="sym_valid")
    parser.add_argument("--shift", type=Decimal, default=Decimal(10))
    args = parser.parse_args()

    with open(args.lef) as source:
        text, edge = move_pin(source.read(), args.pin, args.shift)
    os.makedirs(args.out, exist_ok=True)
    target = os.path.join(args.out, "moved.lef")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"make_case: {target} with {args.pin} moved by {number(args.shift)} um along the {edge} edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
