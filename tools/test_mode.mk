# ==============================================================================
# test_mode.mk                  Simulator options of the test-mode bench
# ==============================================================================

# Kept apart from tools.mk, whose text keys the layout stages. A run starts
# every instance of one module from a random two-state state drawn from the
# seed, which also seeds the bench, on four threads.
# $(1) seed, $(2) module
SIM_RANDOM_START = --seed $(1) --two-state=random:$(1) --two-state-module $(2) --threads 4 --build-threads 4
