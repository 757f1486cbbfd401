# =============================================================================
# element_order.py          Vector bit of each lane array element
# =============================================================================

# Run as: yosys -q -y element_order.py with RETIMED_RTL and RETIMED_DEFINES
# as for split_registers.py. Writes element_order.txt, one line per element of
# the arrays in RETIMED_ARRAYS that the RTL reader keeps as a vector.

import fnmatch
import glob
import os
import re

from pyosys import libyosys as ys

here = os.path.dirname(os.path.abspath(__file__))
work = os.environ.get("RETIMED_DIR", here)
rtl_dir = os.environ["RETIMED_RTL"]
defines = os.environ.get("RETIMED_DEFINES", "").split()
arrays = os.environ.get("RETIMED_ARRAYS", "u_lanes.s0_valid u_lanes.s1_valid u_lanes.s2_valid").split()

std_lib = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")

design = ys.Design()
ys.run_pass(f"read_liberty -lib {std_lib}", design)
for master in ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
    ys.run_pass(f"read_liberty -lib {os.path.join(sram_dir, master)}_slow_1p08V_125C.lib", design)

define_options = " ".join("-D" + define for define in defines)
rtl_files = sorted(glob.glob(os.path.join(rtl_dir, "*.sv")))
ys.run_pass(f"read_slang --top ganga_eq --single-unit --ignore-assertions {define_options} "
            + " ".join(rtl_files), design)
for command in ("hierarchy -top ganga_eq", "proc", "flatten", "opt_clean"):
    ys.run_pass(command, design)

# ------------------------------------------------------------------------------
# Element to bit
# ------------------------------------------------------------------------------

rows = []
for cell in design.top_module().cells_.values():
    match = re.match(r"^\$driver\$(.*)\[(\d+)\]$", cell.name.str())
    if not match or not any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in arrays):
        continue
    for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
        wire = bit.wire
        if wire is None or wire.name.str()[1:] != match.group(1):
            continue
        rows.append((match.group(1), int(match.group(2)), wire.width, bit.offset))

with open(os.path.join(work, "element_order.txt"), "w") as out:
    out.write("array\telement\twidth\tbit\n")
    for array, element, width, offset in sorted(rows):
        out.write(f"{array}\t{element}\t{width}\t{offset}\n")
