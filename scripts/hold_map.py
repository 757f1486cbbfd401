# ==============================================================================
# hold_map.py                   Maps the ring-hold change onto a layout
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

from eco_map import FUNCTIONS, MAX_FANOUT, SPARE
from netlist import Netlist

TIE_CELL = "sg13g2_tiehi"
TIE_PIN = "L_HI"
BUFFER = re.compile(r"sg13g2_buf_\d+$")
SPARE_TIE = re.compile(r"^spare_(\d+)_(\d+)_tie_\d+$")

# Cells that repair inserted carry a SOURCE attribute ahead of their place.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Weights of the OR2 of an added GRADE bit, as in the release 1.5 map: the
# old D net's wire weighs most, since it carries the answer register's paths.
OLD_D_WEIGHT = 9.0
TAP_WEIGHT = 3.0


def register_name(instance):
    return instance.split("$", 1)[0]


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        sys.exit(f"hold_map: no placed components in {path}")
    return places


def unwired_nets(path):
    """Nets of a DEF with no wiring and one pin at most, such as a tie net
    whose loads an earlier change took."""
    found, inside, entry = [], False, []
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                head = text.split("+", 1)[0]
                if "ROUTED" not in text and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) <= 1:
                    found.append(head.split()[1].replace("\\", ""))
                entry = []
    return found


def pattern(text):
    """A register name with * for any text, brackets taken as written."""
    return re.compile(re.escape(text).replace(r"\*", ".*") + "$")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_change(path, grade):
    ties, moves, terms, drops, adds = [], [], {}, [], []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "tie":
            ties.append((words[1], words[2:]))
        elif kind == "move":
            if words[1] == grade:
                moves.append((int(words[2]), int(words[3])))
        elif kind == "term":
            if words[1] == grade:
                terms[words[2]] = [int(word) for word in words[3:]]
        elif kind == "drop":
            if words[1] == grade:
                drops.append((int(words[2]), words[3]))
        elif kind == "add":
            if words[1] == grade:
                adds.append((int(words[2]), words[3]))
        else:
            sys.exit(f"hold_map: {path}: unknown line '{line.strip()}'")
    return ties, moves, terms, drops, adds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--spares-used", help="spare list of the base layout, if it has one")
    parser.add_argument("--prefix", default="eco_hold_")
    parser.add_argument("--out", required=True, help="folder for connections.tsv, spares_used.tsv, changed_nets.txt")
    args = parser.parse_args()

    places = read_places(args.def_file)
    netlist = Netlist(args.netlist)
    ties, moves, terms, drops, adds = read_change(args.change, args.grade)
    connections = []

    def rdata(bit):
        found = [name for name in netlist.cells if register_name(name) == f"u_regfile.bus_rdata[{bit}]"]
        if len(found) != 1:
            sys.exit(f"hold_map: {len(found)} answer registers of bit {bit}")
        return found[0]

    # ------------------------------------------------------------------------
    # Pins that go to a constant 1
    # ------------------------------------------------------------------------

    # Where a buffer drives held pins alone, directly or through more such
    # buffers, its input is moved in their place, so the reset tree keeps no
    # buffer with an open output and fewer wires change.
    constant_pins = []
    for pin, patterns in ties:
        matchers = [pattern(text) for text in patterns]
        held = sorted(name for name in netlist.cells if any(matcher.match(register_name(name)) for matcher in matchers))
        if not held:
            sys.exit(f"hold_map: no register matches {' '.join(patterns)}")
        held_pins = {(name, pin) for name in held}
        for name in held:
            if pin not in netlist.cells[name][1]:
                sys.exit(f"hold_map: {name} has no pin {pin}")

        memo = {}

        def held_only(net):
            if net not in memo:
                loads = netlist.loads.get(net, [])
                memo[net] = bool(loads) and all(
                    load in held_pins or (BUFFER.match(netlist.cells[load[0]][0]) and load[1] == "A"
                                          and held_only(netlist.cells[load[0]][1]["X"]))
                    for load in loads)
            return memo[net]

        covered = set()
        for name in held:
            net = netlist.cells[name][1][pin]
            chain = [(name, pin)]
            while True:
                driver = netlist.driver.get(net)
                if not driver or not BUFFER.match(netlist.cells[driver[0]][0]):
                    break
                buffer_input = netlist.cells[driver[0]][1]["A"]
                if not held_only(net):
                    break
                chain.append((driver[0], "A"))
                net = buffer_input
            # The last entry is the topmost pin whose net is held-only.
            top = chain[-1]
            covered.add(top)
        print(f"hold_map: {len(held)} {pin} pins of {len(held)} registers reach a constant through "
              f"{len(covered)} pins, {sum(1 for cell, _ in covered if cell not in netlist.cells or '$' in cell)} "
              f"of them register pins")
        constant_pins += sorted(covered)

    # ------------------------------------------------------------------------
    # GRADE bits
    # ------------------------------------------------------------------------

    changed = set()
    spare_rows = {}
    if args.spares_used:
        for line in open(args.spares_used):
            if line.startswith("#") or not line.strip():
                continue
            spare, master, group, pin, net = line.rstrip("\n").split("\t")
            spare_rows[(spare, pin)] = (master, group, net)

    # A bit whose OR2 stands on a spare moves to the next bit: the gate takes
    # that bit's old D net, keeps its output net, and drives that register,
    # while the first register takes back its own old D net.
    for source, target in moves:
        source_register, target_register = rdata(source), rdata(target)
        gate_net = netlist.cells[source_register][1]["D"]
        gate = netlist.driver.get(gate_net, (None,))[0]
        if gate is None or not SPARE.match(gate):
            sys.exit(f"hold_map: bit {source} is not driven by a spare gate")
        form = SPARE.match(gate).group(3)
        old_pins = [pin for pin in FUNCTIONS[form][1] if not netlist.cells[gate][1][pin].startswith("eco_")]
        if len(old_pins) != 1:
            sys.exit(f"hold_map: {gate} has {len(old_pins)} inputs on old nets, expected one")
        old_pin = old_pins[0]
        source_old = netlist.cells[gate][1][old_pin]
        target_old = netlist.cells[target_register][1]["D"]
        connections += [(gate, old_pin, target_old), (source_register, "D", source_old),
                        (target_register, "D", gate_net)]
        changed |= {source_old, target_old, gate_net}
        master, group, _ = spare_rows[(gate, old_pin)]
        spare_rows[(gate, old_pin)] = (master, group, target_old)
        print(f"hold_map: bit {source}'s {gate} moves to bit {target}: {old_pin} from {source_old} to {target_old}, "
              f"register {distance(places[gate], places[target_register]):.0f} um away, old driver "
              f"{distance(places[gate], places[netlist.driver[target_old][0]]):.0f} um away")

    # Synthesized GRADE: the term that every bit at 1 reads and no other bit
    cones = {}

    def cone(bit, depth=7):
        if bit not in cones:
            seen, front = set(), [netlist.cells[rdata(bit)][1]["D"]]
            for _ in range(depth):
                following = []
                for net in front:
                    driver = netlist.driver.get(net)
                    if not driver or net in seen:
                        continue
                    seen.add(net)
                    if "$" in driver[0]:
                        continue
                    following += [value for key, value in netlist.cells[driver[0]][1].items()
                                  if key not in ("X", "Y", "Q")]
                front = following
            cones[bit] = seen
        return cones[bit]

    term_nets = {}
    for name, bits in terms.items():
        inside = set.intersection(*(cone(bit) for bit in bits))
        outside = set().union(*(cone(bit) for bit in range(32) if bit not in bits))
        found = sorted(inside - outside)
        if len(found) != 1:
            sys.exit(f"hold_map: {len(found)} nets read by bits {bits} alone, expected one")
        term_nets[name] = found[0]
        driver = netlist.driver[found[0]][0]
        print(f"hold_map: term {name} is net {found[0]}, driven by {driver} {netlist.cells[driver][0]}")

    # A dropped bit's gate that reads the active-low term takes its inactive
    # value, a constant 1, where that gate feeds this bit alone.
    for bit, name in drops:
        net = term_nets[name]
        pins = []
        for cell, pin in netlist.loads[net]:
            output = next((value for key, value in netlist.cells[cell][1].items() if key in ("X", "Y")), None)
            if output in cone(bit):
                if any(output in cone(other) for other in range(32) if other != bit):
                    sys.exit(f"hold_map: {cell} feeds other bits than {bit}")
                pins.append((cell, pin))
        if len(pins) != 1:
            sys.exit(f"hold_map: bit {bit} reads {name} through {len(pins)} pins, expected one")
        constant_pins.append(pins[0])
        changed.add(net)
        print(f"hold_map: bit {bit} drops {name} at {pins[0][0]}/{pins[0][1]}")

    # An added bit takes an AND-OR spare of the term's two inputs and its old D.
    free = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        match = SPARE.match(name)
        if not match or match.group(3) not in FUNCTIONS:
            continue
        output, inputs = FUNCTIONS[match.group(3)]
        if all(re.match(r"spare_\d+_\d+_high_\d+$", pins.get(pin, "")) for pin in inputs) and not pins.get(output):
            free[match.group(3)].append(name)
    for bit, name in adds:
        net = term_nets[name]
        driver = netlist.driver[net][0]
        master, pins = netlist.cells[driver]
        if not re.match(r"sg13g2_nand2_\d+$", master):
            sys.exit(f"hold_map: term {name} is driven by {master}, not a NAND2")
        high, qualifier = pins["A"], pins["B"]
        register = rdata(bit)
        old_d = netlist.cells[register][1]["D"]

        def cost(spare):
            at = places[spare]
            return (OLD_D_WEIGHT * (distance(at, places[netlist.driver[old_d][0]]) + distance(at, places[register]))
                    + TAP_WEIGHT * (distance(at, places[netlist.driver[high][0]])
                                    + distance(at, places[netlist.driver[qualifier][0]])))
        spare = min(free["andor"], key=lambda spare: (cost(spare), spare))
        free["andor"].remove(spare)
        output = f"{args.prefix}bit{bit}_d"
        for spare_pin, source in (("A1", high), ("A2", qualifier), ("B1", old_d)):
            for existing in (source,):
                if len(netlist.loads.get(existing, [])) + 1 > MAX_FANOUT:
                    sys.exit(f"hold_map: net {existing} would drive over {MAX_FANOUT} pins")
            changed.add(netlist.cells[spare][1][spare_pin])
            connections.append((spare, spare_pin, source))
            changed.add(source)
        connections += [(spare, "X", output), (register, "D", output)]
        changed.add(output)
        group = "_".join(SPARE.match(spare).group(1, 2))
        cell = netlist.cells[spare][0]
        for spare_pin, source in (("A1", high), ("A2", qualifier), ("B1", old_d), ("X", output)):
            spare_rows[(spare, spare_pin)] = (cell, group, source)
        print(f"hold_map: bit {bit} takes {spare} at ({places[spare][0]:.1f}, {places[spare][1]:.1f}): "
              f"old D {old_d} driver {distance(places[spare], places[netlist.driver[old_d][0]]):.0f} um, "
              f"register {distance(places[spare], places[register]):.0f} um")

    # ------------------------------------------------------------------------
    # Constant nets
    # ------------------------------------------------------------------------

    # Every tie-high cell, of a spare group or of the design, offers the
    # fanout that its net has left. The pins take the nearest, pair by pair.
    room = {}
    for name, (master, pins) in netlist.cells.items():
        if master == TIE_CELL and pins.get(TIE_PIN) and name in places:
            room[name] = MAX_FANOUT - len(netlist.loads.get(pins[TIE_PIN], []))
    pairs = sorted((distance(places[cell], places[tie]), cell, pin, tie)
                   for cell, pin in constant_pins for tie in room if room[tie] > 0)
    placed = {}
    for length, cell, pin, tie in pairs:
        if (cell, pin) in placed or room[tie] == 0:
            continue
        placed[(cell, pin)] = (tie, length)
        room[tie] -= 1
    missing = [pin for pin in constant_pins if pin not in placed]
    if missing:
        sys.exit(f"hold_map: no tie cell left for {len(missing)} pins")
    for (cell, pin), (tie, length) in sorted(placed.items()):
        tie_net = netlist.cells[tie][1][TIE_PIN]
        changed |= {netlist.cells[cell][1][pin], tie_net}
        connections.append((cell, pin, tie_net))
        match = SPARE_TIE.match(tie)
        if match:
            spare_rows[(tie, TIE_PIN)] = (TIE_CELL, f"{match.group(1)}_{match.group(2)}", tie_net)
        print(f"hold_map: {cell}/{pin} to {tie_net}, {length:.0f} um")
    by_tie = defaultdict(int)
    for tie, _ in placed.values():
        by_tie[tie] += 1
    spare_ties = sum(1 for tie in by_tie if SPARE_TIE.match(tie))
    longest = max(length for _, length in placed.values())
    print(f"hold_map: {len(placed)} pins on {len(by_tie)} tie cells ({spare_ties} of spare groups), "
          f"longest {longest:.0f} um")

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    with open(f"{args.out}/connections.tsv", "w") as out:
        out.write("# instance\tpin\tnet\n")
        for row in connections:
            out.write("\t".join(row) + "\n")
    with open(f"{args.out}/spares_used.tsv", "w") as out:
        out.write(f"# spare cells used by the changes up to {args.change}, grade {args.grade}\n")
        out.write("# instance\tcell\tgroup\tpin\tnet\n")
        for (spare, pin), (master, group, net) in spare_rows.items():
            out.write("\t".join((spare, master, group, pin, net)) + "\n")
    with open(f"{args.out}/changed_nets.txt", "w") as out:
        out.write(f"# nets whose connections the change {args.change} alters, grade {args.grade}\n")
        for net in sorted(changed):
            out.write(net + "\n")

    # The router of the change holds every net outside the list, and a net
    # with no wiring cannot be held, so the route list adds those.
    unwired = [net for net in unwired_nets(args.def_file) if net not in changed]
    with open(f"{args.out}/route_nets.txt", "w") as out:
        out.write("# changed nets and the unwired nets that the router takes with them\n")
        for net in sorted(changed) + unwired:
            out.write(net + "\n")
    print(f"hold_map: {len(connections)} connections, {len(changed)} nets changed, {len(unwired)} unwired nets routed with them")


if __name__ == "__main__":
    main()
