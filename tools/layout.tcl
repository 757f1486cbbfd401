# ==============================================================================
# layout.tcl                    Layout settings of laypnr's own
# ==============================================================================

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Repairs size cells and add buffers but keep the logic of synthesis, so that
# the layout's netlist is proved against the RTL in minutes. The setting
# needs a design, so the stages apply it once the modes are read.
proc design_settings {} {
    set_opt_config -keep_logic 1
}

# Scan enable and test mode are constant in every timing mode, and design
# repair buffers their nets for slew and fan-out only when told.
set repair_design_options [list -case_ports]

# Registers under a slack, one line each with the unit's register and its
# slack, for the placement's report by unit
proc report_late_registers {scene slack file} {
    report_failing_paths -format tsv -scene $scene -slack_max $slack -file $file
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder spends skew on data paths unless a limit bounds it.
set tree_options   [list -max_skew $tree_skew]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_options  [list -droute_time_limit $route_time_limit]

# Repairs slew and load once more on the extracted detailed routes, since the
# ECO's own routing can lengthen a net that it did not change. One round,
# without hold or setup work, which the ECO has done; the round is undone if
# it makes timing worse.
proc repair_routed_limits {} {
    global extraction_rules route_options repair_design_options
    repair_routed_timing -rounds 1 -skip_hold -skip_layers -setup_margin 0 \
        -extract_args [list -ext_model_file $extraction_rules] -design_args $repair_design_options \
        -route_args $route_options
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Runs a global route with the given options and returns the overflow in
# tracks over the adjusted capacity, as the router's summary gives it, or 0
# where it reports none. An edge without a free track counts as an overflow
# that no limit lets through.
proc global_route_overflow {args} {
    with_output_to_variable log [list global_route {*}$args]
    puts $log
    if {[regexp {exceed the adjusted capacity by ([0-9]+) tracks; (all|[0-9]+) } $log match tracks free]} {
        if {$free ne "all"} {
            return 1000000
        }
        return $tracks
    }
    return 0
}
