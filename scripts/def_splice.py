# ==============================================================================
# def_splice.py                 Takes routed nets into a layout's DEF
# ==============================================================================

import argparse
import re
import sys


def sections(lines):
    """Start and end line of each named section (VIAS, NETS, ...)."""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s+\d+\s*;", line)
        if match:
            start = number
            name = match.group(1)
        match = re.match(r"^END (VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s*$", line)
        if match:
            found[match.group(1)] = (start, number)
    return found


def entries(lines, span):
    """Entries of a section by name, each as its list of lines."""
    result = {}
    order = []
    start, end = span
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match and current is None:
            current = match.group(1)
            result[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"def_splice: line outside an entry: {line.rstrip()}")
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return result, order


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    nets = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    layout = open(args.layout).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    layout_sections = sections(layout)
    routed_sections = sections(routed)

    layout_nets, order = entries(layout, layout_sections["NETS"])
    routed_nets, _ = entries(routed, routed_sections["NETS"])
    for net in nets:
        name = escaped(net)
        if name not in layout_nets or name not in routed_nets:
            sys.exit(f"def_splice: net {net} is missing from {'the layout' if name not in layout_nets else 'the route'}")
        if connections(layout_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"def_splice: net {net} connects other pins in the route")
        # A tie net whose every load was taken keeps its tie cell alone.
        if len(connections(routed_nets[name])) > 1 and not any("ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"def_splice: net {net} has no wiring in the route")
        layout_nets[name] = routed_nets[name]

    # Vias that the router generated for the new wires
    layout_vias, via_order = entries(layout, layout_sections["VIAS"]) if "VIAS" in layout_sections else ({}, [])
    routed_vias, routed_via_order = entries(routed, routed_sections["VIAS"]) if "VIAS" in routed_sections else ({}, [])
    wiring = " ".join(line for net in nets for line in layout_nets[escaped(net)])
    added_vias = []
    for via in routed_via_order:
        if re.search(r"\s" + re.escape(via) + r"(\s|$)", wiring) is None:
            continue
        if via in layout_vias:
            if layout_vias[via] != routed_vias[via]:
                sys.exit(f"def_splice: via {via} differs between layout and route")
            continue
        layout_vias[via] = routed_vias[via]
        via_order.append(via)
        added_vias.append(via)
    if added_vias and "VIAS" not in layout_sections:
        sys.exit("def_splice: the route needs vias and the layout has no VIAS section")

    # Output with the sections rebuilt
    output = []
    skip_until = -1
    for number, line in enumerate(layout):
        if number <= skip_until:
            continue
        if "VIAS" in layout_sections and number == layout_sections["VIAS"][0]:
            output.append(f"VIAS {len(via_order)} ;\n")
            for via in via_order:
                output.extend(layout_vias[via])
            skip_until = layout_sections["VIAS"][1] - 1
            continue
        if number == layout_sections["NETS"][0]:
            output.append(f"NETS {len(order)} ;\n")
            for net in order:
                output.extend(layout_nets[net])
            skip_until = layout_sections["NETS"][1] - 1
            continue
        output.append(line)
    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"def_splice: {len(nets)} nets and {len(added_vias)} vias taken from {args.routed}")


if __name__ == "__main__":
    main()
