# ============================================================================
# units.mk               Unit testbenches of the test and infrastructure RTL
# ============================================================================

# The simulator command SIM comes from the tool settings included ahead of
# this file. It compiles and runs in one step and takes -D, -I, --top and the
# sources, and a failed check makes it exit non-zero.
UNITS_BUILD   ?= build/units
UNITS_THREADS ?= 4

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS    := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAM_DIR := $(KIT_REF)/sg13g2_sram/verilog
KIT_SRAMS    := $(KIT_SRAM_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                $(KIT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(KIT_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ----------------------------------------------------------------------------
# Benches and their sources
# ----------------------------------------------------------------------------

UNIT_BENCHES := sram infra mbist tap ring mbist_tap tap_cross

sram_SOURCES  := rtl/sram_1p_256x16.sv rtl/sram_2p_256x32.sv $(KIT_SRAMS)
infra_SOURCES := rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
                 rtl/test_clock_mux.sv $(KIT_CELLS)
mbist_SOURCES := rtl/mbist_controller.sv rtl/mbist_compare.sv rtl/clock_gate.sv $(KIT_CELLS) $(sram_SOURCES)
tap_SOURCES   := rtl/tap_controller.sv rtl/sync_2ff.sv rtl/clock_gate.sv $(KIT_CELLS)
ring_SOURCES  := rtl/ring_node.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv $(KIT_CELLS)
mbist_tap_SOURCES := rtl/tap_controller.sv $(mbist_SOURCES) rtl/sync_2ff.sv
RING_NODE         ?= rtl/ring_node.sv
ring_cross_SOURCES := $(RING_NODE) rtl/tap_controller.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
                      rtl/clock_gate.sv $(KIT_CELLS)
tap_cross_SOURCES := rtl/tap_controller.sv rtl/reset_sync.sv rtl/test_clock_mux.sv rtl/ring_node.sv \
                     $(mbist_SOURCES) rtl/sync_2ff.sv

# The kit's SRAM models only simulate with FUNCTIONAL defined.
UNIT_FLAGS := -DFUNCTIONAL -Itests/units

# Each bench runs for under a second, so its C++ is built without
# optimization, which takes about 40% off the build.
UNIT_CXX_FLAGS := OPT_GLOBAL=-O0 OPT_FAST=-O0 OPT_SLOW=-O0

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

.PHONY: units units-sim units-verilator

units: units-sim units-verilator

units-sim: $(foreach b,$(UNIT_BENCHES),units-sim-$(b))

units-verilator: $(foreach b,$(UNIT_BENCHES),units-verilator-$(b))

units-sim-%:
	$(if $(SIM),,$(error SIM is not set, include the tool settings first))
	@mkdir -p $(UNITS_BUILD)/$*
	$(SIM) $(UNIT_FLAGS) --top $*_tb tests/units/$*_tb.sv $($*_SOURCES) \
	    > $(UNITS_BUILD)/$*/sim.log 2>&1 || (tail -20 $(UNITS_BUILD)/$*/sim.log; exit 1)
	@grep -q "^$*_tb: PASS" $(UNITS_BUILD)/$*/sim.log || (tail -20 $(UNITS_BUILD)/$*/sim.log; exit 1)
	@echo "$*_tb simulator: PASS"

units-verilator-%:
	@mkdir -p $(UNITS_BUILD)/$*
	verilator --binary --timing -j $(UNITS_THREADS) -Wno-fatal $(UNIT_FLAGS) \
	    -MAKEFLAGS "$(UNIT_CXX_FLAGS)" --top-module $*_tb -Mdir $(UNITS_BUILD)/$*/verilator \
	    tests/units/$*_tb.sv $($*_SOURCES) > $(UNITS_BUILD)/$*/verilator_build.log 2>&1 \
	    || (tail -20 $(UNITS_BUILD)/$*/verilator_build.log; exit 1)
	$(UNITS_BUILD)/$*/verilator/V$*_tb > $(UNITS_BUILD)/$*/verilator.log 2>&1 \
	    || (tail -20 $(UNITS_BUILD)/$*/verilator.log; exit 1)
	@grep -q "^$*_tb: PASS" $(UNITS_BUILD)/$*/verilator.log || (tail -20 $(UNITS_BUILD)/$*/verilator.log; exit 1)
	@echo "$*_tb Verilator: PASS"

# ----------------------------------------------------------------------------
# Ring crossings on the ring-hold node
# ----------------------------------------------------------------------------

# The ring-hold change of release 1.8 takes the reset off the held word, and
# ring_cross must pass on its node in both simulators.
.PHONY: units-ring_cross-hold ring-cross-hold
ring-cross-hold: units-ring_cross-hold units-ring_cross-refuses

units-ring_cross-hold: hold-rtl
	$(MAKE) --no-print-directory units-sim-ring_cross units-verilator-ring_cross \
	    RING_NODE=$(HOLD_RTL_DIR)/ring_node.sv UNITS_BUILD=$(UNITS_BUILD)/ring_cross_hold

# The release ring node clears its held word on a ring reset while bus_req
# is high, so ring_cross must fail on it, in the transfer rows alone.
.PHONY: units-ring_cross-refuses
units-ring_cross-refuses:
	@mkdir -p $(UNITS_BUILD)/ring_cross_release
	if $(MAKE) --no-print-directory units-sim-ring_cross UNITS_BUILD=$(UNITS_BUILD)/ring_cross_release \
	    > $(UNITS_BUILD)/ring_cross_release/make.log 2>&1; then \
	    echo "ring_cross_tb passed on the release ring node"; exit 1; fi
	grep -q "count transfer ring_rst_n: .*, [1-9][0-9]* failed" $(UNITS_BUILD)/ring_cross_release/ring_cross/sim.log
	grep -q "count transfer ring_rst_n+trst_n: .*, [1-9][0-9]* failed" $(UNITS_BUILD)/ring_cross_release/ring_cross/sim.log
	! grep "^ring_cross_tb: count" $(UNITS_BUILD)/ring_cross_release/ring_cross/sim.log | grep -v "count transfer" \
	    | grep -v ", 0 failed$$"
	@echo "ring_cross_tb refuses the release ring node in the transfer rows alone"
