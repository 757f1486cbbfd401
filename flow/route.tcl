# ==============================================================================
# route.tcl                     Global route, antennas, detailed route and fill
# ==============================================================================

source flow/setup.tcl

read_db $env(STAGE_INPUT)
set ::clock_tree_built 1
read_modes
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source flow/reports.tcl

set out $env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Macro edges
# ------------------------------------------------------------------------------

# The SRAMs' Metal1 runs wide up to their edge, which their LEF gives only as
# an obstruction, and a wire 0.21 um beside it broke M1.e. Metal1 therefore
# keeps 1 um from every macro, inside the halo where no cell stands.
set block  [ord::get_db_block]
set metal1 [[$block getTech] findLayer Metal1]
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The route is kept even where it overflows, so that the overflow can be
# judged below.
set first_overflow [global_route_overflow -allow_congestion -congestion_report_file $out/congestion.rpt]
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
remove_idle_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
set overflow [global_route_overflow -end_incremental]
global_connect
check_placement -verbose
estimate_parasitics -global_routing

puts "route: global route"
report_stage $out
write_db $out/global_route.odb

# Detailed routing starts only from a route that meets setup within the
# stated limit and whose last global route leaves no overflow on any layer,
# since repair on detailed routes is far slower.
set worst 1e9
foreach mode $modes {
    set worst [expr {min($worst, [worst_slack -max -scene ${mode}_slow])}]
}
puts "route: global route overflow $first_overflow tracks first, $overflow tracks last, worst setup $worst ns"
if {$worst < $route_min_slack || $overflow > $route_max_overflow} {
    puts "route: global route outside its limits, no detailed route"
    exit 1
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt -verbose 1 {*}$route_options
check_antennas -report_file $out/antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill alone: the decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The corner parasitics are extracted from this DEF outside the layout tool.
write_def $out/route.def
write_db  $out/route.odb
write_verilog $out/$design.v
