# ==============================================================================
# pictures.tcl                  Floorplan, clock tree and congestion pictures
# ==============================================================================

source flow/settings.tcl

source flow/read_cells.tcl
read_def $env(STAGE_DEF)

set picture $env(PICTURE)
set out     $env(PICTURE_OUT)
set image   $out/$picture.png
file mkdir $out
file delete $image

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ------------------------------------------------------------------------------
# Frame and lettering
# ------------------------------------------------------------------------------

lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set width 1800
if {[info exists env(PICTURE_WIDTH)]} {
    set width $env(PICTURE_WIDTH)
}

# Picture area: the die with room around it in microns, on the left, bottom,
# right and top, and the microns a pixel that this gives
proc set_frame {left bottom right top} {
    set ::frame [list [expr {$::die_x0 - $left}] [expr {$::die_y0 - $bottom}] \
        [expr {$::die_x1 + $right}] [expr {$::die_y1 + $top}]]
    set ::pixel [expr {([lindex $::frame 2] - [lindex $::frame 0]) / $::width}]
}

set size_title  20
set size_macro  16
set size_note   12
set size_small  10

# Label sizes are in points, and a line of text takes about 1.5 times its
# size in pixels on the offscreen display.
proc pitch {size} {
    expr {1.5 * $size * $::pixel}
}

# The first line in the title size, the lines below it smaller
proc title_line {row text {color white}} {
    set y [expr {[lindex $::frame 3] - ($row + 0.9) * [pitch $::size_title]}]
    set size [expr {$row ? $::size_macro : $::size_title}]
    gui::add_label $::die_x0 $y $text "left center" $color $size
}

# The given size, or a smaller one that fits the text into a width
proc fit_size {text width size} {
    expr {min($size, int($width / (0.8 * [string length $text] * $::pixel)))}
}

proc source_name {path} {
    if {[file type $path] eq "link"} {
        set path [file join [file dirname $path] [file readlink $path]]
    }
    file join [file tail [file dirname [file normalize $path]]] [file tail $path]
}

# A label left-aligned at a point, moved down a line at a time until it
# clears the labels placed so far
set placed {}
proc side_label {x y text color size} {
    set width [expr {0.8 * $size * [string length $text] * $::pixel}]
    set height [pitch $size]
    while 1 {
        set clear 1
        foreach box $::placed {
            lassign $box x0 y0 x1 y1
            if {$x < $x1 && $x + $width > $x0 && $y - $height / 2 < $y1 && $y + $height / 2 > $y0} {
                set clear 0
                break
            }
        }
        if {$clear} break
        set y [expr {$y - $height}]
    }
    lappend ::placed [list $x [expr {$y - $height / 2}] [expr {$x + $width}] [expr {$y + $height / 2}]]
    outlined_label $x $y $text "left center" $color $size
}

# Black copies a pixel off each side keep a label legible over wires and the
# heat map.
proc outlined_label {x y text anchor color size} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 1 -1 1 1 -1} {
        gui::add_label [expr {$x + $dx * $::pixel}] [expr {$y + $dy * $::pixel}] $text $anchor black $size
    }
    gui::add_label $x $y $text $anchor $color $size
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The edge that most signal pins of a macro touch
proc pin_edge {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set counts {south 0 north 0 west 0 east 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set gaps [list south [expr {$py0 - $y0}] north [expr {$y1 - $py1}] \
            west [expr {$px0 - $x0}] east [expr {$x1 - $px1}]]
        dict incr counts [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

proc macros {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Names on every macro, and on the floorplan the master and the pin edge
proc label_macros {detail} {
    set arrows {south "pins \u25bc" north "pins \u25b2" west "\u25c0 pins" east "pins \u25b6"}
    foreach inst [macros] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set room [expr {$x1 - $x0 - 8.0}]
        gui::add_label $x $y [$inst getName] center white [fit_size [$inst getName] $room $::size_macro]
        if {!$detail} continue
        set master "[[$inst getMaster] getName] [$inst getOrient]"
        if {[fit_size $master $room $::size_small] >= $::size_small} {
            gui::add_label $x [expr {$y - [pitch $::size_macro]}] $master center gray $::size_small
        } elseif {$x < ($::core_x0 + $::core_x1) / 2} {
            gui::add_label [expr {$x1 + 6.0}] $y $master "left center" gray $::size_small
        } else {
            gui::add_label [expr {$x0 - 6.0}] $y $master "right center" gray $::size_small
        }
        set edge [pin_edge $inst]
        set inset [expr {0.8 * [pitch $::size_note]}]
        switch $edge {
            south { set place [list $x [expr {$y0 + $inset}] center] }
            north { set place [list $x [expr {$y1 - $inset}] center] }
            west  { set place [list [expr {$x0 + 4.0}] $y "left center"] }
            east  { set place [list [expr {$x1 - 4.0}] $y "right center"] }
        }
        lassign $place px py anchor
        gui::add_label $px $py [dict get $arrows $edge] $anchor orange $::size_note
    }
}

# The rows span the core, less the macros and their halos.
proc outline_core {} {
    gui::set_display_controls "Rows/*" visible true
}

proc faint_floorplan {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Tracks/*" visible false
}

proc save_picture {} {
    save_image -area $::frame -width $::width $::image
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Signal ports by die edge and bus, with the extent along the edge and the
# bit range
proc port_groups {} {
    set groups {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bit ""
        regexp {^(.*)\[([0-9]+)\]$} $name match name bit
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        set gaps [list south [expr {$y0 - $::die_y0}] north [expr {$::die_y1 - $y1}] \
            west [expr {$x0 - $::die_x0}] east [expr {$::die_x1 - $x1}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        set along [expr {$edge in {south north} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        set key [list $edge $name]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $along $along $bit $bit 0]
        }
        lassign [dict get $groups $key] low high bit_low bit_high count
        if {$bit ne ""} {
            set bit_low  [expr {min($bit_low, $bit)}]
            set bit_high [expr {max($bit_high, $bit)}]
        }
        dict set groups $key [list [expr {min($low, $along)}] [expr {max($high, $along)}] \
            $bit_low $bit_high [incr count]]
    }
    return $groups
}

# Ports are named outside the die beside their edge. Groups closer than
# cluster_gap along an edge share a stack of lines, one line for each bus, so
# that neighbouring names do not overlap.
proc label_ports {} {
    set cluster_gap 60.0
    set pitch [pitch $::size_note]
    set groups [port_groups]
    foreach edge {south north west east} {
        set rows {}
        dict for {key value} $groups {
            lassign $key group_edge name
            if {$group_edge ne $edge} continue
            lassign $value low high bit_low bit_high count
            set text [expr {$bit_low eq "" ? $name : "$name\[$bit_high:$bit_low\]"}]
            lappend rows [list $low $high $text $name]
        }
        set clusters {}
        set cluster {}
        set reach -1e9
        foreach row [lsort -real -index 0 $rows] {
            if {[llength $cluster] && [lindex $row 0] - $reach > $cluster_gap} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $row
            set reach [expr {max($reach, [lindex $row 1])}]
        }
        if {[llength $cluster]} {
            lappend clusters $cluster
        }
        foreach cluster $clusters {
            set low  [tcl::mathfunc::min {*}[lmap row $cluster {lindex $row 0}]]
            set high [tcl::mathfunc::max {*}[lmap row $cluster {lindex $row 1}]]
            set middle [expr {($low + $high) / 2}]
            set count [llength $cluster]
            set line 0
            foreach row $cluster {
                lassign $row row_low row_high text name
                set color [expr {$name eq "clk" ? "orange" : "yellow"}]
                set step [expr {($line + 0.8) * $pitch}]
                set shift [expr {(($count - 1) / 2.0 - $line) * $pitch}]
                switch $edge {
                    south {
                        gui::add_label $middle [expr {$::die_y0 - $step}] $text center $color $::size_note
                    }
                    north {
                        gui::add_label $middle [expr {$::die_y1 + $step}] $text center $color $::size_note
                    }
                    west {
                        gui::add_label [expr {$::die_x0 - 6.0}] [expr {$middle - $shift}] $text \
                            "right center" $color $::size_note
                    }
                    east {
                        gui::add_label [expr {$::die_x1 + 6.0}] [expr {$middle - $shift}] $text \
                            "left center" $color $::size_note
                    }
                }
                incr line
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The trunk runs from the clk port through trunk cells alone and ends where
# the tree builder's nets (clknet_*) begin. Every other net that buffers,
# inverters, clock gates and multiplexers pass clk to belongs to a subtree.
proc trace_clock {} {
    set trunk_nets [list [$::block findNet clk]]
    set trunk_cells {}
    set queue $trunk_nets
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $::trunk_cell} continue
            set next [output_net $inst]
            if {$next eq "NULL" || [string match clknet_* [$next getName]]} continue
            lappend trunk_cells $inst
            lappend trunk_nets $next
            lappend queue $next
        }
    }

    set seen {}
    foreach net $trunk_nets {
        dict set seen [$net getName] 1
    }
    set tree_nets {}
    set tree_cells {}
    set gates {}
    set muxes {}
    set sinks 0
    set queue $trunk_nets
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$inst in $trunk_cells} continue
            set cell [[$inst getMaster] getName]
            if {[string match *lgcp* $cell]} {
                lappend gates $inst
            } elseif {[string match sg13g2_mux* $cell]} {
                lappend muxes $inst
            } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
                lappend tree_cells $inst
            } else {
                incr sinks
                continue
            }
            set next [output_net $inst]
            if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            lappend tree_nets $next
            lappend queue $next
        }
    }
    dict create trunk_nets $trunk_nets trunk_cells $trunk_cells tree_nets $tree_nets \
        tree_cells $tree_cells gates $gates muxes $muxes sinks $sinks
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

proc draw_floorplan {} {
    faint_floorplan
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_heatmap Placement Alpha 30
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    outline_core
    label_macros 1
    label_ports
    title_line 0 "$::design placed floorplan ([source_name $::env(STAGE_DEF)])"
    title_line 1 "[llength [macros]] macros with master, orientation and signal pin edge (orange), ports by edge (yellow, clk orange), cell density faint" gray
    save_picture
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Highlight groups of the layout viewer
set trunk_group 4
set tree_group  2
set head_group  3

proc draw_clock_tree {} {
    global clock trunk_group tree_group head_group
    faint_floorplan
    outline_core
    label_macros 0
    foreach net [dict get $clock trunk_nets] {
        gui::highlight_net [$net getName] $trunk_group
    }
    foreach inst [dict get $clock trunk_cells] {
        gui::highlight_inst [$inst getName] $trunk_group
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        side_label [expr {$x1 + 4.0}] $y1 [$inst getName] red $::size_note
    }
    foreach net [dict get $clock tree_nets] {
        gui::highlight_net [$net getName] $tree_group
    }
    foreach inst [dict get $clock tree_cells] {
        gui::highlight_inst [$inst getName] $tree_group
    }
    foreach inst [concat [dict get $clock gates] [dict get $clock muxes]] {
        gui::highlight_inst [$inst getName] $head_group
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        side_label [expr {$x1 + 4.0}] $y0 "\u25c6 [$inst getName]" magenta $::size_note
    }
    title_line 0 "$::design clock tree on the routed layout ([source_name $::env(STAGE_DEF)])"
    title_line 1 "Trunk from clk: [llength [dict get $clock trunk_cells]] $::trunk_cell and [llength [dict get $clock trunk_nets]] nets" red
    title_line 2 "Subtrees: [llength [dict get $clock tree_cells]] buffers and inverters, [llength [dict get $clock tree_nets]] nets, [dict get $clock sinks] clock pins" cyan
    title_line 3 "Clock gates ([llength [dict get $clock gates]]) and test clock multiplexers ([llength [dict get $clock muxes]])" magenta
    save_picture
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spare_group 1

proc draw_spares {} {
    global spare_group
    faint_floorplan
    gui::set_heatmap Placement Alpha 30
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    outline_core
    label_macros 0
    set groups [dict create]
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] match column row]} continue
        gui::highlight_inst [$inst getName] $spare_group
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set key ${column}_$row
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] gx0 gy0 gx1 gy1 count
            dict set groups $key [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] \
                [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}] [incr count]]
        } else {
            dict set groups $key [list $x0 $y0 $x1 $y1 1]
        }
    }
    set cells 0
    dict for {key box} $groups {
        lassign $box x0 y0 x1 y1 count
        incr cells $count
        outlined_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 14.0}] "\u25a0 $key" center yellow $::size_note
    }
    puts [format "pictures: %d spare groups, %d spare cells" [dict size $groups] $cells]
    title_line 0 "$::design spare-cell groups on the placed layout ([source_name $::env(STAGE_DEF)])"
    title_line 1 "[dict size $groups] groups of [expr {$cells / max(1, [dict size $groups])}] cells (yellow, column_row of the grid), cell density faint" gray
    save_picture
}

# ------------------------------------------------------------------------------
# Metal change
# ------------------------------------------------------------------------------

# The part of the routed layout that holds the change: new nets in one
# colour, the design's reconnected nets in another, and the used spares
proc draw_metal_change {} {
    faint_floorplan
    gui::set_display_controls "Instances/StdCells/*" visible true
    label_macros 0
    set names {}
    set file [open $::env(METAL_CHANGED_NETS)]
    while {[gets $file line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    close $file
    set added 0
    set reconnected 0
    set spares {}
    set points {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [string match spare_* $name]} continue
        if {[string match eco_* $name]} {
            gui::highlight_net $name 0
            incr added
        } else {
            gui::highlight_net $name 1
            incr reconnected
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend points [box_um [$inst getBBox]]
            if {[string match spare_* [$inst getName]] && [string match eco_* $name]} {
                dict set spares [$inst getName] 1
            }
        }
    }
    foreach name [dict keys $spares] {
        gui::highlight_inst $name 2
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $points {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $points {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $points {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $points {lindex $box 3}]]
    set ::frame [list [expr {$x0 - 40.0}] [expr {$y0 - 40.0}] [expr {$x1 + 40.0}] [expr {$y1 + 80.0}]]
    set ::pixel [expr {([lindex $::frame 2] - [lindex $::frame 0]) / $::width}]
    # The title lines start at the die's left edge, which lies outside this frame.
    set ::die_x0 [expr {[lindex $::frame 0] + 5.0}]
    puts [format "pictures: %d new nets, %d reconnected nets, %d spare cells used" \
        $added $reconnected [dict size $spares]]
    title_line 0 "$::design metal change on the routed layout ([source_name $::env(STAGE_DEF)])"
    title_line 1 "$added new nets (first highlight colour), $reconnected reconnected nets of the design (second), [dict size $spares] spare cells used (third)" gray
    save_picture
}

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# Gcells that the route stage's global route left overflowing, from its
# report in DRC form
proc read_markers {path} {
    set markers {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[scan $line { bbox = (%f, %f) - (%f, %f)} x0 y0 x1 y1] == 4} {
            lappend markers [list $x0 $y0 $x1 $y1]
        }
    }
    close $file
    return $markers
}

# The router's final congestion table, its extra iterations and totals
proc write_overflow_summary {log path} {
    set summary [open $path w]
    set inside 0
    foreach line [split $log \n] {
        if {[string match *GRT-0096* $line]} {
            set inside 1
        }
        if {$inside || [regexp {GRT-0(018|014|102|303)} $line]} {
            puts $summary $line
        }
        if {$inside && [string match Total* $line]} {
            set inside 0
        }
    }
    close $summary
}

proc write_congestion_note {path} {
    set note [open $path w]
    puts $note "Routing congestion of ganga_eq"
    puts $note ""
    puts $note [join [list \
        "The heat map in congestion.png is OpenROAD's own global route of the placement in" \
        "[file normalize $::env(STAGE_DEF)], run for this picture with the routing layers" \
        "($::signal_layers) and the layer adjustments ($::route_adjustments) of" \
        "flow/settings.tcl. It is not the global route of the layout flow's route stage, which" \
        "also keeps Metal1 off the macro edges and starts from the placement after its own" \
        "repairs. The router's overflow summary is in congestion_overflow.log, and the heat" \
        "map's values, a percentage for each gcell, are in congestion.csv."]]
    puts $note ""
    if {[llength $::markers]} {
        puts $note [join [list \
            "The red squares mark the [llength $::markers] gcells that the route stage's global route" \
            "reported as overflowing in [file normalize $::route_report]."]]
    } else {
        puts $note "No markers are drawn, because [route_report_state]."
    }
    close $note
}

proc route_report_state {} {
    if {$::route_report eq ""} {
        return "no route stage report was given"
    } elseif {![file exists $::route_report]} {
        return "the route stage left no report at $::route_report"
    }
    return "the route stage's report lists no overflowing gcell"
}

proc draw_congestion {} {
    global markers
    faint_floorplan
    outline_core
    label_macros 0
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing Alpha 255
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1
        outlined_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "\u25a0" center red $::size_note
    }
    title_line 0 "$::design global-route congestion of [source_name $::env(STAGE_DEF)], OpenROAD's own global route"
    title_line 1 "Layers $::signal_layers and the layer adjustments of the flow settings, not the route stage's route" gray
    if {[llength $markers]} {
        title_line 2 "\u25a0 [llength $markers] overflowing gcells in the route stage's report ([source_name $::route_report])" red
    } else {
        title_line 2 "No markers, because [route_report_state]" gray
    }
    gui::dump_heatmap Routing $::out/congestion.csv
    save_picture
}

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

switch $picture {
    floorplan {
        set_frame 200.0 230.0 200.0 100.0
        gui::show draw_floorplan false
    }
    clock_tree {
        set_frame 40.0 40.0 40.0 150.0
        set clock [trace_clock]
        puts [format "pictures: trunk %d cells %d nets, subtrees %d buffers and inverters %d nets, %d gates, %d multiplexers, %d clock pins" \
            [llength [dict get $clock trunk_cells]] [llength [dict get $clock trunk_nets]] \
            [llength [dict get $clock tree_cells]] [llength [dict get $clock tree_nets]] \
            [llength [dict get $clock gates]] [llength [dict get $clock muxes]] [dict get $clock sinks]]
        foreach inst [concat [dict get $clock gates] [dict get $clock muxes]] {
            puts "pictures: clock head [$inst getName] [[$inst getMaster] getName]"
        }
        gui::show draw_clock_tree false
    }
    spares {
        set_frame 40.0 40.0 40.0 100.0
        gui::show draw_spares false
    }
    metal_change {
        set_frame 0.0 0.0 0.0 0.0
        gui::show draw_metal_change false
    }
    congestion {
        set_frame 40.0 40.0 40.0 120.0
        set_routing_layers -signal $signal_layers
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        tee -variable route_log {global_route -allow_congestion -verbose -congestion_report_file $out/congestion_gcells.rpt}
        write_overflow_summary $route_log $out/congestion_overflow.log

        set route_report ""
        if {[info exists env(ROUTE_CONGESTION)]} {
            set route_report $env(ROUTE_CONGESTION)
        }
        set markers {}
        if {$route_report ne "" && [file exists $route_report]} {
            set markers [read_markers $route_report]
        }
        gui::show draw_congestion false
        write_congestion_note $out/congestion.txt
    }
    default {
        error "unknown picture $picture"
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {![file exists $image]} {
    error "pictures: no $image written"
}
set file [open $image rb]
binary scan [read $file 24] x16IuIu image_width image_height
close $file
puts [format "pictures: %s, %d x %d pixels, %.0f kB, %.2f um a pixel" \
    $image $image_width $image_height [expr {[file size $image] / 1024.0}] $pixel]
