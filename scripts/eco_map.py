# ==============================================================================
# eco_map.py                    Maps a gate-level change onto spare cells
# ==============================================================================

import argparse
import math
import random
import re
import sys
from collections import defaultdict

from netlist import Netlist

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Spare cell, its output pin and its input pins
FUNCTIONS = {
    "nand": ("Y", ["A", "B"]),
    "nor": ("Y", ["A", "B"]),
    "inverter": ("Y", ["A"]),
    "andor": ("X", ["A1", "A2", "B1"]),
    "buffer": ("X", ["A"]),
    "multiplexer": ("X", ["A0", "A1", "S"]),
    "xor": ("X", ["A", "B"]),
}

# Each gate of a change is built by one spare cell: its pins take the gate's
# inputs as given here. An OR2 of a hit A and a net B has three forms, given
# the two terms H and Q whose AND is A: an AND-OR gate of H, Q and B, a
# multiplexer that chooses Q over B when A is 1, and an XOR2, which serves
# only where A and B are never 1 together, as the change states and the
# equivalence check proves. The first two keep A's fanout low.
FORMS = {
    "nand": [("nand", {"A": "A", "B": "B"})],
    "nor": [("nor", {"A": "A", "B": "B"})],
    "inverter": [("inverter", {"A": "A"})],
    "buffer": [("buffer", {"A": "A"})],
    "andor": [("andor", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "or": [("andor", {"A1": "H", "A2": "Q", "B1": "B"}), ("multiplexer", {"S": "A", "A1": "Q", "A0": "B"})],
    "or_exclusive": [("andor", {"A1": "H", "A2": "Q", "B1": "B"}), ("multiplexer", {"S": "A", "A1": "Q", "A0": "B"}),
                     ("xor", {"A": "A", "B": "B"})],
}

# Existing drivers that a find line may name
DRIVER_MASTERS = {"nor": r"sg13g2_nor(\d)_\d", "nand": r"sg13g2_nand(\d)_\d"}

# Weights of wire by the path it carries and the drive behind it: the gates
# of a group have drive 1, and its buffer and inverters drive 4 and 2. Wire
# between an old D net's driver and its register weighs most, since it lies
# on the answer registers' existing paths behind two gates of drive 1.
NEW_WEIGHT = 3.0
STRONG_WEIGHT = 1.0
TAP_WEIGHT = 3.0
OLD_D_WEIGHT = 9.0

# Annealing of the map: steps, temperatures in weighted microns, seed
ANNEALING_STEPS = 60000
ANNEALING_START = 400.0
ANNEALING_END = 1.0
ANNEALING_SEED = 1

# The kit's cells drive 8 pins at most
MAX_FANOUT = 8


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
    finds, gates, answers, bits, avoided, forms, placed = [], [], [], None, set(), {}, {}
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
        elif kind == "form":
            if words[1] == grade:
                forms[words[2]] = words[3]
        elif kind == "place":
            if words[1] == grade:
                placed[words[2]] = words[3]
        else:
            sys.exit(f"eco_map: {path}: unknown line '{line.strip()}'")
    if bits is None:
        sys.exit(f"eco_map: {path} gives no bits for grade {grade}")
    return finds, gates, answers, bits, avoided, forms, placed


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
    finds, gates, answers, bits, avoided, forms, placed = read_change(args.change, args.grade)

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
            gate = {"name": label, "function": function, "inputs": inputs,
                    "output": args.prefix + label + "_d", "register": register, "old_d": old_d}

            # A register far from a group with a free OR2 takes the old D net
            # through a buffer or an inverter of a group near its driver, so
            # that the weak driver of the old net no longer drives the long
            # wire. The inverted form then needs a NAND2 with the inverted hit.
            form = forms.pop(label, None)
            if form == "paired":
                first = {"name": label + "_old_n", "function": "inverter", "inputs": {"A": ("old", old_d)},
                         "output": args.prefix + label + "_old_n", "register": None, "old_d": old_d}
                second = {"name": label + "_old", "function": "inverter",
                          "inputs": {"A": ("new", first["output"])}, "output": args.prefix + label + "_old",
                          "register": None}
                new_gates += [first, second]
                d_pin = next(pin for pin, source in pins.items() if source == "D")
                gate["inputs"][d_pin] = ("new", second["output"])
                gate["old_d"] = second["output"]
            elif form in ("buffered", "inverted"):
                d_pin = next(pin for pin, source in pins.items() if source == "D")
                stage = {"name": label + "_old", "function": "buffer" if form == "buffered" else "inverter",
                         "inputs": {"A": ("old", old_d)}, "output": args.prefix + label + "_old",
                         "register": None, "old_d": old_d, "on_path": True}
                new_gates.append(stage)
                if form == "buffered":
                    gate["inputs"][d_pin] = ("new", stage["output"])
                else:
                    hit = pins["A"]
                    gate["function"] = "nand"
                    gate["inputs"] = {"A": ("new", args.prefix + hit + "_n"), "B": ("new", stage["output"])}
                gate["old_d"] = stage["output"]
            elif form is not None:
                sys.exit(f"eco_map: unknown form {form} for {label}")
            new_gates.append(gate)
    if forms:
        sys.exit(f"eco_map: forms given for registers outside the change: {' '.join(forms)}")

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
    gates_by_name = {gate["name"]: gate for gate in new_gates}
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
                    weight = OLD_D_WEIGHT if net == gate.get("old_d") else TAP_WEIGHT
                    total += weight * nearest(place, net_points(net))
            if gate["register"]:
                total += OLD_D_WEIGHT * distance(place, places[gate["register"]])
        for net, loads in loads_of.items():
            points = [places[assignment[driver_of[net]]]] + [places[assignment[load]] for load in loads]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            weight = STRONG_WEIGHT if gates_by_name[driver_of[net]]["function"] in ("buffer", "inverter") else NEW_WEIGHT
            total += weight * ((max(xs) - min(xs)) + (max(ys) - min(ys)))
        return total

    for name, spare in placed.items():
        if name not in gates_by_name:
            sys.exit(f"eco_map: place names {name}, which is no gate of the change")
        if spare not in [spare for form, _ in FORMS[gates_by_name[name]["function"]] for spare in free[form]]:
            sys.exit(f"eco_map: {spare} is no free spare that can take {name}")

    def candidates(gate):
        if gate["function"] not in FORMS:
            sys.exit(f"eco_map: no spare form for function {gate['function']} of {gate['name']}")
        if gate["name"] in placed:
            return [placed[gate["name"]]]
        return sorted(name for form, _ in FORMS[gate["function"]] for name in free[form]
                      if name not in placed.values())

    # First choice: the free spare nearest the centroid of the fixed points,
    # gates with most fixed points first; then moves and swaps while the
    # total wire falls.
    assignment = {}
    taken = set()
    order = sorted(new_gates, key=lambda gate: -len(fixed[gate["name"]]))
    everywhere = [group[0] for gate in new_gates for group in fixed[gate["name"]]]
    for gate in order:
        points = [point for group in fixed[gate["name"]] for point in group[:1]] or everywhere
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        choices = [name for name in candidates(gate) if name not in taken]
        if not choices:
            sys.exit(f"eco_map: no free spare {gate['function']} for {gate['name']}")
        best = min(choices, key=lambda name: (distance(places[name], centre), name))
        assignment[gate["name"]] = best
        taken.add(best)

    form_of = {name: SPARE.match(name).group(3) for names in free.values() for name in names}

    def moved(assignment, gate, name):
        """The assignment with gate on spare name, swapped with its holder, or None."""
        trial = dict(assignment)
        other = next((g for g, spare in assignment.items() if spare == name), None)
        if other is not None:
            if form_of[assignment[gate["name"]]] not in [form for form, _ in FORMS[gates_by_name[other]["function"]]]:
                return None
            trial[other] = assignment[gate["name"]]
        trial[gate["name"]] = name
        return trial

    # Annealing with a fixed seed, so that the map repeats, then moves and
    # swaps while the total wire falls. Single moves alone stop where a chain
    # of gates would have to move together.
    current = cost(assignment)
    draw = random.Random(ANNEALING_SEED)
    best, best_cost = dict(assignment), current
    steps = ANNEALING_STEPS
    for step in range(steps):
        temperature = ANNEALING_START * (ANNEALING_END / ANNEALING_START) ** (step / steps)
        gate = draw.choice(new_gates)
        trial = moved(assignment, gate, draw.choice(candidates(gate)))
        if trial is None:
            continue
        value = cost(trial)
        if value < current or draw.random() < math.exp((current - value) / temperature):
            assignment, current = trial, value
            if current < best_cost:
                best, best_cost = dict(assignment), current
    assignment, current = best, best_cost

    improved = True
    while improved:
        improved = False
        for gate in new_gates:
            for name in candidates(gate):
                if name == assignment[gate["name"]]:
                    continue
                trial = moved(assignment, gate, name)
                if trial is None:
                    continue
                value = cost(trial)
                if value < current - 1e-6:
                    assignment, current = trial, value
                    improved = True

    # The inputs that each gate's form takes. A gate whose output no kept gate
    # takes, such as a hit that only the XOR2 and multiplexer forms read, is
    # dropped with its spare.
    def taken_inputs(gate):
        form = SPARE.match(assignment[gate["name"]]).group(3)
        pin_map = dict(FORMS[gate["function"]])[form]
        return {pin: gate["inputs"][pin_map[pin]] for pin in FUNCTIONS[form][1]}

    kept = list(new_gates)
    while True:
        read = {net for gate in kept for kind, net in taken_inputs(gate).values() if kind == "new"}
        dropped = [gate for gate in kept if not gate["register"] and gate["output"] not in read]
        if not dropped:
            break
        for gate in dropped:
            print(f"eco_map: {gate['name']} is taken by no form and is dropped")
        kept = [gate for gate in kept if gate not in dropped]

    # The kit's fanout limit holds on every net that the change loads
    fanout = defaultdict(int)
    for gate in kept:
        for kind, net in taken_inputs(gate).values():
            fanout[net] += 1
    for net, count in sorted(fanout.items()):
        existing_loads = len(netlist.loads.get(net, [])) if not net.startswith(args.prefix) else 0
        if count + existing_loads > MAX_FANOUT:
            sys.exit(f"eco_map: net {net} would drive {count + existing_loads} pins, over {MAX_FANOUT}")

    # Connections, the used-spare list and the changed nets
    connections = []
    changed = set()
    used = []
    for gate in kept:
        spare = assignment[gate["name"]]
        master, pins = netlist.cells[spare]
        form = SPARE.match(spare).group(3)
        output_pin, input_pins = FUNCTIONS[form]
        group = "_".join(SPARE.match(spare).group(1, 2))
        inputs = taken_inputs(gate)
        for pin in input_pins:
            changed.add(pins[pin])
            kind, net = inputs[pin]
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
    print(f"eco_map: {len(kept)} gates on {len(kept)} spares, estimated wire {current:.0f} um")
    for gate in kept:
        spare = assignment[gate["name"]]
        x, y = places[spare]
        detail = ""
        if gate["register"] and gate["old_d"] in netlist.driver:
            old_driver = places[netlist.driver[gate["old_d"]][0]]
            detail = (f" old D {gate['old_d']}: driver {distance(old_driver, (x, y)):.0f} um away,"
                      f" register {distance(places[gate['register']], (x, y)):.0f} um away")
        print(f"eco_map: {gate['name']:10s} {spare:24s} ({x:7.1f}, {y:7.1f}){detail}")
    taken_by = defaultdict(list)
    for gate in kept:
        for kind, net in taken_inputs(gate).values():
            if kind == "new":
                taken_by[net].append(gate["name"])
    for net, loads in sorted(taken_by.items()):
        points = [places[assignment[driver_of[net]]]] + [places[assignment[load]] for load in loads]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        print(f"eco_map: net {net:24s} {len(loads)} pins, half perimeter {max(xs) - min(xs) + max(ys) - min(ys):.0f} um")


if __name__ == "__main__":
    main()
