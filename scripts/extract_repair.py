#!/usr/bin/env python3
# ==============================================================================
# extract_repair.py             Routed nets that the extractor left in pieces
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

# The open extractor can leave a pin of a routed net apart from the rest of
# its resistor network where the router drew a segment far shorter than the
# wire width, which lies inside the pads that it joins. Such a net is
# extracted again from a copy of the DEF without those segments of that net
# alone.
STUB_DBU = 60
SEGMENT = re.compile(r"(NEW|ROUTED) (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def routed_nets(def_text):
    nets = {}
    start = def_text.index("\nNETS ")
    end = def_text.index("\nEND NETS", start)
    for match in re.finditer(r"^\s+- (\S+) (.*?);\n", def_text[start:end], re.M | re.S):
        if "ROUTED" in match.group(2):
            nets[match.group(1).replace("\\", "")] = (start + match.start(), start + match.end())
    return nets


def broken_nets(spef_path):
    """Nets with a connection that the resistor network leaves apart from the
    others."""
    names = {}
    found = []
    section = None
    current, pins, edges = None, [], []
    with open(spef_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields[0] == "*D_NET":
                current, pins, edges, section = fields[1], [], [], None
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                if current is not None and len(pins) >= 2 and not connected(pins, edges):
                    found.append(names.get(current, current))
                current, section = None, None
            elif current is not None and section == "*CONN" and fields[0] in ("*I", "*P"):
                pins.append(fields[1])
            elif current is not None and section == "*RES" and len(fields) >= 4:
                edges.append((fields[1], fields[2]))
            elif section == "map":
                section = None
    return found


def connected(pins, edges):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in edges:
        parent[root(first)] = root(second)
    return len({root(pin) for pin in pins}) == 1


def without_stubs(statement):
    def keep(match):
        x1, y1 = int(match.group(3)), int(match.group(4))
        x2 = x1 if match.group(5) == "*" else int(match.group(5))
        y2 = y1 if match.group(6) == "*" else int(match.group(6))
        length = abs(x2 - x1) + abs(y2 - y1)
        return "" if match.group(1) == "NEW" and 0 < length < STUB_DBU else match.group(0)
    return SEGMENT.sub(keep, statement)


def main():
    parser = argparse.ArgumentParser(description="Extract again the routed nets left without resistance.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the corner SPEF files")
    parser.add_argument("--shell", required=True, help="command that runs a Tcl script, such as openroad -exit")
    args = parser.parse_args()

    text = open(args.layout).read()
    routed = routed_nets(text)
    bare = [net for net in broken_nets(f"{args.prefix}_typ.spef") if net in routed]
    if not bare:
        print(f"extract repair: every routed net of {args.prefix}_typ.spef is in one piece")
        return 0
    print(f"extract repair: {len(bare)} routed nets in more than one piece, such as {bare[0]}")

    # The copy drops the short segments of those nets alone.
    pieces, last = [], 0
    for start, end in sorted(routed[net] for net in bare):
        pieces.extend([text[last:start], without_stubs(text[start:end])])
        last = end
    pieces.append(text[last:])
    copy = f"{args.prefix}_repair.def"
    with open(copy, "w") as handle:
        handle.write("".join(pieces))
    log = f"{args.prefix}_repair.log"
    environment = dict(os.environ, EXTRACT_DEF=copy, EXTRACT_PREFIX=args.prefix)
    with open(log, "w") as handle:
        status = subprocess.run(args.shell.split() + ["flow/extract.tcl"], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"extract repair: FAIL, the extraction of {copy} stopped, see {log}")
        return 1
    left = [net for net in broken_nets(f"{args.prefix}_typ.spef") if net in routed]
    if left:
        print(f"extract repair: FAIL, {len(left)} routed nets still in more than one piece, such as {left[0]}")
        return 1
    print(f"extract repair: {len(bare)} nets extracted again without their segments under {STUB_DBU} dbu")
    return 0


if __name__ == "__main__":
    sys.exit(main())
