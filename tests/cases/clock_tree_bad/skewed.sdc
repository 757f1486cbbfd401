# ==============================================================================
# skewed.sdc                    Clock of the skewed test layout
# ==============================================================================

create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay  1.0 -clock clk [get_ports d]
set_output_delay 1.0 -clock clk [get_ports q*]

# Tighter than any tree meets, so that the slew check has something to refuse
set_max_transition -clock_path 0.02 [get_clocks clk]
