# ==============================================================================
# read_views.tcl                Read-back of one hand-off view
# ==============================================================================

set step $env(VIEW_STEP)
set_thread_count $env(VIEW_THREADS)
set record [open $env(VIEW_RECORD) w]

proc put {args} {
    puts $::record [join $args \t]
}

proc read_kit {with_liberty} {
    foreach lef $::env(VIEW_KIT_LEFS) {
        read_lef $lef
    }
    if {$with_liberty} {
        foreach liberty $::env(VIEW_KIT_LIBS) {
            read_liberty $liberty
        }
    }
}

proc read_netlist {} {
    read_kit 1
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(VIEW_TOP)
}

# ------------------------------------------------------------------------------
# Abstract against the final DEF
# ------------------------------------------------------------------------------

proc put_box {kind name io use box} {
    put $kind $name $io $use [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$step eq "lef"} {
    read_kit 0
    read_lef $env(VIEW_LEF)
    set db [ord::get_db]
    put units [[$db getTech] getDbUnitsPerMicron]

    # The abstract is the only master of the library that its file makes.
    set library [lindex [$db getLibs] end]
    foreach master [$library getMasters] {
        put master [$master getName] [$master getType] [$master getWidth] [$master getHeight] {*}[$master getOrigin]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    put_box lefpin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $box
                }
            }
        }
    }

    read_def $env(VIEW_DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    put design [$block getName]
    put die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                put_box defpin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $box
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Netlist against the kit
# ------------------------------------------------------------------------------

if {$step eq "netlist"} {
    read_netlist
    set block [ord::get_db_block]
    put cells [llength [$block getInsts]]
    put modules [llength [$block getModules]]

    # Names come from the timer, because the database escapes brackets in them.
    set counts [dict create]
    set names [open $env(VIEW_NAMES) w]
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        dict incr counts $master
        puts $names "[get_full_name $cell]\t$master"
    }
    close $names

    # A master without a timing model is listed with its signal pin count,
    # because fill and decap cells carry only supply pins.
    foreach name [lsort [dict keys $counts]] {
        set master [[ord::get_db] findMaster $name]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        set liberty [llength [get_lib_cells -quiet */$name]]
        put master $name [dict get $counts $name] $liberty $signals
    }
    foreach port [get_ports *] {
        put port [get_full_name $port] [get_property $port direction]
    }
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

if {$step eq "mode"} {
    read_netlist
    read_sdc $env(VIEW_SDC)
    foreach clock [all_clocks] {
        set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
        put clock [get_name $clock] [get_property $clock period] {*}$sources
    }

    set findings $env(VIEW_SETUP)
    check_setup -verbose > $findings

    # check_setup counts every clock that reaches a register pin, so each pin
    # it lists is timed again here to show the clocks the timer propagates.
    set source [open $findings]
    set group ""
    foreach line [split [read $source] \n] {
        if {[string match "Warning:*" $line]} {
            set group $line
            put finding $line
        } elseif {[string match "*multiple clocks*" $group] && [string trim $line] ne ""} {
            set pin [get_pins [string trim $line]]
            put multiclock [string trim $line] {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
        }
    }
    close $source

    write_timing_model -library_name $env(VIEW_MODEL_NAME) $env(VIEW_MODEL)
}

# ------------------------------------------------------------------------------
# Parasitics of one corner
# ------------------------------------------------------------------------------

if {$step eq "spef"} {
    read_netlist
    put nets [llength [get_nets *]]
    read_spef $env(VIEW_SPEF)

    set annotation $env(VIEW_ANNOTATION)
    report_parasitic_annotation -report_unannotated > $annotation
    set source [open $annotation]
    set group ""
    foreach line [split [read $source] \n] {
        if {[regexp {^Found (\d+) (.*)\.$} $line -> count group]} {
            put found $count $group
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "NULL"} {
                set net ""
            }
            set loads 0
            if {$net ne ""} {
                incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            put driver $group $name [expr {$net eq "" ? "-" : [get_full_name $net]}] $loads
        }
    }
    close $source
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

if {$step eq "liberty"} {
    read_liberty $env(VIEW_LIBERTY)
    foreach library [get_libs *] {
        put library [get_name $library]
        foreach cell [get_lib_cells [get_name $library]/*] {
            put cell [get_name $cell]
            foreach pin [get_lib_pins -of_objects $cell] {
                if {[$pin is_bus] || [$pin is_bundle]} continue
                put pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]
            }
            foreach arcs [$cell timing_arc_sets] {
                set from [$arcs from]
                set from [expr {$from eq "NULL" ? "-" : [get_name $from]}]
                put arc $from [get_name [$arcs to]] [$arcs role]
            }
        }
    }
}

close $record
