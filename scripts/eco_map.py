# ==============================================================================
# eco_map.py                    Maps a gate-level change onto spare cells
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

from netlist import Netlist

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Spare function, its output pin and its input pins
FUNCTIONS = {
    "nand": ("Y", ["A", "B"]),
    "nor": ("Y", ["A", "B"]),
    "inverter": ("Y", ["A"]),
    "andor": ("X", ["A1", "A2", "B1"]),
    "buffer": ("X", ["A"]),
    "multiplexer": ("X", ["A0", "A1", "S"]),
    "xor": ("X", ["A", "B"]),
}

# Existing drivers that a find line may name
DRIVER_MASTERS = {"nor": r"sg13g2_nor(\d)_\d", "nand": r"sg13g2_nand(\d)_\d"}

# Paths through the answer registers' old D nets weigh more, since they
# existed before the change and have the least slack.
DETOUR_WEIGHT = 2.0


def unescape(name):
    return name.replace("\\", "")


def read_places(path):
    places = {}
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    places[unescape(match.group(1))] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        sys.exit(f"eco_map: no placed components in {path}")
    return places


def read_change(path, grade):
    finds, gates, answers, bits, avoided = [], [], [], None, set()
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "find":
            finds.append((words[1], words[2], words[3:]))
        elif kind == "gate":
            gates.append((words[1], words[2], dict(word.split("=", 1) for word in words[3:])))
        elif kind == "answer":
            pins = dict(word.split("=", 1) for word in words[3:])
            answers.append((words[1], words[2], pins))
        elif kind == "bits":
            if words[1] == grade:
                bits = [int(word) for word in words[2:]]
        elif kind == "avoid":
            if words[1] == grade:
                avoided.add(words[2])
        else:
            sys.exit(f"eco_map: {path}: unknown line '{line.strip()}'")
    if bits is None:
        sys.exit(f"eco_map: {path} gives no bits for grade {grade}")
    return finds, gates, answers, bits, avoided


def find_driven_net(netlist, function, inputs):
    pattern = re.compile(DRIVER_MASTERS[function])
    found = []
    for name, (master, pins) in netlist.cells.items():
        match = pattern.fullmatch(master)
        if not match or int(match.group(1)) != len(inputs):
            continue
        nets = sorted(net for pin, net in pins.items() if pin not in ("Y", "X"))
        if nets == sorted(inputs):
            found.append(pins.get("Y") or pins.get("X"))
    if len(found) != 1:
        sys.exit(f"eco_map: {len(found)} {function} drivers of {' '.join(inputs)}, expected one")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--prefix", default="eco_grade_")
    parser.add_argument("--out", required=True, help="folder for connections.tsv, spares_used.tsv, changed_nets.txt")
    args = parser.parse_args()

    places = read_places(args.def_file)
    netlist = Netlist(args.netlist)
    finds, gates, answers, bits, avoided = read_change(args.change, args.grade)

    # Existing nets by their driver
    names = {}
    for name, function, inputs in finds:
        names[name] = find_driven_net(netlist, function, inputs)
        print(f"eco_map: {name} is net {names[name]}")

    def existing(net):
        if net not in netlist.driver and net not in netlist.loads:
            sys.exit(f"eco_map: net {net} is not in the netlist")
        return net

    # Gate list: name, function, input pin to (kind, net), output net
    new_gates = []
    for name, function, pins in gates:
        inputs = {}
        for pin, source in pins.items():
            inputs[pin] = ("new", args.prefix + source) if source in [g[0] for g in gates] else \
                ("old", existing(names.get(source, source)))
        new_gates.append({"name": name, "function": function, "inputs": inputs,
                          "output": args.prefix + name, "register": None})
    for name, function, pins in answers:
        registers = [pins["register"]] if "BIT" not in pins["register"] else \
            [pins["register"].replace("BIT", str(bit)) for bit in bits]
        for register in registers:
            if register not in netlist.cells:
                sys.exit(f"eco_map: register {register} is not in the netlist")
            old_d = netlist.cells[register][1]["D"]
            index = re.search(r"\[(\d+)\]", register)
            label = name + index.group(1) if index else name
            inputs = {}
            for pin, source in pins.items():
                if pin == "register":
                    continue
                if source == "D":
                    inputs[pin] = ("old", old_d)
                else:
                    inputs[pin] = ("new", args.prefix + source)
            new_gates.append({"name": label, "function": function, "inputs": inputs,
                              "output": args.prefix + label + "_d", "register": register, "old_d": old_d})

    # Free spares by function: every input on a tie net and no output in use
    free = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        match = SPARE.match(name)
        if not match or match.group(3) not in FUNCTIONS:
            continue
        output, inputs = FUNCTIONS[match.group(3)]
        tied = all(re.match(r"spare_\d+_\d+_high_\d+$", pins.get(pin, "")) for pin in inputs)
        if tied and not pins.get(output) and name not in avoided:
            free[match.group(3)].append(name)

    # Fixed points of each gate: the existing nets' pins and the register
    def net_points(net):
        points = []
        if net in netlist.driver:
            points.append(places[netlist.driver[net][0]])
        points += [places[cell] for cell, _ in netlist.loads.get(net, []) if cell in places]
        return points

    fixed = {}
    for gate in new_gates:
        points = []
        for kind, net in gate["inputs"].values():
            if kind == "old":
                points.append(net_points(net))
        if gate["register"]:
            points.append([places[gate["register"]]])
        fixed[gate["name"]] = points

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest(point, points):
        return min(distance(point, other) for other in points)

    # New nets: the driving gate and its loads
    driver_of = {gate["output"]: gate["name"] for gate in new_gates}
    loads_of = defaultdict(list)
    for gate in new_gates:
        for kind, net in gate["inputs"].values():
            if kind == "new":
                loads_of[net].append(gate["name"])

    def cost(assignment):
        total = 0.0
        for gate in new_gates:
            place = places[assignment[gate["name"]]]
            for kind, net in gate["inputs"].values():
                if kind == "old":
                    weight = DETOUR_WEIGHT if gate["register"] and net == gate.get("old_d") else 1.0
                    total += weight * nearest(place, net_points(net))
            if gate["register"]:
                total += DETOUR_WEIGHT * distance(place, places[gate["register"]])
        for net, loads in loads_of.items():
            points = [places[assignment[driver_of[net]]]] + [places[assignment[load]] for load in loads]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            total += (max(xs) - min(xs)) + (max(ys) - min(ys))
        return total

    # First choice: the free spare nearest the centroid of the fixed points,
    # gates with most fixed points first; then moves and swaps while the
    # total wire falls.
    assignment = {}
    taken = set()
    order = sorted(new_gates, key=lambda gate: -len(fixed[gate["name"]]))
    for gate in order:
        points = [point for group in fixed[gate["name"]] for point in group[:1]] or [(0.0, 0.0)]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        choices = [name for name in free[gate["function"]] if name not in taken]
        if not choices:
            sys.exit(f"eco_map: no free spare {gate['function']} for {gate['name']}")
        best = min(choices, key=lambda name: (distance(places[name], centre), name))
        assignment[gate["name"]] = best
        taken.add(best)

    current = cost(assignment)
    improved = True
    while improved:
        improved = False
        for gate in new_gates:
            for name in sorted(free[gate["function"]]):
                if name == assignment[gate["name"]]:
                    continue
                trial = dict(assignment)
                other = next((g for g, spare in assignment.items() if spare == name), None)
                if other is not None:
                    trial[other] = assignment[gate["name"]]
                trial[gate["name"]] = name
                value = cost(trial)
                if value < current - 1e-6:
                    assignment, current = trial, value
                    improved = True

    # Connections, the used-spare list and the changed nets
    connections = []
    changed = set()
    used = []
    for gate in new_gates:
        spare = assignment[gate["name"]]
        master, pins = netlist.cells[spare]
        output_pin, input_pins = FUNCTIONS[gate["function"]]
        group = "_".join(SPARE.match(spare).group(1, 2))
        for pin in input_pins:
            changed.add(pins[pin])
            kind, net = gate["inputs"][pin]
            connections.append((spare, pin, net))
            used.append((spare, master, group, pin, net))
            changed.add(net)
        connections.append((spare, output_pin, gate["output"]))
        used.append((spare, master, group, output_pin, gate["output"]))
        changed.add(gate["output"])
        if gate["register"]:
            connections.append((gate["register"], "D", gate["output"]))

    with open(f"{args.out}/connections.tsv", "w") as out:
        out.write("# instance\tpin\tnet\n")
        for row in connections:
            out.write("\t".join(row) + "\n")
    with open(f"{args.out}/spares_used.tsv", "w") as out:
        out.write(f"# spare cells used by the change {args.change}, grade {args.grade}\n")
        out.write("# instance\tcell\tgroup\tpin\tnet\n")
        for row in used:
            out.write("\t".join(row) + "\n")
    with open(f"{args.out}/changed_nets.txt", "w") as out:
        out.write(f"# nets whose connections the change {args.change} alters, grade {args.grade}\n")
        for net in sorted(changed):
            out.write(net + "\n")

    # Mapping report
    print(f"eco_map: {len(new_gates)} gates on {len(set(assignment.values()))} spares, "
          f"estimated wire {current:.0f} um")
    for gate in new_gates:
        spare = assignment[gate["name"]]
        x, y = places[spare]
        detail = ""
        if gate["register"]:
            old_driver = places[netlist.driver[gate["old_d"]][0]]
            detail = (f" old D {gate['old_d']}: driver {distance(old_driver, (x, y)):.0f} um away,"
                      f" register {distance(places[gate['register']], (x, y)):.0f} um away")
        print(f"eco_map: {gate['name']:10s} {spare:24s} ({x:7.1f}, {y:7.1f}){detail}")
    for net, loads in sorted(loads_of.items()):
        points = [places[assignment[driver_of[net]]]] + [places[assignment[load]] for load in loads]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        print(f"eco_map: net {net:24s} {len(loads)} loads, half perimeter {max(xs) - min(xs) + max(ys) - min(ys):.0f} um")


if __name__ == "__main__":
    main()
