# ==============================================================================
# reports.tcl                   Timing, clock and area figures of a stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Latency of the rising clk edge, midway between early and late, at every
# register and macro clock pin that clk reaches in a scene
proc clock_latencies {scene} {
    set found {}
    set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
    set pins {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter "name =~ *CLK"]] {
        dict set pins [get_full_name $pin] $pin
    }
    foreach pin [dict values $pins] {
        with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
        foreach line [split $report \n] {
            if {[scan $line {(clk ^) r %f:%f} early late] == 2} {
                lappend found [expr {($early + $late) / 2.0}]
                break
            }
        }
    }
    return $found
}

# Loads of the worst clock net, found from the clock ports through every
# buffer, inverter, gate and multiplexer of the trees
proc clock_fanout {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {clk ring_clk tck} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen {}
    set worst 0
    set worst_net ""
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            foreach {pattern output} {sg13g2_buf_* X sg13g2_inv_* Y sg13g2_slgcp_1 GCLK sg13g2_mux2_* X} {
                if {[string match $pattern $cell]} {
                    lappend queue [[$inst findITerm $output] getNet]
                }
            }
        }
        incr loads [llength [$net getBTerms]]
        if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
            incr loads -1
        }
        if {$loads > $worst} {
            set worst $loads
            set worst_net [$net getName]
        }
    }
    list $worst $worst_net [dict size $seen]
}

# ------------------------------------------------------------------------------
# Stage report
# ------------------------------------------------------------------------------

proc report_stage {out} {
    global modes
    foreach mode $modes {
        set slow ${mode}_slow
        set fast ${mode}_fast
        puts [format "timing: %-8s setup slow %7.3f ns, tns %9.3f ns, setup fast %7.3f ns, hold slow %7.3f ns, hold fast %7.3f ns, tns %8.3f ns" \
            $mode [worst_slack -max -scene $slow] [total_negative_slack -max -scene $slow] \
            [worst_slack -max -scene $fast] [worst_slack -min -scene $slow] \
            [worst_slack -min -scene $fast] [total_negative_slack -min -scene $fast]]
        report_checks -scene $slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/setup_$mode.rpt
        report_checks -scene $fast -path_delay min -group_path_count 5 -fields {slew cap fanout} > $out/hold_$mode.rpt
        report_checks -scene $slow -path_delay min -group_path_count 5 > $out/hold_slow_$mode.rpt
        foreach scene [list $slow $fast] {
            set latencies [clock_latencies $scene]
            if {![llength $latencies]} continue
            set low  [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set verdict ""
            if {$high > $::tree_insertion_max || $high - $low > $::tree_skew_max} {
                set verdict ", over $::tree_insertion_max ns or $::tree_skew_max ns"
            }
            puts [format "clock: %-14s clk insertion %.3f to %.3f ns, skew %.3f ns, %d pins%s" \
                $scene $low $high [expr {$high - $low}] [llength $latencies] $verdict]
        }
    }
    lassign [clock_fanout] worst net count
    puts "clock: largest fanout $worst on $net, $count clock nets"
    report_design_area
}
