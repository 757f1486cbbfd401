# ==============================================================================
# eco.tcl                       Timing ECO on the routed layout
# ==============================================================================

source flow/setup.tcl

# Each scene times the routed wires of its own parasitic corner.
read_db $env(STAGE_INPUT)
set ::clock_tree_built 1
read_modes [list slow $env(STAGE_PARASITICS)_slow.spef fast $env(STAGE_PARASITICS)_fast.spef]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source flow/reports.tcl

set out   $env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

puts "eco: before"
report_stage $out

# ------------------------------------------------------------------------------
# Cells before the edit
# ------------------------------------------------------------------------------

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# The insertion limit holds for the late arrival at the slow corner, derate
# included, where the tree stage balances the arrival without it. A clock
# pin over the limit less clock_eco_margin that is the only load of its leaf
# buffer takes that buffer's input net, and the buffer goes, as long as the
# input net stays within the tree's fanout. Run 68 left one lockup latch of
# the four-lane grade 3 ps over the limit behind such a buffer.
set clock_eco_margin 0.005
set bypassed 0
foreach pin [sta::all_registers -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set arrival [sta::pin_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival <= $tree_insertion_max - $clock_eco_margin} continue
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]
        || [llength [$net getITerms]] != 2} {
        puts [format "eco: clock pin %s arrives at %.3f ns, not alone behind a buffer" $name $arrival]
        continue
    }
    set source [[$buffer findITerm A] getNet]
    if {[llength [$source getITerms]] > $tree_fanout} {
        puts [format "eco: clock pin %s arrives at %.3f ns, its buffer's input net is full" $name $arrival]
        continue
    }
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $source
    incr bypassed
    puts [format "eco: clock pin %s arrived at %.3f ns, now on %s" $name $arrival [$source getName]]
}
puts "eco: $bypassed leaf buffers bypassed for insertion"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Unchanged cells are locked through legalization, so that only new and
# resized cells move and few wires must be routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_idle_buffers
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

set touched {}
set after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after $name 1
    set state [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach net [signal_nets $inst] {
            dict set touched $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 2] {
                dict set touched $net 1
            }
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $state 2] {
            dict set touched $net 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

detailed_route -output_drc $out/eco_drc.rpt -verbose 1 {*}$route_options

# ------------------------------------------------------------------------------
# Last faults
# ------------------------------------------------------------------------------

# A route that leaves a fault also skips the router's antenna rounds. The
# cells under each fault get a site of room on each side and move, their
# nets are routed again, and antennas are then repaired on the detailed
# routes.
proc fault_boxes {file} {
    set boxes {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[scan $line { bbox = (%f, %f) - (%f, %f)} x0 y0 x1 y1] == 4} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    return $boxes
}

set faults [fault_boxes $out/eco_drc.rpt]
if {[llength $faults]} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(0.5 * $dbu)}]
    set crowded {}
    foreach box $faults {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] + $reach < $x0 || [$cell xMin] - $reach > $x1} continue
            if {[$cell yMax] + $reach < $y0 || [$cell yMin] - $reach > $y1} continue
            lappend crowded $inst
        }
    }
    set names [lmap inst $crowded {string map {\\ {}} [$inst getName]}]
    puts "eco: [llength $faults] route faults, cells moved: $names"
    set_placement_padding -left 1 -right 1 -instances [get_cells $names]
    global_route -start_incremental
    detailed_placement
    foreach inst $crowded {
        foreach name [signal_nets $inst] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/eco_drc.rpt -verbose 1 {*}$route_options
}
if {[llength [repair_antennas $antenna_cell -ratio_margin $antenna_margin]]} {
    detailed_route -output_drc $out/eco_drc.rpt -verbose 1 {*}$route_options
}
repair_routed_limits
check_antennas -report_file $out/antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The corner parasitics are extracted from this DEF outside the layout tool.
write_def $out/final.def
write_db  $out/final.odb
write_verilog $out/$design.v
