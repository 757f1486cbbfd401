#!/usr/bin/env python3
# ==============================================================================
# mask_list.py                  Masks changed between two GDS layouts
# ==============================================================================

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Front-end layers of the kit's layer map (sg13g2.lyp) by GDS layer number.
# Every datatype of these must be identical in the two layouts.
BASE_LAYERS = {
    "Activ":        1,
    "BiWind":       3,
    "GatPoly":      5,
    "Cont":         6,
    "nSD":          7,
    "BasPoly":     13,
    "pSD":         14,
    "NLDB":        15,
    "SalBlock":    28,
    "NWell":       31,
    "nBuLay":      32,
    "EmWind":      33,
    "DeepCo":      35,
    "ThickGateOx": 44,
    "PLDB":        45,
    "PWell":       46,
    "EmPoly":      55,
    "Varicap":     70,
    "EmWind3":     90,
    "EmWiHV3":     91,
    "RedBuLay":    92,
    "ColOpen":    101,
    "EXTBlock":   111,
    "NLDD":       112,
    "PLDD":       113,
    "NExt":       114,
    "PExt":       115,
    "NExtHV":     116,
    "PExtHV":     117,
    "INLDPWL":    127,
    "PolyRes":    128,
    "nBuLayCut":  131,
    "ColWind":    139,
    "EmWiHV":     156,
    "isoNWell":   257,
}

# Wiring layers, which a metal change may alter on these datatypes only
METAL_LAYERS = {
    "Metal1":      8,
    "Metal2":     10,
    "Metal3":     30,
    "Metal4":     50,
    "Metal5":     67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
VIA_LAYERS = {
    "Via1":     19,
    "Via2":     29,
    "Via3":     49,
    "Via4":     66,
    "TopVia1": 125,
    "TopVia2": 133,
}
WIRING_PURPOSES = {0: "drawing", 2: "pin", 23: "nofill", 25: "text"}
WIRING_NUMBERS = set(METAL_LAYERS.values()) | set(VIA_LAYERS.values())
BASE_NUMBERS = set(BASE_LAYERS.values())

# The DEF reader writes a cell per via definition, named after it
VIA_PREFIX = "VIA_"
NAME_PROPERTY = 1
SHOWN_DIFFERENCES = 10

LAYER_MAP = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ------------------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------------------

def read_layer_map(path):
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    return names


def check_layer_lists(kit_names):
    for group in (BASE_LAYERS, METAL_LAYERS, VIA_LAYERS):
        for name, number in group.items():
            if kit_names.get((number, 0)) != f"{name}.drawing":
                fail(f"the kit's layer map has no {name}.drawing on {number}/0 (found {kit_names.get((number, 0))})")


def layer_label(kit_names, layer):
    name = kit_names.get(layer)
    if name is None:
        return "unnamed"
    return name.removesuffix(".drawing")


def layer_text(kit_names, layer):
    return f"{layer_label(kit_names, layer)} ({layer[0]}/{layer[1]})"


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans} {text.size}"
    polygon = shape.polygon
    if polygon is None:
        return f"other {shape}"
    return str(polygon)


def instance_key(layout, instance):
    name = layout.cell(instance.cell_index).name
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        return (name, trans, str(instance.a), str(instance.b), instance.na, instance.nb)
    return (name, trans)


def placements(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


def key_placements(key):
    return key[4] * key[5] if len(key) > 2 else 1


class Side:
    def __init__(self, path, label):
        self.path = path
        self.label = label
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{label} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.via_cells = {cell.cell_index() for cell in self.layout.each_cell() if self.is_via_cell(cell)}
        self.cells = {cell.name: cell for cell in self.layout.each_cell()
                      if cell.cell_index() != self.top.cell_index() and cell.cell_index() not in self.via_cells}
        self.count_shapes()
        self.read_top()

    def is_via_cell(self, cell):
        if not cell.name.startswith(VIA_PREFIX) or cell.child_instances() > 0:
            return False
        if any(shape.is_text() for index in self.layers for shape in cell.shapes(index).each()):
            return False
        used = [layer for index, layer in self.layers.items() if not cell.shapes(index).is_empty()]
        return bool(used) and all(layer[0] in WIRING_NUMBERS and layer[1] == 0 for layer in used) \
            and any(layer[0] in VIA_LAYERS.values() for layer in used)

    def own_counts(self, cell):
        return Counter({layer: cell.shapes(index).size() for index, layer in self.layers.items()
                        if not cell.shapes(index).is_empty()})

    # Flat shape counts and placements
    def count_shapes(self):
        self.usage = {}
        for cell in self.layout.each_cell():
            usage = Counter()
            for instance in cell.each_inst():
                usage[instance.cell_index] += placements(instance)
            self.usage[cell.cell_index()] = usage

        self.subtree = {}
        for index in self.layout.each_cell_bottom_up():
            counts = self.own_counts(self.layout.cell(index))
            for child, times in self.usage[index].items():
                for layer, count in self.subtree[child].items():
                    counts[layer] += count * times
            self.subtree[index] = counts

        self.occurrences = Counter({self.top.cell_index(): 1})
        for index in self.layout.each_cell_top_down():
            for child, times in self.usage[index].items():
                self.occurrences[child] += self.occurrences[index] * times

    # Top wiring and instances
    def read_top(self):
        self.wiring = defaultdict(Counter)
        for index, layer in self.layers.items():
            keys = self.wiring[layer]
            for shape in self.top.shapes(index).each():
                keys[shape_key(shape)] += 1

        via_shapes = {}
        for index in self.via_cells:
            cell = self.layout.cell(index)
            via_shapes[index] = [(layer, [shape.polygon for shape in cell.shapes(layer_index).each()])
                                 for layer_index, layer in self.layers.items()
                                 if not cell.shapes(layer_index).is_empty()]

        self.instances = Counter()
        self.instance_names = {}
        self.via_instances = 0
        for instance in self.top.each_inst():
            index = instance.cell_index
            if index in via_shapes and not instance.is_regular_array():
                trans = instance.cplx_trans if instance.is_complex() else instance.trans
                for layer, polygons in via_shapes[index]:
                    keys = self.wiring[layer]
                    for polygon in polygons:
                        keys[str(polygon.transformed(trans))] += 1
                self.via_instances += 1
                continue
            key = instance_key(self.layout, instance)
            self.instances[key] += 1
            if instance.has_prop_id():
                self.instance_names[key] = instance.property(NAME_PROPERTY)

    def cell_content(self, cell):
        shapes = {}
        for index, layer in self.layers.items():
            if not cell.shapes(index).is_empty():
                shapes[layer] = Counter(shape_key(shape) for shape in cell.shapes(index).each())
        children = Counter(instance_key(self.layout, instance) for instance in cell.each_inst())
        return shapes, children

    def subtree_of(self, name):
        return self.subtree[self.layout.cell(name).cell_index()]

    def occurrences_of(self, name):
        return self.occurrences[self.layout.cell(name).cell_index()]

    def top_counts(self):
        return self.subtree[self.top.cell_index()]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def describe_instance(side, key):
    name = side.instance_names.get(key)
    where = f"{key[0]} {key[1]}" + (f" array {key[4]}x{key[5]}" if len(key) > 2 else "")
    return f"{name} ({where})" if name else where


def compare_cells(base, change, added, removed, kit_names):
    compared = 0
    for name in sorted(set(base.cells) | set(change.cells)):
        if name not in change.cells:
            fail(f"cell {name} is only in the base")
            continue
        if name not in base.cells:
            fail(f"cell {name} is only in the change")
            continue
        compared += 1
        base_shapes, base_children = base.cell_content(base.cells[name])
        change_shapes, change_children = change.cell_content(change.cells[name])
        if base_shapes == change_shapes and base_children == change_children:
            continue

        # Each difference counts once for every placement of the cell.
        base_times, change_times = base.occurrences_of(name), change.occurrences_of(name)
        layers = []
        for layer in sorted(set(base_shapes) | set(change_shapes)):
            plus = change_shapes.get(layer, Counter()) - base_shapes.get(layer, Counter())
            minus = base_shapes.get(layer, Counter()) - change_shapes.get(layer, Counter())
            if plus or minus:
                added[layer] += sum(plus.values()) * change_times
                removed[layer] += sum(minus.values()) * base_times
                layers.append(f"{layer_text(kit_names, layer)} {sum(plus.values())} added, "
                              f"{sum(minus.values())} removed")
        for key, times in (change_children - base_children).items():
            for layer, count in change.subtree_of(key[0]).items():
                added[layer] += count * times * key_placements(key) * change_times
            layers.append(f"instance of {key[0]} at {key[1]} only in the change")
        for key, times in (base_children - change_children).items():
            for layer, count in base.subtree_of(key[0]).items():
                removed[layer] += count * times * key_placements(key) * base_times
            layers.append(f"instance of {key[0]} at {key[1]} only in the base")
        fail(f"cell {name} differs from the base, placed {base_times} times: {'; '.join(layers)}")
    return compared


def compare_instances(base, change, added, removed):
    only_base = base.instances - change.instances
    only_change = change.instances - base.instances
    for key, times in only_change.items():
        for layer, count in change.subtree_of(key[0]).items():
            added[layer] += count * times * key_placements(key)
    for key, times in only_base.items():
        for layer, count in base.subtree_of(key[0]).items():
            removed[layer] += count * times * key_placements(key)
    differences = sum(only_base.values()) + sum(only_change.values())
    if not differences:
        return
    fail(f"the top cells differ in {differences} instances other than via cells")
    rows = [(describe_instance(base, key), "base") for key in only_base]
    rows += [(describe_instance(change, key), "change") for key in only_change]
    for text, side in sorted(rows)[:SHOWN_DIFFERENCES]:
        print(f"    top instance {text} only in the {side}")
    if len(rows) > SHOWN_DIFFERENCES:
        print(f"    and {len(rows) - SHOWN_DIFFERENCES} more")


def compare_top_wiring(base, change, added, removed):
    for layer in set(base.wiring) | set(change.wiring):
        base_keys, change_keys = base.wiring.get(layer, Counter()), change.wiring.get(layer, Counter())
        if base_keys == change_keys:
            continue
        added[layer] += sum((change_keys - base_keys).values())
        removed[layer] += sum((base_keys - change_keys).values())


def judge_layers(base, change, added, removed, kit_names):
    base_counts, change_counts = base.top_counts(), change.top_counts()
    layers = sorted(set(base_counts) | set(change_counts) | set(added) | set(removed))
    rows = []
    for layer in layers:
        changed = bool(added[layer] or removed[layer])
        rows.append((layer, base_counts[layer], change_counts[layer], added[layer], removed[layer], changed))
        if base_counts[layer] + added[layer] - removed[layer] != change_counts[layer]:
            fail(f"layer {layer_text(kit_names, layer)}: {base_counts[layer]} shapes in the base, "
                 f"{added[layer]} added and {removed[layer]} removed do not give the "
                 f"{change_counts[layer]} of the change")
        if not changed:
            continue
        if layer[0] in BASE_NUMBERS:
            fail(f"base layer {layer_text(kit_names, layer)} changed, "
                 f"{added[layer]} shapes added and {removed[layer]} removed")
        elif layer[0] not in WIRING_NUMBERS or layer[1] not in WIRING_PURPOSES:
            fail(f"layer {layer_text(kit_names, layer)} changed, and only metal and via layers on "
                 f"{', '.join(WIRING_PURPOSES.values())} may change")
    return rows


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(path, args, method, rows, absent, verdict, kit_names):
    header = ("Layer", "GDS", "Base", "Change", "Added", "Removed", "Changed")
    body = [(layer_label(kit_names, layer), f"{layer[0]}/{layer[1]}", base_count, change_count, plus, minus,
             "yes" if changed else "no") for layer, base_count, change_count, plus, minus, changed in rows]
    lines = ["Mask list", "=========", "",
             f"The base is ``{args.base}`` and the change is ``{args.changed}``. {method}", "",
             "The table gives the shapes of each layer over the whole die.", ""]
    lines += table(header, body)
    lines.append("")
    if absent:
        lines += [f"Base layers absent from both layouts, and so unchanged: {', '.join(absent)}.", ""]
    if failures:
        lines += ["The comparison failed on these points::", ""] + [f"    {message}" for message in failures] + [""]
    lines.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between a base and a changed GDS.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True, help="mask list, reStructuredText")
    parser.add_argument("--layer-map", default=LAYER_MAP)
    args = parser.parse_args()

    start = time.time()
    for path in (args.base, args.changed, args.layer_map):
        if not os.path.exists(path):
            fail(f"no file {path}")
    if failures:
        print("mask list: FAIL, the comparison cannot run")
        return 1
    kit_names = read_layer_map(args.layer_map)
    check_layer_lists(kit_names)

    base = Side(args.base, "the base")
    change = Side(args.changed, "the change")
    print(f"mask list: read both layouts in {time.time() - start:.0f} s")
    if base.layout.dbu != change.layout.dbu:
        fail(f"database units differ, {base.layout.dbu} um in the base and {change.layout.dbu} um in the change")
    if base.top.name != change.top.name:
        fail(f"top cells differ, {base.top.name} in the base and {change.top.name} in the change")
    for name in sorted({base.layout.cell(index).name for index in base.via_cells}
                       ^ {change.layout.cell(index).name for index in change.via_cells}):
        if name in base.cells or name in change.cells:
            fail(f"cell {name} is a via cell in one layout only")

    added, removed = Counter(), Counter()
    compare_top_wiring(base, change, added, removed)
    compare_instances(base, change, added, removed)
    cells = compare_cells(base, change, added, removed, kit_names)
    rows = judge_layers(base, change, added, removed, kit_names)

    method = (f"The layouts were compared hierarchically at exact coordinates in database units of "
              f"{base.layout.dbu:g} um. The {cells} cells below the top were compared by their own shapes "
              f"on each layer and their instances, the top cells' {sum(base.instances.values())} other instances "
              f"by cell and transformation, and the top cells' own shapes on each layer with their "
              f"{base.via_instances} via instances flattened into them. Shapes are counted as placed.")
    print(f"mask list: {method}")

    present = {layer[0] for layer, *_ in rows}
    absent = [f"{name} ({number})" for name, number in BASE_LAYERS.items() if number not in present]
    changed = [layer_text(kit_names, layer) for layer, *_, was_changed in rows if was_changed]
    print(f"changed layers: {', '.join(changed) if changed else 'none'}")
    if failures:
        verdict = f"Verdict: FAIL, {len(failures)} failure{'s' if len(failures) > 1 else ''}."
    elif changed:
        verdict = (f"Verdict: PASS, {len(changed)} of {len(rows)} layers changed, all of them metal or via, "
                   f"and the {len(BASE_LAYERS)} base layers unchanged.")
    else:
        verdict = f"Verdict: PASS, none of the {len(rows)} layers changed."
    for line in write_report(args.out, args, method, rows, absent, verdict, kit_names)[6:]:
        print(line)
    print(f"mask list: written to {args.out} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
