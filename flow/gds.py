# ==============================================================================
# gds.py                        GDS of the routed layout with cells and macros
# ==============================================================================

import os
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_masters = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
def_file, gds_file = sys.argv[1], sys.argv[2]

lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lef_files += [f"{pdk}/libs.ref/sg13g2_sram/lef/{master}.lef" for master in sram_masters]
cell_gds = [pdk + "/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
cell_gds += [f"{pdk}/libs.ref/sg13g2_sram/gds/{master}.gds" for master in sram_masters]

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

macro_layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# The kit's map puts wires on datatype 0, pins on 2 and pin labels on 25.
# Cells come from their GDS, never from the LEF outline.
config = db.LEFDEFReaderConfiguration()
config.map_file = platform + "/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = macro_layouts
config.produce_fills = True
config.dbu = 0.001

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: {len(top)} top cells")

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every cell placed in the top must have come from a GDS with shapes.
empty = [layout.cell(index).name for index in top[0].each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")

layout.write(gds_file)
print(f"gds: {top[0].name}, {layout.cells()} cells, written to {gds_file}")
