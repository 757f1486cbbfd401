# ==============================================================================
# pinned_stage.tcl              Stage script on a capped thread count
# ==============================================================================

# The flow's scripts ask laypnr for the thread count of the settings. Where a
# machine is shared, LAYOUT_THREADS caps every such request.
rename set_thread_count set_thread_count_as_asked
proc set_thread_count {count} {
    set_thread_count_as_asked [expr {min($count, $::env(LAYOUT_THREADS))}]
}

source $env(STAGE_SCRIPT)
