# ==============================================================================
# settings.tcl                  Layout settings of ganga_eq by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

set design              ganga_eq
set thread_count        8
set platform_dir        $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir            $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters        {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core is sized for this cell area, that of the synthesized four-lane
# netlist of commit 4bc680c, so that the outline and the supply taps stay
# where they are while the RTL moves a little. Both grades share this outline.
# A netlist that starts above slot_utilization in this outline fails the
# floorplan check unless it stands open in the pending list.
set core_cell_area      878337
set core_sizing_grade   lanes4
set core_utilization    0.53
set slot_utilization    0.535
set core_aspect         1.3
set core_margin         10.0
set macro_halo          5.0
set macro_channel       40.0
set tap_channel         80.0
set history_channel     60.0
set clock_channel       80.0
set signal_layers       Metal1-TopMetal1
set pin_layer_hor       Metal3
set pin_layer_ver       Metal2
set pin_spacing         1
set pin_table           flow/pins.tsv

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.44
set strap_m5_width      1.8
set strap_m5_pitch      37.8
set macro_m5_pitch      20.0
set strap_tm1_width     5.0
set strap_tm1_pitch     60.0

# The stacked vias from the Metal1 rails to the TopMetal1 straps are two cuts
# wide. At the strap's full width their pads on Metal2 to Metal4 closed 5 um
# of every 30 um to vertical routing, and each gcell that held a strap kept 5
# of its 25 vertical tracks. At one cut the router left Metal2 spacing
# faults beside the stacks.
set rail_via_columns    2

# Each rail keeps a stack at every second strap of its net. At every fourth
# the eight-lane rails between stacks took most of the static drop at the
# training load, 1.79% on VSS against 1.6%, and at every second it fell to
# 1.15% with no overflow in the global route.
set rail_via_stride     2
set supply_taps         5
set supply_tap_length   10.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Content of one group, by function, cell and count, in the order in which
# the cells fill its two rows. Every input is tied high, which leaves each
# reset inactive and each clock without an edge.
set spare_cells {
    flop         sg13g2_dfrbp_1  1
    multiplexer  sg13g2_mux2_1   1
    xor          sg13g2_xor2_1   1
    andor        sg13g2_a21o_1   2
    buffer       sg13g2_buf_4    1
    nand         sg13g2_nand2_1  2
    nor          sg13g2_nor2_1   2
    inverter     sg13g2_inv_2    2
}
set spare_tie_cell        sg13g2_tiehi
set spare_tie_fanout      8

# Grid and keep-outs, in um. The checkerboard's pitch puts every point of a
# free core within spare_pitch of a group by Manhattan distance.
set spare_pitch           180.0
set spare_reach           180.0
set spare_step            5.0
set spare_separation      60.0
set spare_clearance       10.0
set spare_pin_clearance   20.0
set spare_edge_clearance  10.0
set spare_trunk_clearance 20.0
set spare_channel_gap     100.0
set spare_distance        200.0
set spare_channel_distance 420.0
set spare_edge_rows       0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density       0.68
set place_route_aim     0.80
set place_seed          1
set report_slack        1.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The trunk runs from the clk pin east along the clock channel and north
# through the gap between u_tapm2 and u_tapm3 to the middle of the lane pool.
set trunk_cell          sg13g2_buf_16
set trunk_spacing       250.0
set tree_cells          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_fanout         8

# Leaves take one sink fewer than the fanout allows, so that the lockup
# latches added on the built tree find a net of their flop's branch with
# room.
set tree_leaf_sinks     7
set tree_skew           0.12
set tree_insertion_max  3.0
set tree_skew_max       0.6

# A gate with more registers than this behind it is tapped from the tree like
# a test multiplexer, in place of being balanced as a sink of the tree.
set gate_retap_registers 200

# Macro clock pins lead the mean register arrival by this much, which eases
# hold at the macro inputs and the macro read paths within the skew budget.
# The worst hold at a macro pin had 0.13 ns to spare at a lead of 0.3 ns.
set macro_clock_lead    0.20
set retap_tolerance     0.05

# Hold repair keeps 0.1 ns in hand, which hold into the SRAMs needs once the
# wires are extracted.
set hold_margin         0.10
set setup_margin        0.05

# ------------------------------------------------------------------------------
# Parasitic corners
# ------------------------------------------------------------------------------

# Sign-off times the slow corner with the extracted capacitance raised by 12%
# and the fast corner with it lowered by 12%, at nominal resistance (its SPEF
# files carry C_UNIT 1.12 and 0.88 PF). Estimates and extraction in the flow
# take the same factors, so that repair sees the wires that sign-off times.
# The layout tool's own extraction read 7% more capacitance and a fifth of
# the resistance of the kit's rules on the run-15 layout, so the routed
# stages are extracted with the kit's rules in the open extractor instead.
set corner_capacitance  {slow 1.12 typ 1.00 fast 0.88}
set extraction_rules    $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Routing estimate
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing. Metal2 and
# Metal3 carry the cell pins, so they get the most. With 0.65 on Metal2 the
# routes overflowed by 708 tracks after the tree, and with these by 15.
#
# TopMetal1 carries the straps and the few nets that cross a macro row, and
# its tracks in the gcells at the macro edges are all that those nets have.
# Without an adjustment there the first global route of the six-lane grade
# fell from 22 overflowing edges to 4.
set route_adjustments   {Metal1 0.5 Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.0}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Detailed routing starts only from a global route within this setup slack
# and with no more tracks of overflow than this after the last incremental
# route.
set route_min_slack     -0.10
set route_max_overflow  0
set antenna_cell        sg13g2_antennanp
set antenna_margin      30
set route_time_limit    5400
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains         8
set scan_lockup_cell    sg13g2_dllrq_1
set scan_tie_cell       sg13g2_tiehi

# ------------------------------------------------------------------------------
# Derivatives
# ------------------------------------------------------------------------------

# A derivative with an outline of its own, such as lanes8, sets what differs
# in flow/GRADE.tcl, which is read last. The build names the grade in
# FLOW_GRADE.
if {[info exists env(FLOW_GRADE)] && [file exists flow/$env(FLOW_GRADE).tcl]} {
    source flow/$env(FLOW_GRADE).tcl
}
