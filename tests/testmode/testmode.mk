# ==============================================================================
# testmode.mk                   Scan shift and capture against the assertions
# ==============================================================================

# The simulator command SIM comes from the tool settings, and the options of
# a seeded random start (SIM_RANDOM_START) from tools/test_mode.mk.
-include tools/test_mode.mk

PYTHON ?= python3

.PHONY: test-mode test-mode-refuses test-mode-bad-rtl

TEST_MODE_BUILD   ?= build/testmode
TEST_MODE_SEEDS   ?= 1 2 3
TEST_MODE_PHASES  ?= 40
TEST_MODE_THREADS ?= 4
TEST_MODE_BENCH   := tests/testmode/test_mode_tb.sv
TEST_MODE_VERDICT := $(PYTHON) tests/testmode/test_mode_verdict.py

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The kit's models as the sign-off configuration reads them, with the fault
# module bound into the two-port model. It stays idle without +fault.
TEST_MODE_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TEST_MODE_MODELS := $(TEST_MODE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(TEST_MODE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(TEST_MODE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                    $(TEST_MODE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(TEST_MODE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(TEST_MODE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    tb/sram_fault.sv

# A grade's files and defines from its design description, with the files
# taken from the given RTL folder
# $(1) grade, $(2) RTL folder
test_mode_field   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["$(2)"]))')
test_mode_sources = $(addprefix $(2)/,$(notdir $(call test_mode_field,$(1),files))) $(TEST_MODE_MODELS) $(TEST_MODE_BENCH)
test_mode_defines = $(addprefix -D,$(call test_mode_field,$(1),defines))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every seed starts the design from its own random two-state start and drives
# its own stimulus. A run leaves sim.log and its exit status, and the verdict
# counts the assertion failures by name.
# $(1) grade, $(2) RTL folder, $(3) output folder
define test_mode_sim
	$(if $(SIM_RANDOM_START),,$(error SIM_RANDOM_START is not set, see tools/test_mode.mk))
	@for seed in $(TEST_MODE_SEEDS); do \
	    echo "test-mode: $(1) seed $$seed in the simulator, $(3)/sim_seed$$seed"; \
	    mkdir -p $(3)/sim_seed$$seed; \
	    $(SIM) $(call SIM_RANDOM_START,$$seed,ganga_eq) $(call test_mode_defines,$(1)) --top test_mode_tb \
	        $(call test_mode_sources,$(1),$(2)) +seed=$$seed +phases=$(TEST_MODE_PHASES) \
	        > $(3)/sim_seed$$seed/sim.log 2>&1; \
	    echo $$? > $(3)/sim_seed$$seed/status; done
endef

# Verilator runs the same bench, with every variable of the build, the
# bench's too, started at random from the seed. It goes on past each failed
# assertion under the error limit and then exits 0, so its runs are judged
# by the verdict's count alone.
TEST_MODE_CXX_FLAGS := OPT_GLOBAL=-O0 OPT_FAST=-O0 OPT_SLOW=-O0

define test_mode_verilator
	@mkdir -p $(3)
	@echo "test-mode: $(1) Verilator build, $(3)/verilator"
	@verilator --binary --timing --assert -j $(TEST_MODE_THREADS) -Wno-fatal $(call test_mode_defines,$(1)) \
	    --x-initial unique -MAKEFLAGS "$(TEST_MODE_CXX_FLAGS)" --top-module test_mode_tb -Mdir $(3)/verilator \
	    $(call test_mode_sources,$(1),$(2)) > $(3)/verilator_build.log 2>&1 \
	    || (tail -20 $(3)/verilator_build.log; exit 1)
	@for seed in $(TEST_MODE_SEEDS); do \
	    echo "test-mode: $(1) seed $$seed in Verilator, $(3)/verilator_seed$$seed"; \
	    mkdir -p $(3)/verilator_seed$$seed; \
	    $(3)/verilator/Vtest_mode_tb +seed=$$seed +phases=$(TEST_MODE_PHASES) +verilator+seed+$$seed \
	        +verilator+rand+reset+2 +verilator+error+limit+100000 > $(3)/verilator_seed$$seed/sim.log 2>&1; \
	    echo $$? > $(3)/verilator_seed$$seed/status; done
endef

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# No assertion may fire in shift or capture, at either grade and in either
# simulator.
TEST_MODE_RUNS := $(TEST_MODE_BUILD)/runs

test-mode: lanes8-rtl
	rm -rf $(TEST_MODE_RUNS)
	$(call test_mode_sim,lanes6,rtl,$(TEST_MODE_RUNS)/lanes6)
	$(call test_mode_sim,lanes8,$(LANES8_RTL_DIR),$(TEST_MODE_RUNS)/lanes8)
	$(call test_mode_verilator,lanes6,rtl,$(TEST_MODE_RUNS)/lanes6)
	$(call test_mode_verilator,lanes8,$(LANES8_RTL_DIR),$(TEST_MODE_RUNS)/lanes8)
	$(TEST_MODE_VERDICT) --rtl rtl $(TEST_MODE_RUNS)/lanes6/*_seed* $(TEST_MODE_RUNS)/lanes8/*_seed*

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The RTL without the test-mode disables of its assertions is the RTL with
# this patch taken back, and the eight-lane copy gets the derivative's
# patches on top. The patch must come off whole (-N refuses a hunk that is
# not there) and leave no disable behind.
TEST_MODE_PATCH   := tests/testmode/test_mode_disables.patch
TEST_MODE_BAD_RTL := $(TEST_MODE_BUILD)/bad_rtl

test-mode-bad-rtl:
	rm -rf $(TEST_MODE_BAD_RTL) && mkdir -p $(TEST_MODE_BAD_RTL)/lanes6 $(TEST_MODE_BAD_RTL)/lanes8
	cp -r rtl $(TEST_MODE_BAD_RTL)/lanes6/
	patch -R -N --quiet --no-backup-if-mismatch -d $(TEST_MODE_BAD_RTL)/lanes6 -p0 -i $(CURDIR)/$(TEST_MODE_PATCH)
	! grep -n "|| test_mode)" $(TEST_MODE_BAD_RTL)/lanes6/rtl/*.sv
	cp -r $(TEST_MODE_BAD_RTL)/lanes6/rtl $(TEST_MODE_BAD_RTL)/lanes8/
	for file in $(LANES8_PATCHES); do \
	    patch --quiet --no-backup-if-mismatch -d $(TEST_MODE_BAD_RTL)/lanes8 -p0 < $$file || exit 1; done

# On that RTL every run must fail on a_z_held with the bench's own checks
# passed, so the failure is the assertion's and not the bench's.
TEST_MODE_REFUSAL := $(TEST_MODE_BUILD)/refusal

test-mode-refuses: test-mode-bad-rtl
	rm -rf $(TEST_MODE_REFUSAL)
	$(call test_mode_sim,lanes6,$(TEST_MODE_BAD_RTL)/lanes6/rtl,$(TEST_MODE_REFUSAL)/lanes6)
	$(call test_mode_sim,lanes8,$(TEST_MODE_BAD_RTL)/lanes8/rtl,$(TEST_MODE_REFUSAL)/lanes8)
	$(call test_mode_verilator,lanes6,$(TEST_MODE_BAD_RTL)/lanes6/rtl,$(TEST_MODE_REFUSAL)/lanes6)
	$(call test_mode_verilator,lanes8,$(TEST_MODE_BAD_RTL)/lanes8/rtl,$(TEST_MODE_REFUSAL)/lanes8)
	$(TEST_MODE_VERDICT) --rtl $(TEST_MODE_BAD_RTL)/lanes6/rtl --refuse a_z_held \
	    $(TEST_MODE_REFUSAL)/lanes6/*_seed* $(TEST_MODE_REFUSAL)/lanes8/*_seed*
