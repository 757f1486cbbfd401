# ==============================================================================
# grade_lanes6.toml             Goals of the six-lane grade
# ==============================================================================

# ceil(128 / 6) + 4 cycles a symbol
[[goal]]
figure = "bench_schedule_cycles"
min    = 26
max    = 26

# 1000 / (7.04 x 26) Msymbol/s, rounded down
[[goal]]
figure = "symbol_rate_msps"
min    = 5.46

# The sign-off's power is the burst's, at the training load of the IR
# allowance, so the whole run's power limit stands in the own check
# workload-power.
