# ==============================================================================
# capture.tcl                   Capture registers at the macros' pin edges
# ==============================================================================

# The read of a macro leaves about 0.87 ns for the wire from DOUT to its
# capture register, so the register must not follow its loads into the lane
# band. Each one is put in the rows right in front of its pin and held there
# while the placer works around it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set capture_registers {}

proc capture_row_bottom {macro_box orientation rank} {
    set core_y0 [um [[$::block getCoreArea] yMin]]
    set row     $::row_height
    if {$orientation eq "MX"} {
        set edge  [expr {[um [$macro_box yMax]] + $::macro_halo}]
        set first [expr {int(ceil(($edge - $core_y0) / $row - 1e-6))}]
        return [expr {$core_y0 + ($first + $rank) * $row}]
    }
    set edge  [expr {[um [$macro_box yMin]] - $::macro_halo}]
    set first [expr {int(floor(($edge - $core_y0) / $row + 1e-6))}]
    return [expr {$core_y0 + ($first - 1 - $rank) * $row}]
}

proc row_orientation {y} {
    foreach row [$::block getRows] {
        if {abs([um [lindex [$row getOrigin] 1]] - $y) < 0.001} {
            return [$row getOrient]
        }
    }
    error "capture: no row at y = $y"
}

proc place_capture_registers {} {
    set site   $::site_width
    set placed 0
    foreach macro [$::block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set orientation [$macro getOrient]
        set box [$macro getBBox]

        # DOUT pins and their registers, west to east
        set captures {}
        foreach iterm [$macro getITerms] {
            if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set registers {}
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                    lappend registers $inst
                }
            }
            if {[llength $registers] != 1} {
                error "capture: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $registers] registers"
            }
            set pin_x [um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
            lappend captures [list $pin_x [lindex $registers 0]]
        }

        # Each register goes to the nearest row, counted from the pin edge,
        # in which it does not overlap the one before it.
        set row_end [lrepeat $::capture_rows -1e9]
        foreach capture [lsort -real -index 0 $captures] {
            lassign $capture pin_x inst
            set width [um [[$inst getMaster] getWidth]]
            set x [expr {round(($pin_x - $width / 2) / $site) * $site}]
            set rank -1
            for {set candidate 0} {$candidate < $::capture_rows} {incr candidate} {
                if {[lindex $row_end $candidate] <= $x} {
                    set rank $candidate
                    break
                }
            }
            if {$rank < 0} {
                set rank 0
                for {set candidate 1} {$candidate < $::capture_rows} {incr candidate} {
                    if {[lindex $row_end $candidate] < [lindex $row_end $rank]} {
                        set rank $candidate
                    }
                }
                set x [lindex $row_end $rank]
            }
            set y [capture_row_bottom $box $orientation $rank]
            $inst setOrient [row_orientation $y]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            lappend ::capture_registers $inst
            lset row_end $rank [expr {$x + $width}]
            incr placed
        }
    }
    puts "capture: $placed capture registers placed at their macros' pin edges"
    return $placed
}

# The registers are released after placement, so that legalization and
# repair treat them as any other cell.
proc release_capture_registers {} {
    foreach inst $::capture_registers {
        $inst setPlacementStatus PLACED
    }
    puts "capture: [llength $::capture_registers] capture registers released"
}
