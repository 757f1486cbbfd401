# ==============================================================================
# metal_final.tcl               Database and netlist of the changed layout
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
source flow/read_cells.tcl
read_def $env(STAGE_INPUT)

set out $env(STAGE_DIR)
check_antennas -report_file $out/antenna.rpt
write_db $out/final.odb
write_verilog $out/$design.v
