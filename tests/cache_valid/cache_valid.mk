# ==============================================================================
# cache_valid.mk                Ring answers at write-back ends and MBIST edges,
#                               and the valid flag of a quiet run's save
# ==============================================================================

ifndef GATE_SIMULATE
include tools/tools.mk
endif

PYTHON ?= python3

.PHONY: cache-valid cache-valid-verilator cache-valid-refuses cache-valid-refuses-mbist cache-valid-refuses-save \
        cache-valid-save-silence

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
	@printf '%s\n' $(addprefix -D,$(call cache_valid_field,$(1),defines)) -I$(abspath tests/units) \
	    $(abspath $(addprefix $(2)/,$(notdir $(call cache_valid_field,$(1),files))) \
	    $(CACHE_VALID_MODELS) $(CACHE_VALID_BENCH)) > $(3)/sources.f
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The simulator runs in the part's own folder and leaves sim.log and its
# exit status there.
CACHE_VALID_SIMULATE = $(subst {files},sources.f,$(subst {top},cache_valid_tb,$(GATE_SIMULATE)))

# $(1) part, $(2) RTL folder, $(3) run folder, $(4) further plusargs, such as
# +sweep=end for one sweep alone
define cache_valid_sim
	$(call cache_valid_list,$(1),$(2),$(3))
	@echo "cache-valid: $(1) in the simulator, $(3)"
	@cd $(3) && $(CACHE_VALID_SIMULATE) +seed=$(CACHE_VALID_SEED) $(4) > sim.log 2>&1; echo $$? > status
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

# The RTL of a commit, with the lanes8 derivative patched into its own copy
# $(1) commit, $(2) folder
define cache_valid_extract
	rm -rf $(2) && mkdir -p $(2)/lanes8
	git archive $(1) rtl derivative | tar -x -C $(2)
	cp -r $(2)/rtl $(2)/lanes8/
	for file in $(2)/derivative/*.patch; do \
	    patch --quiet --no-backup-if-mismatch -d $(2)/lanes8 -p0 < $$file || exit 1; done
endef

# Every part of the extracted RTL runs the given sweep, and each must fail
# with the given outcome.
# $(1) folder, $(2) sweep, $(3) outcome as the bench prints it, $(4) target
define cache_valid_refusal
	$(call cache_valid_sim,lanes4,$(1)/rtl,$(1)/$(2)/lanes4,+sweep=$(2))
	$(call cache_valid_sim,lanes6,$(1)/rtl,$(1)/$(2)/lanes6,+sweep=$(2))
	$(call cache_valid_sim,lanes8,$(1)/lanes8/rtl,$(1)/$(2)/lanes8,+sweep=$(2))
	@passed=0; for part in $(CACHE_VALID_PARTS); do \
	    log=$(1)/$(2)/$$part/sim.log; grep -h "frames," $$log | sed "s|^|$$part: |"; \
	    if grep -q "FAIL $(3)" $$log && ! grep -q "^cache_valid_tb: PASS" $$log; then \
	        echo "$(4): $$part refused"; \
	    else echo "$(4): $$part NOT refused, see $$log"; passed=1; fi; done; exit $$passed
endef

# The sequencer of this commit answers a CACHE_VALID write from the idle
# check of the cycle before the write's own, so a write in the first idle
# cycle after a write-back is performed and answered not done.
CACHE_VALID_BEFORE     := 4807d01
CACHE_VALID_BEFORE_DIR := $(CACHE_VALID_OUT)/before
CACHE_VALID_FAIL_LINE  := frame .*: answered not done, CACHE_VALID read 000, remote

cache-valid-refuses:
	$(call cache_valid_extract,$(CACHE_VALID_BEFORE),$(CACHE_VALID_BEFORE_DIR))
	$(call cache_valid_refusal,$(CACHE_VALID_BEFORE_DIR),writeback,$(CACHE_VALID_FAIL_LINE),$@)

# The sequencer of this commit answers done to a CACHE_VALID write taken in
# the cycle of the MBIST end pulse, which clears the flags, and its register
# file answers not done to a u_train write that reached the macro just
# before an MBIST start.
CACHE_VALID_MBIST_BEFORE     := 4af58fc
CACHE_VALID_MBIST_BEFORE_DIR := $(CACHE_VALID_OUT)/before_mbist
CACHE_VALID_END_FAIL_LINE    := MBIST end, frame .*: answered done, CACHE_VALID read 000,
CACHE_VALID_START_FAIL_LINE  := MBIST start, frame .*: answered not done, u_train word [0-9a-f][0-9a-f] written

cache-valid-refuses-mbist:
	$(call cache_valid_extract,$(CACHE_VALID_MBIST_BEFORE),$(CACHE_VALID_MBIST_BEFORE_DIR))
	$(call cache_valid_refusal,$(CACHE_VALID_MBIST_BEFORE_DIR),end,$(CACHE_VALID_END_FAIL_LINE),$@)
	$(call cache_valid_refusal,$(CACHE_VALID_MBIST_BEFORE_DIR),start,$(CACHE_VALID_START_FAIL_LINE),$@)

# The working tree's RTL with a mutant patch, and the lanes8 derivative
# patched into its own copy
# $(1) patch, $(2) folder
define cache_valid_mutate
	rm -rf $(2) && mkdir -p $(2)/lanes8
	cp -r rtl derivative $(2)/
	patch --quiet --no-backup-if-mismatch -d $(2) -p0 -i $(CURDIR)/$(1)
	cp -r $(2)/rtl $(2)/lanes8/
	for file in $(2)/derivative/*.patch; do \
	    patch --quiet --no-backup-if-mismatch -d $(2)/lanes8 -p0 < $$file || exit 1; done
endef

# In this mutant the derotator's silence count restarts in every cycle
# without a beat or a burst start, so an open input never goes quiet and
# no run is saved. The flag of the cut burst's remote then stays clear.
CACHE_VALID_SAVE_MUTANT    := tests/cache_valid/mutant_silent.patch
CACHE_VALID_SAVE_DIR       := $(CACHE_VALID_OUT)/mutant_silent
CACHE_VALID_SAVE_FAIL_LINE := save frame .*: CACHE_VALID read 000 .* cycles after the last beat of remote .*, not saved

cache-valid-refuses-save:
	$(call cache_valid_mutate,$(CACHE_VALID_SAVE_MUTANT),$(CACHE_VALID_SAVE_DIR))
	$(call cache_valid_refusal,$(CACHE_VALID_SAVE_DIR),save,$(CACHE_VALID_SAVE_FAIL_LINE),$@)

# Copies of the working tree's RTL whose derotator takes another number of
# silent cycles as quiet, each run through the save sweep in every part.
# The target lists the parts that each copy fails; it gives no verdict on
# the design, and it fails only when a copy cannot be made or run.
CACHE_VALID_SILENCES := 1 16 24 29 30 31 33 40
CACHE_VALID_SILENCE_DIR := $(CACHE_VALID_OUT)/silence
CACHE_VALID_SILENCE_LINE := SILENT_CYCLES = 6'd32;

# $(1) cycles
define cache_valid_silence
	rm -rf $(CACHE_VALID_SILENCE_DIR)/$(1) && mkdir -p $(CACHE_VALID_SILENCE_DIR)/$(1)/lanes8
	cp -r rtl derivative $(CACHE_VALID_SILENCE_DIR)/$(1)/
	grep -q "$(CACHE_VALID_SILENCE_LINE)" $(CACHE_VALID_SILENCE_DIR)/$(1)/rtl/derot_unit.sv
	sed -i "s/$(CACHE_VALID_SILENCE_LINE)/SILENT_CYCLES = 6'd$(1);/" $(CACHE_VALID_SILENCE_DIR)/$(1)/rtl/derot_unit.sv
	grep -q "SILENT_CYCLES = 6'd$(1);" $(CACHE_VALID_SILENCE_DIR)/$(1)/rtl/derot_unit.sv
	cp -r $(CACHE_VALID_SILENCE_DIR)/$(1)/rtl $(CACHE_VALID_SILENCE_DIR)/$(1)/lanes8/
	for file in $(CACHE_VALID_SILENCE_DIR)/$(1)/derivative/*.patch; do \
	    patch --quiet --no-backup-if-mismatch -d $(CACHE_VALID_SILENCE_DIR)/$(1)/lanes8 -p0 < $$file || exit 1; done
	$(call cache_valid_sim,lanes4,$(CACHE_VALID_SILENCE_DIR)/$(1)/rtl,$(CACHE_VALID_SILENCE_DIR)/$(1)/lanes4,+sweep=save)
	$(call cache_valid_sim,lanes6,$(CACHE_VALID_SILENCE_DIR)/$(1)/rtl,$(CACHE_VALID_SILENCE_DIR)/$(1)/lanes6,+sweep=save)
	$(call cache_valid_sim,lanes8,$(CACHE_VALID_SILENCE_DIR)/$(1)/lanes8/rtl,$(CACHE_VALID_SILENCE_DIR)/$(1)/lanes8,+sweep=save)

endef

# A run that ended without the bench's PASS or FAIL line could not run.
cache-valid-save-silence:
	$(foreach cycles,$(CACHE_VALID_SILENCES),$(call cache_valid_silence,$(cycles)))
	@broken=0; for cycles in $(CACHE_VALID_SILENCES); do line="$$cycles cycles:"; \
	    for part in $(CACHE_VALID_PARTS); do log=$(CACHE_VALID_SILENCE_DIR)/$$cycles/$$part/sim.log; \
	        if grep -q "^cache_valid_tb: PASS" $$log; then line="$$line $$part passes,"; \
	        elif grep -q "cache_valid_tb: FAIL save frame" $$log; then line="$$line $$part fails,"; \
	        else line="$$line $$part did not run,"; broken=1; fi; done; \
	    echo "cache-valid-save-silence: $${line%,}"; done; exit $$broken
