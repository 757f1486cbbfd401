# ==============================================================================
# grade_lanes8.toml             Goals of the eight-lane derivative
# ==============================================================================

# The sign-off's power is the burst's, at the training load of the IR
# allowance, so the whole run's power limit stands in the own check
# workload-power.
