# ==============================================================================
# setup.tcl                     Libraries, corners and timing modes
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

set corners {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}
# A view session reads its own corner alone, so that no other corner's
# delays reach the view.
if {[info exists env(STAGE_CORNER)]} {
    set corners [lmap {corner cell_corner sram_corner} $corners {
        if {$corner ne $env(STAGE_CORNER)} continue
        list $corner $cell_corner $sram_corner
    }]
    set corners [concat {*}$corners]
}
foreach {corner cell_corner sram_corner} $corners {
    set files $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $sram_masters {
        lappend files $sram_dir/lib/${master}_$sram_corner.lib
    }
    dict set liberty_files $corner $files
    foreach file $files {
        read_liberty $file
    }
}

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

# Each mode is timed in two scenes, at the slow corner for setup and at the
# fast corner for hold, and commands that name no scene take func. The
# typical libraries are read for power. Each scene's wires are those of its
# parasitic corner: estimates take the platform's values with the corner's
# capacitance, and a routed layout takes the corner's SPEF when spef_files
# names one (read_modes {slow FILE fast FILE}).
set modes {func capture shift mbist}

# The port budgets take as reference the register nearest the mean clock
# arrival, measured in every scene of the session. In a session of all modes
# that picked a ring register for mbist, which clk reaches only in the test
# modes, and the mbist ports then counted from no latency at all. While a
# mode's constraints are read, the arrivals are therefore reported in that
# mode's own scenes alone, as in the sign-off's session of one mode. Each mode
# and its scenes are first made from an empty file, so that they exist when
# its constraints are read.
set empty_sdc [file tempfile empty_sdc_path .sdc]
close $empty_sdc
set empty_sdc $empty_sdc_path

rename report_arrival report_arrival_every_scene
proc report_arrival {args} {
    set at [lsearch -exact $args -scene]
    if {[info exists ::reading_mode] && $at >= 0 && ![string match "${::reading_mode}_*" [lindex $args $at+1]]} {
        return
    }
    report_arrival_every_scene {*}$args
}

proc read_mode_sdc {mode} {
    set ::reading_mode $mode
    read_sdc -mode $mode constraints/$mode.sdc
    unset ::reading_mode
}

proc corner_estimates {scene corner} {
    set scale [dict get $::corner_capacitance $corner]
    set source [open $::platform_dir/setRC.tcl]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
                $line -> command resistance capacitance]} {
            {*}$command -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $scene
        }
    }
    close $source
}

proc read_modes {{spef_files {}}} {
    global modes
    dict for {corner file} $spef_files {
        read_spef -name ${corner}_rc $file
    }
    foreach mode $modes {
        read_sdc -mode $mode $::empty_sdc
        foreach corner {slow fast} {
            set options [list -mode $mode -liberty [dict get $::liberty_files $corner]]
            if {[dict exists $spef_files $corner]} {
                lappend options -spef ${corner}_rc
            }
            define_scene ${mode}_$corner {*}$options
        }
    }
    foreach mode $modes {
        read_mode_sdc $mode
    }
    set_mode [lindex $modes 0]
    source $::platform_dir/setRC.tcl
    foreach mode $modes {
        foreach corner {slow fast} {
            corner_estimates ${mode}_$corner $corner
        }
    }
    set_dont_use $::dont_use_cells
    if {[info commands design_settings] ne ""} {
        design_settings
    }
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Database units and microns, for stages that read a database
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Cells without loads
# ------------------------------------------------------------------------------

# Retapping and repair can leave a buffer, inverter or tie cell that drives
# nothing, which is removed with its net, and so is each driver that this
# leaves idle. Cells kept from optimization, the spare cells among them, stay.
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set idle {}
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch]} continue
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $cell]} {
                set output X
            } elseif {[string match sg13g2_inv_* $cell]} {
                set output Y
            } elseif {$cell eq "sg13g2_tielo"} {
                set output L_LO
            } elseif {$cell eq "sg13g2_tiehi"} {
                set output L_HI
            } else {
                continue
            }
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                lappend idle $inst $net
            }
        }
        if {![llength $idle]} break
        foreach {inst net} $idle {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "removed $removed buffers, inverters and tie cells that drive nothing"
}

# ------------------------------------------------------------------------------
# Tool settings
# ------------------------------------------------------------------------------

# Settings that only the installed layout tool takes stand apart, so that the
# stages above keep to plain OpenROAD commands.
if {[file exists tools/layout.tcl]} {
    source tools/layout.tcl
}
