# ==============================================================================
# lanes8.tcl                    Layout settings of the eight-lane derivative
# ==============================================================================

# Read after settings.tcl when the build's grade is lanes8. Only what the
# derivative's own outline changes is set here.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core is sized for the cells of the first eight-lane synthesis (941,004
# um2 at commit f3f8e8b) and an estimate of 60 spare groups of 197.8 um2, so
# that the grade starts in the middle of its range of 52.5% to 53.0%. The
# denser grid below holds 75 groups, and the floorplan check measures the
# start with them.
set core_cell_area      952870
set core_sizing_grade   lanes8
set core_utilization    0.5275
set slot_utilization    0.530
set utilization_range   {0.525 0.530}
set pin_table           flow/pins_lanes8.tsv

# At the pitch of 180 um the taller core left a margin of 38 um above the
# checkerboard's top row against 17 um in the other grades, which put the
# middle of the north edge 219 um from a group, and the history channels
# fell between two rows of groups, 421 um from the nearest. At 167 um, with
# the edge rows filled like the edge columns, every free point lies within
# 191 um of a group and every point of a history channel within 357 um
# through its mouth.
set spare_pitch         167.0
set spare_edge_rows     1

# ------------------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------------------

# Each register that captures a macro's DOUT is placed in the rows right in
# front of its pin before the rest of the placement, and fixed there while
# the placer works around it. No capture register may lie farther than
# capture_distance_max from its pin.
set capture_rows         4
set capture_distance_max 60.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The lane band of eight lanes left one gcell over its horizontal tracks at
# the global route with the aim of 0.85 and the density of 0.68, and again
# after the repairs on the global routes with the aim of 0.80, so the placer
# swells cells earlier and spreads them further.
set place_route_aim     0.80
set place_density       0.65

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree is planned for 2.85 ns of insertion and 0.5 ns of skew, which
# leaves margin to the specification's 3.0 and 0.6 ns.
set tree_insertion_plan 2.85
set tree_skew_plan      0.5

# Buffers stand every 400 um along the trunk in place of 250 um, which takes
# three of its nine stages out of the insertion delay. At 250 um the tree
# reached 3.03 ns at the slow corner.
set trunk_spacing       400.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The global route's parasitics put setup 0.2 to 0.33 ns below the figure
# that the ECO stage reads from the extracted routes of the same layout
# (0.209 against 0.410 ns for this part in run 90, -0.122 against 0.208 ns
# in run 91). The scheduler's enable into the lanes' clock gate, whose clock
# arrives 0.95 ns ahead of its flops, can sit just below the common limit
# at the global route, so detailed routing starts from 0.15 ns below zero
# here.
set route_min_slack     -0.15
