#!/usr/bin/env python3
# ==============================================================================
# reset_start.py                Registers after a reset held from time 0
# ==============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, constant_value  # noqa: E402
from kit import KIT, SIM_MODELS  # noqa: E402

CELL_MODELS = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
UDP_MODELS = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"

CLOCKS = {"clk": 7.04, "ring_clk": 40.0, "tck": 50.0}
HELD = {"test_mode": 0, "scan_en": 0, "tms": 1}

# Minimum reset length of each domain, in cycles of its clock
RESET_CYCLES = {"rst_n": ("clk", 4), "ring_rst_n": ("ring_clk", 4), "trst_n": ("tck", 2)}

# Register kind as synthesis names it, such as $_DFF_PN0_ or $_SDFF_PP0_:
# synchronous or not, clock and reset polarity, reset value
KIND = re.compile(r"\$_(S?)DFF(?:C?E)?_([PN])([PN])([01])[PN]?_$")

STARTS = ("x", "zeros", "ones", "random1", "random2", "random3")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

def registers(netlist):
    """Checked flops as (name, kind, value), and the plain flops."""
    checked, plain = [], []
    for name, (master, pins) in sorted(netlist.cells.items()):
        if "CLK" not in pins or "D" not in pins:
            continue
        kind = KIND.search(name)
        tied = "RESET_B" not in pins or constant_value(netlist, pins["RESET_B"], {}) == 1
        if kind and not kind.group(1) and tied:
            fail(f"{name} has an asynchronous reset in its name, but its RESET_B pin is tied high")
        if not tied or (kind and not kind.group(1)):
            # The cell clears to 0, so a register that resets to 1 is held inverted.
            checked.append((name, "asynchronous", 0))
        elif kind:
            checked.append((name, "synchronous", int(kind.group(4))))
        else:
            plain.append(name)
    return checked, plain


def tie_reset(netlist_path, instance, out_dir):
    """Copy of the netlist with the RESET_B pin of one flop tied high."""
    text = open(netlist_path).read()
    pattern = re.escape("\\" + instance + " ") if not re.fullmatch(r"[A-Za-z_]\w*", instance) else re.escape(instance)
    match = re.search(rf"{pattern}\s*\((.*?)\);", text, re.S)
    if not match or ".RESET_B(" not in match.group(1):
        raise SystemExit(f"reset start: no flop {instance} with a RESET_B pin")
    pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(1))
    path = os.path.join(out_dir, "tied_reset_netlist.v")
    with open(path, "w") as handle:
        handle.write(text[:match.start(1)] + pins + text[match.end(1):])
    print(f"bad copy: RESET_B of {instance} tied high in {path}")
    return path


# ------------------------------------------------------------------------------
# Start states
# ------------------------------------------------------------------------------

# A sequential table cannot be given a state from outside it, so every
# stateful cell gets two copies of its kit model, one whose table starts at 0
# and one at 1, and each instance of the netlist copy takes one of them.
def start_models(masters, path):
    primitives = {match.group(1): match.group(0) for match in
                  re.finditer(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", open(UDP_MODELS).read(), re.S | re.M)}
    stored = {}
    for name, text in primitives.items():
        output = re.search(r"\boutput\s+(\w+)\s*;", text).group(1)
        if re.search(rf"\breg\s+{output}\s*;", text):
            stored[name] = output
    cells = open(CELL_MODELS).read()
    lines = ["`timescale 1ns/10ps", ""]
    started, tables = set(), set()
    for master in sorted(masters):
        module = re.search(rf"^module\s+{master}\s*\(.*?^endmodule", cells, re.S | re.M)
        used = [name for name in stored if module and re.search(rf"^\s*{name}\s*\(", module.group(0), re.M)]
        if not used:
            continue
        started.add(master)
        tables.update(used)
        for value in (0, 1):
            text = re.sub(rf"^module\s+{master}\b", f"module {master}_start{value}", module.group(0), flags=re.M)
            for name in used:
                text = re.sub(rf"^(\s*){name}(\s*\()", rf"\g<1>{name}_start{value}\2", text, flags=re.M)
            lines += [text, ""]
    for name in sorted(tables):
        for value in (0, 1):
            text = re.sub(rf"^primitive\s+{name}\b", f"primitive {name}_start{value}", primitives[name], flags=re.M)
            text = re.sub(r"^(\s*)table\b", rf"\1initial {stored[name]} = 1'b{value};\n\n\1table", text, flags=re.M)
            lines += [text, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return started


def start_netlist(netlist_path, masters, start, path):
    """Copy of the netlist whose stateful cells start as start says."""
    draw = random.Random(int(start[len("random"):])) if start.startswith("random") else None
    fixed = {"zeros": 0, "ones": 1}.get(start)
    instance = re.compile(rf"^(\s*)({'|'.join(sorted(masters))})(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)

    drawn = {}

    def choose(match):
        value = fixed if draw is None else draw.getrandbits(1)
        drawn[match.group(4).lstrip("\\")] = str(value)
        return f"{match.group(1)}{match.group(2)}_start{value}{match.group(3)}{match.group(4)}{match.group(5)}"

    text = instance.sub(choose, open(netlist_path).read())
    with open(path, "w") as handle:
        handle.write(text)
    return drawn


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def reference(name):
    return f"dut.\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else f"dut.{name}"


def write_bench(path, netlist, checked, plain, first_ns, end_ns):
    count = len(checked)
    lines = ["`timescale 1ns/1ps", "", "module reset_start_tb;", ""]

    # Ports, held from time 0 as the top-level testbench holds them
    for name, (direction, width) in sorted(netlist.ports.items()):
        bus = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            lines.append(f"    logic {bus}{name} = {HELD.get(name, 0)};")
        else:
            lines.append(f"    wire  {bus}{name};")
    lines += ["", f"    {netlist.top} dut (.*);", ""]
    for clock, period in CLOCKS.items():
        lines.append(f"    always #{period / 2:.3f} {clock} = ~{clock};")
    lines.append("")

    # Register state
    expected = "".join(str(value) for _, _, value in reversed(checked))
    clears = "".join("1" if kind == "asynchronous" else "0" for _, kind, _ in reversed(checked))
    lines += [f"    localparam logic [{count - 1}:0] EXPECTED = {count}'b{expected};",
              f"    localparam logic [{count - 1}:0] CLEARED = {count}'b{clears};",
              f"    logic [{count - 1}:0] state;",
              f"    logic [{count - 1}:0] reset_pin;",
              f"    logic [{len(plain) - 1}:0] plain;"]
    for index, (name, kind, _) in enumerate(checked):
        lines.append(f"    assign state[{index}] = {reference(name)}.Q;")
        lines.append(f"    assign reset_pin[{index}] = " +
                     (f"{reference(name)}.RESET_B;" if kind == "asynchronous" else "1'b0;"))
    for index, name in enumerate(plain):
        lines.append(f"    assign plain[{index}] = {reference(name)}.Q;")
    lines.append("")

    lines += ["    task automatic sample(string moment, bit clocked);",
              "        int wrong = 0;",
              f"        for (int index = 0; index < {count}; index++) begin",
              "            if (!clocked && !CLEARED[index]) continue;",
              "            if (state[index] !== EXPECTED[index] || (CLEARED[index] && reset_pin[index] !== 1'b0)) begin",
              '                $display("WRONG %s %0d %b %b", moment, index, state[index], reset_pin[index]);',
              "                wrong++;",
              "            end",
              "        end",
              '        $display("SAMPLE %s %0.3f %0d", moment, $realtime, wrong);',
              "    endtask",
              "",
              "    initial begin",
              f"        #{first_ns};",
              '        sample("first", 1\'b0);',
              '        $display("PLAIN FIRST %b", plain);',
              f"        #{end_ns - first_ns};",
              '        sample("end", 1\'b1);',
              f'        $display("PLAIN UNKNOWN %0d", $countbits(plain, 1\'bx, 1\'bz));',
              '        $display("RESET START DONE");',
              "        $finish;",
              "    end",
              "",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run_start(args, netlist_path, netlist, checked, plain, masters, start, first_ns, end_ns):
    out = os.path.join(args.out, start)
    os.makedirs(out, exist_ok=True)
    files = list(SIM_MODELS)
    drawn = {}
    if start != "x":
        models = os.path.join(out, "start_models.v")
        started = start_models(masters, models)
        copy = os.path.join(out, "netlist.v")
        drawn = start_netlist(netlist_path, started, start, copy)
        files += [models, copy]
        print(f"start {start}: {len(drawn)} stateful cells of {', '.join(sorted(started))} given a start state")
    else:
        files.append(os.path.abspath(netlist_path))
    bench = os.path.join(out, "reset_start_tb.sv")
    write_bench(bench, netlist, checked, plain, first_ns, end_ns)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [os.path.abspath(bench)]) + "\n")

    command = args.simulate.format(files=file_list, top="reset_start_tb")
    log = os.path.join(out, "reset_start.log")
    print(f"simulate: {command}")
    status = None
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"start {start}: simulation timed out after {args.timeout} s")
    except FileNotFoundError as error:
        fail(f"start {start}: simulator not found: {error}")
    output = open(log).read() if os.path.exists(log) else ""
    if status:
        fail(f"start {start}: simulator exited with {status}, see {log}")
    if "RESET START DONE" not in output:
        fail(f"start {start}: the bench did not finish, see {log}")
        return

    moments = {"first": f"at {first_ns:g} ns, before any clock edge", "end": f"at {end_ns:g} ns"}
    for moment, index, value, pin in re.findall(r"^WRONG (\w+) (\d+) (\S) (\S)$", output, re.M):
        name, kind, reset = checked[int(index)]
        detail = f", RESET_B {pin}" if kind == "asynchronous" else ""
        fail(f"start {start}: {name} reads {value} {moments[moment]}, reset value {reset}{detail}")
    samples = dict((moment, int(wrong)) for moment, wrong in re.findall(r"^SAMPLE (\w+) \S+ (\d+)$", output, re.M))
    if set(samples) != set(moments):
        fail(f"start {start}: samples missing in {log}")
        return
    unknown = int(re.search(r"^PLAIN UNKNOWN (\d+)$", output, re.M).group(1))

    # No clock has risen at the first sample, so each plain flop still shows its start.
    shown = re.search(r"^PLAIN FIRST ([01xz]+)$", output, re.M).group(1)[::-1]
    lost = [name for name, value in zip(plain, shown) if value != drawn.get(name, "x")]
    if lost:
        fail(f"start {start}: {len(lost)} plain flops do not show their start state, first {lost[0]}")
    asynchronous = sum(1 for _, kind, _ in checked if kind == "asynchronous")
    print(f"start {start}: {asynchronous - samples['first']} of {asynchronous} asynchronous registers reset "
          f"{moments['first']}, {len(checked) - samples['end']} of {len(checked)} registers at their reset "
          f"value {moments['end']}, {unknown} of {len(plain)} plain flops unknown")


def main():
    parser = argparse.ArgumentParser(description="Checks every register after a reset held from time 0.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--starts", default=",".join(STARTS), help=f"comma-separated, of {', '.join(STARTS)}")
    parser.add_argument("--tie-reset", help="flop whose RESET_B is tied high in a copy")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    starts = args.starts.split(",")
    unknown_starts = [start for start in starts if start not in STARTS]
    if unknown_starts:
        raise SystemExit(f"reset start: no start {', '.join(unknown_starts)}")
    os.makedirs(args.out, exist_ok=True)
    netlist_path = args.netlist
    if args.tie_reset:
        netlist_path = tie_reset(netlist_path, args.tie_reset, args.out)
    netlist = Netlist(netlist_path)
    missing = [name for name in list(CLOCKS) + list(RESET_CYCLES) if name not in netlist.ports]
    if missing:
        raise SystemExit(f"reset start: the netlist has no port {', '.join(missing)}")

    checked, plain = registers(netlist)
    synchronous = sum(1 for _, kind, _ in checked if kind == "synchronous")
    masters = {netlist.cells[name][0] for name, _, _ in checked} | {netlist.cells[name][0] for name in plain}
    masters |= {master for master, pins in netlist.cells.values() if "GCLK" in pins}
    print(f"{len(checked) - synchronous} flops with an asynchronous reset, {synchronous} reset synchronously, "
          f"{len(plain)} plain")

    # Sampled once before the first rising clock edge, and once every domain
    # has had its minimum reset length, with every reset still held
    first_ns = 1.0
    end_ns = max(cycles * CLOCKS[clock] for clock, cycles in RESET_CYCLES.values()) + 1.0
    for start in starts:
        run_start(args, netlist_path, netlist, checked, plain, masters, start, first_ns, end_ns)

    if failures:
        print(f"reset start: FAIL, {len(failures)} failures")
        return 1
    print(f"reset start: PASS, all {len(checked)} registers at their reset value from {len(starts)} starts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
