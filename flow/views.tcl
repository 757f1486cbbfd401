# ==============================================================================
# views.tcl                     Hand-off views of the final layout, one corner
# ==============================================================================

source flow/setup.tcl

read_db $env(STAGE_INPUT)
source $platform_dir/setRC.tcl

set out    $env(STAGE_DIR)
set corner $env(STAGE_CORNER)
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The corner's SPEF, extracted after the ECO stage, is the view's parasitics.
# Each scene names it, since after a plain read_spef only the first scene
# defined keeps the wires, and the timing models' scenes follow the modes'.
read_spef -name ${corner}_rc $out/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints per mode
# ------------------------------------------------------------------------------

foreach mode $modes {
    read_sdc -mode $mode $empty_sdc
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty_files $corner] -spef ${corner}_rc
}
foreach mode $modes {
    read_mode_sdc $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
    if {$corner eq "slow"} {
        write_sdc -mode $mode $out/${design}_$mode.sdc
    }
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# Each mode's model is written from its SDC without the driving cell of the
# inputs, which would otherwise count into every arc. The functional model
# keeps the plain corner name, the others carry the mode in theirs.
foreach mode $modes {
    set source [open $out/${design}_$mode.sdc]
    set text [read $source]
    close $source
    set model_sdc $out/model_${mode}_$corner.sdc
    set target [open $model_sdc w]
    foreach line [split $text \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $target $line
        }
    }
    close $target

    if {$mode eq "func"} {
        set library ${design}_$corner
    } else {
        set library ${design}_${mode}_$corner
    }
    read_sdc -mode model_$mode $model_sdc
    define_scene model_$mode -mode model_$mode -liberty [dict get $liberty_files $corner] -spef ${corner}_rc
    set_mode model_$mode
    set_propagated_clock [all_clocks]
    write_timing_model -scene model_$mode -library_name $library $out/$library.lib
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
