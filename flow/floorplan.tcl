# ==============================================================================
# floorplan.tcl                 Outline, macros, pins and power grid
# ==============================================================================

source flow/setup.tcl

read_verilog $env(STAGE_NETLIST)
link_design $design
read_modes

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

# The core is a rectangle of the set aspect, sized for the starting
# utilization of the set cell area and put on whole rows and sites.
set core_area   [expr {($core_cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set core_x0     [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0     [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks follow the cells' grid (0.48 um across, 0.42 um up) on Metal1 to
# Metal5, since the technology's own pitches miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.24 -y_offset 0.21
}
make_tracks TopMetal1 -x_pitch 3.28 -y_pitch 3.28 -x_offset 1.64 -y_offset 1.64
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each wrapper holds one macro of a known master.
set macro_masters {
    u_hist   RM_IHPSG13_1P_256x16_c2_bm_bist
    u_train  RM_IHPSG13_1P_256x16_c2_bm_bist
    u_tapm   RM_IHPSG13_2P_256x32_c2_bm_bist
    u_soft   RM_IHPSG13_2P_256x32_c2_bm_bist
}

proc find_macro {prefix} {
    set master [dict get $::macro_masters [string trimright $prefix 0123456789]]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $prefix.* [$inst getName]]} {
            return $inst
        }
    }
    error "no $master inside $prefix"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

proc put_macro {prefix x y orientation} {
    set inst [find_macro $prefix]
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

lassign [macro_size [find_macro u_tapm0]] tap_width tap_height
lassign [macro_size [find_macro u_hist0]] history_width history_height

# Tap rows at the north and south of the lane pool, each spanning the width.
set north_y [expr {$core_y1 - $tap_height}]
set south_y [expr {$core_y0 + $tap_height + $clock_channel}]
put_macro u_tapm0 $core_x0                        $north_y R0
put_macro u_tapm1 [expr {$core_x1 - $tap_width}]  $north_y R0
put_macro u_tapm2 $core_x0                        $south_y MX
put_macro u_tapm3 [expr {$core_x1 - $tap_width}]  $south_y MX

# History pairs at the west end of the lane band, pins facing within a pair.
set band_y0 [expr {$south_y + $tap_height + $tap_channel}]
set band_y1 [expr {$north_y - $tap_channel}]
set history_y0 [expr {$band_y1 - $history_height}]
set history_y1 [expr {$history_y0 - $history_channel - $history_height}]
set history_y3 $band_y0
set history_y2 [expr {$history_y3 + $history_height + $history_channel}]
if {$history_y1 - ($history_y2 + $history_height) < $macro_channel} {
    error "the history pairs do not fit between the tap rows"
}
put_macro u_hist0 $core_x0 $history_y0 R0
put_macro u_hist1 $core_x0 $history_y1 MX
put_macro u_hist2 $core_x0 $history_y2 R0
put_macro u_hist3 $core_x0 $history_y3 MX

# Training and soft-symbol macros in the southeast, under the clock channel.
set soft_x  [expr {$core_x1 - $tap_width}]
set train_x [expr {$soft_x - $macro_channel - $history_width}]
put_macro u_soft  $soft_x  $core_y0 MX
put_macro u_train $train_x $core_y0 MX

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every grade of the block fits one slot of the chip, so its signal pins come
# from one table, flow/pins.tsv, which names each pin's layer, centre and
# size. The table was made by 'make pin-table', which runs this floorplan on
# the four-lane grade with FLOORPLAN_PIN_REGIONS set, placing the pins by the
# regions below, and reads them back. A derivative with its own outline takes
# a table derived from that one (pin_table).
if {[info exists ::env(FLOORPLAN_PIN_REGIONS)] && $::env(FLOORPLAN_PIN_REGIONS) ne ""} {
    # Sample port and burst strobe beside the derotator, between the history pairs.
    set west_y0 [expr {$history_y2 + $history_height + $macro_halo}]
    set west_y1 [expr {$history_y1 - $macro_halo}]
    set_io_pin_constraint -pin_names [get_ports {smp_* bst_*}] -region left:$west_y0-$west_y1

    # Soft-symbol port beside the soft-symbol macro, in the clock channel.
    set east_y0 [expr {$core_y0 + $tap_height + $macro_halo}]
    set east_y1 [expr {$south_y - $macro_halo}]
    set_io_pin_constraint -pin_names [get_ports sym_*] -region right:$east_y0-$east_y1

    # Core clock and reset at the southwest corner, the rest of the test and ring
    # ports along the south edge up to the training macro.
    set corner_x1 [expr {$core_x0 + 20.0}]
    set south_x1  [expr {$train_x - $macro_halo}]
    set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:$core_x0-$corner_x1
    set_io_pin_constraint -pin_names [get_ports {ring_* tck tms tdi tdo trst_n test_mode scan_*}] \
        -region bottom:$corner_x1-$south_x1

    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance $pin_spacing -min_distance_in_tracks
} else {
    set table [open $pin_table]
    set placed [dict create]
    foreach line [split [read $table] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            error "$pin_table: unread line '$line'"
        }
        lassign $fields name layer x y width height edge
        if {[$block findBTerm $name] eq "NULL"} {
            error "$pin_table names $name, which is not a port of $design"
        }
        if {[dict exists $placed $name]} {
            error "$pin_table names $name twice"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set placed $name $edge
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            error "port [$bterm getName] has no row in $pin_table"
        }
    }
    puts "floorplan: [dict size $placed] signal pins placed from $pin_table"
}

# The pins are frozen with the outline, so that no later step moves them.
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Scan flops and power grid
# ------------------------------------------------------------------------------

# Flops are swapped before the grid is built, and stitched after placement.
source flow/scan.tcl
scan_swap_flops

source flow/pdn.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source flow/spares.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
write_def $env(STAGE_DIR)/floorplan.def
write_db  $env(STAGE_DIR)/floorplan.odb
