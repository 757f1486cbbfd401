# ==============================================================================
# synth_like.tcl                Synthesis in gatesyn, built like a run before
# ==============================================================================

# The release script runs as it is. With SYNTH_LIKE set, its synthesize
# builds the operators as the run that wrote that choices file, so that a
# small change of the RTL leaves the rest of the netlist as it was. Every
# run writes its own choices.
rename synthesize synthesize_as_written
proc synthesize {args} {
    if {[info exists ::env(SYNTH_LIKE)]} {
        synthesize_as_written -like $::env(SYNTH_LIKE) {*}$args
    } else {
        synthesize_as_written {*}$args
    }
}

source tools/synth.tcl
report_choices > $out_dir/choices.txt
