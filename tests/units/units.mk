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

UNIT_BENCHES := sram infra mbist tap ring mbist_tap tap_cross ring_cross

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
# Ring crossings on the unmended node
# ----------------------------------------------------------------------------

# The patch holds the mend of the ring node's reset crossings. Reversed on a
# copy of the node, it gives the node whose ring reset could clear req_seen
# ahead of req_clk and raise a second request, and whose ack_flag could mark
# an answer done while a core reset cleared the read data. ring_cross must
# fail on that node in both simulators, in the skew rows.
RING_UNMENDED_PATCH := tests/units/ring_node_crossing.patch
RING_UNMENDED_DIR    = $(UNITS_BUILD)/ring_cross_unmended
RING_UNMENDED_LOGS   = $(RING_UNMENDED_DIR)/ring_cross/sim.log $(RING_UNMENDED_DIR)/ring_cross/verilator.log

.PHONY: units-ring_cross-refuses
units-ring_cross-refuses:
	rm -rf $(RING_UNMENDED_DIR) && mkdir -p $(RING_UNMENDED_DIR)/rtl
	cp rtl/ring_node.sv $(RING_UNMENDED_DIR)/rtl/ring_node.sv
	patch -R --quiet --no-backup-if-mismatch $(RING_UNMENDED_DIR)/rtl/ring_node.sv < $(RING_UNMENDED_PATCH)
	for target in units-sim-ring_cross units-verilator-ring_cross; do \
	    if $(MAKE) --no-print-directory $$target RING_NODE=$(RING_UNMENDED_DIR)/rtl/ring_node.sv \
	        UNITS_BUILD=$(RING_UNMENDED_DIR) > $(RING_UNMENDED_DIR)/$$target.log 2>&1; then \
	        echo "ring_cross_tb passed on the unmended ring node ($$target)"; exit 1; fi; done
	for log in $(RING_UNMENDED_LOGS); do \
	    grep -q "^FAIL skew ring_rst_n .*: performed 2 times" $$log || { echo "$$log: no second access"; exit 1; }; \
	    grep -q "^FAIL skew rst_n .*: done answer with read data" $$log || { echo "$$log: no done answer without its data"; exit 1; }; \
	    grep -q "count skew ring_rst_n: .*, [1-9][0-9]* failed" $$log || exit 1; done
	@echo "ring_cross_tb refuses the unmended ring node: a second access after a late clear of req_clk, and a done answer without its read data"

# ----------------------------------------------------------------------------
# Ring crossings from random register values
# ----------------------------------------------------------------------------

# Verilator starts every register of the bench and the node from a random
# value drawn from the seed, as Section 5.4 of the test document runs it.
.PHONY: units-ring_cross-random
units-ring_cross-random: units-verilator-ring_cross
	for seed in 1 2 3; do \
	    $(UNITS_BUILD)/ring_cross/verilator/Vring_cross_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
	        +seed=$$seed > $(UNITS_BUILD)/ring_cross/random_$$seed.log 2>&1 \
	        || { tail -20 $(UNITS_BUILD)/ring_cross/random_$$seed.log; exit 1; }; \
	    grep -q "^ring_cross_tb: PASS" $(UNITS_BUILD)/ring_cross/random_$$seed.log \
	        || { tail -20 $(UNITS_BUILD)/ring_cross/random_$$seed.log; exit 1; }; \
	    echo "ring_cross_tb from random values, seed $$seed: PASS"; done
