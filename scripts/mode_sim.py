#!/usr/bin/env python3
# ==============================================================================
# mode_sim.py                   Capture and MBIST activity of a netlist
# ==============================================================================

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402
from kit import SIM_MODELS  # noqa: E402
from shift_sim import read_chains  # noqa: E402

CORE_PERIOD = 7.04
RING_PERIOD = 40.0
TAP_PERIOD = 50.0
RESET_CYCLES = 20

# MBIST request as the Ganga-EQ test and infrastructure document, Section 3.2,
# gives it: the enable bit through IR 1000, then IR 1001 selects the status.
MBIST_ENABLE_IR = "1000"
MBIST_STATUS_IR = "1001"
MBIST_WAIT_TCK = 720
MBIST_CYCLES = 5127

# Capture: launch and capture pulses at the core period after one scan load
CAPTURE_PULSES = 2

HELD_HIGH = ("rst_n", "ring_rst_n", "trst_n")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def declarations(netlist):
    lines = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        bus = f"[{width - 1}:0] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"    {kind:5} {bus}{name};")
    return lines


# ------------------------------------------------------------------------------
# Capture bench
# ------------------------------------------------------------------------------

def capture_bench(path, netlist, chains, seed, loads=None):
    """Loads a random state through the chains at the core period, then gives
    two pulses with scan_en low. Only the pulses are counted. Given loads
    replace the random ones, and the held inputs stay those of the seed."""
    generator = random.Random(seed)
    longest = max(len(chain["cells"]) for chain in chains)
    half = CORE_PERIOD / 2
    inputs = {name: width for name, (direction, width) in netlist.ports.items() if direction == "input"}
    data_inputs = [name for name in sorted(inputs)
                   if name not in ("clk", "ring_clk", "tck", "test_mode", "scan_en", "scan_in") + HELD_HIGH]

    lines = ["`timescale 1ns/1ps", "", "module capture_tb;", ""]
    lines += declarations(netlist)
    lines += [f"    string load [{len(chains)}];"]
    lines += ["", f"    {netlist.top} dut (.*);", ""]

    # state of every scan flop, read from the cells' outputs
    flops = [cell for chain in chains for cell in chain["cells"]]
    lines.append(f"    wire [{len(flops) - 1}:0] flop_state = {{")
    lines += [f"        dut.\\{cell} .Q," for cell in flops[:-1]]
    lines += [f"        dut.\\{flops[-1]} .Q", "    };", "", "    initial begin"]
    lines += ["        clk = 0;", "        ring_clk = 0;", "        tck = 0;", "        test_mode = 1;",
              "        scan_en = 1;", "        scan_in = '0;"]
    lines += [f"        {name} = 1;" for name in HELD_HIGH]
    for name in data_inputs:
        width = inputs[name] or 1
        lines.append(f"        {name} = {width}'h{generator.getrandbits(width):x};")

    # scan load from the seed's own bits, one a chain each cycle
    if loads is None:
        loads = ["".join(generator.choice("01") for _ in range(longest)) for _ in chains]
    for index, bits in enumerate(loads):
        lines.append(f'        load[{index}] = "{bits}";')
    lines.append(f"        for (int cycle = 0; cycle < {longest}; cycle++) begin")
    lines.append(f"            #{half} clk = 1;")
    lines.append("            #1;")
    for index, chain in enumerate(chains):
        lines.append(f'            {chain["in"]} = (load[{index}][cycle] == "1");')
    lines.append(f"            #{half - 1} clk = 0;")
    lines.append("        end")
    lines.append("")
    # capture window, from a falling edge to the falling edge after the last pulse
    lines.append("        #1 scan_en = 0;")
    lines.append(f"        #{half - 1};")
    lines.append('        $display("WINDOW FROM %0.0f", $realtime * 1000);')
    lines.append('        $display("FLOPS 0 %b", flop_state);')

    # Each pulse's state is read half a nanosecond before the next edge, so
    # that the window keeps its length.
    early = round(half - 0.5, 3)
    for pulse in range(1, CAPTURE_PULSES + 1):
        if pulse == 1:
            lines.append(f"        #{half} clk = 1;")
        else:
            lines.append(f"        #{early};")
            lines.append(f'        $display("FLOPS {pulse - 1} %b", flop_state);')
            lines.append("        #0.5 clk = 1;")
        if pulse < CAPTURE_PULSES:
            lines.append(f"        #{half} clk = 0;")
    lines.append(f"        #{early};")
    lines.append(f'        $display("FLOPS {CAPTURE_PULSES} %b", flop_state);')
    lines.append("        #0.5 clk = 0;")
    lines.append('        $display("WINDOW TO %0.0f", $realtime * 1000);')
    lines.append('        $display("CAPTURE DONE");')
    lines.append("        $finish;")
    lines.append("    end")
    lines += ["", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    window_from_ps = round((longest * CORE_PERIOD + half) * 1000)
    return window_from_ps, longest, loads


# ------------------------------------------------------------------------------
# MBIST bench
# ------------------------------------------------------------------------------

def mbist_bench(path, netlist, window_cycles):
    """Resets the block, requests MBIST through the TAP and, with a window
    given, ends that many core cycles after the request. Without one it waits
    as the test document says and reads MBIST_STATUS."""
    lines = ["`timescale 1ns/1ps", "", "module mbist_tb;", ""]
    lines += declarations(netlist)
    lines += ["", f"    {netlist.top} dut (.*);", ""]
    lines += [
        "    longint clk_count = 0;",
        "    always @(posedge clk) clk_count <= clk_count + 1;",
        "",
        f"    initial begin clk = 0; forever #{CORE_PERIOD / 2} clk = ~clk; end",
        f"    initial begin ring_clk = 0; #3.3; forever #{RING_PERIOD / 2} ring_clk = ~ring_clk; end",
        f"    initial begin tck = 0; #11.1; forever #{TAP_PERIOD / 2} tck = ~tck; end",
        "",
        "    task automatic step(logic tms_value, logic tdi_value, output logic tdo_value);",
        "        @(negedge tck);",
        "        tms = tms_value;",
        "        tdi = tdi_value;",
        "        @(posedge tck);",
        "        tdo_value = tdo;",
        "    endtask",
        "",
        "    task automatic move(logic tms_value);",
        "        logic unused;",
        "        step(tms_value, 1'b0, unused);",
        "    endtask",
        "",
        "    task automatic scan(bit instruction, int bits, logic [31:0] shift_in, output logic [31:0] shifted);",
        "        logic out;",
        "        shifted = '0;",
        "        move(1'b1);",
        "        if (instruction)",
        "            move(1'b1);",
        "        move(1'b0);",
        "        move(1'b0);",
        "        for (int i = 0; i < bits; i++) begin",
        "            step(i == bits - 1, shift_in[i], out);",
        "            shifted[i] = out;",
        "        end",
        "        move(1'b1);",
        "        move(1'b0);",
        "    endtask",
        "",
        "    initial begin",
        "        logic [31:0] status;",
        "        longint requested;",
        "        test_mode = 0;",
        "        scan_en = 0;",
        "        scan_in = '0;",
        "        tms = 1;",
        "        tdi = 0;",
        "        smp_valid = 0;",
        "        smp_data = '0;",
        "        bst_start = 0;",
        "        bst_id = '0;",
        "        sym_ready = 1;",
        "        ring_in = '0;",
        "        rst_n = 0;",
        "        ring_rst_n = 0;",
        "        trst_n = 0;",
        f"        repeat ({RESET_CYCLES}) @(posedge tck);",
        "        rst_n = 1;",
        "        ring_rst_n = 1;",
        "        trst_n = 1;",
        f"        repeat ({RESET_CYCLES}) @(posedge tck);",
        "        repeat (5) move(1'b1);",
        "        move(1'b0);",
        f"        scan(1'b1, 4, 32'b{MBIST_ENABLE_IR}, status);",
        "        scan(1'b0, 1, 32'd1, status);",
        "        requested = clk_count;",
        '        $display("WINDOW FROM %0.0f", $realtime * 1000);',
    ]
    if window_cycles:
        lines += [
            f"        wait (clk_count == requested + {window_cycles});",
            '        $display("WINDOW TO %0.0f", $realtime * 1000);',
        ]
    else:
        lines += [
            f"        scan(1'b1, 4, 32'b{MBIST_STATUS_IR}, status);",
            f"        repeat ({MBIST_WAIT_TCK}) move(1'b0);",
            "        scan(1'b0, 32, 32'd0, status);",
            '        $display("MBIST_STATUS %08h", status);',
        ]
    lines += ['        $display("MBIST DONE");', "        $finish;", "    end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def simulate(command, log, timeout):
    print(f"simulate: {command}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s, see {log}")
        return ""
    except FileNotFoundError as error:
        fail(f"simulator not found: {error}")
        return ""
    output = open(log).read()
    if status != 0:
        fail(f"simulator exited with {status}, see {log}")
    return output


def window(output, log):
    start = re.search(r"^WINDOW FROM (\d+)", output, re.M)
    end = re.search(r"^WINDOW TO (\d+)", output, re.M)
    if not start or not end:
        fail(f"no window in {log}")
        return None, None
    return int(start.group(1)), int(end.group(1))


def file_list(out, netlist_path, bench):
    path = os.path.join(out, f"{os.path.splitext(os.path.basename(bench))[0]}.f")
    with open(path, "w") as handle:
        handle.write("\n".join(SIM_MODELS + [os.path.abspath(netlist_path), os.path.abspath(bench)]) + "\n")
    return path


def read_load(path, chains):
    """One line of 0 and 1 a chain, in the order the bits go in."""
    if not os.path.exists(path):
        fail(f"no scan load {path}")
        return None
    loads = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    longest = max(len(chain["cells"]) for chain in chains)
    if len(loads) != len(chains):
        fail(f"{path} holds {len(loads)} chain loads, the chains are {len(chains)}")
        return None
    for index, bits in enumerate(loads):
        if len(bits) != longest or set(bits) - set("01"):
            fail(f"{path}: load {index} is not {longest} bits of 0 and 1")
            return None
    return loads


def capture_share(output, chains, log):
    """Scan flops whose state changes at each pulse, from the bench's reads
    before, between and after the pulses."""
    states = dict(re.findall(r"^FLOPS (\d+) ([01xzXZ]+)$", output, re.M))
    flops = sum(len(chain["cells"]) for chain in chains)
    if len(states) != CAPTURE_PULSES + 1 or any(len(state) != flops for state in states.values()):
        fail(f"no state of the {flops} scan flops at every pulse in {log}")
        return None
    unknown = sum(1 for bit in states["0"] if bit not in "01")
    if unknown:
        fail(f"{unknown} scan flops unknown after the load, see {log}")
    changed = []
    for pulse in range(1, CAPTURE_PULSES + 1):
        before, after = states[str(pulse - 1)], states[str(pulse)]
        changed.append(sum(1 for old, new in zip(before, after) if old != new))
    return {"flops": flops, "changed": changed, "unknown_after_load": unknown,
            "share_pct": [100.0 * count / flops for count in changed],
            "highest_pct": 100.0 * max(changed) / flops}


def run_capture(args, netlist):
    chains = read_chains(args.chains)
    if len(chains) != 8:
        fail(f"{len(chains)} chains in {args.chains}, not 8")
        return
    loads = None
    if args.load:
        loads = read_load(args.load, chains)
        if loads is None:
            return
    bench = os.path.join(args.out, "capture_tb.sv")
    start_ps, longest, loads = capture_bench(bench, netlist, chains, args.seed, loads)
    with open(os.path.join(args.out, "capture_load.txt"), "w") as handle:
        handle.write(f"# {'load ' + args.load if args.load else f'random load of seed {args.seed}'}\n")
        handle.write("\n".join(loads) + "\n")
    command = args.simulate.format(files=file_list(args.out, args.netlist, bench), top="capture_tb")
    command += " " + args.activity_options.format(activity=args.activity, scope="capture_tb.dut", start=start_ps)
    log = os.path.join(args.out, "capture_sim.log")
    output = simulate(command, log, args.timeout)
    if "CAPTURE DONE" not in output:
        fail(f"the capture bench did not finish, see {log}")
        return
    begin, end = window(output, log)
    if begin is not None and begin != start_ps:
        fail(f"the window starts at {begin} ps, the activity at {start_ps} ps")
    print(f"capture: scan load of {longest} cycles, {CAPTURE_PULSES} pulses at {CORE_PERIOD:g} ns counted "
          f"from {start_ps} ps")
    share = capture_share(output, chains, log)
    if share is None:
        return
    for pulse, (count, percent) in enumerate(zip(share["changed"], share["share_pct"]), 1):
        print(f"capture: pulse {pulse} changes {count} of {share['flops']} scan flops ({percent:.2f}%)")
    print(f"capture share {share['highest_pct']:.2f}% of scan flops at the busier pulse, "
          f"{'load ' + args.load if args.load else f'random load of seed {args.seed}'}")
    share.update(seed=args.seed, load=args.load or "random")
    with open(os.path.join(args.out, "capture_share.json"), "w") as handle:
        json.dump(share, handle, indent=1)


def run_mbist(args, netlist):
    bench = os.path.join(args.out, "mbist_check_tb.sv")
    mbist_bench(bench, netlist, 0)
    command = args.simulate.format(files=file_list(args.out, args.netlist, bench), top="mbist_tb")
    log = os.path.join(args.out, "mbist_check.log")
    output = simulate(command, log, args.timeout)
    status = re.search(r"^MBIST_STATUS ([0-9a-fA-Fxz]{8})", output, re.M)
    if not status or not re.fullmatch(r"[0-9a-fA-F]{8}", status.group(1)):
        fail(f"no known MBIST_STATUS in {log}")
        return
    word = int(status.group(1), 16)
    cycles = (word >> 16) & 0x1FFF
    if word & 0x7 != 0b110 or (word >> 5) & 0x3FF:
        fail(f"MBIST_STATUS {word:08x}: busy, done, pass {word & 7:03b}, fail bits {(word >> 5) & 0x3FF:03x}")
    if cycles != MBIST_CYCLES:
        fail(f"MBIST ran {cycles} core cycles, the test document gives {MBIST_CYCLES}")
    request = re.search(r"^WINDOW FROM (\d+)", output, re.M)
    if not request:
        fail(f"no request time in {log}")
    if failures:
        return
    begin = int(request.group(1))
    print(f"mbist: MBIST_STATUS {word:08x}, done and passed in {cycles} core cycles, requested at {begin} ps")

    bench = os.path.join(args.out, "mbist_tb.sv")
    mbist_bench(bench, netlist, cycles)
    command = args.simulate.format(files=file_list(args.out, args.netlist, bench), top="mbist_tb")
    command += " " + args.activity_options.format(activity=args.activity, scope="mbist_tb.dut", start=begin)
    log = os.path.join(args.out, "mbist_sim.log")
    output = simulate(command, log, args.timeout)
    if "MBIST DONE" not in output:
        fail(f"the MBIST window run did not finish, see {log}")
        return
    start, end = window(output, log)
    if start is not None and start != begin:
        fail(f"the window run requested MBIST at {start} ps, the check run at {begin} ps")
    if start is not None:
        print(f"mbist: activity from {start} to {end} ps, {cycles} core cycles of the March test")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Activity of the capture or the MBIST mode on a netlist.")
    parser.add_argument("--mode", choices=("capture", "mbist"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="scan chain file, for capture")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--activity-options", required=True, help="simulator options with {activity}, {scope}, "
                        "{start}")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--load", help="scan load to use in capture instead of the seed's random one")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(args.activity):
        os.remove(args.activity)
    netlist = Netlist(args.netlist)
    if args.mode == "capture":
        if not args.chains:
            fail("capture needs the scan chain file")
        else:
            run_capture(args, netlist)
    else:
        run_mbist(args, netlist)
    if not failures and not os.path.exists(args.activity):
        fail(f"no activity file {args.activity}")
    if failures:
        print(f"{args.mode} simulation: FAIL, {len(failures)} failures")
        return 1
    print(f"{args.mode} simulation: PASS, activity in {args.activity}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
