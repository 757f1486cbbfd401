#!/usr/bin/env python3
# ==============================================================================
# enable_census.py              Load-enable census and activity per unit
# ==============================================================================

import argparse
import collections
import datetime
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
CELL_LIB = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SCAN_FLOP = "sg13g2_sdfrbpq_1"
GATE_CELL = "sg13g2_slgcp_1"
TEST_MUX = "sg13g2_mux2_1"
BANK_MIN = 8
CORE_CLOCK = "clk"

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}

# Models that the simulator needs beyond the kit's SRAM views. The test mode
# multiplexer is held in functional mode by the testbench.
CELL_MODELS = """\
`timescale 1ns/1ps

module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    logic open;
    always_latch
        if (!CLK)
            open = GATE | SCE;
    assign GCLK = CLK & open;
endmodule
"""

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def run(command, log, cwd=ROOT):
    print("+ " + " ".join(shlex.quote(part) for part in command))
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(tail))
        raise SystemExit(f"enable census: {command[0]} failed (exit {status}), see {log}")
    return open(log).read()


# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------

def read_design(grade):
    design = json.load(open(os.path.join(ROOT, "designs", f"{grade}.json")))
    with open(os.path.join(ROOT, "signoff", "ganga_eq.toml"), "rb") as handle:
        signoff = tomllib.load(handle)
    models = []
    for macro in signoff.get("macro", []):
        name = macro["name"]
        if "model" in macro:
            paths = [os.path.expandvars(path) for path in macro["model"]]
        else:
            kind = "1P" if "_1P_" in name else "2P"
            core = "RM_IHPSG13_1P_core_behavioral_bm_bist.v" if kind == "1P" \
                else "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
            paths = [f"{KIT}/sg13g2_sram/verilog/{name}.v", f"{KIT}/sg13g2_sram/verilog/{core}"]
        models += [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in paths]
    missing = [path for path in models if not os.path.exists(path)]
    if missing:
        raise SystemExit("enable census: missing macro models: " + ", ".join(missing))
    periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    return design, list(dict.fromkeys(models)), periods


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

def elaborate(design, work):
    libs = [CELL_LIB] + [f"{KIT}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in design["macros"]]
    defines = " ".join(f"-D{define}" for define in design["defines"])
    files = " ".join(os.path.join(ROOT, path) for path in design["files"])
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -lib {lib}\n")
        handle.write(f"read_slang --ignore-assertions {defines} {files}\n")
        handle.write(f"hierarchy -check -top {design['top']}\n")
        handle.write("proc\nflatten\nopt\nmemory\nopt\nopt_dff\nbmuxmap\ndemuxmap\nbwmuxmap\nopt_clean\n")
        handle.write(f"tee -o {work}/elaborate.stat stat\n")
        handle.write(f"write_json {work}/elaborated.json\n")
    run(["yosys", "-q", "-l", f"{work}/elaborate.log", script], f"{work}/elaborate.out")
    elaborated = json.load(open(f"{work}/elaborated.json"))
    return elaborated, libs, scope_files(elaborated["modules"][design["top"]])


def source_files(attributes):
    return {part.split(":")[0] for part in attributes.get("src", "").split("|") if part}


def scope_files(module):
    """File of the module behind every instance path, read from the sources of
    the cells that carry the path in their names."""
    votes = collections.defaultdict(collections.Counter)
    for cell_name, cell in module["cells"].items():
        files = source_files(cell.get("attributes", {}))
        if len(files) != 1:
            continue
        for path in re.findall(r"(?:^|\$)\\?([A-Za-z_][\w\[\]]*(?:\.[A-Za-z_][\w\[\]]*)+)", cell_name):
            votes[path.rpartition(".")[0]][next(iter(files))] += 1
    scopes = {scope: {counter.most_common(1)[0][0]} for scope, counter in votes.items()}
    scopes[""] = source_files(module.get("attributes", {}))
    return scopes


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if re.fullmatch(r"[01]+", str(value)) else int(value)


# ------------------------------------------------------------------------------
# Netlist names
# ------------------------------------------------------------------------------

def bounds(text):
    try:
        left, right = (int(part) for part in text.strip("[] ").split(":"))
    except ValueError:
        return None
    return left, right


class Names:
    def __init__(self, module, scopes):
        self.module = module
        self.scopes = scopes
        self.sources = {}
        self.arrays = {}
        self.public = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.public[bit].append((name, index, len(net["bits"])))
        self.driver = {}
        for cell_name, cell in module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        self.driver[bit] = (cell_name, port, index)

    def bit_name(self, bit):
        if isinstance(bit, str):
            return bit
        candidates = self.own(bit, self.public.get(bit))
        if not candidates:
            return None
        depth = -1 if self.local else 1
        name, index, width = min(candidates, key=lambda item: (depth * item[0].count("."), len(item[0])))
        return name if width == 1 else self.select(name, index)

    def declaration(self, name):
        """Packed and unpacked bounds of a net, from its declaration in the RTL."""
        if name in self.arrays:
            return self.arrays[name]
        scope, _, leaf = name.rpartition(".")
        leaf = re.sub(r"\[.*$", "", leaf)
        found = None
        for path in sorted(self.scopes.get(scope, set())):
            if path not in self.sources:
                full = path if os.path.isabs(path) else os.path.join(ROOT, path)
                self.sources[path] = open(full).read() if os.path.exists(full) else ""
            match = re.search(rf"\b(?:logic|reg|wire|bit)\b(?:\s+signed)?\s*((?:\[[^\]]*\]\s*)*)\b{re.escape(leaf)}"
                              rf"\s*((?:\[[^\]]*\]\s*)*)\s*[;,=)]", self.sources[path])
            if match:
                packed = re.findall(r"\[[^\]]*\]", match.group(1))
                unpacked = re.findall(r"\[[^\]]*\]", match.group(2))
                found = ([bounds(item) for item in packed], [bounds(item) for item in unpacked])
                break
        self.arrays[name] = found
        return found

    def select(self, name, index):
        net = self.module["netnames"][name]
        width = len(net["bits"])
        declared = self.declaration(name)
        if not declared or not declared[1]:
            if net.get("upto"):
                index = width - 1 - index
            return f"{name}[{index + int(net.get('offset', 0))}]"
        packed, unpacked = declared
        base = name.rpartition(".")[0] + ("." if "." in name else "") + re.sub(r"\[.*$", "", name.rpartition(".")[2])

        # The order in which the elaborator lays out arrays of more than one
        # unpacked dimension was not confirmed, so only the flat bit is given.
        if None in packed or None in unpacked or len(packed) > 1 or len(unpacked) > 1:
            return f"{base}[#{index}]"
        count = 1
        for left, right in unpacked:
            count *= abs(left - right) + 1
        if width % count:
            return f"{name}[#{index}]"
        element = width // count
        position = count - 1 - index // element
        selects = []
        for left, right in reversed(unpacked):
            size = abs(left - right) + 1
            step = 1 if right >= left else -1
            selects.append(left + step * (position % size))
            position //= size
        text = base + "".join(f"[{value}]" for value in reversed(selects))
        if element > 1:
            low = min(packed[0]) if packed else 0
            text += f"[{low + index % element}]"
        return text

    def own(self, bit, candidates):
        """Names declared in the module that drives the bit, where known."""
        self.local = False
        if not candidates or bit not in self.driver:
            return candidates
        files = source_files(self.module["cells"][self.driver[bit][0]].get("attributes", {}))
        local = [item for item in candidates
                 if self.scopes.get(item[0].rsplit(".", 1)[0] if "." in item[0] else "", set()) & files]
        self.local = bool(local)
        return local or candidates

    def vector(self, bits, depth):
        if all(isinstance(bit, str) for bit in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        named = [self.public.get(bit) for bit in bits]
        if all(named):
            for name, low, width in named[0]:
                if all((name, low + i, width) in named[i] for i in range(len(bits))):
                    if len(bits) == width:
                        return name
                    return f"{name}[{low}]" if len(bits) == 1 else f"{name}[{low + len(bits) - 1}:{low}]"
        if len(bits) == 1:
            return self.expression(bits[0], depth)
        parts = [self.expression(bit, depth) for bit in reversed(bits)]
        return None if None in parts else "{" + ", ".join(parts) + "}"

    def expression(self, bit, depth=6):
        name = self.bit_name(bit)
        if name is not None or depth == 0 or bit not in self.driver:
            return name
        cell_name, port, index = self.driver[bit]
        cell = self.module["cells"][cell_name]
        kind = cell["type"]
        pins = cell["connections"]
        operand = lambda pin: self.vector(pins[pin], depth - 1)
        binary = {"$and": "&", "$logic_and": "&&", "$or": "|", "$logic_or": "||", "$xor": "^",
                  "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
        unary = {"$not": "~", "$logic_not": "!", "$reduce_or": "|", "$reduce_bool": "|",
                 "$reduce_and": "&", "$reduce_xor": "^"}
        if kind in binary and len(pins["Y"]) == 1:
            left, right = operand("A"), operand("B")
            if left is None or right is None:
                return None
            return f"({left} {binary[kind]} {right})"
        if kind in unary and len(pins["Y"]) == 1:
            inner = operand("A")
            if inner is None:
                return None
            return f"{unary[kind]}{inner}" if re.fullmatch(r"[\w.\[\]:]+|\(.*\)", inner) else f"{unary[kind]}({inner})"
        if kind == "$mux":
            select = operand("S")
            low = self.expression(pins["A"][index], depth - 1)
            high = self.expression(pins["B"][index], depth - 1)
            if None in (select, low, high):
                return None
            if (low, high) == ("0", "1"):
                return select
            if (low, high) == ("1", "0"):
                return f"!{select}" if re.fullmatch(r"[\w.\[\]:]+|\(.*\)", select) else f"!({select})"
            return f"({select} ? {high} : {low})"
        return None


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "ganga_eq"


def register_name(names, cell_name, bits):
    counts = collections.Counter()
    for bit in bits:
        for name, _, _ in names.own(bit, names.public.get(bit, [])):
            counts[name] += 1
    if counts:
        name = max(counts, key=lambda name: (counts[name], name.count("."), -len(name)))
        declared = names.declaration(name)
        if declared and declared[1]:
            elements = set()
            for bit in bits:
                for candidate, index, width in names.public.get(bit, []):
                    if candidate == name:
                        text = names.select(name, index)
                        elements.add(re.sub(r"\[\d+\]$", "", text) if declared[0] else text)
            while len(elements) > 1 and all(text.endswith("]") for text in elements):
                elements = {re.sub(r"\[[^\]]*\]$", "", text) for text in elements}
            if len(elements) == 1:
                return elements.pop()
        return name
    match = re.search(r"\\?([A-Za-z_][\w.\[\]]*\.[\w\[\]]+)", cell_name)
    return match.group(1) if match else cell_name


# ------------------------------------------------------------------------------
# Census
# ------------------------------------------------------------------------------

def trace_clock(names, module, bit):
    gate = None
    for _ in range(8):
        ports = [name for name, _, _ in names.public.get(bit, []) if name in module["ports"]]
        if ports:
            return ports[0], gate
        name = names.bit_name(bit)
        if bit not in names.driver:
            return name, gate
        cell_name, port, _ = names.driver[bit]
        cell = module["cells"][cell_name]
        if cell["type"] == TEST_MUX:
            bit = cell["connections"]["A0"][0]
        elif cell["type"] == GATE_CELL:
            gate = cell_name
            bit = cell["connections"]["CLK"][0]
        else:
            return name or cell_name, gate
    return None, gate


def census(module, scopes):
    names = Names(module, scopes)
    registers = collections.OrderedDict()
    enables = collections.OrderedDict()
    unknown = collections.Counter()

    def gate_label(gate):
        return re.sub(r"^\\|\.u_cell$", "", gate)

    def enable_key(polarity, bit, extra=None):
        key = (polarity, bit, extra)
        if key not in enables:
            enables[key] = len(enables)
        return enables[key]

    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in FLOPS:
            if "dff" in kind or "dlatch" in kind or kind.startswith("$sr"):
                unknown[kind] += 1
            continue
        pins = cell["connections"]
        width = parameter(cell, "WIDTH")
        clock, gate = trace_clock(names, module, pins["CLK"][0])
        if clock is None:
            fail(f"no clock root for {cell_name}")
            continue
        register = register_name(names, cell_name, pins["Q"])
        if "EN" in pins:
            extra = None
            if kind == "$sdffe":
                extra = (parameter(cell, "SRST_POLARITY", 1), pins["SRST"][0])
            index = enable_key(parameter(cell, "EN_POLARITY", 1), pins["EN"][0], extra)
            kind_label = "enable" if gate is None else f"enable, gated by {gate_label(gate)}"
        elif gate is not None:
            index = enable_key(1, module["cells"][gate]["connections"]["GATE"][0], None)
            kind_label = f"gated by {gate_label(gate)}"
        else:
            index = None
            kind_label = "free"
        key = (unit_of(register), register, kind_label, index, clock)
        registers[key] = registers.get(key, 0) + width
    for kind, count in unknown.items():
        fail(f"{count} storage cells of type {kind} are not in the census")

    labels = {}
    for (polarity, bit, extra), index in enables.items():
        text = names.expression(bit)
        if text is not None and polarity == 0:
            text = f"!{text}" if re.fullmatch(r"[\w.\[\]:]+|\(.*\)", text) else f"!({text})"
        if text is not None and extra is not None:
            reset = names.expression(extra[1])
            text = None if reset is None else f"{text} | {'' if extra[0] else '!'}{reset}"
        labels[index] = text
    return registers, enables, labels


# ------------------------------------------------------------------------------
# Instrumented copy
# ------------------------------------------------------------------------------

def instrument(module_json, top, enables, registers, libs, periods, work):
    module = module_json["modules"][top]
    probes = {}
    for (polarity, bit, extra), index in enables.items():
        wire = f"census_enable_{index}"
        module["netnames"][wire] = {"hide_name": 0, "bits": [bit], "attributes": {"keep": "00000000000000000000000000000001"}}
        condition = wire if polarity else f"!{wire}"
        if extra is not None:
            reset = f"census_reset_{index}"
            module["netnames"][reset] = {"hide_name": 0, "bits": [extra[1]], "attributes": {"keep": "00000000000000000000000000000001"}}
            condition = f"({condition} || {reset if extra[0] else '!' + reset})"
        probes[index] = condition
    with open(f"{work}/instrumented.json", "w") as handle:
        json.dump({"creator": module_json.get("creator", ""), "modules": {top: module}}, handle)

    script = os.path.join(work, "instrument.ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -lib {lib}\n")
        handle.write(f"read_json {work}/instrumented.json\n")
        handle.write(f"write_verilog -noattr {work}/census_netlist.v\n")
    run(["yosys", "-q", "-l", f"{work}/instrument.log", script], f"{work}/instrument.out")

    text = open(f"{work}/census_netlist.v").read()
    for index in probes:
        if not re.search(rf"\bcensus_enable_{index}\b", text):
            fail(f"enable {index} has no net in the written netlist")

    domain = {}
    for (unit, register, kind, index, clock), width in registers.items():
        if index is not None:
            domain.setdefault(index, set()).add(clock)
    for index, clocks in domain.items():
        if len(clocks) != 1:
            fail(f"enable {index} drives flops of several clocks: {sorted(clocks)}")
    clocks = sorted({clock for (_, _, _, _, clock) in registers} & set(periods))

    lines = ["", "    // Census counters", ""]
    lines.append("    real census_from = -1.0;")
    lines.append("    real census_to = -1.0;")
    lines.append(f"    longint census_count [{max(len(probes), 1)}];")
    for clock in clocks:
        lines.append(f"    longint census_cycles_{clock} = 0;")
    lines += ["", "    initial begin",
              "        if (!$value$plusargs(\"census_from_ns=%f\", census_from)) census_from = -1.0;",
              "        if (!$value$plusargs(\"census_to_ns=%f\", census_to)) census_to = -1.0;",
              f"        for (int i = 0; i < {max(len(probes), 1)}; i++) census_count[i] = 0;",
              "    end", ""]
    for clock in clocks:
        lines.append(f"    always @(posedge {clock}) if ($realtime >= census_from && $realtime < census_to) begin")
        lines.append(f"        census_cycles_{clock} <= census_cycles_{clock} + 1;")
        for index in sorted(probes):
            if clock in domain.get(index, ()):
                lines.append(f"        if ({probes[index]}) census_count[{index}] <= census_count[{index}] + 1;")
        lines.append("    end")
    lines += ["", "    final begin"]
    for clock in clocks:
        lines.append(f"        $display(\"CENSUS cycles {clock} %0d\", census_cycles_{clock});")
    lines.append(f"        for (int i = 0; i < {len(probes)}; i++) $display(\"CENSUS enable %0d %0d\", i, census_count[i]);")
    lines += ["    end", ""]
    match = list(re.finditer(rf"^module {re.escape(top)}\(.*?^endmodule", text, re.S | re.M))
    if len(match) != 1:
        raise SystemExit(f"enable census: module {top} not found once in the written netlist")
    end = match[0].end() - len("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    path = f"{work}/census_netlist.v"
    with open(path, "w") as handle:
        handle.write(text)
    return path, domain


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def build_bench(design, models, netlist, work, jobs):
    with open(f"{work}/cells.sv", "w") as handle:
        handle.write(CELL_MODELS)
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "-CFLAGS", "-O2", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
               "--output-split", "20000", "--output-split-cfuncs", "2000", "-j", str(jobs),
               "--Mdir", f"{work}/obj", "-o", "bench", "--top-module", bench["top"]]
    command += [f"-D{define}" for define in design["defines"]]
    command += [f"{work}/cells.sv"] + models + [netlist] + [os.path.join(ROOT, path) for path in bench["files"]]
    run(command, f"{work}/build.log")
    return f"{work}/obj/bench"


def simulate(binary, plusargs, log):
    command = [binary, "+verilator+seed+1"] + plusargs
    print("+ " + " ".join(shlex.quote(part) for part in command))
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    counts = {int(index): int(count) for index, count in re.findall(r"^CENSUS enable (\d+) (\d+)$", text, re.M)}
    cycles = {clock: int(count) for clock, count in re.findall(r"^CENSUS cycles (\w+) (\d+)$", text, re.M)}
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text
    return status, figures, counts, cycles, passed


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_cell(text, cell):
    start = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{", text)
    if not start:
        raise SystemExit(f"enable census: {cell} not in {CELL_LIB}")
    depth, position = 1, start.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[start.end():position]


def groups(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position]


def table(body):
    indices = [[float(value) for value in re.sub(r"[\"\\\s]", "", found).split(",")]
               for found in re.findall(r"index_\d\s*\(\s*(\"[^)]*)\)", body)]
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
    return indices, rows


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if point <= axis[i + 1] or i == len(axis) - 2:
            share = (point - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + share * (values[i + 1] - values[i])


def lookup(body, slew, load=None):
    indices, rows = table(body)
    if not indices:
        return rows[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], rows[0], slew)
    column = [interpolate(indices[1], row, load) for row in rows]
    return interpolate(indices[0], column, slew)


def pin_power(cell_text, pin, slew, load=None, related=None, functional=None):
    """Mean of rise plus fall energy (pJ) over the pin's when states."""
    energies = []
    for name, body in groups(cell_text, "pin"):
        if name != pin:
            continue
        for _, power in groups(body, "internal_power"):
            related_pin = re.search(r"related_pin\s*:\s*\"(\w+)\"", power)
            if (related_pin.group(1) if related_pin else None) != related:
                continue
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", power)
            if functional and when and not functional(when.group(1)):
                continue
            total = 0.0
            for edge in ("rise_power", "fall_power"):
                for _, table_body in groups(power, edge):
                    total += lookup(table_body, slew, load)
            energies.append(total)
    if not energies:
        raise SystemExit(f"enable census: no internal power on pin {pin}")
    return sum(energies) / len(energies)


def pin_capacitance(cell_text, pin):
    for name, body in groups(cell_text, "pin"):
        if name == pin:
            return float(re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body).group(1))
    raise SystemExit(f"enable census: no capacitance on pin {pin}")


def kit_energies(slew):
    text = open(CELL_LIB).read()
    flop = liberty_cell(text, SCAN_FLOP)
    gate = liberty_cell(text, GATE_CELL)

    # Functional states only: scan enable low, reset released.
    functional = lambda when: "!SCE" in when.replace(" ", "") and "!RESET_B" not in when.replace(" ", "")
    return {
        "flop_clock_pj": pin_power(flop, "CLK", slew, functional=functional),
        "flop_clock_pf": pin_capacitance(flop, "CLK"),
        "gate_clock_pj": pin_power(gate, "CLK", slew),
        "gate_output": lambda load: pin_power(gate, "GCLK", slew, load=load, related="CLK"),
    }


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Census of load-enable flops and their activity.")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--clock-slew", type=float, default=0.1, help="clock transition at the flops, ns")
    args = parser.parse_args()
    if args.jobs > 4:
        raise SystemExit("enable census: at most 4 jobs")

    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.work, exist_ok=True)
    started = datetime.datetime.now(datetime.timezone.utc)
    design, models, periods = read_design(args.grade)

    # Elaboration and census
    elaborated, libs, scopes = elaborate(design, args.work)
    module = elaborated["modules"][design["top"]]
    registers, enables, labels = census(module, scopes)
    total_bits = sum(parameter(cell, "WIDTH") for cell in module["cells"].values() if cell["type"] in FLOPS)
    census_bits = sum(registers.values())
    if census_bits != total_bits:
        fail(f"census holds {census_bits} flops of the {total_bits} in the design")
    print(f"census: {total_bits} flops, {len(enables)} enables")

    # Instrumented simulation
    netlist, domain = instrument(elaborated, design["top"], enables, registers, libs, periods, args.work)
    binary = build_bench(design, models, netlist, args.work, args.jobs)
    plusargs = [f"+test={args.test}", f"+period_ns={periods[CORE_CLOCK]}"]
    status, figures, _, _, passed = simulate(binary, plusargs, f"{args.work}/run_window.log")
    if not figures:
        fail(f"test={args.test}: the testbench printed no FIGURE lines")
    if "workload_from_ns" not in figures or "workload_to_ns" not in figures:
        fail(f"test={args.test}: the simulation did not reach the workload window")
    if status != 0 or not passed:
        fail(f"test={args.test}: the testbench did not pass on the elaborated netlist (exit {status})")
    if failures:
        raise SystemExit(f"enable census: {len(failures)} failures")

    window = (float(figures["workload_from_ns"]), float(figures["workload_to_ns"]))
    plusargs += [f"+census_from_ns={window[0]}", f"+census_to_ns={window[1]}"]
    status, again, counts, cycles, passed = simulate(binary, plusargs, f"{args.work}/run_census.log")
    if status != 0 or not passed:
        fail(f"test={args.test}: the counting run did not pass (exit {status})")
    for name in ("workload_from_ns", "workload_to_ns"):
        if again.get(name) != figures.get(name):
            fail(f"{name} moved between the runs: {figures.get(name)} and {again.get(name)}")
    for clock in {clock for clocks in domain.values() for clock in clocks}:
        expected = (window[1] - window[0]) / periods[clock]
        if clock not in cycles or abs(cycles[clock] - expected) > 1.5:
            fail(f"{clock}: {cycles.get(clock)} cycles counted in the window, {expected:.1f} expected")
    for index in range(len(enables)):
        if index not in counts:
            fail(f"enable {index} ({labels[index]}) has no count from the simulation")
    if len(counts) != len(enables):
        fail(f"{len(counts)} counts for {len(enables)} enables")
    if failures:
        raise SystemExit(f"enable census: {len(failures)} failures")

    # Energies
    kit = kit_energies(args.clock_slew)
    share = {index: counts[index] / cycles[next(iter(domain[index]))] for index in domain}

    # Banks: flops of one unit that share an enable and a clock
    banks = collections.Counter()
    for (unit, register, kind, index, clock), width in registers.items():
        if index is not None:
            banks[(unit, kind, index, clock)] += width

    def bank_figures(unit, kind, index, clock):
        width = banks[(unit, kind, index, clock)]
        active = share[index]
        hertz = 1e3 / periods.get(clock, periods[CORE_CLOCK])
        flops_mw = width * kit["flop_clock_pj"] * hertz * 1e-3
        load = width * kit["flop_clock_pf"]
        gate_mw = (kit["gate_clock_pj"] + active * kit["gate_output"](load)) * hertz * 1e-3
        saving = flops_mw * (1.0 - active) - gate_mw
        gated = kind == "enable" and width >= BANK_MIN and saving > 0
        if kind != "enable":
            reason = "gated today"
        elif width < BANK_MIN:
            reason = f"under {BANK_MIN} flops"
        elif saving <= 0:
            reason = "enable too often active"
        else:
            reason = "gate"
        return width, active, flops_mw, gate_mw, saving, gated, reason

    rows = []
    for (unit, register, kind, index, clock), width in sorted(registers.items(), key=lambda item: (item[0][0], item[0][1])):
        if index is None:
            rows.append((unit, register, kind, "-", clock, width, "-", "-", "-", "-"))
            continue
        bank_width, active, _, _, saving, gated, reason = bank_figures(unit, kind, index, clock)
        label = labels[index] or f"(unnamed enable {index})"
        rows.append((unit, register, kind, label, clock, width, f"{active:.4f}", bank_width,
                     f"{saving * 1e3:.2f}", reason))

    tsv = os.path.join(args.out, "enable_census.tsv")
    with open(tsv, "w") as handle:
        handle.write("unit\tregister\tkind\tenable\tclock\twidth\tactive_share\tbank_width\tbank_saving_uw\tdecision\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")

    units = sorted({key[0] for key in registers})
    summary = {}
    for unit in units:
        flops = sum(width for key, width in registers.items() if key[0] == unit)
        free = sum(width for key, width in registers.items() if key[0] == unit and key[2] == "free")
        enabled = sum(width for key, width in registers.items() if key[0] == unit and key[2].startswith("enable"))
        already = sum(width for key, width in registers.items() if key[0] == unit and "gated by" in key[2])
        wide = weighted = saving = 0.0
        gates = 0
        for (bank_unit, kind, index, clock) in banks:
            if bank_unit != unit or kind != "enable":
                continue
            width, active, _, _, bank_saving, gated, _ = bank_figures(bank_unit, kind, index, clock)
            if width >= BANK_MIN:
                wide += width
                weighted += width * active
            if gated:
                gates += 1
                saving += bank_saving
        summary[unit] = {"flops": flops, "no_enable": free, "enable": enabled, "gated_today": already,
                         "enable_8": int(wide), "share_8": weighted / wide if wide else None,
                         "new_gates": gates, "saving_mw": saving}

    top = []
    for (unit, kind, index, clock) in banks:
        if kind != "enable":
            continue
        width, active, flops_mw, gate_mw, saving, gated, reason = bank_figures(unit, kind, index, clock)
        registers_of = sorted(key[1] for key in registers if key[0] == unit and key[3] == index and key[2] == kind)
        top.append((saving, unit, labels[index] or f"(unnamed enable {index})", clock, width, active,
                    flops_mw, gate_mw, reason, registers_of))
    top.sort(key=lambda item: -item[0])

    unmapped = sorted(index for index, label in labels.items() if label is None)
    result = {
        "grade": args.grade, "test": args.test, "started_utc": started.strftime("%Y-%m-%d %H:%M UTC"),
        "window_ns": window, "cycles": cycles, "flops": total_bits, "enables": len(enables),
        "unnamed_enables": [{"index": index, "flops": sum(w for k, w in registers.items() if k[3] == index)}
                            for index in unmapped],
        "energy": {key: value for key, value in kit.items() if not callable(value)},
        "clock_slew_ns": args.clock_slew, "units": summary,
        "banks": [{"saving_mw": item[0], "unit": item[1], "enable": item[2], "clock": item[3], "width": item[4],
                   "active_share": item[5], "flops_mw": item[6], "gate_mw": item[7], "decision": item[8],
                   "registers": item[9]} for item in top],
    }
    with open(os.path.join(args.out, "enable_census.json"), "w") as handle:
        json.dump(result, handle, indent=1)

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(f"Enable census of {args.grade}, test={args.test}, window {window[0]:.0f} to {window[1]:.0f} ns, "
                     f"{cycles.get(CORE_CLOCK)} {CORE_CLOCK} cycles\n")
        handle.write(f"Flop clock pin {kit['flop_clock_pj'] * 1e3:.2f} fJ a cycle ({SCAN_FLOP}, functional states), "
                     f"gate clock pin {kit['gate_clock_pj'] * 1e3:.2f} fJ ({GATE_CELL}), clock slew {args.clock_slew} ns, "
                     f"typical corner\n")
        handle.write("Saving = width x flop clock-pin power x (1 - share) - gate power, per bank of one unit, "
                     "enable and clock\n\n")
        handle.write(f"{'unit':<16}{'flops':>7}{'no enable':>11}{'enable':>8}{'gated now':>11}"
                     f"{'enable >= 8':>13}{'share':>8}{'new gates':>11}{'saving mW':>11}\n")
        totals = collections.Counter()
        for unit in units:
            item = summary[unit]
            share_text = f"{item['share_8']:.3f}" if item["share_8"] is not None else "-"
            handle.write(f"{unit:<16}{item['flops']:>7}{item['no_enable']:>11}{item['enable']:>8}{item['gated_today']:>11}"
                         f"{item['enable_8']:>13}{share_text:>8}{item['new_gates']:>11}{item['saving_mw']:>11.3f}\n")
            for key in ("flops", "no_enable", "enable", "gated_today", "enable_8", "new_gates", "saving_mw"):
                totals[key] += item[key]
        handle.write(f"{'total':<16}{totals['flops']:>7}{totals['no_enable']:>11}{totals['enable']:>8}"
                     f"{totals['gated_today']:>11}{totals['enable_8']:>13}{'':>8}{totals['new_gates']:>11}"
                     f"{totals['saving_mw']:>11.3f}\n\n")
        handle.write("Top banks by saving\n")
        for item in top[:20]:
            handle.write(f"{item[0]:8.3f} mW  {item[1]:<14}{item[4]:>5} flops  share {item[5]:.3f}  {item[3]:<9}"
                         f"{item[2]}\n")
        if unmapped:
            handle.write(f"\nEnables without an RTL name: {len(unmapped)}\n")
    print(open(os.path.join(args.out, "summary.txt")).read())
    if failures:
        raise SystemExit(f"enable census: {len(failures)} failures")


if __name__ == "__main__":
    main()
