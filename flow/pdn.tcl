# ==============================================================================
# pdn.tcl                       Power grid over the core and the SRAMs
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and TopMetal1 straps
# ------------------------------------------------------------------------------

# Rails on Metal1 rise by stacked vias to the TopMetal1 straps, which run
# north-south over the whole core, macros included, and out to the die edge
# for the supply taps.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {$strap_tm1_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, so
# Metal5 straps cross the periphery and array sections of each pin several
# times and climb to TopMetal1. The grid keeps within 1 um of the macro, short
# of the cut rows, so that the rails next to the macro still reach TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
# Metal5 straps over the cells
# ------------------------------------------------------------------------------

# pdngen takes Metal5 in the same grid as the Metal1 rails for the layer that
# the rails must reach, and stops on channels it cannot repair. The straps are
# therefore a second grid that joins the TopMetal1 straps already built. They
# lie between two rails, so that the rail vias keep their Metal5 landings.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
add_pdn_connect -grid built -layers {Metal5 TopMetal1}
define_pdn_grid -name spread_grid -voltage_domains CORE
add_pdn_stripe -grid spread_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset [expr {($row_height - $strap_m5_width) / 2}]
add_pdn_connect -grid spread_grid -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
# Rail vias
# ------------------------------------------------------------------------------

# Each stack from a rail to a TopMetal1 strap lands on Metal5 and takes about
# five of its horizontal tracks from the gcell, which is where the lane
# product buses ran out of tracks. A rail therefore keeps a stack at every
# rail_via_stride-th strap of its net, shifted by one strap from one rail of
# the net to the next, so that each strap column has a stack in every
# stride-th rail. A rail segment between macros that would lose all of its
# stacks keeps them.
proc rail_stacks {net} {
    set rails {}
    set straps {}
    set stacks {}
    set patches {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict lappend stacks [list [$box xCenter] [$box yCenter]] $box
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1"} {
                dict lappend rails [$box yCenter] [list [$box xMin] [$box xMax]]
            } elseif {$layer in {Metal2 Metal3 Metal4 Metal5}} {
                dict lappend patches [list [$box xCenter] [$box yCenter]] $box
            } elseif {$layer eq "TopMetal1" && [$box yMin] <= [$::die yMin] && [$box yMax] >= [$::die yMax]} {
                lappend straps [$box xCenter]
            }
        }
    }
    # Metal patches that the grid adds to a stack go with it
    dict for {centre boxes} $patches {
        if {[dict exists $stacks $centre]} {
            dict lappend stacks $centre {*}$boxes
        }
    }
    list $rails [lsort -integer -unique $straps] $stacks
}

set die [$block getDieArea]
set removed_stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    lassign [rail_stacks $net] rails straps stacks
    set rail_rows [lsort -integer [dict keys $rails]]

    # Stacks grouped by the rail segment that they stand on
    set segments {}
    dict for {centre boxes} $stacks {
        lassign $centre x y
        if {![dict exists $rails $y]} continue
        set strap [lsearch -exact -integer $straps $x]
        if {$strap < 0} continue
        foreach segment [dict get $rails $y] {
            lassign $segment x0 x1
            if {$x >= $x0 && $x <= $x1} {
                dict lappend segments [list $y $x0] [list $strap $boxes]
                break
            }
        }
    }

    dict for {segment members} $segments {
        set row [lsearch -exact -integer $rail_rows [lindex $segment 0]]
        set drop [lmap member $members {
            if {([lindex $member 0] + $row) % $rail_via_stride == 0} continue
            lindex $member 1
        }]
        if {[llength $drop] == [llength $members]} continue
        foreach boxes $drop {
            foreach box $boxes {
                odb::dbSBox_destroy $box
            }
            incr removed_stacks
        }
    }
}
puts "pdn: $removed_stacks rail via stacks removed, one strap in $rail_via_stride kept on each rail"

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Each rail is fed from the chip grid through five taps on each of the north
# and south edges: pins at both ends of five TopMetal1 straps of the net,
# spread evenly over the width. Their centres are written out as the feed
# points of the sign-off power table.
set tap_length [dbu $supply_tap_length]
set taps {}
set sources [open $env(STAGE_DIR)/power_sources.toml w]
foreach {net_name sig_type} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "TopMetal1"
                && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $sig_type
    $bterm setIoType INOUT
    $bterm setSpecial
    set layer [[$block getTech] findLayer TopMetal1]
    for {set tap 0} {$tap < $supply_taps} {incr tap} {
        set target [expr {[$die xMin] + ($tap + 0.5) * ([$die xMax] - [$die xMin]) / $supply_taps}]
        set best [lindex [lsort -real -index 0 [lmap strap $straps {
            list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}] {*}$strap
        }]] 0]
        lassign $best distance x0 x1
        foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $tap_length}] \
                              [expr {[$die yMax] - $tap_length}] [$die yMax]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            $bpin setPlacementStatus FIRM
            lappend taps [format {["TopMetal1", %.3f, %.3f]} [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
        }
    }
    puts "pdn: $net_name fed at [expr {2 * $supply_taps}] taps on [llength $straps] TopMetal1 straps"
    puts $sources "sources.$net_name = \[[join $taps {, }]\]"
    set taps {}
}
close $sources

foreach net {VDD VSS} {
    check_power_grid -net $net
}
