#!/usr/bin/env python3
# ==============================================================================
# capture_loads.py              Capture loads of a set share and their drop
# ==============================================================================

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, OUTPUT_PINS  # noqa: E402
from shift_sim import chain_edges, read_chains, shift_delay  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

MACRO_CONTROLS = re.compile(r"^[AB]_(?:BIST_)?(?:EN|MEN|REN|WEN)$")
SEQUENTIAL = ("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dllrq", "sg13g2_dlhq", "sg13g2_dlhrq")
MAX_TRIALS = 8

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ------------------------------------------------------------------------------
# Chain positions
# ------------------------------------------------------------------------------

def positions(netlist, chains):
    """Load cycle that ends in each scan flop, from the rising edges between
    scan_in and the flop."""
    longest = max(len(chain["cells"]) for chain in chains)
    places = {}
    for index, chain in enumerate(chains):
        edges = chain_edges(netlist, chain)
        if edges is None:
            return None
        for place, cell in enumerate(chain["cells"]):
            places[cell] = (index, longest - 1 - shift_delay(edges[:place + 1]))
    return places


def macro_cone(netlist, flops):
    """Scan flops whose state reaches an enable pin of a macro through logic."""
    found = set()
    seen = set()
    pending = [net for master, pins in netlist.cells.values() if master.startswith("RM_")
               for pin, net in pins.items() if MACRO_CONTROLS.match(pin)]
    while pending:
        net = netlist.source(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drive(net)
        if not driver:
            continue
        name = driver[0]
        master, pins = netlist.cells[name]
        if name in flops:
            found.add(name)
        elif not master.startswith(SEQUENTIAL + ("RM_",)):
            pending += [value for pin, value in pins.items() if pin not in OUTPUT_PINS]
    return found


# ------------------------------------------------------------------------------
# One simulation
# ------------------------------------------------------------------------------

def simulate(args, load, out, activity):
    command = [sys.executable, os.path.join(HERE, "mode_sim.py"), "--mode", "capture", "--netlist", args.netlist,
               "--chains", args.chains, "--seed", str(args.seed), "--load", load, "--out", out,
               "--activity", activity, "--simulate", args.simulate, "--activity-options", args.activity_options]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    share_file = os.path.join(out, "capture_share.json")
    if result.returncode != 0 or not os.path.exists(share_file):
        last = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        fail(f"capture simulation of {load} failed: {last[0] if last else 'see ' + out + '.log'}")
        return None
    return json.load(open(share_file))


def loaded_state(out, chains):
    text = open(os.path.join(out, "capture_sim.log")).read()
    state = re.search(r"^FLOPS 0 ([01xzXZ]+)$", text, re.M).group(1)
    cells = [cell for chain in chains for cell in chain["cells"]]
    return dict(zip(cells, state))


def check_load(bits, places, state):
    """Every scan flop must hold the bit that the load put at its place. The
    bench gives as many rising edges as the longest chain has flops, so the
    last flop of a full chain without a falling-edge flop keeps the 0 that
    scan_in starts at."""
    wrong = [cell for cell, (chain, cycle) in places.items()
             if state.get(cell) != (bits[chain][cycle] if cycle >= 0 else "0")]
    if wrong:
        fail(f"{len(wrong)} scan flops do not hold their load bit after the shift, first {wrong[0]}")
    return not wrong


# ------------------------------------------------------------------------------
# Load of a set share
# ------------------------------------------------------------------------------

def compose(care, fill, reference, held, draws):
    """The reference load's bits where a place's draw is under the care
    fraction and at the held places, the fill elsewhere."""
    loads = []
    for chain, row in enumerate(draws):
        bits = [bit if draw < care else fill for draw, bit in zip(row, reference[chain])]
        for cycle in held.get(chain, ()):
            bits[cycle] = reference[chain][cycle]
        loads.append("".join(bits))
    return loads


def write_load(path, loads, note):
    with open(path, "w") as handle:
        handle.write(f"# {note}\n")
        handle.write("\n".join(loads) + "\n")


def command_load(args):
    os.makedirs(args.out, exist_ok=True)
    for path in (args.netlist, args.chains, args.reference):
        if not os.path.exists(path):
            fail(f"no file {path}")
    if failures:
        return 1
    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    places = positions(netlist, chains)
    if places is None:
        fail("no chain positions")
        return 1
    longest = max(len(chain["cells"]) for chain in chains)

    # Care bits come from the random load of the reference, so that every
    # place random gives that load again. The macros' enables always keep
    # its values, so that every share carries the macro load of the highest
    # random load.
    reference = [line.strip() for line in open(args.reference) if line.strip() and not line.startswith("#")]
    if len(reference) != len(chains) or any(len(bits) != longest for bits in reference):
        fail(f"{args.reference} is not a load of {len(chains)} chains of {longest} bits")
        return 1
    cone = macro_cone(netlist, set(places))
    held = {}
    for cell in cone:
        chain, cycle = places[cell]
        if cycle >= 0:
            held.setdefault(chain, []).append(cycle)
    print(f"macro enables: {len(cone)} scan flops in their cones, "
          f"{sum(len(cycles) for cycles in held.values())} held at {args.reference}")

    generator = random.Random(args.seed)
    draws = [[generator.random() for _ in range(longest)] for _ in chains]

    # Share against care fraction, from the fill alone and from every place
    # random, by a linear step and then halving. Each trial is its own
    # simulation. Single care bits can move the share by two points, for
    # example an enable of a whole register bank, so the share is not smooth.
    trials = []

    def trial(care):
        number = len(trials)
        loads = compose(care, args.fill, reference, held, draws)
        path = os.path.join(args.out, f"trial_{number}.txt")
        write_load(path, loads, f"care {care:.4f}, fill {args.fill}, seed {args.seed}")
        out = os.path.join(args.out, f"trial_{number}")
        share = simulate(args, path, out, out + ".saif")
        if share is None:
            return None
        if not check_load(loads, places, loaded_state(out, chains)):
            return None
        trials.append((care, share["highest_pct"], number))
        print(f"trial {number}: care {100 * care:.2f}% of places, share {share['highest_pct']:.2f}%")
        return share["highest_pct"]

    low, high = trial(0.0), trial(1.0)
    if low is None or high is None:
        return 1
    if not low - args.tolerance <= args.share <= high + args.tolerance:
        fail(f"share {args.share:g}% is out of reach: the fill alone gives {low:.2f}%, every place random "
             f"{high:.2f}%")
        return 1
    bounds = [(0.0, low), (1.0, high)]
    while not any(abs(share - args.share) <= args.tolerance for _, share, _ in trials):
        if len(trials) >= MAX_TRIALS:
            break
        (care_low, share_low), (care_high, share_high) = bounds
        if len(trials) == 2:
            care = care_low + (care_high - care_low) * (args.share - share_low) / max(1e-9, share_high - share_low)
        else:
            care = (care_low + care_high) / 2
        share = trial(min(max(care, 0.0), 1.0))
        if share is None:
            return 1
        bounds = [(care, share), bounds[1]] if share < args.share else [bounds[0], (care, share)]

    care, share, number = min(trials, key=lambda item: abs(item[1] - args.share))
    shutil.copyfile(os.path.join(args.out, f"trial_{number}.txt"), os.path.join(args.out, "load.txt"))
    shutil.copyfile(os.path.join(args.out, f"trial_{number}.saif"), args.activity)
    shutil.copyfile(os.path.join(args.out, f"trial_{number}", "capture_share.json"),
                    os.path.join(args.out, "capture_share.json"))
    record = {"asked_pct": args.share, "measured_pct": share, "care_pct": 100 * care, "fill": args.fill,
              "seed": args.seed, "trials": len(trials), "held_flops": len(cone), "reference": args.reference}
    with open(os.path.join(args.out, "load.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    if abs(share - args.share) > args.tolerance:
        fail(f"measured share {share:.2f}% is not the asked {args.share:g}% within {args.tolerance:g} "
             f"after {len(trials)} trials")
        return 1
    print(f"capture load: share asked {args.share:g}%, measured {share:.2f}%, care {100 * care:.2f}% "
          f"of places, in {args.out}/load.txt")
    return 0


def command_check(args):
    """Simulates a given load and holds its measured share to the asked one."""
    os.makedirs(args.out, exist_ok=True)
    share = simulate(args, args.load, args.out, args.activity)
    if share is None:
        return 1
    measured = share["highest_pct"]
    print(f"capture load {args.load}: share asked {args.share:g}%, measured {measured:.2f}%")
    if abs(measured - args.share) > args.tolerance:
        fail(f"measured share {measured:.2f}% of {args.load} is not the asked {args.share:g}% "
             f"within {args.tolerance:g}")
        return 1
    return 0


# ------------------------------------------------------------------------------
# Drop of one load
# ------------------------------------------------------------------------------

def command_drop(args):
    import ir_scale
    from power_table import SPEF_NAMES, parse_report

    share_file = os.path.join(os.path.dirname(args.activity), "capture_share.json")
    for path in (args.netlist, args.def_file, args.activity, args.signoff, share_file,
                 os.path.join(args.parasitics, SPEF_NAMES[args.corner])):
        if not os.path.exists(path):
            fail(f"no file {path}")
    if failures:
        print(f"capture drop: FAIL, {len(failures)} failures")
        return 1
    out = os.path.dirname(args.activity)
    pins = os.path.join(out, "capture_pins.tsv")
    status = subprocess.run([sys.executable, os.path.join(HERE, "power_table.py"), "pins", "--netlist",
                             args.netlist, "--saif", args.activity, "--out", pins]).returncode
    if status != 0:
        fail(f"no pin activity from {args.activity}")
        return 1
    result = ir_scale.load_drop(args.def_file, os.path.join(args.parasitics, SPEF_NAMES[args.corner]), args.corner,
                                "capture", ["--pins", pins], args.signoff, os.path.join(out, "grid"), args.shell,
                                args.threads, args.tap_size, args.timeout)
    if result is None or ir_scale.failures:
        print(f"capture drop: FAIL, {ir_scale.failures[0] if ir_scale.failures else 'no drop'}")
        return 1
    _, corner, power_mw, drops, volts = result
    report = parse_report(os.path.join(out, "grid", f"capture_{corner}.log"))
    limit = ir_scale.DROP_PCT / ir_scale.LOAD_MARGIN
    share = json.load(open(share_file))
    record = {"corner": corner, "power_mw": power_mw, "macro_mw": report["groups"]["Macro"][3] * 1e3,
              "annotated_pct": report["annotated_pct"], "limit_pct": limit, "supply_v": volts,
              "measured_pct": share["highest_pct"], "pulse_pct": share["share_pct"]}
    for net in ("VDD", "VSS"):
        percent, worst_v = drops[net]
        record[net] = percent
        print(f"capture drop on {net} {percent:.2f}% ({worst_v * 1000:.2f} mV of {volts:g} V) at {corner}, "
              f"{power_mw:.3f} mW, share {share['highest_pct']:.2f}%, limit {limit:.2f}%")
    with open(os.path.join(out, "drop.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    verdict = "within" if max(record["VDD"], record["VSS"]) <= limit else "over"
    print(f"capture drop: {verdict} {limit:.2f}% at share {share['highest_pct']:.2f}%")
    return 0


# ------------------------------------------------------------------------------
# Budget table
# ------------------------------------------------------------------------------

def budget(points, limit):
    """Largest measured share within the limit, below which no point is over,
    and the interpolated crossing of a bracketing pair."""
    within = None
    for point in sorted(points, key=lambda item: item["measured_pct"]):
        if max(point["VDD"], point["VSS"]) > limit:
            if within is None:
                return None, None, point
            worst = lambda item: max(item["VDD"], item["VSS"])  # noqa: E731
            crossing = within["measured_pct"] + (point["measured_pct"] - within["measured_pct"]) * \
                (limit - worst(within)) / (worst(point) - worst(within))
            return within, crossing, point
        within = point
    return within, None, None


def command_table(args):
    lines = []
    summary = []
    for part in args.parts:
        folder = os.path.join(args.reports, part)
        points = []
        for path in sorted(glob.glob(os.path.join(folder, "*", "drop.json"))):
            point = json.load(open(path))
            name = os.path.basename(os.path.dirname(path))
            loaded = os.path.join(os.path.dirname(path), "load.json")
            point["asked"] = (f"{json.load(open(loaded))['asked_pct']:g}" if os.path.exists(loaded)
                              else "random")
            point["name"] = name
            points.append(point)
        randoms = []
        for path in sorted(glob.glob(os.path.join(folder, "seeds", "seed_*", "capture_share.json"))):
            randoms.append(json.load(open(path))["highest_pct"])
        for name in args.expect:
            if not os.path.exists(os.path.join(folder, name, "drop.json")):
                fail(f"{part}: no report {os.path.join(folder, name, 'drop.json')}")
        if len(points) < 3:
            fail(f"{part}: {len(points)} measured activities, at least 3 are needed")
            continue
        if not randoms:
            fail(f"{part}: no share of the random loads")
            continue
        limit = points[0]["limit_pct"]
        points.sort(key=lambda item: item["measured_pct"])
        lines += [f"``{part}``", ""]
        widths = (8, 10, 10, 9, 9, 7, 7, 7)
        header = ("Asked", "Measured", "Pulse 1/2", "Power", "Macros", "VDD", "VSS", "Result")
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(f"{title:{width}}" for title, width in zip(header, widths)).rstrip(), rule]
        for point in points:
            result = "Within" if max(point["VDD"], point["VSS"]) <= limit else "Over"
            cells = (point["asked"], f"{point['measured_pct']:.2f}%",
                     "/".join(f"{value:.1f}" for value in point["pulse_pct"]), f"{point['power_mw']:.2f}",
                     f"{point['macro_mw']:.2f}", f"{point['VDD']:.2f}%", f"{point['VSS']:.2f}%", result)
            lines.append("  ".join(f"{cell:{width}}" for cell, width in zip(cells, widths)).rstrip())
        lines += [rule, ""]
        within, crossing, over = budget(points, limit)
        if within is None:
            text = f"no measured share within {limit:.2f}%, the lowest ({over['measured_pct']:.2f}%) is over"
        elif over is None:
            text = f"{within['measured_pct']:.2f}% (every measured share within {limit:.2f}%)"
        else:
            text = (f"{within['measured_pct']:.2f}% measured within {limit:.2f}%, next point "
                    f"{over['measured_pct']:.2f}% over, crossing interpolated at {crossing:.2f}%")
        lines.append(f"budget {part}: {text}")
        lines.append(f"random loads {part}: {len(randoms)} seeds, share {min(randoms):.2f}% to "
                     f"{max(randoms):.2f}%, mean {sum(randoms) / len(randoms):.2f}%")
        lines.append("")
        summary.append((part, within, crossing))
    if failures:
        print(f"capture budget: FAIL, {len(failures)} failures")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"capture budget: {len(summary)} parts in {args.out}")
    return 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def simulation_options(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--activity-options", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1, help="seed of the care places and held inputs")
    parser.add_argument("--share", type=float, required=True, help="asked share of scan flops, in %%")
    parser.add_argument("--tolerance", type=float, default=1.0, help="in points of share")


def main():
    parser = argparse.ArgumentParser(description="Capture loads of a set share and their static drop.")
    commands = parser.add_subparsers(dest="command", required=True)

    load = commands.add_parser("load", help="find and simulate a load of the asked share")
    simulation_options(load)
    load.add_argument("--fill", choices=("0", "1"), default="0")
    load.add_argument("--reference", required=True, help="load whose macro enable bits every load keeps")

    check = commands.add_parser("check", help="simulate a load and hold it to the asked share")
    simulation_options(check)
    check.add_argument("--load", required=True)

    drop = commands.add_parser("drop", help="static drop of one capture activity")
    drop.add_argument("--netlist", required=True)
    drop.add_argument("--def", dest="def_file", required=True)
    drop.add_argument("--parasitics", required=True, help="folder of the sign-off's SPEF of each corner")
    drop.add_argument("--activity", required=True)
    drop.add_argument("--signoff", required=True, help="sign-off configuration with the power sources")
    drop.add_argument("--corner", default="fast")
    drop.add_argument("--tap-size", type=float, default=10.0)
    drop.add_argument("--shell", default="openroad -no_init -no_splash -exit")
    drop.add_argument("--threads", type=int, default=1)
    drop.add_argument("--timeout", type=int, default=1800)

    table = commands.add_parser("table", help="measured points and budget of every part")
    table.add_argument("--reports", required=True)
    table.add_argument("--parts", nargs="+", required=True)
    table.add_argument("--expect", nargs="*", default=[], help="point folders every part must have")
    table.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"load": command_load, "check": command_check, "drop": command_drop, "table": command_table}[
        args.command](args)


if __name__ == "__main__":
    status = main()
    if failures and not status:
        status = 1
    sys.exit(status)
