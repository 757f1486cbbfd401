# ==============================================================================
# metal_paths.tcl               Slack of the paths that the change touches
# ==============================================================================

source flow/setup.tcl

read_db $env(STAGE_INPUT)
set ::clock_tree_built 1
read_modes [list slow $env(STAGE_PARASITICS)_slow.spef fast $env(STAGE_PARASITICS)_fast.spef]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

set out [open $env(STAGE_DIR)/metal_paths.txt w]

# Registers whose D input the change rewired
set registers {}
set file [open $env(ECO_CONNECTIONS)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] inst pin net
    if {$pin eq "D"} {
        lappend registers $inst
    }
}
close $file

proc path_slack {through args} {
    if {![llength $through]} {
        return "none"
    }
    set paths [find_timing_paths -through $through {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Each register's D now comes from a spare gate: its pins on new nets take
# the added logic, and its pin on the old D net, or on the buffered or
# inverted copy of it (eco_*_old), takes the paths that were there before.
puts $out [format "%-36s %-8s %-10s %-10s %-10s %-10s" register mode new_setup old_setup new_hold old_hold]
foreach register $registers {
    set pin  [get_pins $register/D]
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set new_pins {}
    set old_pins {}
    foreach input [get_pins -of_objects $gate -filter "direction == input"] {
        set name [get_name [get_nets -of_objects $input]]
        if {[string match eco_* $name] && ![string match *_old $name]} {
            lappend new_pins $input
        } else {
            lappend old_pins $input
        }
    }
    foreach mode $modes {
        puts $out [format "%-36s %-8s %-10s %-10s %-10s %-10s" $register $mode \
            [path_slack $new_pins -to $pin -path_delay max -scene ${mode}_slow] \
            [path_slack $old_pins -to $pin -path_delay max -scene ${mode}_slow] \
            [path_slack $new_pins -to $pin -path_delay min -scene ${mode}_fast] \
            [path_slack $old_pins -to $pin -path_delay min -scene ${mode}_fast]]
    }
}
close $out

# The worst paths through the new logic, the answer registers' D nets apart
set decode [lmap net [get_nets -quiet eco_*] {
    if {[string match *_d [get_name $net]]} continue
    set net
}]
if {![llength $decode]} {
    exit
}
foreach mode {func capture} {
    report_checks -scene ${mode}_slow -path_delay max -through $decode -group_path_count 3 \
        -fields {slew cap fanout} > $env(STAGE_DIR)/metal_paths_setup_$mode.rpt
    report_checks -scene ${mode}_fast -path_delay min -through $decode -group_path_count 3 \
        -fields {slew cap fanout} > $env(STAGE_DIR)/metal_paths_hold_$mode.rpt
}
