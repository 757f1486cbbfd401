# ==============================================================================
# without_scan_outputs.tcl      Placed netlist without its scan outputs
# ==============================================================================

source flow/setup.tcl
read_verilog $env(STAGE_INPUT)
link_design $design

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $env(STAGE_DIR)/$design.v
