# ==============================================================================
# metal_route.tcl               Routes the changed nets, other wires held
# ==============================================================================

# The router moves neighbouring wires and the clock trunks to clear its own
# faults, and a fixed wire type does not stop it. In this scratch session
# every net outside the change therefore becomes a special net with its
# shapes as special wires, which the router never touches. Only the changed
# nets' new wiring is taken from here into the layout.
source flow/settings.tcl
set_thread_count $thread_count
source flow/read_cells.tcl
if {[file exists tools/layout.tcl]} {
    source tools/layout.tcl
}
read_def $env(STAGE_INPUT)

set block [ord::get_db_block]
set out   $env(STAGE_DIR)

set changed {}
set file [open $env(ECO_CHANGED_NETS)]
while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set changed $line 1
}
close $file

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

set held  {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
# Names read from a DEF keep the escapes of their bus brackets.
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [string map {\\ {}} [$net getName]]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "net [$net getName] is outside the change and has no wiring"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "metal_route: [llength $held] nets held, [dict size $changed] nets to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1 {*}$route_options
check_antennas -report_file $out/antenna.rpt

# The held nets leave the scratch DEF without wiring, since theirs stays in
# the layout. Some of their shapes cannot be written as special wires.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $out/routed.def
