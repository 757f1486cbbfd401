# ==============================================================================
# ganga_eq_lanes8.limits.toml   Limits of the eight-lane Ganga-EQ derivative
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Twice 35,500 instances, the planned 31,000 scaled to eight lanes
cells = 71000

[limits]
# 2% per rail at 1.25 times the load is 1.6% at the training workload itself
ir_drop_pct = 1.6

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "capture", "mbist"]
period_ns      = 7.04
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.21]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Samples and burst strobe from the adjacent front end
[[timing.port]]
name     = ["smp_*", "bst_*"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 2.8]

# Soft symbols to the decoder
[[timing.port]]
name      = ["sym_*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Register ring
[[timing.port]]
name       = ["ring_*"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Test access port
[[timing.port]]
name       = ["tms", "tdi", "tdo", "trst_n"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Soft-symbol spacing in the sustained workload against ceil(128 / 8) + 4
[[goal]]
figure = "throughput_slack_cycles"
value  = "bench_schedule_cycles - bench_cycles_per_symbol"
min    = 0

[[goal]]
figure = "bench_schedule_cycles"
min    = 20
max    = 20

# 1000 / (7.04 x 20) Msymbol/s, rounded down
[[goal]]
figure = "symbol_rate_msps"
value  = "1000 / (7.04 * bench_cycles_per_symbol)"
min    = 7.10

# Under 6,000 core cycles
[[goal]]
figure = "bench_mbist_cycles"
max    = 5999

# Outline frozen with the derivative's layout: core of 1,969.92 x 1,515.78 um
# sized for a starting utilization of 52.5% to 53.0% at the 1.3:1 aspect, with
# the same margin to the die edge as the grades (die 1,990.08 x 1,538.46 um),
# within 1%
[[goal]]
figure = "die_area_um2"
min    = 3031000
max    = 3092000
