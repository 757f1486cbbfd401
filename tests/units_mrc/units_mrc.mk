# ============================================================================
# units_mrc.mk           Unit testbenches of the datapath units and registers
# ============================================================================

# The simulator command comes from the tool settings included ahead of this
# file. MRC_RTL selects the folder of the units under test, so that a
# deliberately broken copy can be run through the same benches.
MRC_BUILD   ?= build/mrc
MRC_THREADS ?= 4
MRC_SEED    ?= 1
MRC_RTL     ?= rtl

MRC_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MRC_CELLS    := $(MRC_CELL_DIR)/sg13g2_stdcell.v $(MRC_CELL_DIR)/sg13g2_udp.v
MRC_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MRC_SRAM_1P  := rtl/sram_1p_256x16.sv \
                $(MRC_SRAM_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                $(MRC_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MRC_SRAM_2P  := rtl/sram_2p_256x32.sv \
                $(MRC_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(MRC_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ----------------------------------------------------------------------------
# Benches and their sources
# ----------------------------------------------------------------------------

MRC_BENCHES := mrc_combiner mrc_train sym_fifo ring_regfile lane_scheduler lane_mac derot_rotator

mrc_combiner_SOURCES   := $(wildcard $(MRC_RTL)/mrc_*.sv) $(MRC_RTL)/clock_gate.sv $(MRC_CELLS) $(MRC_SRAM_1P)
mrc_train_SOURCES      := $(MRC_RTL)/mrc_train.sv $(MRC_RTL)/clock_gate.sv $(MRC_CELLS) $(MRC_SRAM_1P)
sym_fifo_SOURCES       := $(MRC_RTL)/sym_fifo.sv $(MRC_RTL)/clock_gate.sv $(MRC_CELLS) $(MRC_SRAM_2P)
ring_regfile_SOURCES   := $(MRC_RTL)/ring_regfile.sv $(MRC_RTL)/clock_gate.sv $(MRC_CELLS)
lane_scheduler_SOURCES := $(MRC_RTL)/lane_scheduler.sv $(MRC_RTL)/clock_gate.sv $(MRC_CELLS)
lane_mac_SOURCES       := $(MRC_RTL)/lane_mac.sv $(MRC_RTL)/clock_gate.sv $(MRC_CELLS)
derot_rotator_SOURCES  := $(MRC_RTL)/derot_rotator.sv $(MRC_RTL)/derot_sincos.sv

# The kit's SRAM models only simulate with FUNCTIONAL defined.
MRC_DEFINES := -DFUNCTIONAL
MRC_VECTORS := $(MRC_BUILD)/vectors

# The benches run for well under a second, so their C++ is built without
# optimization.
MRC_CXX_FLAGS := OPT_GLOBAL=-O0 OPT_FAST=-O0 OPT_SLOW=-O0

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

.PHONY: units-mrc units-mrc-sim units-mrc-verilator units-mrc-vectors

units-mrc: units-mrc-sim units-mrc-verilator

units-mrc-sim: $(foreach b,$(MRC_BENCHES),units-mrc-sim-$(b))

units-mrc-verilator: $(foreach b,$(MRC_BENCHES),units-mrc-verilator-$(b))

units-mrc-vectors:
	@mkdir -p $(MRC_VECTORS)
	python3 tests/units_mrc/mrc_vectors.py --seed $(MRC_SEED) --out $(MRC_VECTORS) > $(MRC_BUILD)/vectors.log \
	    || (cat $(MRC_BUILD)/vectors.log; exit 1)

units-mrc-sim-%: units-mrc-vectors
	$(if $(SIM),,$(error SIM is not set, include the tool settings first))
	@mkdir -p $(MRC_BUILD)/$*
	$(SIM) $(MRC_DEFINES) --top $*_tb tests/units_mrc/$*_tb.sv $($*_SOURCES) +vectors=$(MRC_VECTORS) \
	    > $(MRC_BUILD)/$*/sim.log 2>&1 || (tail -20 $(MRC_BUILD)/$*/sim.log; exit 1)
	@grep -q "^$*_tb: PASS" $(MRC_BUILD)/$*/sim.log || (tail -20 $(MRC_BUILD)/$*/sim.log; exit 1)
	@echo "$*_tb simulator: PASS"

units-mrc-verilator-%: units-mrc-vectors
	@mkdir -p $(MRC_BUILD)/$*
	verilator --binary --timing -j $(MRC_THREADS) -Wno-fatal $(MRC_DEFINES) \
	    -MAKEFLAGS "$(MRC_CXX_FLAGS)" --top-module $*_tb -Mdir $(MRC_BUILD)/$*/verilator \
	    tests/units_mrc/$*_tb.sv $($*_SOURCES) > $(MRC_BUILD)/$*/verilator_build.log 2>&1 \
	    || (tail -20 $(MRC_BUILD)/$*/verilator_build.log; exit 1)
	$(MRC_BUILD)/$*/verilator/V$*_tb +vectors=$(MRC_VECTORS) > $(MRC_BUILD)/$*/verilator.log 2>&1 \
	    || (tail -20 $(MRC_BUILD)/$*/verilator.log; exit 1)
	@grep -q "^$*_tb: PASS" $(MRC_BUILD)/$*/verilator.log || (tail -20 $(MRC_BUILD)/$*/verilator.log; exit 1)
	@echo "$*_tb Verilator: PASS"
