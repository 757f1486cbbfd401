#!/usr/bin/env python3
# ==============================================================================
# compare_grades.py             Outline, pins and supply taps of two grades
# ==============================================================================

import argparse
import os
import re
import sys
import tomllib
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation

DESIGN = "ganga_eq"
SUPPLY_USES = ("POWER", "GROUND")
SIDES = ("west", "east", "south", "north")
BOXED_KINDS = ("RECT", "POLYGON", "PATH")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def number(value):
    return f"{value.normalize():f}"


def decimal_or_word(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return word


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Shape:
    layer: str
    kind: str
    mask: str
    values: tuple
    text: str = field(compare=False)

    def box(self):
        if self.kind not in BOXED_KINDS:
            return None
        numbers = [value for value in self.values if isinstance(value, Decimal)]
        xs, ys = numbers[0::2], numbers[1::2]
        if not xs or not ys:
            return None
        return (min(xs), min(ys), max(xs), max(ys))

    def describe(self):
        mask = f" MASK {self.mask}" if self.mask else ""
        return f"{self.layer} {self.kind}{mask} {self.text}"

    def key(self):
        values = tuple((0, value) if isinstance(value, Decimal) else (1, value) for value in self.values)
        return (self.layer, self.kind, self.mask, values)


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    ports: list = field(default_factory=list)

    def shapes(self):
        return [shape for port in self.ports for shape in port]


@dataclass
class Macro:
    size: tuple = None
    origin: tuple = (Decimal(0), Decimal(0))
    pins: dict = field(default_factory=dict)

    def outline(self):
        width, height = self.size
        x, y = -self.origin[0], -self.origin[1]
        return (x, y, x + width, y + height)


def tokens_of(path):
    text = re.sub(r"#.*", "", open(path).read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statement(tokens, position):
    end = tokens.index(";", position)
    return tokens[position + 1:end], end + 1


def read_port(tokens, position):
    shapes = []
    layer = ""
    while tokens[position] != "END":
        keyword = tokens[position]
        words, position = statement(tokens, position)
        if keyword == "LAYER":
            layer = words[0]
        elif keyword != "CLASS":
            mask = ""
            if words[:1] == ["MASK"]:
                mask, words = words[1], words[2:]
            shapes.append(Shape(layer, keyword, mask, tuple(decimal_or_word(word) for word in words),
                                " ".join(words)))
    return shapes, position + 1


def read_pin(tokens, position):
    pin = Pin(tokens[position + 1])
    position += 2
    while not (tokens[position] == "END" and tokens[position + 1] == pin.name):
        keyword = tokens[position]
        if keyword == "PORT":
            shapes, position = read_port(tokens, position + 1)
            pin.ports.append(shapes)
            continue
        words, position = statement(tokens, position)
        if keyword == "DIRECTION":
            pin.direction = " ".join(words)
        elif keyword == "USE":
            pin.use = words[0]
    return pin, position + 2


def read_lef(path, design):
    tokens = tokens_of(path)
    starts = [index for index in range(len(tokens) - 1) if tokens[index:index + 2] == ["MACRO", design]]
    if not starts:
        return None
    macro = Macro()
    position = starts[0] + 2
    while not (tokens[position] == "END" and tokens[position + 1] == design):
        keyword = tokens[position]
        if keyword == "PIN":
            pin, position = read_pin(tokens, position)
            macro.pins[pin.name] = pin
            continue

        # Obstructions and density blocks hold LAYER and RECT statements of
        # their own that must not be read as pin shapes.
        if keyword in ("OBS", "DENSITY"):
            position = tokens.index("END", position) + 1
            continue
        words, position = statement(tokens, position)
        if keyword == "SIZE":
            macro.size = (Decimal(words[0]), Decimal(words[2]))
        elif keyword == "ORIGIN":
            macro.origin = (Decimal(words[0]), Decimal(words[1]))
    return macro


def side_of(box, outline):
    gaps = {"west": box[0] - outline[0], "east": outline[2] - box[2],
            "south": box[1] - outline[1], "north": outline[3] - box[3]}
    return min(SIDES, key=gaps.get)


def edges_of(pin, outline):
    found = {side_of(shape.box(), outline) for shape in pin.shapes() if shape.box()}
    return ", ".join(side for side in SIDES if side in found) or "no"


def distance(shape, other):
    boxes = [shape.box(), other.box()]
    if None in boxes:
        return Decimal(0)
    return sum(abs(a - b) for a, b in zip(*boxes))


def labels_of(paths):
    names = [os.path.basename(path) for path in paths]
    if names[0] != names[1]:
        return names
    parts = [os.path.normpath(os.path.abspath(path)).split(os.sep) for path in paths]
    for first, second in zip(*parts):
        if first != second:
            return [first, second]
    return ["first", "second"]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare_outline(macros, labels):
    for macro, label in zip(macros, labels):
        if macro.size is None:
            fail(f"outline: no SIZE in {label}")
    if any(macro.size is None for macro in macros):
        return False
    first, second = macros
    if first.size != second.size:
        fail(f"outline: SIZE {number(first.size[0])} BY {number(first.size[1])} in {labels[0]}, "
             f"{number(second.size[0])} BY {number(second.size[1])} in {labels[1]}")
    if first.origin != second.origin:
        fail(f"outline: ORIGIN {number(first.origin[0])} {number(first.origin[1])} in {labels[0]}, "
             f"{number(second.origin[0])} {number(second.origin[1])} in {labels[1]}")
    return True


def describe_pair(prefix, first, second, labels):
    if first.values == second.values and first.layer != second.layer:
        return (f"{prefix}: {first.kind} {first.text} on {first.layer} in {labels[0]}, "
                f"on {second.layer} in {labels[1]}")
    if first.values == second.values and first.mask != second.mask:
        return (f"{prefix}: {first.layer} {first.kind} {first.text} with mask {first.mask or 'none'} "
                f"in {labels[0]}, {second.mask or 'none'} in {labels[1]}")
    same_size = (first.kind == "RECT" and first.layer == second.layer and first.mask == second.mask
                 and first.box() and second.box())
    if same_size:
        one, other = first.box(), second.box()
        shift = (other[0] - one[0], other[1] - one[1])
        if (other[2] - one[2], other[3] - one[3]) == shift:
            return (f"{prefix}: {first.layer} shape moved by ({number(shift[0])}, {number(shift[1])}) um "
                    f"in {labels[1]}, from {first.text} in {labels[0]}")
    return f"{prefix}: {first.describe()} in {labels[0]}, {second.describe()} in {labels[1]}"


def compare_shapes(prefix, pins, labels):
    counts = [Counter(pin.shapes()) for pin in pins]
    only = [sorted((counts[0] - counts[1]).elements(), key=Shape.key),
            sorted((counts[1] - counts[0]).elements(), key=Shape.key)]

    # Pair what is left over by kind, then by same coordinates, then by the
    # nearest centre, so that a changed layer or a moved shape reads as one
    # difference and not as a shape lost and another found.
    for first in list(only[0]):
        candidates = [shape for shape in only[1] if shape.kind == first.kind]
        if not candidates:
            continue
        exact = [shape for shape in candidates if shape.values == first.values]
        second = (exact or sorted(candidates, key=lambda shape: (shape.layer != first.layer,
                                                                distance(shape, first))))[0]
        only[0].remove(first)
        only[1].remove(second)
        fail(describe_pair(prefix, first, second, labels))
    for shape in only[0]:
        fail(f"{prefix}: {shape.describe()} in {labels[0]}, not in {labels[1]}")
    for shape in only[1]:
        fail(f"{prefix}: {shape.describe()} in {labels[1]}, not in {labels[0]}")

    if counts[0] == counts[1]:
        groups = [sorted(sorted(shape.key() for shape in port) for port in pin.ports) for pin in pins]
        if groups[0] != groups[1]:
            fail(f"{prefix}: the same shapes in {len(pins[0].ports)} ports in {labels[0]}, "
                 f"{len(pins[1].ports)} in {labels[1]}")


def compare_signals(macros, labels, outlined):
    signals = [{name: pin for name, pin in macro.pins.items() if pin.use not in SUPPLY_USES} for macro in macros]
    for index, other in ((0, 1), (1, 0)):
        for name in sorted(set(signals[index]) - set(signals[other])):
            fail(f"pin {name}: in {labels[index]}, not in {labels[other]}")
    for name in sorted(set(signals[0]) & set(signals[1])):
        pins = [signals[0][name], signals[1][name]]
        if pins[0].direction != pins[1].direction:
            fail(f"pin {name}: DIRECTION {pins[0].direction or 'none'} in {labels[0]}, "
                 f"{pins[1].direction or 'none'} in {labels[1]}")
        if outlined:
            edges = [edges_of(pin, macro.outline()) for pin, macro in zip(pins, macros)]
            if edges[0] != edges[1]:
                fail(f"pin {name}: {edges[0]} edge in {labels[0]}, {edges[1]} in {labels[1]}")
        compare_shapes(f"pin {name}", pins, labels)
    return len(set(signals[0]) | set(signals[1]))


def read_taps(path):
    taps = {}
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"the sign-off {path} can't be read: {error}")
        return None
    for net, entries in sources.items():
        taps[net] = []
        for index, entry in enumerate(entries):
            if (len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                fail(f"supply {net}: sign-off tap {index} is {entry}, not [layer, x_um, y_um]")
                continue
            taps[net].append((entry[0], Decimal(repr(float(entry[1]))), Decimal(repr(float(entry[2])))))
    return taps


def covers(shape, tap):
    box = shape.box()
    layer, x, y = tap
    return shape.kind == "RECT" and shape.layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]


def place(tap):
    return f"{tap[0]} ({number(tap[1])}, {number(tap[2])})"


def compare_supplies(macros, labels, taps):
    supplies = [{name: pin for name, pin in macro.pins.items() if pin.use in SUPPLY_USES} for macro in macros]
    for index, other in ((0, 1), (1, 0)):
        for name in sorted(set(supplies[index]) - set(supplies[other])):
            fail(f"supply {name}: in {labels[index]}, not in {labels[other]}")
    for name in sorted(set(supplies[0]) & set(supplies[1])):
        pins = [supplies[0][name], supplies[1][name]]
        if pins[0].use != pins[1].use:
            fail(f"supply {name}: USE {pins[0].use} in {labels[0]}, {pins[1].use} in {labels[1]}")
        compare_shapes(f"supply {name}", pins, labels)

    for name in sorted(set(supplies[0]) | set(supplies[1])):
        if not taps.get(name):
            fail(f"supply {name}: no taps in [power] sources.{name} of the sign-off")

    # Taps against the shapes of each LEF on its own
    for pins, label in zip(supplies, labels):
        for name in sorted(pins):
            for shape in pins[name].shapes() if taps.get(name) else []:
                if not any(covers(shape, tap) for tap in taps[name]):
                    fail(f"supply {name}: {shape.describe()} in {label} contains no {name} tap")
        for net in sorted(taps):
            if not taps[net]:
                continue
            if net not in pins:
                fail(f"supply {net}: {len(taps[net])} taps in the sign-off, no {net} pin in {label}")
                continue
            for tap in taps[net]:
                if not any(covers(shape, tap) for shape in pins[net].shapes()):
                    fail(f"supply {net}: tap {place(tap)} lies in no {net} shape of {label}")
    return sorted(set(supplies[0]) | set(supplies[1]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

# Places are compared on the first five columns. The sixth, where a list has
# it, marks each cell used or free, and the grades' metal changes may use
# different cells, so it is reported and not compared.
def compare_spares(paths, labels):
    lists, uses = [], []
    for path, label in zip(paths, labels):
        if not os.path.exists(path):
            fail(f"no spare list {path} for {label}")
            return
        rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
        if not rows:
            fail(f"the spare list of {label} is empty")
            return
        lists.append(["\t".join(row[:5]) for row in rows])
        uses.append({row[0]: row[5] for row in rows if len(row) > 5})
    if lists[0] != lists[1]:
        first, second = set(lists[0]), set(lists[1])
        changed = sorted(first ^ second)
        fail(f"the spare lists differ in {len(changed)} rows, such as {changed[0].split(chr(9))[0]}")
    else:
        print(f"compare grades: {len(lists[0])} spare cells at the same places in both")
    for use, label in zip(uses, labels):
        if not use:
            print(f"compare grades: the spare list of {label} does not say which cells are used")
            continue
        used = sorted(name for name, state in use.items() if state == "used")
        print(f"compare grades: {label} uses {len(used)} spare cells" + (f", {' '.join(used)}" if used else ""))


def main():
    parser = argparse.ArgumentParser(description="Compare the abstracts of two grades that share one slot.")
    parser.add_argument("--lef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--design", default=DESIGN)
    parser.add_argument("--spares", nargs=2, metavar=("FIRST", "SECOND"),
                        help="the grades' spare-cell lists, which must name the same cells at the same places")
    args = parser.parse_args()

    labels = labels_of(args.lef)
    print(f"compare grades: {labels[0]} is {args.lef[0]}, {labels[1]} is {args.lef[1]}")
    macros = []
    for path, label in zip(args.lef + [args.signoff], labels + ["the sign-off"]):
        if not os.path.exists(path):
            fail(f"no file {path} for {label}")
    if not failures:
        for path, label in zip(args.lef, labels):
            try:
                macro = read_lef(path, args.design)
            except (ValueError, IndexError, InvalidOperation):
                fail(f"{label} is not a LEF that can be read, {path}")
                continue
            if macro is None:
                fail(f"macro {args.design}: not in {label}")
            macros.append(macro)
    if failures:
        print(f"compare grades: {len(failures)} differences")
        return 1

    taps = read_taps(args.signoff)
    if taps is None:
        print(f"compare grades: {len(failures)} differences")
        return 1
    if args.spares:
        compare_spares(args.spares, labels)
    outlined = compare_outline(macros, labels)
    signals = compare_signals(macros, labels, outlined)
    supplies = compare_supplies(macros, labels, taps)

    if not failures:
        width, height = macros[0].size
        tap_count = sum(len(taps.get(name, [])) for name in supplies)
        print(f"compare grades: outline {number(width)} BY {number(height)}, {signals} signal pins, "
              f"supplies {' and '.join(supplies)} with {tap_count} sign-off taps equal in both")
    print(f"compare grades: {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
