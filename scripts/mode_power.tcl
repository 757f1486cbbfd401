# ==============================================================================
# mode_power.tcl                Power of one mode at one corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout and corner
# ------------------------------------------------------------------------------

set_thread_count $env(CHECK_THREADS)
foreach lef $env(POWER_LEFS) {
    read_lef $lef
}
foreach liberty $env(POWER_LIBS) {
    read_liberty $liberty
}
read_def $env(POWER_DEF)
read_spef $env(POWER_SPEF)

# No clock is defined, as in the sign-off's power check, so that every pin
# keeps the activity of its simulation. Drive and load are the mode SDCs'.
set_cmd_units -time ns -capacitance pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The sign-off's activity file and the table of the test modes both go to
# the timer's own pin setter. Where the shell lacks it, set_power_activity
# takes its place, with densities per ns rather than per second.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}

if {$env(POWER_PINS) ne ""} {
    set table [open $env(POWER_PINS)]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name density duty
        set ::so::activity($name) [list $density $duty]
    }
    close $table
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($name)
        }
    }
    foreach port [all_inputs] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_input_port_activity $port {*}$::so::activity($name)
        }
    }
} else {
    source $env(POWER_ACTIVITY)
}
report_activity_annotation

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

puts "POWER CORNER $env(POWER_CORNER)"
report_power -digits 6

if {[info exists env(POWER_INSTANCES)] && $env(POWER_INSTANCES) ne ""} {
    set table [open $env(POWER_INSTANCES) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

if {[info exists env(POWER_SOURCES)] && $env(POWER_SOURCES) ne ""} {
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $env(POWER_SOURCES)/$net.vsrc
    }
}
puts "POWER DONE"
