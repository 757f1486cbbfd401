# ==============================================================================
# clock_tree.tcl                Clock arrival and slew at every clock sink
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout and corner
# ------------------------------------------------------------------------------

set_thread_count $env(CHECK_THREADS)
foreach lef $env(CLOCK_LEFS) {
    read_lef $lef
}
foreach liberty $env(CLOCK_LIBS) {
    read_liberty $liberty
}
read_def $env(CLOCK_DEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clock-path transition limits are recorded as the SDC sets them, because the
# timer keeps them in a form that no report gives back by clock.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
        lappend ::clock_path_limits [lindex $values 0]
    }
    sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {$env(CLOCK_SPEF) ne ""} {
    read_spef $env(CLOCK_SPEF)
} else {
    source $env(CLOCK_RC)
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# A sink is a register or latch clock pin, or a macro clock pin. Clock gates
# pass the clock on and are part of the tree.
set clock_name $env(CLOCK_NAME)
set head "($clock_name ^) "
set out [open $env(CLOCK_OUT) w]
puts $out "sink\tkind\tearly\tlate"

# Spare flops take no clock until a change connects them, so they are
# counted apart, and one that the clock reaches is reported as a spare sink.
set sinks {}
set registers 0
set spares 0
foreach pin [sta::all_registers -clock_pins] {
    set cell [$pin instance]
    # Macro clock pins are counted once, as macros below.
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    if {[string match spare_* [get_full_name $cell]]} {
        lappend sinks $pin spare
        incr spares
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend sinks $pin register
        incr registers
    }
}
puts $out "#registers\t$registers"
puts $out "#spares\t$spares"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend sinks $pin macro
        }
    }
}

# Arrival of the rising clock edge, whichever way it lands at the pin
foreach {pin kind} $sinks {
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    set early ""
    set late ""
    foreach line [split $report \n] {
        if {[string first $head $line] != 0} continue
        foreach {edge window} [lrange [split [string range $line [string length $head] end]] 0 end] {
            if {![regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $window -> low high]} continue
            if {$early eq "" || $low < $early} { set early $low }
            if {$late eq "" || $high > $late} { set late $high }
        }
    }
    if {$early ne ""} {
        puts $out "[get_full_name $pin]\t$kind\t$early\t$late"
    }
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

if {[llength $clock_path_limits]} {
    set limit [tcl::mathfunc::min {*}$clock_path_limits]
    puts $out "#limit\t$limit"
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        puts $out "#slew\t[get_full_name $pin]\t$slew"
    }
}
close $out
