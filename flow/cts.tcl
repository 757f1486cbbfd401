# ==============================================================================
# cts.tcl                       Clock trees, hold repair and legalization
# ==============================================================================

source flow/setup.tcl

read_db $env(STAGE_INPUT)
read_modes
source flow/scan.tcl

set out   $env(STAGE_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Every port that switches gets a buffer of its own. Clock ports and ports
# under case analysis are left to the tree and to placement's repair. Repair
# removed the buffer of rst_n on a tight recovery path once, so the port
# buffers are kept from later steps.
buffer_ports -inputs -outputs
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set_dont_touch [string map {\\ {}} [$inst getName]]
        }
    }
}
estimate_parasitics -placement

proc um {value} {
    expr {$value / double($::dbu)}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

proc macro_box {name} {
    return [[$::block findInst $name] getBBox]
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Gates and test multiplexers that start a subtree of their own, by the pin
# that takes clk and the pin that drives the subtree
proc subtree_heads {} {
    set heads {}
    foreach inst [$::block getInsts] {
        set cell [[$inst getMaster] getName]
        if {$cell eq "sg13g2_slgcp_1"} {
            lappend heads [list $inst CLK GCLK]
        } elseif {[string match *_clock_mux.* [$inst getName]]} {
            lappend heads [list $inst A1 X]
        }
    }
    return $heads
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# Buffers every trunk_spacing along the path, the first beside the pin. The
# clk net then feeds the trunk alone, and every sink moves to its far end.
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x     [um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set pin_y     [um [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]

set south_box  [macro_box u_tapm2.u_macro]
set east_box   [macro_box u_tapm3.u_macro]
set north_box  [macro_box u_tapm0.u_macro]
set train_box  [macro_box u_train.u_macro]
set channel_y  [um [expr {([$train_box yMax] + [$south_box yMin]) / 2}]]
set gap_x      [um [expr {([$south_box xMax] + [$east_box xMin]) / 2}]]
set pool_y     [um [expr {([$south_box yMax] + [$north_box yMin]) / 2}]]

set corners [list [list $pin_x [expr {$pin_y + 5.0}]] [list $pin_x $channel_y] \
    [list $gap_x $channel_y] [list $gap_x $pool_y]]
set points [list [lindex $corners 0]]
set travel 0.0
for {set leg 1} {$leg < [llength $corners]} {incr leg} {
    lassign [lindex $corners [expr {$leg - 1}]] x0 y0
    lassign [lindex $corners $leg] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along [expr {$trunk_spacing - $travel}]} {$along <= $length} {set along [expr {$along + $trunk_spacing}]} {
        set share [expr {$along / $length}]
        lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set travel [expr {$length - ($along - $trunk_spacing)}]
}
if {$travel > 1.0} {
    lappend points [lindex $corners end]
}

set clock_net [$block findNet clk]
set sinks [lmap iterm [$clock_net getITerms] {set iterm}]
set trunk_master [$db findMaster $trunk_cell]
set net $clock_net
set trunk_nets [list $clock_net]
set index 0
foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_trunk_wire_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend trunk_nets $net
    incr index
}
set trunk_end $net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk_end
}
global_connect
puts [format "cts: trunk of %d %s from (%.1f, %.1f) to (%.1f, %.1f), %d sinks at its end" \
    $index $trunk_cell $pin_x $pin_y $gap_x $pool_y [llength $sinks]]

# Clock pins of registers fed by a net through buffers alone
proc net_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
                lappend queue [[$inst findITerm [expr {[string match sg13g2_buf_* $cell] ? "X" : "Y"}]] getNet]
            } elseif {[string match sg13g2_*df* $cell] || [string match sg13g2_dll* $cell]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The clock gates' outputs get their trees first. The test multiplexers'
# outputs and the tree from the trunk's end then take the gates as sinks and
# balance them with the time behind each gate, so that a gated bank lands
# with the free registers. The multiplexers' inputs are retapped below. Built
# in one call with the gates behind them, the TAP and ring trees came up to
# 0.8 ns late at their gated banks in the test modes.
set gate_nets {}
set mux_nets {}
foreach head [subtree_heads] {
    lassign $head inst input output
    set net [[[$inst findITerm $output] getNet] getName]
    if {[string match *_clock_mux.* [$inst getName]]} {
        lappend mux_nets $net
    } else {
        lappend gate_nets $net
    }
}
foreach nets [list $gate_nets $mux_nets] {
    clock_tree_synthesis -clk_nets $nets -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
        -sink_clustering_size $tree_leaf_sinks -apply_ndr none {*}$tree_options
}

# A gate with a large bank behind it has a deep subtree, and balancing the
# rest of the tree against it would delay every register. Such a gate is
# taken off the trunk's end and retapped below, like a test multiplexer.
set retapped_gates {}
foreach head [subtree_heads] {
    lassign $head inst input output
    if {[string match *_clock_mux.* [$inst getName]]} continue
    if {[llength [net_registers [[$inst findITerm $output] getNet]]] > $gate_retap_registers} {
        set iterm [$inst findITerm $input]
        $iterm disconnect
        $iterm connect [lindex $trunk_nets end-1]
        lappend retapped_gates [$inst getName]
    }
}
puts "cts: [llength $retapped_gates] gates with over $gate_retap_registers registers retapped: $retapped_gates"
clock_tree_synthesis -clk_nets [list [$trunk_end getName]] -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
    -sink_clustering_size $tree_leaf_sinks -apply_ndr none {*}$tree_options
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late arrival of the rising clk edge at a pin in a scene
proc clock_arrival {pin scene} {
    with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
    foreach line [split $report \n] {
        if {[scan $line {(clk ^) r %f:%f} early late] == 2} {
            return $late
        }
    }
    return ""
}

proc iterm_pin {iterm} {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}


# Nets of the clk tree above the registers, with the arrival at their driver
proc tree_nets {scene} {
    set found {}
    set queue [list $::trunk_end]
    foreach net [lrange $::trunk_nets 0 end-1] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend found [list $net [clock_arrival [iterm_pin $driver] $scene]]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend found [list $net [clock_arrival [iterm_pin $driver] $scene]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $cell]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc mean_arrival {iterms scene} {
    set values {}
    foreach iterm $iterms {
        set value [clock_arrival [iterm_pin $iterm] $scene]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} { return "" }
    mean $values
}

# ------------------------------------------------------------------------------
# Retapping
# ------------------------------------------------------------------------------

# Moves a clock pin to the tree net whose arrival, with the pin's own wire
# delay of the last round, comes nearest the one wanted, among nets with room
# for one more load under the fanout limit. A miss of 0.1 ns weighs as much
# as 250 um of wire, because the longer wire to a far candidate is not in the
# estimate: the ring multiplexer of the four-lane grade, tapped 1.5 mm away
# at a weight of 1 mm, came 0.4 ns late once that wire was buffered.
proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc retap {iterm wanted candidates scene} {
    set pin [iterm_pin $iterm]
    set driver [[$iterm getNet] getFirstOutput]
    set wire 0.0
    if {$driver ne "NULL"} {
        set wire [expr {[clock_arrival $pin $scene] - [clock_arrival [iterm_pin $driver] $scene]}]
    }
    lassign [pin_place $iterm] x y
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival
        if {$arrival eq ""} continue
        if {$net ne [$iterm getNet] && [llength [$net getITerms]] > $::tree_fanout} continue
        lassign [pin_place [$net getFirstOutput]] dx dy
        set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
        set miss [expr {abs($arrival + $wire - $wanted)}]
        set cost [expr {max($miss, $::retap_tolerance) * 2500.0 + $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq "" || $best eq [$iterm getNet]} {
        return 0
    }
    $iterm disconnect
    $iterm connect $best
    return 1
}

# Each test multiplexer and retapped gate takes clk from the point whose
# latency, with its own subtree behind it, meets the mean of the main tree.
# Test multiplexers pass clk in the test modes alone, so they are timed in
# capture.
# Macro clock pins are taken from a point macro_clock_lead earlier. Later
# rounds settle the loads and wires that the earlier ones moved.
set main_registers [net_registers $trunk_end]
for {set round 0} {$round < 3} {incr round} {
    set target [mean_arrival $main_registers func_slow]
    set candidates [tree_nets func_slow]
    set test_candidates [tree_nets capture_slow]
    set moved 0
    set worst 0.0
    foreach head [subtree_heads] {
        lassign $head inst input output
        if {![string match *_clock_mux.* [$inst getName]] && [$inst getName] ni $retapped_gates} continue
        set scene [expr {[string match *_clock_mux.* [$inst getName]] ? "capture_slow" : "func_slow"}]
        set registers [net_registers [[$inst findITerm $output] getNet]]
        set at_input [clock_arrival [iterm_pin [$inst findITerm $input]] $scene]
        set at_registers [mean_arrival $registers $scene]
        if {$at_input eq "" || $at_registers eq ""} continue
        set worst [expr {max($worst, abs($at_registers - $target))}]
        set wanted [expr {$target - ($at_registers - $at_input)}]
        incr moved [retap [$inst findITerm $input] $wanted \
            [expr {$scene eq "capture_slow" ? $test_candidates : $candidates}] $scene]
    }
    foreach iterm [macro_clock_pins] {
        set at_macro [clock_arrival [iterm_pin $iterm] func_slow]
        set worst [expr {max($worst, abs($target - $macro_clock_lead - $at_macro))}]
        incr moved [retap $iterm [expr {$target - $macro_clock_lead}] $candidates func_slow]
    }

    # Long wires to the retapped pins get buffers within the round, so that
    # the next round sees their delay. Buffered after the last round alone,
    # the wire to the ring multiplexer of the four-lane grade came 0.4 ns late.
    remove_idle_buffers
    repair_clock_nets
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: round %d, main tree mean %.3f ns, worst subtree or macro off by %.3f ns, %d pins retapped" \
        $round $target $worst $moved]
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of the tree, so the modes are
# read again now that it stands.
set ::clock_tree_built 1
foreach mode $modes {
    read_mode_sdc $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# ------------------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------------------

scan_tree_lockups $out/scan_chains.stil
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

proc cell_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
set before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $before_hold}]
remove_idle_buffers
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: hold repair added %.0f um2, %.2f%% of %.0f um2 of cells" \
    $hold_area [expr {100.0 * $hold_area / [cell_area]}] [cell_area]]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source flow/reports.tcl
report_stage $out

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_def $out/cts.def
write_db  $out/cts.odb
