# ==============================================================================
# common.sdc                    Clocks, ports and exceptions of every mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

if {!$test_mode} {
    create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
    create_clock -name tck      -period 50.0 [get_ports tck]
    set ring_clock  ring_clk
    set ring_period 40.0
    set tap_clock   tck
    set tap_period  50.0
} else {
    # The test clock muxes take clk in test mode, and the tester holds the
    # functional ring and TAP clock pins low.
    set_case_analysis 0 [get_ports {ring_clk tck}]
    set ring_clock  clk
    set ring_period $core_period
    set tap_clock   clk
    set tap_period  $core_period
}

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Test mode and scan enable are static within a mode.
set_case_analysis $test_mode   [get_ports test_mode]
set_case_analysis $scan_enable [get_ports scan_en]

if {$macro_bist} {
    # MBIST drives every macro through its BIST port.
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

# Ports without a budget in the specification (scan outputs, every port in shift,
# and ring and TAP ports in capture) take 45% of the period of the clock that
# times them, the share that ring and TAP ports have in functional use.
set core_share  [expr {0.45 * $core_period}]
set ring_share  [expr {0.45 * $ring_period}]
set tap_share   [expr {0.45 * $tap_period}]

if {$mode eq "shift"} {
    set sample_delay  $core_share
    set symbol_delay  $core_share
} else {
    set sample_delay  2.8
    set symbol_delay  3.5
}

set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival $ring_clock]
set tap_edge  [at_mean_arrival $tap_clock]

# ------------------------------------------------------------------------------
# Sample port and burst strobe
# ------------------------------------------------------------------------------

set sample_ports [get_ports {smp_* bst_*}]
set_input_delay {*}$core_edge -max $sample_delay $sample_ports
set_input_delay {*}$core_edge -min 0.0           $sample_ports

# ------------------------------------------------------------------------------
# Soft-symbol port
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max $symbol_delay [get_ports sym_ready]
set_input_delay  {*}$core_edge -min 0.0           [get_ports sym_ready]
set_output_delay {*}$core_edge -max $symbol_delay [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$core_edge -min 0.0           [get_ports {sym_valid sym_data[*]}]

# ------------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------------

set_input_delay  {*}$ring_edge -max $ring_share [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_edge -min 0.0         [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max $ring_share [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0.0         [get_ports {ring_out[*]}]

# ------------------------------------------------------------------------------
# Test access port
# ------------------------------------------------------------------------------

set_input_delay {*}$tap_edge -max $tap_share [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0.0        [get_ports {tms tdi}]

# tdo leaves a falling-edge register, so it is timed against the falling edge.
# The tester strobes it half a period later in shift. It is not observed in
# capture cycles, where it takes the 45% of the other test-mode ports, counted
# from one falling edge to the next.
if {!$test_mode} {
    set tdo_delay [expr {0.45 * $tap_period}]
} elseif {$scan_enable} {
    set tdo_delay [expr {0.5 * $core_period}]
} else {
    set tdo_delay [expr {0.45 * $core_period}]
}
set_output_delay {*}$tap_edge -clock_fall -max $tdo_delay [get_ports tdo]
set_output_delay {*}$tap_edge -clock_fall -min 0.0        [get_ports tdo]

# ------------------------------------------------------------------------------
# Core reset and scan
# ------------------------------------------------------------------------------

# rst_n has no budget of its own and is timed only by the latency-free bound
# below, so its input delay counts from the clock's source. Counted from the
# mean arrival, as the other ports are, it would add the tree's latency to the
# launch alone.
set_input_delay -clock clk -max $core_share [get_ports rst_n]
set_input_delay -clock clk -min 0.0         [get_ports rst_n]

# The ring and TAP resets count from the mean arrival of their own clocks in
# the functional modes, where the specification gives them 45% of that clock's
# period. In the test modes they are timed by clk, the specification gives
# them no budget, and like rst_n they are timed only by the latency-free bounds
# below, so there their input delay counts from the clock's source as well.
if {$test_mode} {
    set ring_reset_edge [list -clock clk]
    set tap_reset_edge  [list -clock clk]
} else {
    set ring_reset_edge $ring_edge
    set tap_reset_edge  $tap_edge
}
set_input_delay {*}$ring_reset_edge -max $ring_share [get_ports ring_rst_n]
set_input_delay {*}$ring_reset_edge -min 0.0         [get_ports ring_rst_n]
set_input_delay {*}$tap_reset_edge  -max $tap_share  [get_ports trst_n]
set_input_delay {*}$tap_reset_edge  -min 0.0         [get_ports trst_n]

# The first flop of a chain can be a falling-edge flop, which takes scan_in
# half a period after the rising edge, so the tester drives scan_in within
# the first tenth of the period.
set scan_in_delay [expr {0.1 * $core_period}]
set_input_delay  {*}$core_edge -max $scan_in_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0.0            [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $core_share    [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0            [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously, so its release is bounded to one period
# of the clock that it releases and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# As above, for the ring reset.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# As above, for the TAP reset.
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

if {!$test_mode} {
    # Ring requests and register data cross into clk through synchronizers and
    # held words, so each path is bounded to one core period, without hold.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

    # As above, for answers from clk back to the ring node.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

    # As above, for MBIST requests from the TAP into clk.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

    # As above, for MBIST status from clk into the TAP.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
