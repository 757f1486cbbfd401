# ==============================================================================
# scan.tcl                      Scan flop swap and chain stitching
# ==============================================================================

set scan_flop_pairs {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# The tie cells and buffers that held the scan outputs low before stitching
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $cell] && ![string match sg13g2_buf_* $cell]} break
        set input [expr {[string match sg13g2_buf_* $cell] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# odb refuses swapMaster between cells of unlike pin counts, so each flop is
# made anew under its own name and takes over the old connections.
proc scan_swap_flops {} {
    global scan_flop_pairs
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_flop_pairs $plain]} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_pairs $plain]] $name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
}

# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

# Walks from a clock pin back to its source through buffers and inverters, and
# through clock gates as well when the whole domain is asked for. Returns the
# source net and the number of inversions on the way.
proc clock_source {iterm through_gates} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        set cell [$master getName]
        if {[string match sg13g2_buf_* $cell]} {
            set input A
        } elseif {[string match sg13g2_inv_* $cell]} {
            set input A
            incr inversions
        } elseif {$through_gates && $cell eq "sg13g2_slgcp_1"} {
            set input CLK
        } else {
            break
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    list $net $inversions
}

# A first stage of a synchronizer takes its data from another clock domain or
# from a constant (a reset synchronizer).
proc synchronizer_first_stage {flop domains} {
    # In test mode the TAP's clock comes from clk through its multiplexer, and
    # placement buffers the reset nets, so every wrapper's first stage is also
    # known by its name.
    if {[regexp {\.meta(\$|$)} [$flop getName]]} { return 1 }
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[string match sg13g2_tie* $cell]} { return 1 }
    if {[dict exists $domains [$source getName]]} {
        return [expr {[dict get $domains [$source getName]] ne [dict get $domains [$flop getName]]}]
    }
    return 0
}

# A chain may end on a flop of clk with a reset that is no synchronizer's first
# stage, so that no scan output is unknown after reset in functional use and
# none leaves from another clock domain.
proc chain_end {flop domains} {
    if {[synchronizer_first_stage $flop $domains] || ![has_reset $flop]} { return 0 }
    return [expr {[dict get $domains [$flop getName]] eq "clk"}]
}

# A flop without a reset has its RESET_B tied high, perhaps through the
# buffers and inverter pairs that placement puts on a tie net with many loads.
proc has_reset {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        set cell [[$source getMaster] getName]
        if {[string match sg13g2_tie* $cell]} { return 0 }
        if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} { return 1 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------

# Index of a point along a Hilbert curve of order 2^bits over the core, which
# keeps neighbours in the order close on the die.
proc hilbert_index {x y bits} {
    set side [expr {1 << $bits}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# ------------------------------------------------------------------------------
# Lockup latches and the chain file
# ------------------------------------------------------------------------------

# A latch clocked with the flop ahead of it, with its reset tied off, placed
# beside that flop for the legalizer to settle, or on the built tree beside
# the cell that drives its clock net, so that its clock pin sees no longer a
# wire than the leaf's own sinks. Returns its output net.
proc lockup_latch {name previous input {clock ""}} {
    global scan_lockup_cell scan_tie_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] $name]
    set tie [odb::dbInst_create $block [$db findMaster $scan_tie_cell] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $input
    set anchor $previous
    if {$clock eq ""} {
        set clock [[$previous findITerm CLK] getNet]
    } elseif {[$clock getFirstOutput] ne "NULL"} {
        set anchor [[$clock getFirstOutput] getInst]
    }
    [$latch findITerm GATE_N] connect $clock
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    lassign [$anchor getLocation] x y
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    return $output
}

# Chains as lists of {flop INST} and {latch INST} in shift order. Latches are
# annotations among the scan cells, since they add no shift cycle.
proc write_chains {path chains} {
    set stil [open $path w]
    puts $stil "STIL 1.0;"
    puts $stil "ScanStructures {"
    set chain 0
    foreach entries $chains {
        set flops [lsearch -all -inline -index 0 $entries flop]
        puts $stil "  ScanChain \"chain$chain\" {"
        puts $stil "    ScanLength [llength $flops];"
        puts $stil "    ScanIn \"scan_in\[$chain\]\";"
        puts $stil "    ScanOut \"scan_out\[$chain\]\";"
        puts $stil "    ScanEnable \"scan_en\";"
        puts $stil "    ScanMasterClock \"clk\";"
        puts $stil "    ScanCells"
        foreach entry $entries {
            lassign $entry kind inst
            set name [string map {\\ {}} [$inst getName]]
            if {$kind eq "flop"} {
                puts $stil "      \"$name\""
            } else {
                puts $stil "      Ann {* lockup latch $name *}"
            }
        }
        puts $stil "    ;"
        puts $stil "  }"
        incr chain
    }
    puts $stil "}"
    close $stil
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc scan_stitch_chains {chain_file} {
    global scan_chains
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bits 10
    set cell_x [expr {max(1, ([$core xMax] - [$core xMin]) >> $bits)}]
    set cell_y [expr {max(1, ([$core yMax] - [$core yMin]) >> $bits)}]

    # Flops, their clock branch and domain, and their place on the curve
    set falling {}
    set rising {}
    set branches {}
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        lassign [clock_source [$inst findITerm CLK] 0] branch inversions
        lassign [clock_source [$inst findITerm CLK] 1] domain
        dict set branches $name [$branch getName]
        dict set domains $name [$domain getName]
        lassign [$inst getLocation] x y
        set x [expr {min((1 << $bits) - 1, max(0, ($x - [$core xMin]) / $cell_x))}]
        set y [expr {min((1 << $bits) - 1, max(0, ($y - [$core yMin]) / $cell_y))}]
        set entry [list $inst [hilbert_index $x $y $bits] [$branch getName]]
        if {$inversions % 2} {
            lappend falling $entry
        } else {
            lappend rising $entry
        }
    }

    # Flops of one clock branch stay together, so that lockup latches are only
    # needed between branches. Branches follow the curve by their first flop.
    set groups {}
    foreach entry [lsort -integer -index 1 $rising] {
        dict lappend groups [lindex $entry 2] [lindex $entry 0]
    }
    # Falling-edge flops lead, so that their data is taken half a cycle later
    # by the rising-edge flop behind them and no latch is needed.
    set order [lmap entry [lsort -integer -index 1 $falling] {lindex $entry 0}]
    set falling_edge {}
    foreach flop $order {
        dict set falling_edge [$flop getName] 1
    }
    dict for {branch flops} $groups {
        lappend order {*}$flops
    }

    # A synchronizer's first stage must drive its second stage alone, so the
    # second stage follows it in the chain and takes the same net on SCD. A
    # lockup latch or another flop behind the first stage would load it too.
    set second_stage {}
    foreach flop $order {
        if {[dict exists $falling_edge [$flop getName]]} continue
        if {![synchronizer_first_stage $flop $domains]} continue
        set q [[$flop findITerm Q] getNet]
        if {$q eq "NULL"} continue
        foreach iterm [$q getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domains [$load getName]]} {
                dict set second_stage [$flop getName] $load
            }
        }
    }
    set followers [lmap {first load} $second_stage {$load getName}]
    set paired {}
    foreach flop $order {
        if {[$flop getName] in $followers} continue
        lappend paired $flop
        if {[dict exists $second_stage [$flop getName]]} {
            lappend paired [dict get $second_stage [$flop getName]]
        }
    }
    set order $paired
    set pair_member {}
    dict for {first load} $second_stage {
        dict set pair_member $first 1
        dict set pair_member [$load getName] 1
    }

    # Balanced cut into chains, each moved to end on a flop that chain_end
    # allows
    set total [llength $order]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
        set flops [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
        lappend chains $flops
    }

    # A cut between a first stage and its second stage hands the first stage
    # to the next chain, in exchange for the flop behind the pair there.
    for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
        set flops [lindex $chains $chain]
        set next [lindex $chains [expr {$chain + 1}]]
        set first [lindex $flops end]
        if {![dict exists $second_stage [$first getName]]} continue
        for {set index 1} {$index < [llength $next]} {incr index} {
            if {![dict exists $pair_member [[lindex $next $index] getName]]} break
        }
        if {$index == [llength $next]} continue
        lset chains $chain end [lindex $next $index]
        lset chains [expr {$chain + 1}] [list $first {*}[lreplace $next $index $index]]
    }

    # Each chain ends on a flop that chain_end allows and that belongs to no
    # synchronizer pair.
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops [lindex $chains $chain]
        set length [llength $flops]
        for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
            set flop [lindex $flops $last]
            if {[chain_end $flop $domains] && ![dict exists $pair_member [$flop getName]]} break
        }
        if {$last >= 0 && $last < $length - 1} {
            set flops [list {*}[lreplace $flops $last $last] [lindex $flops $last]]
        }
        lset chains $chain $flops
    }

    # A chain cut from a datapath region or from the ring can hold no such
    # flop. Its last flop outside a pair then trades places with one inside
    # another chain, and the flop taken in becomes the end.
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops [lindex $chains $chain]
        if {[chain_end [lindex $flops end] $domains]} continue
        for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $pair_member [[lindex $flops $last] getName]]} break
        }
        if {$last < 0} continue
        set end [lindex $flops $last]
        set swapped 0
        for {set other 0} {$other < $scan_chains && !$swapped} {incr other} {
            if {$other == $chain} continue
            set donors [lindex $chains $other]
            for {set index 0} {$index < [llength $donors] - 1} {incr index} {
                set donor [lindex $donors $index]
                if {[dict exists $falling_edge [$donor getName]]} continue
                if {![chain_end $donor $domains] || [dict exists $pair_member [$donor getName]]} continue
                lset chains $other $index $end
                lset chains $chain [list {*}[lreplace $flops $last $last] $donor]
                set swapped 1
                break
            }
        }
    }

    # Every first stage must now stand right ahead of its second stage.
    set split 0
    foreach flops $chains {
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set name [[lindex $flops $index] getName]
            if {![dict exists $second_stage $name]} continue
            if {[lindex $flops [expr {$index + 1}]] ne [dict get $second_stage $name]} {
                puts "scan: first stage $name is not followed by its second stage"
                incr split
            }
        }
    }

    # Connections, with a lockup latch where the clock branch changes
    set latches 0
    set written {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops [lindex $chains $chain]
        set entries {}
        set previous ""
        set net [port_net scan_in\[$chain\]]
        foreach flop $flops {
            set name [$flop getName]
            if {$previous ne "" && ![dict exists $falling_edge [$previous getName]]
                && [dict get $branches [$previous getName]] ne [dict get $branches $name]} {
                set net [lockup_latch scan_lockup_${chain}_$latches $previous $net]
                lappend entries [list latch [$block findInst scan_lockup_${chain}_$latches]]
                incr latches
            }
            [$flop findITerm SCD] connect $net
            set net [pin_net $flop Q]
            set previous $flop
            lappend entries [list flop $flop]
        }
        set out [$block findBTerm scan_out\[$chain\]]
        set tied [$out getNet]
        $out disconnect
        $out connect $net
        remove_dangling $tied
        lappend written $entries
    }
    write_chains $chain_file $written
    puts "scan: $total flops on $scan_chains chains of [llength [lindex $chains end]] to [llength [lindex $chains 0]], $latches lockup latches,\
        [dict size $second_stage] synchronizer pairs, $split split"
}

# ------------------------------------------------------------------------------
# Lockup latches on the built tree
# ------------------------------------------------------------------------------

# Tree cells from a clock pin up to the root: buffers, inverters, clock gates
# and the first cell of any other kind, then the net where the walk stopped.
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        lappend path [$inst getName]
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$cell eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net "NULL"
            break
        }
    }
    if {$net ne "NULL"} {
        lappend path "net:[$net getName]"
    }
    return $path
}

# Two clock pins are near where their paths meet within the first three
# tree cells above each of them: a shared last-level buffer, the buffer that
# drives it or the one above that. Other pairs sit on distant branches.
proc clock_near {path_a path_b} {
    set index_a 0
    foreach cell $path_a {
        set index_b [lsearch -exact $path_b $cell]
        if {$index_b >= 0} {
            return [expr {$index_a <= 2 && $index_b <= 2}]
        }
        incr index_a
    }
    return 0
}

# The scan driver of a net, through buffers, inverters and hold delay cells
proc scan_driver {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]
            || [string match sg13g2_dlygate* $cell]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
    return ""
}

# Once the tree is built, each pair of consecutive chain flops on distant
# branches that has no latch between them gets one, clocked from the first
# flop's branch. A falling-edge flop ahead of a rising-edge one needs none.
# No latch may load a synchronizer's first stage (meta), so a first stage
# and its second stage on distant branches are reported and left alone. The
# chain file is written again with each chain's latches.
proc scan_tree_lockups {chain_file} {
    global scan_chains scan_lockup_cell
    set block [ord::get_db_block]
    set added 0
    set shared 0
    set synchronizers 0
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set out [[$block findBTerm scan_out\[$chain\]] getNet]
        set cells {}
        set driver [scan_driver $out]
        while {$driver ne ""} {
            set cell [[$driver getMaster] getName]
            if {$cell eq $scan_lockup_cell} {
                set cells [linsert $cells 0 [list latch $driver]]
                set driver [scan_driver [[$driver findITerm D] getNet]]
            } elseif {[string match sg13g2_sdfrbp* $cell]} {
                set cells [linsert $cells 0 [list flop $driver]]
                set driver [scan_driver [[$driver findITerm SCD] getNet]]
            } else {
                break
            }
        }
        lappend chains $cells
    }

    set written {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set previous ""
        set entries {}
        foreach entry [lindex $chains $chain] {
            lassign $entry kind inst
            if {$kind eq "latch"} {
                lappend entries $entry
                set previous ""
                continue
            }
            if {$previous ne ""} {
                lassign [clock_source [$previous findITerm CLK] 0] source inversions
                set scd [$inst findITerm SCD]
                if {$inversions % 2 == 0
                    && ![clock_near [clock_path [$previous findITerm CLK]] [clock_path [$inst findITerm CLK]]]} {
                    if {[regexp {\.meta(\$|$)} [$previous getName]]} {
                        set moved [share_leaf $previous $inst]
                        if {$moved eq ""} {
                            puts "scan: [$previous getName] and [$inst getName] on distant branches, no latch after a first stage"
                            incr synchronizers
                        } else {
                            incr shared
                        }

                        # A first stage that moved has left the branch of the
                        # flop ahead of it, which then may need a latch.
                        set before [lindex $entries end-1]
                        if {$moved eq $previous && [lindex $before 0] eq "flop"} {
                            set ahead [lindex $before 1]
                            lassign [clock_source [$ahead findITerm CLK] 0] source inversions
                            if {$inversions % 2 == 0 && ![clock_near [clock_path [$ahead findITerm CLK]] \
                                                             [clock_path [$previous findITerm CLK]]]} {
                                set latch_name scan_lockup_tree_${chain}_$added
                                set first_scd [$previous findITerm SCD]
                                set net [$first_scd getNet]
                                $first_scd disconnect
                                $first_scd connect [lockup_latch $latch_name $ahead $net [latch_clock $ahead]]
                                set entries [linsert $entries end-1 [list latch [$block findInst $latch_name]]]
                                incr added
                            }
                        }
                    } else {
                        set latch_name scan_lockup_tree_${chain}_$added
                        set net [$scd getNet]
                        $scd disconnect
                        $scd connect [lockup_latch $latch_name $previous $net [latch_clock $previous]]
                        set latch [$block findInst $latch_name]
                        lappend entries [list latch $latch]
                        incr added
                    }
                }
            }
            lappend entries $entry
            set previous $inst
        }
        lappend written $entries
    }

    write_chains $chain_file $written
    set latches [llength [lsearch -all -index 0 [concat {*}$written] latch]]
    puts "scan: $added lockup latches added on the built tree, $latches in all,\
        $shared synchronizer pairs moved onto one leaf, $synchronizers on distant branches left without one"
}

# A latch after a synchronizer's first stage would load it, so a pair on
# distant branches shares a leaf instead: the second stage's clock pin moves
# to the first stage's leaf net, or the reverse, where that net has room
# under the tree's fanout and both pass the same clock gates. Returns the
# flop that moved.
proc share_leaf {first second} {
    global tree_fanout
    set gates {}
    foreach flop [list $first $second] {
        lassign [clock_source [$flop findITerm CLK] 0] source inversions
        lappend gates [list [$source getName] $inversions]
    }
    if {[lindex $gates 0] ne [lindex $gates 1]} {
        return ""
    }
    foreach {moved kept} [list $second $first $first $second] {
        set net [[$kept findITerm CLK] getNet]
        if {[llength [$net getITerms]] <= $tree_fanout} {
            set pin [$moved findITerm CLK]
            puts "scan: [$moved getName] moved to the leaf [$net getName] of [$kept getName]"
            $pin disconnect
            $pin connect $net
            return $moved
        }
    }
    return ""
}

# A latch takes its clock from the tree net of the flop ahead of it where
# that net has room under the tree's fanout. Else it takes the leaf net with
# room and the fewest pins under the leaf's parent, or failing that under
# the nearest ancestor with one, up to four cells up, so that it stays near
# the flop's branch at the depth of the leaves. The search passes clock
# gates, which scan_en holds open while the chains shift.
proc latch_clock {flop} {
    global tree_fanout
    set net [[$flop findITerm CLK] getNet]
    if {[llength [$net getITerms]] <= $tree_fanout} {
        return $net
    }
    set leaf $net
    for {set level 0} {$level < 4} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [expr {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
        if {$net eq "NULL"} break
        set best ""
        set best_pins [expr {$tree_fanout + 1}]
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue candidate]
            if {$candidate eq "NULL"} continue
            set pins [llength [$candidate getITerms]]
            set leaf_net 1
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend queue [[$load findITerm X] getNet]
                    set leaf_net 0
                } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [[$load findITerm GCLK] getNet]
                    set leaf_net 0
                }
            }
            if {$leaf_net && $pins < $best_pins} {
                set best $candidate
                set best_pins $pins
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    puts "scan: no clock net with room near [$flop getName], its latch takes [$leaf getName]"
    return $leaf
}
