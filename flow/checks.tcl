# ==============================================================================
# checks.tcl                    Constraint, macro and supply checks of a layout
# ==============================================================================

source flow/setup.tcl

read_db $env(STAGE_INPUT)

set block    [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "check: FAIL $message"
    incr ::failures
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Any message while the constraints are read (a name that matches nothing, an
# exception that covers no path) fails, and so does any gap that check_setup
# finds in a mode.
foreach mode $modes {
    set messages [with_output_to_variable text {read_sdc -mode $mode constraints/$mode.sdc}]
    foreach line [split $text \n] {
        if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
            fail "$mode constraints: $line"
        }
    }
    define_scene ${mode}_slow -mode $mode -liberty [dict get $liberty_files slow]
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The spare flops have their clock pins tied and no clock by design, so
# their clock pins, and only they, may stand in the unclocked list, which
# must then hold every one of them.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        incr spare_flops
    }
}
foreach mode $modes {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose}
    set unclocked 0
    set listed 0
    foreach line [split [string trim $text] \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $line match count]} {
            set unclocked $count
            continue
        }
        if {[regexp {^spare_[0-9]+_[0-9]+_flop_[0-9]+/CLK$} $line]} {
            incr listed
            continue
        }
        fail "$mode check_setup: $line"
    }
    if {$unclocked != $listed || $listed != $spare_flops} {
        fail "$mode check_setup: $unclocked unclocked register pins, $listed of them spare flop clocks, of $spare_flops spare flops"
    } elseif {$spare_flops} {
        puts "check: $mode has $spare_flops unclocked register pins, the clocks of the spare flops"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MX}} {
        fail "$name is oriented [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        fail "$name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# check_placement stops with an error on the first illegal cell.
if {[catch {with_output_to_variable text {check_placement -verbose}} message]} {
    fail "placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set supply_nets {POWER VDD GROUND VSS}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply_nets $type]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $type]"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins off their nets"
}

foreach net {VDD VSS} {
    with_output_to_variable text {check_power_grid -net $net}
    if {![string match "*All shapes on net $net are connected*" $text]} {
        fail "$net grid: [string trim $text]"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check: $failures failures"
if {$failures} {
    exit 1
}
