# ==============================================================================
# grade_lanes8.toml             Goals of the eight-lane derivative
# ==============================================================================

# Workload power at the typical corner, at most the six-lane 35.96 mW of
# release 1.5, plus its 1.68 mW step from four lanes, plus 2%
[[goal]]
figure = "power_mw"
max    = 38.4
