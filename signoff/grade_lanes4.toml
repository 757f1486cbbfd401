# ==============================================================================
# grade_lanes4.toml             Goals of the four-lane grade
# ==============================================================================

# ceil(128 / 4) + 4 cycles a symbol
[[goal]]
figure = "bench_schedule_cycles"
min    = 36
max    = 36

# 1000 / (7.04 x 36) Msymbol/s, rounded down
[[goal]]
figure = "symbol_rate_msps"
min    = 3.94

# The sign-off's power is the burst's, at the training load of the IR
# allowance, so the whole run's power limit stands in the own check
# workload-power.
