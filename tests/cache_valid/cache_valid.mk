# ==============================================================================
# cache_valid.mk                CACHE_VALID answers at the write-back's end
# ==============================================================================

ifndef GATE_SIMULATE
include tools/tools.mk
endif

PYTHON ?= python3

.PHONY: cache-valid cache-valid-verilator cache-valid-refuses

CACHE_VALID_OUT   ?= build/cache_valid
CACHE_VALID_SEED  ?= 1
CACHE_VALID_PARTS := lanes4 lanes6 lanes8
CACHE_VALID_BENCH := tests/cache_valid/cache_valid_tb.sv

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The kit's models of the test-mode bench, without its fault module
CACHE_VALID_MODELS = $(filter-out tb/%,$(TEST_MODE_MODELS))

# A part's files and defines from its design description, with the files
# taken from the given RTL folder
# $(1) part, $(2) field
cache_valid_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["$(2)"]))')

# $(1) part, $(2) RTL folder, $(3) run folder
define cache_valid_list
	@mkdir -p $(3)
	@printf '%s\n' $(addprefix -D,$(call cache_valid_field,$(1),defines)) \
	    $(abspath $(addprefix $(2)/,$(notdir $(call cache_valid_field,$(1),files))) \
	    $(CACHE_VALID_MODELS) $(CACHE_VALID_BENCH)) > $(3)/sources.f
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The simulator runs in the part's own folder and leaves sim.log and its
# exit status there.
CACHE_VALID_SIMULATE = $(subst {files},sources.f,$(subst {top},cache_valid_tb,$(GATE_SIMULATE)))

# $(1) part, $(2) RTL folder, $(3) run folder
define cache_valid_sim
	$(call cache_valid_list,$(1),$(2),$(3))
	@echo "cache-valid: $(1) in the simulator, $(3)"
	@cd $(3) && $(CACHE_VALID_SIMULATE) +seed=$(CACHE_VALID_SEED) > sim.log 2>&1; echo $$? > status
endef

CACHE_VALID_CXX_FLAGS := OPT_GLOBAL=-O0 OPT_FAST=-O0 OPT_SLOW=-O0

define cache_valid_verilator
	$(call cache_valid_list,$(1),$(2),$(3))
	@echo "cache-valid: $(1) in Verilator, $(3)"
	@verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -MAKEFLAGS "$(CACHE_VALID_CXX_FLAGS)" \
	    -f $(3)/sources.f --top-module cache_valid_tb -Mdir $(3)/obj > $(3)/build.log 2>&1 \
	    || (tail -20 $(3)/build.log; exit 1)
	@$(3)/obj/Vcache_valid_tb +seed=$(CACHE_VALID_SEED) +verilator+seed+$(CACHE_VALID_SEED) \
	    > $(3)/sim.log 2>&1; echo $$? > $(3)/status
endef

# The simulator can exit 0 on a failed bench, so a part passes only with a
# zero status, the bench's PASS line and no FAIL line.
# $(1) folder of the part runs
define cache_valid_verdict
	@failed=0; for part in $(CACHE_VALID_PARTS); do \
	    log=$(1)/$$part/sim.log; grep -h "frames," $$log | sed "s|^|$$part: |"; \
	    if [ "$$(cat $(1)/$$part/status)" = 0 ] && grep -q "^cache_valid_tb: PASS" $$log \
	        && ! grep -q "FAIL" $$log; then echo "cache-valid: $$part passed"; \
	    else echo "cache-valid: $$part FAILED, see $$log"; failed=1; fi; done; exit $$failed
endef

# ------------------------------------------------------------------------------
# RTL of every part
# ------------------------------------------------------------------------------

# The lanes8 design reads the derivative's copy of the RTL, which is made
# first.
cache-valid: lanes8-rtl
	$(call cache_valid_sim,lanes4,rtl,$(CACHE_VALID_OUT)/sim/lanes4)
	$(call cache_valid_sim,lanes6,rtl,$(CACHE_VALID_OUT)/sim/lanes6)
	$(call cache_valid_sim,lanes8,$(LANES8_RTL_DIR),$(CACHE_VALID_OUT)/sim/lanes8)
	$(call cache_valid_verdict,$(CACHE_VALID_OUT)/sim)

cache-valid-verilator: lanes8-rtl
	$(call cache_valid_verilator,lanes4,rtl,$(CACHE_VALID_OUT)/verilator/lanes4)
	$(call cache_valid_verilator,lanes6,rtl,$(CACHE_VALID_OUT)/verilator/lanes6)
	$(call cache_valid_verilator,lanes8,$(LANES8_RTL_DIR),$(CACHE_VALID_OUT)/verilator/lanes8)
	$(call cache_valid_verdict,$(CACHE_VALID_OUT)/verilator)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The sequencer of this commit answers a CACHE_VALID write from the idle
# check of the cycle before the write's own, so a write in the first idle
# cycle after a write-back is performed and answered not done. Every part
# must fail on that RTL with exactly that outcome.
CACHE_VALID_BEFORE     := 4807d01
CACHE_VALID_BEFORE_DIR := $(CACHE_VALID_OUT)/before
CACHE_VALID_FAIL_LINE  := answered not done, CACHE_VALID read 000

cache-valid-refuses:
	rm -rf $(CACHE_VALID_BEFORE_DIR) && mkdir -p $(CACHE_VALID_BEFORE_DIR)/lanes8
	git archive $(CACHE_VALID_BEFORE) rtl derivative | tar -x -C $(CACHE_VALID_BEFORE_DIR)
	cp -r $(CACHE_VALID_BEFORE_DIR)/rtl $(CACHE_VALID_BEFORE_DIR)/lanes8/
	for file in $(CACHE_VALID_BEFORE_DIR)/derivative/*.patch; do \
	    patch --quiet --no-backup-if-mismatch -d $(CACHE_VALID_BEFORE_DIR)/lanes8 -p0 < $$file || exit 1; done
	$(call cache_valid_sim,lanes4,$(CACHE_VALID_BEFORE_DIR)/rtl,$(CACHE_VALID_BEFORE_DIR)/run/lanes4)
	$(call cache_valid_sim,lanes6,$(CACHE_VALID_BEFORE_DIR)/rtl,$(CACHE_VALID_BEFORE_DIR)/run/lanes6)
	$(call cache_valid_sim,lanes8,$(CACHE_VALID_BEFORE_DIR)/lanes8/rtl,$(CACHE_VALID_BEFORE_DIR)/run/lanes8)
	@passed=0; for part in $(CACHE_VALID_PARTS); do \
	    log=$(CACHE_VALID_BEFORE_DIR)/run/$$part/sim.log; grep -h "frames," $$log | sed "s|^|$$part: |"; \
	    if grep -q "FAIL.*$(CACHE_VALID_FAIL_LINE)" $$log && ! grep -q "^cache_valid_tb: PASS" $$log; then \
	        echo "cache-valid-refuses: $$part refused"; \
	    else echo "cache-valid-refuses: $$part NOT refused, see $$log"; passed=1; fi; done; exit $$passed
