# ==============================================================================
# place.tcl                     Global placement, scan stitching and repair
# ==============================================================================

source flow/setup.tcl

read_db $env(STAGE_INPUT)
read_modes
source flow/scan.tcl

set out $env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------------------

# Where capture_rows is set, each macro's capture registers stand fixed at
# its pin edge through global placement.
set capture_placement [expr {[info exists capture_rows] && $capture_rows > 0}]
if {$capture_placement} {
    source flow/capture.tcl
    place_capture_registers
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The lane band is packed to place_density, and the placer swells cells
# where the global routes of its trial run crowd past place_route_aim of
# their tracks. The room left serves the clock tree and the repairs, which
# add cells where the product buses meet the branch accumulators.
set place_options [list -timing_driven -routability_driven -routability_target_rc_metric $place_route_aim \
    -density $place_density -random_seed $place_seed]
global_placement {*}$place_options

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains follow the placement, and the second pass goes on from it to place
# the lockup latches and settle the new scan wires.
scan_stitch_chains $out/scan_chains.stil
global_connect
global_placement -incremental {*}$place_options
if {$capture_placement} {
    release_capture_registers
}

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

# Scan enable and test mode are constant in every timing mode, so they are
# buffered by name for slew and fan-out as well.
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 0.0
detailed_placement
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst slack and count of late registers for each top-level instance, so
# that each unit's owner sees their own paths.
proc report_units {file} {
    set channel [open $file]
    set header [split [gets $channel] \t]
    set register [lsearch $header register]
    set slack [lsearch $header slack]
    set worst {}
    set count {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set unit [lindex [split [lindex $fields $register] .] 0]
        set value [lindex $fields $slack]
        if {![dict exists $worst $unit] || $value < [dict get $worst $unit]} {
            dict set worst $unit $value
        }
        dict incr count $unit
    }
    close $channel
    foreach {unit value} [lsort -stride 2 -real -index 1 $worst] {
        puts [format "  %-32s %8.0f ps %6d registers" $unit $value [dict get $count $unit]]
    }
}

estimate_parasitics -placement
foreach mode $modes {
    puts "timing: $mode setup [format %.3f [worst_slack -max -scene ${mode}_slow]] ns,\
        tns [format %.3f [total_negative_slack -max -scene ${mode}_slow]] ns,\
        hold [format %.3f [worst_slack -min -scene ${mode}_fast]] ns"
    report_checks -scene ${mode}_slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        > $out/paths_$mode.rpt
    report_late_registers ${mode}_slow $report_slack $out/late_$mode.tsv
    puts "timing: $mode registers under $report_slack ns of slack by unit"
    report_units $out/late_$mode.tsv
}
report_design_area

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_def $out/place.def
write_db  $out/place.odb
write_verilog $out/$design.v

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# A global route of the placement, for the congestion figures alone: the
# layout above is written without it.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
