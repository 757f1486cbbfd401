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

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder spends skew on data paths unless a limit bounds it.
set tree_options   [list -max_skew $tree_skew]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_options  [list -droute_time_limit $route_time_limit]
