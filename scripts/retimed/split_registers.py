# =============================================================================
# split_registers.py        Register outputs as inputs, data pins as outputs
# =============================================================================

# Run as: yosys -q -y split_registers.py. Writes rtl_side.il and net_side.il,
# in which every register bit of the RTL and of the synthesized netlist is cut
# into an input q:NAME and an output d:NAME, NAME being the register's source
# name as the synthesis register ladder gives it. RETIMED_DEFINES holds the
# grade's defines (GANGA_EQ_LANES=6), passed to the RTL reader as -D.

import os
import re
import sys

from pyosys import libyosys as ys

here = os.path.dirname(os.path.abspath(__file__))
work = os.environ.get("RETIMED_DIR", here)
netlist = os.environ["RETIMED_NETLIST"]
ladder = os.environ["RETIMED_LADDER"]
rtl_dir = os.environ.get("RETIMED_RTL", os.path.join(work, "rtl"))
defines = os.environ.get("RETIMED_DEFINES", "").split()

std_lib = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
sram_libs = [os.path.join(sram_dir, f"{master}_slow_1p08V_125C.lib")
             for master in ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]
rtl_order = ["clock_gate", "derot_nco", "derot_phase_queue", "derot_queue", "derot_sincos", "derot_rotator",
             "derot_unit", "lane_branch", "lane_hist_port", "lane_mac", "lane_scheduler", "lane_tap_port",
             "lane_pool", "mbist_compare", "mbist_controller", "mrc_mult", "mrc_sat", "mrc_branch",
             "mrc_slicer", "mrc_train", "mrc_combiner", "reset_sync", "sync_2ff", "ring_node",
             "ring_regfile", "seq_cache", "seq_control", "seq_input", "sram_1p_256x16", "sram_2p_256x32",
             "sym_fifo", "tap_controller", "test_clock_mux", "ganga_eq"]
rtl_files = [os.path.join(rtl_dir, name + ".sv") for name in rtl_order]

FLOPS = {"$dff", "$aldff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
NET_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
BOXES = ("sg13g2_slgcp_1", "RM_IHPSG13_", "sg13g2_dllrq_1")


def ident(name):
    return ys.IdString("\\" + name)


def read_libraries(design):
    ys.run_pass(f"read_liberty -lib {std_lib}", design)
    for lib in sram_libs:
        ys.run_pass(f"read_liberty -lib {lib}", design)


def add_port(module, name, width, output):
    wire = module.addWire(ident(name), width)
    if output:
        wire.port_output = True
    else:
        wire.port_input = True
    return wire


def cut_bit(module, name, q_bit, d_bit):
    """Drive the register's output net from input q:name, copy its data to output d:name."""
    q_wire = add_port(module, "q:" + name, 1, False)
    d_wire = add_port(module, "d:" + name, 1, True)
    module.connect(ys.SigSpec(q_bit, 1), ys.SigSpec(q_wire))
    module.connect(ys.SigSpec(d_wire), ys.SigSpec(d_bit, 1))


def evert_boxes(module):
    """Outputs of clock gates and macros become inputs box:INSTANCE.PIN."""
    design = module.design
    for cell in list(module.cells_.values()):
        kind = cell.type.str().lstrip("\\")
        if not kind.startswith(BOXES):
            continue
        box = design.module(cell.type)
        instance = cell.name.str().lstrip("\\")
        for pin, signal in cell.connections_.items():
            port = box.wire(pin)
            if port is not None and port.port_output:
                wire = add_port(module, f"box:{instance}.{pin.str().lstrip(chr(92))}", signal.size(), False)
                module.connect(signal, ys.SigSpec(wire))
        module.remove(cell)


# ------------------------------------------------------------------------------
# Register names of the netlist
# ------------------------------------------------------------------------------

source_of = {}
for line in open(ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) >= 3 and fields[1] == "kept":
        source_of[fields[2]] = fields[0]
net_names = set(source_of.values())

# elements of arrays: base name -> set of index tuples
elements = {}
for name in net_names:
    match = re.match(r"^(.*?)((?:\[\d+\])+)$", name)
    if match:
        indexes = tuple(int(x) for x in re.findall(r"\[(\d+)\]", match.group(2)))
        elements.setdefault(match.group(1), set()).add(indexes)


def vector_bits(base, width):
    if width == 1 and base in net_names:
        return [base]
    return [f"{base}[{bit}]" for bit in range(width)]


def memory_bits(base, word, width):
    """Bits of word `word` of a mapped memory, named as elements of the array."""
    shapes = elements.get(base, set())
    if not shapes:
        return [None] * width
    depth = len(next(iter(shapes)))
    sizes = [max(s[i] for s in shapes) + 1 for i in range(depth)]
    element_width = sizes[-1] if depth >= 2 else 1
    names = []
    for bit in range(width):
        if depth == 1:
            index = (word * width + bit,)
        elif width == element_width:
            index = (word, bit) if depth == 2 else None
        else:
            flat = (word * width + bit) // element_width
            rest = []
            for size in reversed(sizes[1:-1]):
                rest.insert(0, flat % size)
                flat //= size
            index = (flat, *rest, bit % element_width)
        names.append(None if index is None else base + "".join(f"[{i}]" for i in index))
    return names


def rtl_bit_names(cell):
    name = cell.name.str()
    width = cell.getPort(ident("Q")).size()
    if name.startswith("$driver$"):
        return vector_bits(name[len("$driver$"):], width)
    match = re.match(r"^\$memory\\(.*)\[(\d+)\]\$\d+$", name)
    if match:
        return memory_bits(match.group(1), int(match.group(2)), width)
    return [None] * width


# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

def write_side(design, module, name, file_name):
    evert_boxes(module)
    module.fixup_ports()
    ys.run_pass(f"rename ganga_eq {name}", design)
    ys.run_pass("opt_clean", design)
    ys.run_pass(f"write_rtlil -selected {os.path.join(work, file_name)}", design)


def split_rtl():
    rtl = ys.Design()
    read_libraries(rtl)
    define_options = " ".join("-D" + define for define in defines)
    ys.run_pass(f"read_slang --top ganga_eq --single-unit --ignore-assertions {define_options} "
                + " ".join(rtl_files), rtl)
    for command in ("hierarchy -top ganga_eq", "proc", "flatten", "opt_clean", "memory -nomap", "memory_map",
                    "opt_clean"):
        ys.run_pass(command, rtl)

    module = rtl.top_module()
    rtl_paired = 0
    rtl_unnamed = []
    for cell in list(module.cells_.values()):
        if cell.type.str() not in FLOPS:
            continue
        q = cell.getPort(ident("Q"))
        d = cell.getPort(ident("D"))
        for bit, name in enumerate(rtl_bit_names(cell)):
            if name is None or name not in net_names:
                name = f"rtl_only:{cell.name.str()}[{bit}]"
                rtl_unnamed.append(name)
            else:
                rtl_paired += 1
            cut_bit(module, name, q[bit], d[bit])
        module.remove(cell)
    write_side(rtl, module, "rtl_side", "rtl_side.il")
    return rtl_paired, rtl_unnamed


rtl_paired, rtl_unnamed = (0, []) if os.environ.get("RETIMED_NET_ONLY") else split_rtl()

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

net = ys.Design()
read_libraries(net)
ys.run_pass(f"read_verilog {netlist}", net)
ys.run_pass("hierarchy -top ganga_eq", net)
module = net.top_module()
net_cut = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str().lstrip("\\")
    if kind not in NET_FLOPS | SCAN_FLOPS:
        continue
    instance = cell.name.str().lstrip("\\")
    name = source_of[instance]
    data = cell.getPort(ident("D"))
    if kind in SCAN_FLOPS:
        # the scan flop loads SCD while SCE is high
        data = module.Mux(ys.IdString("$scan$" + instance), data, cell.getPort(ident("SCD")),
                          cell.getPort(ident("SCE")))
    cut_bit(module, name, cell.getPort(ident("Q"))[0], data[0])
    net_cut += 1
    module.remove(cell)
write_side(net, module, "net_side", os.environ.get("RETIMED_NET_SIDE", "net_side.il"))

with open(os.path.join(work, os.environ.get("RETIMED_NET_SIDE", "net_side.il").replace(".il", ".split.txt")), "w") as report:
    report.write(f"rtl register bits paired by name {rtl_paired}\n")
    report.write(f"rtl register bits without a netlist register {len(rtl_unnamed)}\n")
    report.write(f"netlist registers cut {net_cut}\n")
    for name in rtl_unnamed:
        report.write(name + "\n")
print(f"rtl {rtl_paired} paired, {len(rtl_unnamed)} alone, netlist {net_cut}", file=sys.stderr)
