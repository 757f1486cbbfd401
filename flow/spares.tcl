# ==============================================================================
# spares.tcl                    Spare-cell groups on a fixed grid
# ==============================================================================

# Sourced by the floorplan stage once the macros and the power grid stand, so
# that global placement works around the groups.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Each macro keeps the clearance on every side and the pin clearance on top
# of it along its pin edge, which is south for R0 and north for MX.
set keep_outs {}
set pin_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set x0   [um [$box xMin]]
    set y0   [um [$box yMin]]
    set x1   [um [$box xMax]]
    set y1   [um [$box yMax]]
    set edge [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    set south [expr {$y0 - $spare_clearance - ($edge eq "south" ? $spare_pin_clearance : 0.0)}]
    set north [expr {$y1 + $spare_clearance + ($edge eq "north" ? $spare_pin_clearance : 0.0)}]
    lappend keep_outs [list [expr {$x0 - $spare_clearance}] $south [expr {$x1 + $spare_clearance}] $north]
    lappend pin_edges [list $x0 $y0 $x1 $y1 $edge]
}

# Channels between two macros whose pin edges face each other across at most
# spare_channel_gap
foreach upper $pin_edges {
    foreach lower $pin_edges {
        lassign $upper ux0 uy0 ux1 uy1 uedge
        lassign $lower lx0 ly0 lx1 ly1 ledge
        if {$uedge ne "south" || $ledge ne "north" || $uy0 < $ly1 || $uy0 - $ly1 > $spare_channel_gap} continue
        if {min($ux1, $lx1) <= max($ux0, $lx0)} continue
        lappend keep_outs [list [expr {max($ux0, $lx0) - $spare_clearance}] $ly1 \
            [expr {min($ux1, $lx1) + $spare_clearance}] $uy0]
    }
}

# The clock trunk runs from the clk pin north into the clock channel, east to
# the gap between u_tapm2 and u_tapm3 and north to the middle of the lane
# pool, as the clock tree stage builds it.
proc inst_box {name} {
    set box [[$::block findInst $name] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x     [um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set pin_y     [um [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]
lassign [inst_box u_tapm2.u_macro] south_x0 south_y0 south_x1 south_y1
lassign [inst_box u_tapm3.u_macro] east_x0 east_y0 east_x1 east_y1
lassign [inst_box u_tapm0.u_macro] north_x0 north_y0 north_x1 north_y1
lassign [inst_box u_train.u_macro] train_x0 train_y0 train_x1 train_y1
set channel_y [expr {($train_y1 + $south_y0) / 2}]
set gap_x     [expr {($south_x1 + $east_x0) / 2}]
set pool_y    [expr {($south_y1 + $north_y0) / 2}]
foreach {x0 y0 x1 y1} [list $pin_x $pin_y $pin_x $channel_y $pin_x $channel_y $gap_x $channel_y \
                            $gap_x $channel_y $gap_x $pool_y] {
    lappend keep_outs [list [expr {min($x0, $x1) - $spare_trunk_clearance}] [expr {min($y0, $y1) - $spare_trunk_clearance}] \
        [expr {max($x0, $x1) + $spare_trunk_clearance}] [expr {max($y0, $y1) + $spare_trunk_clearance}]]
}

# ------------------------------------------------------------------------------
# Group content
# ------------------------------------------------------------------------------

# Cells in the order in which they fill the group's two rows. A tie cell
# starts each run of inputs that it serves, within the kit's fanout limit.
set spare_masters {}
foreach {function master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_masters $function $index $master
    }
}

proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set group_cells {}
set loads 0
set ties 0
foreach {function index name} $spare_masters {
    set master [$db findMaster $name]
    set pins [signal_pins $master INPUT]
    if {$ties == 0 || $loads + [llength $pins] > $spare_tie_fanout} {
        lappend group_cells tie $ties $spare_tie_cell {}
        incr ties
        set loads 0
    }
    lappend group_cells $function $index $name $pins
    incr loads [llength $pins]
}

# The cells fill the lower row up to half their total width and the upper
# row with the rest.
set site_width [um [[lindex [$block getRows] 0] getSpacing]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set total 0.0
foreach {function index name pins} $group_cells {
    set total [expr {$total + [um [[$db findMaster $name] getWidth]]}]
}
set placed_cells {}
set level 0
set x 0.0
set group_width 0.0
foreach {function index name pins} $group_cells {
    set width [um [[$db findMaster $name] getWidth]]
    if {$level == 0 && $x + $width / 2 > $total / 2} {
        set level 1
        set x 0.0
    }
    lappend placed_cells $function $index $name $pins $x $level
    set x [expr {$x + $width}]
    set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {2 * $row_height}]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Groups stand on a checkerboard of the spare pitch centred on the core, at
# the points whose column and row add up to an even number, and at every row
# of the two edge columns, whose outer half the checkerboard leaves over
# spare_distance from a group, and with spare_edge_rows at every column of
# the two edge rows as well. A group whose
# place meets a keep-out moves to the nearest free place within the reach,
# and one that finds none, or lands within the separation of another, is
# left out.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(floor(($core_x1 - $core_x0) / $spare_pitch)) + 1}]
set rows    [expr {int(floor(($core_y1 - $core_y0) / $spare_pitch)) + 1}]
set origin_x [expr {$core_x0 + (($core_x1 - $core_x0) - ($columns - 1) * $spare_pitch) / 2}]
set origin_y [expr {$core_y0 + (($core_y1 - $core_y0) - ($rows - 1) * $spare_pitch) / 2}]

proc snap_box {x y} {
    global core_x0 core_y0 site_width row_height group_width group_height
    set left   [expr {$core_x0 + floor(($x - $group_width / 2 - $core_x0) / $site_width) * $site_width}]
    set bottom [expr {$core_y0 + floor(($y - $group_height / 2 - $core_y0) / $row_height) * $row_height}]
    list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_height}]
}

proc free_box {box} {
    global core_x0 core_y0 core_x1 core_y1 spare_edge_clearance keep_outs
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 + $spare_edge_clearance || $x1 > $core_x1 - $spare_edge_clearance ||
        $y0 < $core_y0 + $spare_edge_clearance || $y1 > $core_y1 - $spare_edge_clearance} {
        return 0
    }
    foreach keep_out $keep_outs {
        lassign $keep_out kx0 ky0 kx1 ky1
        if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
            return 0
        }
    }
    return 1
}

# Offsets in order of Manhattan distance, then west to east, then south first
set offsets {}
for {set radius 0} {$radius <= $spare_reach} {set radius [expr {$radius + $spare_step}]} {
    for {set dx [expr {-$radius}]} {$dx <= $radius} {set dx [expr {$dx + $spare_step}]} {
        set dy [expr {$radius - abs($dx)}]
        lappend offsets [list $dx [expr {-$dy}]]
        if {$dy != 0} {
            lappend offsets [list $dx $dy]
        }
    }
}

set groups {}
set moved 0
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set edge_column [expr {$column == 0 || $column == $columns - 1}]
        set edge_row    [expr {$spare_edge_rows && ($row == 0 || $row == $rows - 1)}]
        if {($row + $column) % 2 && !$edge_column && !$edge_row} continue
        set x [expr {$origin_x + $column * $spare_pitch}]
        set y [expr {$origin_y + $row * $spare_pitch}]
        set found {}
        foreach offset $offsets {
            lassign $offset dx dy
            set box [snap_box [expr {$x + $dx}] [expr {$y + $dy}]]
            if {![free_box $box]} continue
            set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
            set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
            set near 0
            foreach group $groups {
                lassign $group other_column other_row other_box other_x other_y
                if {abs($centre_x - $other_x) + abs($centre_y - $other_y) < $spare_separation} {
                    set near 1
                    break
                }
            }
            if {$near} continue
            set found [list $column $row $box $centre_x $centre_y]
            if {$dx != 0 || $dy != 0} {
                incr moved
            }
            break
        }
        if {$found eq ""} {
            incr dropped
            continue
        }
        lappend groups $found
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

proc row_orient {y} {
    foreach row [$::block getRows] {
        if {[$row getOrigin] ne "" && abs([um [lindex [$row getOrigin] 1]] - $y) < 0.001} {
            return [$row getOrient]
        }
    }
    error "no row at y = $y"
}

# Spare flops stay free of dont_touch, which stops the clock tree builder.
# Every other spare cell and every tie net is kept from repair and removal.
# A tie net is named apart from its tie cell, because a parasitics reader
# takes a node of a net named like an instance for a pin of that instance.
set spare_count 0
set tie_nets {}
set kept {}
foreach group $groups {
    lassign $group column row box centre_x centre_y
    lassign $box left bottom
    set prefix spare_${column}_$row
    set tie_net NULL
    foreach {function index name pins offset level} $placed_cells {
        set y [expr {$bottom + $level * $row_height}]
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${function}_$index]
        $inst setOrient [row_orient $y]
        $inst setLocation [dbu [expr {$left + $offset}]] [dbu $y]
        $inst setPlacementStatus FIRM
        if {$function eq "tie"} {
            set tie_net [odb::dbNet_create $block ${prefix}_high_$index]
            lappend tie_nets $tie_net
            [$inst findITerm [lindex [signal_pins [$inst getMaster] OUTPUT] 0]] connect $tie_net
        } else {
            foreach pin $pins {
                [$inst findITerm $pin] connect $tie_net
            }
        }
        if {$function ne "flop"} {
            lappend kept $inst
        }
        incr spare_count
    }
}
global_connect
foreach net $tie_nets {
    $net setDoNotTouch 1
}
foreach inst $kept {
    $inst setDoNotTouch 1
}

puts [format "spares: %d groups of %d cells, %d moved off a keep-out, %d left out, %d cells" \
    [llength $groups] [expr {[llength $placed_cells] / 6}] $moved $dropped $spare_count]
