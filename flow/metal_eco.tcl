# ==============================================================================
# metal_eco.tcl                 Spare cells rewired on the released layout
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set out   $env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Cells before the edit
# ------------------------------------------------------------------------------

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

set before [cell_states $block]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set connections {}
set file [open $env(ECO_CONNECTIONS)]
while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend connections [split $line \t]
}
close $file

# The keep of a used cell and of the net that a used pin leaves is cleared
# first, since a kept object refuses new connections. Only those are cleared.
set changed {}
foreach connection $connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed [$old getName] 1
    }
}

set created 0
foreach connection $connections {
    lassign $connection inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    $iterm disconnect
    $iterm connect $net
    dict set changed $net_name 1
}

# A changed net is routed again in full, so its old wiring goes.
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The used spare cells, their tie nets and the new nets are kept again.
foreach connection $connections {
    lassign $connection inst_name pin net_name
    if {[string match spare_* $inst_name]} {
        [$block findInst $inst_name] setDoNotTouch 1
    }
}
foreach name [dict keys $changed] {
    if {[string match spare_*_high_* $name] || [string match eco_* $name]} {
        [$block findNet $name] setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Cells after the edit
# ------------------------------------------------------------------------------

set after [cell_states $block]
set added   [llength [lmap name [dict keys $after] {if {[dict exists $before $name]} continue; set name}]]
set removed [llength [lmap name [dict keys $before] {if {[dict exists $after $name]} continue; set name}]]
set moved   0
set resized 0
dict for {name state} $before {
    if {![dict exists $after $name]} continue
    lassign $state master location orient status
    lassign [dict get $after $name] new_master new_location new_orient new_status
    if {$master ne $new_master} {
        incr resized
    }
    if {$location ne $new_location || $orient ne $new_orient || $status ne $new_status} {
        incr moved
    }
}
puts [format "metal_eco: %d connections, %d nets created, %d nets changed" \
    [llength $connections] $created [dict size $changed]]
puts [format "metal_eco: %d cells added, %d removed, %d moved, %d resized" $added $removed $moved $resized]
if {$added || $removed || $moved || $resized} {
    puts "metal_eco: the change altered the base layers"
    exit 1
}

set file [open $out/changed_nets.txt w]
puts $file "# nets whose connections the change alters"
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file

write_def $out/rewired.def
write_db  $out/rewired.odb
