#!/usr/bin/env python3
# ==============================================================================
# compare_wiring.py             Wiring of two routed layouts, net by net
# ==============================================================================

import argparse
import glob
import hashlib
import os
import re
import sys
import time

import kit

WIRING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRING_OPTIONS = ("SHAPE", "MASK", "STYLE")
LISTED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS")
DEF_SECTIONS = LISTED_SECTIONS + ("BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES",
                                  "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "BEGINEXT")
CLOCK_NET_PREFIX = "clknet_"
SHOWN = 20

LEF_FILES = [f"{kit.PLATFORM}/lef/sg13g2_stdcell.lef"]
LEF_FILES += [f"{kit.SRAM}/lef/{master}.lef" for master in kit.SRAM_MASTERS]

failures = []
warnings = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def warn(message):
    warnings.append(message)
    print(f"WARNING {message}")


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def digest(lines):
    return hashlib.blake2b("\n".join(sorted(lines)).encode(), digest_size=20).digest()


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def read_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = plain(words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    return outputs


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def wiring_statement(kind, words):
    # Points are written out in full, and a plain path is turned to start at
    # its lower end, so that the writer's choice of direction does not count.
    items, point, position = [], None, 0
    while position < len(words):
        word = words[position]
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            if items and items[-1] == "RECT":
                items.append("( " + " ".join(values) + " )")
            else:
                x = point[0] if values[0] == "*" and point else values[0]
                y = point[1] if values[1] == "*" and point else values[1]
                point = (x, y)
                items.append((x, y) + tuple(values[2:]))
            position = end + 1
        else:
            items.append(word)
            position += 1
    first = next((index for index, item in enumerate(items) if isinstance(item, tuple)), len(items))
    points = items[first:]
    if len(points) >= 2 and all(isinstance(item, tuple) for item in points):
        points = min(points, points[::-1], key=lambda run: [(int(p[0]), int(p[1])) + p[2:] for p in run])
    text = [kind] + [item for item in items[:first]]
    text += ["( " + " ".join(item) + " )" if isinstance(item, tuple) else item for item in points]
    return " ".join(text)


def read_net(words):
    name = words[1]
    connections, attributes, statements = [], [], []
    position = 2
    while position < len(words) and words[position] not in ("+", ";"):
        if words[position] == "(":
            end = words.index(")", position)
            connections.append(" ".join(words[position + 1:end]))
            position = end + 1
        else:
            attributes.append(words[position])
            position += 1

    kind, current, use = None, None, "SIGNAL"
    while position < len(words) and words[position] != ";":
        word = words[position]
        following = words[position + 1] if position + 1 < len(words) else ""
        if word == "+" and following in WIRING_KINDS:
            if current is not None:
                statements.append(wiring_statement(kind, current))
            kind, current = following, []
            position += 2
        elif word == "+" and current is not None and following in WIRING_OPTIONS:
            current += [word, following]
            position += 2
        elif word == "NEW" and current is not None:
            statements.append(wiring_statement(kind, current))
            current = []
            position += 1
        elif word == "+":
            if current is not None:
                statements.append(wiring_statement(kind, current))
            kind, current = None, None
            end = position + 1
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            attributes.append(" ".join(words[position + 1:end]))
            if following == "USE" and end > position + 2:
                use = words[position + 2]
            position = end
        elif current is not None:
            current.append(word)
            position += 1
        else:
            attributes.append(word)
            position += 1
    if current is not None:
        statements.append(wiring_statement(kind, current))
    return name, {
        "connections": connections,
        "connection_digest": digest(connections),
        "wiring_digest": digest(statements),
        "attribute_digest": digest(attributes),
        "statements": len(statements),
        "use": use,
    }


def placement(words):
    for position, word in enumerate(words):
        if word == "+" and words[position + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            end = position + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            return " ".join(words[position + 1:end])
    return "unplaced"


class Layout:
    def __init__(self, path, outputs):
        self.path = path
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.special = {}
        self.nets = {}
        self.drivers = {}
        self.header = []
        self.sections = set()
        self.other = {}
        self.unknown_masters = set()
        self.read(outputs)

    def read(self, outputs):
        section, words = None, []
        with open(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    keywords = stripped.split()
                    if keywords[0] in DEF_SECTIONS:
                        section = keywords[0]
                        self.sections.add(section)
                        self.other.setdefault(section, [])
                    elif keywords[:2] == ["END", "DESIGN"]:
                        self.sections.add("END DESIGN")
                    else:
                        self.header.append(" ".join(keywords))
                    continue
                if stripped.split()[:2] == ["END", section]:
                    section = None
                    continue
                if section not in LISTED_SECTIONS:
                    self.other[section].append(" ".join(stripped.split()))
                    continue
                words += stripped.split()
                if words[-1] != ";":
                    continue
                self.statement(section, words, outputs)
                words = []
        if words or section:
            raise ValueError(f"{self.path} ends inside {section}")

    def statement(self, section, words, outputs):
        if words[0] != "-":
            raise ValueError(f"{self.path}: unexpected statement in {section}: {' '.join(words[:6])}")
        name = words[1]
        if section == "COMPONENTS":
            self.components[name] = (words[2], placement(words), " ".join(words[3:]))
        elif section == "PINS":
            self.pins[name] = " ".join(words[2:])
        elif section == "VIAS":
            self.vias[name] = " ".join(words[2:])
        elif section == "SPECIALNETS":
            name, net = read_net(words)
            del net["connections"]
            self.special[name] = net
        else:
            name, net = read_net(words)

            # Port connections count as drivers, so that the nets of the
            # clock ports are found.
            drivers = []
            for connection in net.pop("connections"):
                parts = connection.split()
                if parts[0] == "PIN":
                    drivers.append(("PIN", parts[1]))
                    continue
                component = self.components.get(parts[0])
                if component is None:
                    continue
                master = component[0]
                if master not in outputs:
                    self.unknown_masters.add(master)
                elif plain(parts[1]) in outputs[master]:
                    drivers.append((parts[0], parts[1]))
            self.nets[name] = net
            self.drivers[name] = drivers

    # USE CLOCK nets, clknet_ nets, nets of the clock ports, and every net
    # that a cell driving one of these drives
    def clock_nets(self, clock_ports):
        seeds = {name for name, net in self.nets.items()
                 if net["use"] == "CLOCK" or name.startswith(CLOCK_NET_PREFIX)
                 or any(driver == ("PIN", port) for driver in self.drivers[name] for port in clock_ports)}
        tree = {driver[0] for name in seeds for driver in self.drivers[name] if driver[0] != "PIN"}
        driven = {name for name, drivers in self.drivers.items() if any(driver[0] in tree for driver in drivers)}
        return seeds | driven, len(tree)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare_header(base, change):
    for line in sorted(set(base.header) - set(change.header))[:SHOWN]:
        fail(f"header statement '{line}' is only in the base")
    for line in sorted(set(change.header) - set(base.header))[:SHOWN]:
        fail(f"header statement '{line}' is only in the change")
    for section in sorted(set(base.other) | set(change.other)):
        if sorted(base.other.get(section, [])) != sorted(change.other.get(section, [])):
            fail(f"section {section} differs")

    # The change may define vias of its own, but not alter the base's.
    for name in sorted(set(base.vias) | set(change.vias)):
        if name not in change.vias:
            fail(f"via {name} is only in the base")
        elif name not in base.vias:
            print(f"via {name} is new in the change")
        elif base.vias[name] != change.vias[name]:
            fail(f"via {name} is defined differently")


def compare_named(label, first, second, difference):
    equal = 0
    for name in sorted(set(first) | set(second)):
        if name not in second:
            fail(f"{label} {name} is only in the base")
        elif name not in first:
            fail(f"{label} {name} is only in the change")
        elif difference(first[name], second[name]):
            fail(f"{label} {name} {difference(first[name], second[name])}")
        else:
            equal += 1
    print(f"{label}s: {len(first)} compared, {equal} equal")


def component_difference(first, second):
    if first[0] != second[0]:
        return f"is {first[0]} in the base and {second[0]} in the change"
    if first[1] != second[1]:
        return f"({first[0]}) moved from {first[1]} to {second[1]}"
    if first[2] != second[2]:
        return f"({first[0]}) has other attributes in the change"
    return None


def net_difference(first, second):
    parts = []
    if first["connection_digest"] != second["connection_digest"]:
        parts.append("connections")
    if first["wiring_digest"] != second["wiring_digest"]:
        parts.append(f"wiring ({first['statements']} statements in the base, {second['statements']} in the change)")
    if first["attribute_digest"] != second["attribute_digest"]:
        parts.append("attributes")
    return parts


def special_difference(first, second):
    parts = net_difference(first, second)
    return f"differs in {', '.join(parts)}" if parts else None


def read_listed(path):
    listed = []
    for line in open(path):
        name = re.sub(r"(^|\s)#.*", "", line).strip()
        if name:
            listed.append(name)
    return listed


def resolve_listed(listed, base, change):
    names = set(base.nets) | set(change.nets)
    by_plain = {}
    for name in names:
        by_plain.setdefault(plain(name), name)
    resolved = set()
    for name in listed:
        if name in names:
            resolved.add(name)
        elif plain(name) in by_plain:
            resolved.add(by_plain[plain(name)])
        else:
            fail(f"listed net {name} is in neither layout")
    return resolved


def compare_nets(base, change, listed, clock_nets):
    equal = changed_listed = unlisted = unchanged_listed = 0
    clock_equal = 0
    shown = 0
    for name in sorted(set(base.nets) | set(change.nets)):
        first, second = base.nets.get(name), change.nets.get(name)
        if first is None or second is None:
            difference = ["only in the base" if second is None else "only in the change"]
        else:
            difference = net_difference(first, second)
        if name in clock_nets:
            if difference:
                fail(f"clock net {name} changed{' although listed' if name in listed else ''}: {', '.join(difference)}")
            else:
                clock_equal += 1
        if not difference:
            equal += 1
            if name in listed:
                unchanged_listed += 1
                warn(f"net {name} is listed as changed but is unchanged")
        elif name in listed:
            changed_listed += 1
            if name not in clock_nets and shown < SHOWN:
                print(f"changed as listed: {name}, {', '.join(difference)}")
            shown += 1
        else:
            unlisted += 1
            if name not in clock_nets:
                fail(f"net {name} changed but is not listed: {', '.join(difference)}")
    if shown > SHOWN:
        print(f"changed as listed: and {shown - SHOWN} more")
    total = len(set(base.nets) | set(change.nets))
    print(f"clock nets: {len(clock_nets)} compared, {clock_equal} equal")
    print(f"nets: {total} compared, {equal} equal, {changed_listed} changed as listed, "
          f"{unlisted} changed but not listed, {unchanged_listed} listed but unchanged")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def clock_ports_of(paths):
    ports = set()
    for path in paths:
        for match in re.finditer(r"create_clock\b[^\n]*\[get_ports\s+\{?\s*([^\s\]\}]+)", open(path).read()):
            ports.add(match.group(1))
    return sorted(ports)


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of two routed DEFs against a list of changed nets.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line, '#' comments")
    parser.add_argument("--lef", nargs="+", default=LEF_FILES, help="cell LEFs for the pin directions")
    parser.add_argument("--sdc", nargs="+", default=sorted(glob.glob("constraints/*.sdc")),
                        help="constraints, for the clock ports")
    args = parser.parse_args()

    start = time.time()
    for path in [args.base, args.changed, args.nets] + args.lef + args.sdc:
        if not os.path.exists(path):
            fail(f"no file {path}")
    if failures:
        print("compare wiring: FAIL, the comparison cannot run")
        return 1
    outputs = read_outputs(args.lef)
    clock_ports = clock_ports_of(args.sdc)
    if not clock_ports:
        fail(f"no clock port in {' '.join(args.sdc)}")

    base = Layout(args.base, outputs)
    change = Layout(args.changed, outputs)
    print(f"compare wiring: read both layouts in {time.time() - start:.0f} s")
    for layout, label in ((base, "the base"), (change, "the change")):
        for section in ("COMPONENTS", "NETS", "END DESIGN"):
            if section not in layout.sections:
                fail(f"{label} has no {section}")
        if layout.unknown_masters:
            fail(f"{label} places cells without pin directions, such as {sorted(layout.unknown_masters)[0]}")
    if failures:
        print("compare wiring: FAIL, the comparison cannot run")
        return 1

    base_clocks, base_tree = base.clock_nets(clock_ports)
    change_clocks, change_tree = change.clock_nets(clock_ports)
    clock_nets = base_clocks | change_clocks
    print(f"compare wiring: clock ports {', '.join(clock_ports)}, {base_tree} cells drive clock nets in the base")
    if not base_clocks:
        fail("no clock net found in the base")

    compare_header(base, change)
    compare_named("component", base.components, change.components, component_difference)
    compare_named("pin", base.pins, change.pins, lambda first, second: "differs" if first != second else None)
    compare_named("special net", base.special, change.special, special_difference)
    listed = resolve_listed(read_listed(args.nets), base, change)
    compare_nets(base, change, listed, clock_nets)

    verdict = "PASS" if not failures else f"FAIL, {plural(len(failures), 'failure')}"
    print(f"compare wiring: {verdict}, {plural(len(warnings), 'warning')}, in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
