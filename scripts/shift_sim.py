#!/usr/bin/env python3
# ==============================================================================
# shift_sim.py                  Scan shift simulation of every chain
# ==============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import SIM_MODELS  # noqa: E402
from netlist import Netlist, clock_root  # noqa: E402

HELD = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1, "trst_n": 1}
FLUSH = "0011"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

def read_chains(path):
    chains = []
    text = open(path).read()
    for match in re.finditer(r'ScanChain "(\w+)" \{(.*?)\n  \}', text, re.S):
        body = match.group(2)
        length = int(re.search(r"ScanLength (\d+);", body).group(1))
        scan_in = re.search(r'ScanIn "([^"]+)";', body).group(1)
        scan_out = re.search(r'ScanOut "([^"]+)";', body).group(1)
        cells = re.findall(r'^\s+"([^"]+)"\s*$', body.split("ScanCells", 1)[1], re.M)
        chains.append({"name": match.group(1), "length": length, "in": scan_in, "out": scan_out, "cells": cells})
    return chains


# ------------------------------------------------------------------------------
# Expected shift delay
# ------------------------------------------------------------------------------

def shift_delay(edges):
    """Rising clock edges from scan_in to scan_out. scan_in changes just after
    a rising edge, and scan_out is sampled just before one, so a falling-edge
    flop ahead of a rising one takes no edge of its own."""
    time = 0.0
    for falling in edges:
        if falling:
            time = int(time - 0.5) + 1.5 if time >= 0.5 else 0.5
        else:
            time = int(time) + 1
    return int(time)


def chain_edges(netlist, chain):
    edges = []
    for cell in chain["cells"]:
        if cell not in netlist.cells:
            fail(f"{chain['name']}: {cell} is not in the netlist")
            return None
        root, inversions = clock_root(netlist, netlist.net(cell, "CLK"), HELD)
        if root != "clk":
            fail(f"{chain['name']}: {cell} is clocked from {root} in shift, not from clk")
            return None
        edges.append(inversions % 2 == 1)
    return edges


# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------

def cut_chain(netlist_path, chains, cut_file, out_dir):
    words = open(cut_file).read().split()
    chain_name, position = words[0], int(words[1])
    chain = next(chain for chain in chains if chain["name"] == chain_name)
    cell = chain["cells"][position]
    text = open(netlist_path).read()
    escaped = re.escape("\\" + cell + " ") if not re.fullmatch(r"[A-Za-z_]\w*", cell) else re.escape(cell)
    match = re.search(rf"{escaped}\s*\((.*?)\);", text, re.S)
    if not match or ".SCD(" not in match.group(1):
        raise SystemExit(f"shift simulation: no SCD pin on {cell}")
    pins = re.sub(r"\.SCD\([^)]*\)", ".SCD()", match.group(1))
    text = text[:match.start(1)] + pins + text[match.end(1):]
    path = os.path.join(out_dir, "cut_netlist.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"cut: scan input of {cell}, flop {position} of {chain_name}, opened in {path}")
    return path


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def write_bench(path, netlist, patterns, period, scan_ports):
    count = len(patterns)
    cycles = len(patterns[0])
    half = period / 2
    lines = ["`timescale 1ns/1ps", "", "module shift_tb;", ""]
    for name, (direction, width) in sorted(netlist.ports.items()):
        bus = f"[{width - 1}:0] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"    {kind:5} {bus}{name};")
    lines.append("")
    lines.append(f"    string pattern [{count}];")
    lines.append(f"    string result  [{count}];")
    lines.append("")
    lines.append(f"    {netlist.top} dut (.*);")
    lines.append("")
    lines.append("    initial begin")
    for name, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input" and name not in ("scan_in",):
            value = HELD.get(name, 0)
            lines.append(f"        {name} = {value};")
    lines.append("        scan_in = '0;")
    for index, pattern in enumerate(patterns):
        lines.append(f'        pattern[{index}] = "{pattern}";')
        lines.append(f'        result[{index}]  = "";')
    lines.append(f"        #{half};")
    lines.append(f"        for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("            clk = 1;")
    lines.append("            #2;")
    for index, (port_in, _) in enumerate(scan_ports):
        lines.append(f"            {port_in} = (pattern[{index}][cycle] == \"1\");")
    lines.append(f"            #{half - 2} clk = 0;")
    lines.append(f"            #{half - 1};")
    lines.append("            for (int chain = 0; chain < %d; chain++) begin" % count)
    lines.append("                logic bit_value;")
    lines.append("                case (chain)")
    for index, (_, port_out) in enumerate(scan_ports):
        lines.append(f"                    {index}: bit_value = {port_out};")
    lines.append("                    default: bit_value = 1'bx;")
    lines.append("                endcase")
    lines.append('                result[chain] = {result[chain], (bit_value === 1\'b1) ? "1" : '
                 '(bit_value === 1\'b0) ? "0" : "x"};')
    lines.append("            end")
    lines.append("            #1;")
    lines.append("        end")
    lines.append(f"        for (int chain = 0; chain < {count}; chain++)")
    lines.append('            $display("CHAIN %0d %s", chain, result[chain]);')
    lines.append('        $display("SHIFT DONE");')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

def analyse(chain, sent, seen, expected, flush_cycles):
    """Finds the delay at which scan_out repeats scan_in and checks it."""
    name = chain["name"]
    cycles = len(sent)
    best = None
    for delay in range(cycles - flush_cycles):
        window = range(delay, cycles)
        if all(seen[index] == sent[index - delay] for index in window):
            best = delay
            break
    if best is None:
        known = seen[expected:]
        unknown = known.count("x")
        wrong = sum(1 for index in range(expected, cycles) if seen[index] != sent[index - expected])
        fail(f"{name}: scan_out never repeats scan_in; at the expected delay of {expected} cycles "
             f"{wrong} of {cycles - expected} bits differ, {unknown} unknown")
        return
    if best != expected:
        fail(f"{name}: shifts through {best} cycles, the chain file lists {chain['length']} flops "
             f"({expected} cycles expected)")
        return
    print(f"{name}: {chain['length']} flops, {best} cycles from {chain['in']} to {chain['out']}, "
          f"flush and {cycles - flush_cycles} random bits out intact")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shifts a flush and a random pattern through every scan chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", help="file naming a chain and flop whose scan input is opened in a copy")
    parser.add_argument("--activity", help="activity file of the random shift, for the power estimate")
    parser.add_argument("--activity-options", default="", help="simulator options with {activity}, {scope}, {start}")
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    if len(chains) != 8:
        fail(f"{len(chains)} chains in {args.chains}, not 8")
    if not chains:
        print(f"shift simulation: FAIL, {len(failures)} failures")
        return 1
    netlist_path = args.netlist
    if args.cut:
        netlist_path = cut_chain(args.netlist, chains, args.cut, args.out)
    netlist = Netlist(netlist_path)

    # Chain lengths and clock edges from the chain file and the netlist
    lengths = [len(chain["cells"]) for chain in chains]
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            fail(f"{chain['name']}: ScanLength {chain['length']} but {len(chain['cells'])} cells listed")
    if max(lengths) - min(lengths) > 1:
        fail(f"chains of {min(lengths)} to {max(lengths)} flops, not balanced within one")
    expected = []
    for chain in chains:
        edges = chain_edges(netlist, chain)
        expected.append(shift_delay(edges) if edges is not None else chain["length"])
    flops = [name for name, (master, _) in netlist.cells.items() if master.startswith("sg13g2_sdf")]
    listed = {cell for chain in chains for cell in chain["cells"]}
    if set(flops) - listed:
        fail(f"{len(set(flops) - listed)} scan flops of the netlist are on no chain")

    # Flush first, then random bits, long enough to come out of every chain
    longest = max(lengths)
    flush_cycles = longest + 8
    random_cycles = 2 * longest + 8
    generator = random.Random(args.seed)
    patterns = []
    for _ in chains:
        flush = (FLUSH * (flush_cycles // len(FLUSH) + 1))[:flush_cycles]
        patterns.append(flush + "".join(generator.choice("01") for _ in range(random_cycles)))
    scan_ports = [(chain["in"], chain["out"]) for chain in chains]

    bench = os.path.join(args.out, "shift_tb.sv")
    write_bench(bench, netlist, patterns, args.period, scan_ports)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(SIM_MODELS + [os.path.abspath(netlist_path), os.path.abspath(bench)]) + "\n")

    command = args.simulate.format(files=file_list, top="shift_tb")
    if args.activity:
        start_ps = round((flush_cycles + longest) * args.period * 1000)
        command += " " + args.activity_options.format(activity=args.activity, scope="shift_tb.dut", start=start_ps)
    log = os.path.join(args.out, "shift_sim.log")
    print(f"simulate: {command}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
        status = None
    except FileNotFoundError as error:
        fail(f"simulator not found: {error}")
        status = None

    output = open(log).read() if os.path.exists(log) else ""
    results = dict(re.findall(r"^CHAIN (\d+) ([01x]+)$", output, re.M))
    if status is not None and status != 0:
        fail(f"simulator exited with {status}, see {log}")
    if "SHIFT DONE" not in output:
        fail(f"the bench did not finish, see {log}")
    for index, chain in enumerate(chains):
        if str(index) not in results:
            fail(f"{chain['name']}: no result in {log}")
            continue
        seen = results[str(index)]
        if len(seen) != len(patterns[index]):
            fail(f"{chain['name']}: {len(seen)} samples for {len(patterns[index])} cycles")
            continue
        analyse(chain, patterns[index], seen, expected[index], flush_cycles)
    if args.activity and not os.path.exists(args.activity):
        fail(f"no activity file {args.activity}")

    cycles = len(patterns[0])
    if failures:
        print(f"shift simulation: FAIL, {len(failures)} failures over {len(chains)} chains")
        return 1
    print(f"shift simulation: PASS, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
          f"shift {cycles} cycles at {args.period:g} ns intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
