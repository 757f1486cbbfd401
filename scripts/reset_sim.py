#!/usr/bin/env python3
# ==============================================================================
# reset_sim.py                  Four-state reset simulation of a netlist
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402
from kit import SIM_MODELS  # noqa: E402

CONTROL_OUTPUTS = ("sym_valid", "ring_out", "tdo", "scan_out")
CLOCKS = {"clk": 7.04, "ring_clk": 40.0, "tck": 50.0}
RESETS = ("rst_n", "ring_rst_n", "trst_n")

# Pins that select a macro for an access. With every reset held they must
# read 0 from the first nanosecond on, and after release they must be known.
MACRO_ENABLES = ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN",
                 "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
                 "B_BIST_EN", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN")

# Inputs held through the run: functional mode, the ring idle, the TAP in
# Test-Logic-Reset, the decoder not ready and no samples or strobes
HELD = {"test_mode": 0, "scan_en": 0, "tms": 1}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ------------------------------------------------------------------------------
# Bad copy
# ------------------------------------------------------------------------------

def drop_reset(netlist_path, netlist, port, out_dir):
    """Copy of the netlist in which the flop behind a port or macro pin has no reset."""
    if "/" in port:
        instance, pin = port.rsplit("/", 1)
        if instance not in netlist.cells or netlist.net(instance, pin) is None:
            raise SystemExit(f"reset simulation: no pin {port}")
        net = netlist.net(instance, pin)
    else:
        net = netlist.source(port)
    for _ in range(16):
        driver = netlist.drive(net)
        if not driver:
            break
        master, pins = netlist.cells[driver[0]]
        if "RESET_B" in pins:
            break
        if not master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            raise SystemExit(f"reset simulation: {port} is not driven by a flop through buffers")
        net = pins["A"]
    if not driver or "RESET_B" not in netlist.cells[driver[0]][1]:
        raise SystemExit(f"reset simulation: no flop drives {port}")
    flop = driver[0]
    text = open(netlist_path).read()
    escaped = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_]\w*", flop) else re.escape(flop)
    match = re.search(rf"{escaped}\s*\((.*?)\);", text, re.S)
    pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(1))
    text = text[:match.start(1)] + pins + text[match.end(1):]
    path = os.path.join(out_dir, "no_reset_netlist.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bad copy: reset of {flop}, behind {port}, tied off in {path}")
    return path


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def write_bench(path, netlist, gates, enables, release_ns, end_ns, settle_ns):
    controls = [bit for bit in netlist.port_bits("output") if bit.split("[")[0] in CONTROL_OUTPUTS]
    probes = controls + [f"{gate}/GATE" for gate in gates] + enables
    lines = ["`timescale 1ns/1ps", "", "module reset_tb;", ""]
    for name, (direction, width) in sorted(netlist.ports.items()):
        bus = f"[{width - 1}:0] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"    {kind:5} {bus}{name};")
    lines.append("")
    lines.append(f"    int unknown [{len(probes)}];")
    lines.append(f"    real first [{len(probes)}];")
    lines.append(f"    logic [{len(probes) - 1}:0] probe;")
    lines.append(f"    int selected [{len(enables)}];")
    lines.append(f"    real first_selected [{len(enables)}];")
    lines.append("")
    lines.append(f"    {netlist.top} dut (.*);")
    lines.append("")
    for index, bit in enumerate(controls):
        lines.append(f"    assign probe[{index}] = {bit};")
    for offset, gate in enumerate(gates):
        lines.append(f"    assign probe[{len(controls) + offset}] = dut.\\{gate} .GATE;")
    for offset, enable in enumerate(enables):
        instance, pin = enable.rsplit("/", 1)
        lines.append(f"    assign probe[{len(controls) + len(gates) + offset}] = dut.\\{instance} .{pin};")
    lines.append("")

    # Clocks
    for clock, period in CLOCKS.items():
        lines.append(f"    always #{period / 2:.3f} {clock} = ~{clock};")
    lines.append("")

    # Stimulus
    lines.append("    initial begin")
    for name, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input":
            lines.append(f"        {name} = {HELD.get(name, 0)};")
    lines.append(f"        for (int index = 0; index < {len(probes)}; index++) begin")
    lines.append("            unknown[index] = 0;")
    lines.append("            first[index] = -1.0;")
    lines.append("        end")
    lines.append(f"        for (int index = 0; index < {len(enables)}; index++) begin")
    lines.append("            selected[index] = 0;")
    lines.append("            first_selected[index] = -1.0;")
    lines.append("        end")
    lines.append(f"        #{release_ns};")
    for reset in RESETS:
        lines.append(f"        {reset} = 1;")
    lines.append(f"        #{end_ns - release_ns};")
    for index, probe in enumerate(probes):
        lines.append(f'        $display("PROBE {probe} %0d %0.3f", unknown[{index}], first[{index}]);')
    for index, enable in enumerate(enables):
        lines.append(f'        $display("HELD {enable} %0d %0.3f", selected[{index}], first_selected[{index}]);')
    lines.append('        $display("RESET DONE");')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")

    # Sampling at the falling edge of clk, once every reset has acted
    lines.append("    always @(negedge clk) begin")
    lines.append(f"        if ($realtime > {settle_ns}) begin")
    lines.append(f"            for (int index = 0; index < {len(probes)}; index++) begin")
    lines.append("                if ($isunknown(probe[index])) begin")
    lines.append("                    if (unknown[index] == 0) first[index] = $realtime;")
    lines.append("                    unknown[index]++;")
    lines.append("                end")
    lines.append("            end")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    # Macro enables while the resets are held, every nanosecond from the
    # first, so that a flop without its reset shows before its first clock
    base = len(controls) + len(gates)
    lines.append("    initial begin")
    lines.append("        #1;")
    lines.append(f"        while ($realtime < {release_ns}) begin")
    lines.append(f"            for (int index = 0; index < {len(enables)}; index++) begin")
    lines.append(f"                if (probe[{base} + index] !== 1'b0) begin")
    lines.append("                    if (selected[index] == 0) first_selected[index] = $realtime;")
    lines.append("                    selected[index]++;")
    lines.append("                end")
    lines.append("            end")
    lines.append("            #1;")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return controls, probes


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-reset", help="file naming an output whose flop loses its reset in a copy")
    parser.add_argument("--release-ns", type=float, default=500.0)
    parser.add_argument("--end-ns", type=float, default=2500.0)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist_path = args.netlist
    netlist = Netlist(netlist_path)
    if args.drop_reset:
        port = open(args.drop_reset).read().split()[0]
        netlist_path = drop_reset(netlist_path, netlist, port, args.out)
        netlist = Netlist(netlist_path)
    missing = [name for name in CONTROL_OUTPUTS + tuple(CLOCKS) + RESETS if name not in netlist.ports]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    gates = sorted(name for name, (master, _) in netlist.cells.items() if master.startswith("sg13g2_slgcp"))
    macros = sorted(name for name, (master, _) in netlist.cells.items() if master.startswith("RM_IHPSG13_"))
    enables = [f"{macro}/{pin}" for macro in macros for pin in MACRO_ENABLES
               if netlist.net(macro, pin) is not None]
    if len(macros) != 10:
        fail(f"the netlist has {len(macros)} macros against 10")

    # Every reset has acted two periods of the slowest clock after time 0.
    settle_ns = 2 * max(CLOCKS.values())
    bench = os.path.join(args.out, "reset_tb.sv")
    controls, probes = write_bench(bench, netlist, gates, enables, args.release_ns, args.end_ns, settle_ns)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(SIM_MODELS + [os.path.abspath(netlist_path), os.path.abspath(bench)]) + "\n")

    command = args.simulate.format(files=file_list, top="reset_tb")
    log = os.path.join(args.out, "reset_sim.log")
    print(f"simulate: {command}")
    status = None
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    except FileNotFoundError as error:
        fail(f"simulator not found: {error}")

    output = open(log).read() if os.path.exists(log) else ""
    if status is not None and status != 0:
        fail(f"simulator exited with {status}, see {log}")
    if "RESET DONE" not in output:
        fail(f"the bench did not finish, see {log}")
    results = {name: (int(count), float(time))
               for name, count, time in re.findall(r"^PROBE (\S+) (\d+) (-?[\d.]+)$", output, re.M)}
    unknown_outputs = 0
    for probe in probes:
        if probe not in results:
            fail(f"{probe}: no result in {log}")
            continue
        count, time = results[probe]
        kind = "clock-gate enable" if probe.endswith("/GATE") else "macro enable" if "/" in probe else "output"
        if count:
            fail(f"{kind} {probe} unknown at {count} samples, first at {time:.2f} ns "
                 f"(resets released at {args.release_ns:g} ns)")
            unknown_outputs += 1
    held = {name: (int(count), float(time))
            for name, count, time in re.findall(r"^HELD (\S+) (\d+) (-?[\d.]+)$", output, re.M)}
    for enable in enables:
        if enable not in held:
            fail(f"{enable}: no result while the resets are held, see {log}")
            continue
        count, time = held[enable]
        if count:
            fail(f"macro enable {enable} asserted or unknown at {count} samples with every reset held, "
                 f"first at {time:.2f} ns")
    print(f"checked {len(controls)} control output bits, {len(gates)} clock-gate enables and {len(enables)} "
          f"macro enables at every falling clk edge from {settle_ns:g} to {args.end_ns:g} ns, and the macro "
          f"enables every nanosecond from 1 to {args.release_ns:g} ns with every reset held")

    if failures:
        print(f"reset simulation: FAIL, {len(failures)} failures, {unknown_outputs} of {len(probes)} "
              f"signals unknown after reset")
        return 1
    print(f"reset simulation: PASS, none of {len(probes)} control outputs, clock-gate and macro enables "
          f"is unknown after reset, and no macro is selected while the resets are held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
