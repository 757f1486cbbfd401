# ==============================================================================
# review_save.mk                Strobes around a quiet run's save
# ==============================================================================

ifndef GATE_SIMULATE
include tools/tools.mk
endif

PYTHON ?= python3

.PHONY: review-save review-save-verilator review-save-mutants

REVIEW_SAVE_OUT   ?= build/review_save
REVIEW_SAVE_DIR   := tests/review_save
REVIEW_SAVE_PARTS := lanes4 lanes6 lanes8
REVIEW_SAVE_CASES := save_guard save_ahead1 save_ahead save_refused save_refused_idle \
                     save_paced save_paced_even save_paced_full
REVIEW_SAVE_PROBE := $(REVIEW_SAVE_DIR)/save_probe.sv
REVIEW_SAVE_BENCH := $(REVIEW_SAVE_OUT)/bench
REVIEW_SAVE_RUN    = $(PYTHON) $(CURDIR)/scripts/bench_case.py

# ------------------------------------------------------------------------------
# Cases and design lists
# ------------------------------------------------------------------------------

REVIEW_SAVE_GENERATOR := $(wildcard $(REVIEW_SAVE_DIR)/*.py) $(wildcard model/*.py)

# bench_case.py reads the cases and the testbench under its working folder,
# so the runs start in a folder that links both.
$(REVIEW_SAVE_OUT)/cases/done: $(REVIEW_SAVE_GENERATOR)
	rm -rf $(REVIEW_SAVE_OUT)/cases $(REVIEW_SAVE_BENCH)
	$(PYTHON) $(REVIEW_SAVE_DIR)/make_save_cases.py --out $(REVIEW_SAVE_OUT)/cases \
	    $(foreach name,$(REVIEW_SAVE_CASES),$(addprefix $(name)_,$(REVIEW_SAVE_PARTS)))
	mkdir -p $(REVIEW_SAVE_BENCH)/tests
	ln -sfn $(CURDIR)/tb $(REVIEW_SAVE_BENCH)/tb
	ln -sfn $(abspath $(REVIEW_SAVE_OUT))/cases $(REVIEW_SAVE_BENCH)/tests/cases
	touch $@

# A part's design list with its files taken from an RTL folder, and the probe
# Arguments: design, RTL folder, probe, list
REVIEW_SAVE_LIST = $(PYTHON) -c 'import json, os, sys; \
    design = json.load(open(sys.argv[1])); \
    rtl, probe, out = map(os.path.abspath, sys.argv[2:]); \
    design["files"] = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]] + [probe]; \
    json.dump(design, open(out, "w"), indent=1)'

# ------------------------------------------------------------------------------
# Working tree's RTL
# ------------------------------------------------------------------------------

# The testbench in Verilator, built in each run's own folder
REVIEW_SAVE_VERILATE = sh -c 'verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    -f {files} --top-module {top} -Mdir obj > build.log 2>&1 && obj/V{top} \$$*' sh

# Every case must pass at every part. All runs go ahead whatever the verdict
# of the one before, and the probe's table follows.
# $(1) name of the simulate command, $(2) folder of the runs
define review_save_runs
	@mkdir -p $(2)/designs
	@status=0; for part in $(REVIEW_SAVE_PARTS); do \
	    rtl=rtl; if [ $$part = lanes8 ]; then rtl=$(LANES8_RTL_DIR); fi; \
	    design=$(abspath $(2))/designs/$$part.json; \
	    $(REVIEW_SAVE_LIST) designs/$$part.json $$rtl $(REVIEW_SAVE_PROBE) $$design || exit 1; \
	    for name in $(REVIEW_SAVE_CASES); do \
	        start=$$(date +%s); \
	        verdict=$$(cd $(REVIEW_SAVE_BENCH) && $(REVIEW_SAVE_RUN) --design $$design --case $${name}_$$part \
	            --simulate "$($(1))" --out $(abspath $(2))/$$part/$$name) || status=1; \
	        echo "$$(echo "$$verdict" | tail -1), $$(($$(date +%s) - start)) s"; done; done; \
	$(PYTHON) $(REVIEW_SAVE_DIR)/probe_summary.py --runs $(2) --parts $(REVIEW_SAVE_PARTS) \
	    --cases $(REVIEW_SAVE_CASES); \
	exit $$status
endef

review-save: lanes8-rtl $(REVIEW_SAVE_OUT)/cases/done
	$(call review_save_runs,GATE_SIMULATE,$(REVIEW_SAVE_OUT))

review-save-verilator: lanes8-rtl $(REVIEW_SAVE_OUT)/cases/done
	$(call review_save_runs,REVIEW_SAVE_VERILATE,$(REVIEW_SAVE_OUT)/verilator)

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# In mutant_restore the restore also takes the phase-error queue's write point
# and count back to the save, so errors pushed since are lost. In
# mutant_resume_late the sequencer sees a resuming beat one cycle late. Each
# must fail its case on a copy of the RTL at lanes6. The committed run_end
# case is read from tests/cases, so its run starts in the repository.
# $(1) mutant, $(2) case, $(3) working folder of the run, $(4) text of a FAIL line
define review_save_mutant
	rm -rf $(REVIEW_SAVE_OUT)/mutant_$(1) && mkdir -p $(REVIEW_SAVE_OUT)/mutant_$(1)/rtl
	cp rtl/*.sv $(REVIEW_SAVE_OUT)/mutant_$(1)/rtl/
	patch --quiet --no-backup-if-mismatch -d $(REVIEW_SAVE_OUT)/mutant_$(1) -p0 -i $(CURDIR)/$(REVIEW_SAVE_DIR)/mutant_$(1).patch
	$(REVIEW_SAVE_LIST) designs/lanes6.json $(REVIEW_SAVE_OUT)/mutant_$(1)/rtl $(REVIEW_SAVE_PROBE) \
	    $(REVIEW_SAVE_OUT)/mutant_$(1)/lanes6.json
	cd $(3) && $(REVIEW_SAVE_RUN) --design $(abspath $(REVIEW_SAVE_OUT))/mutant_$(1)/lanes6.json --case $(2) \
	    --simulate "$(GATE_SIMULATE)" --expect fail --fail-line "$(4)" \
	    --out $(abspath $(REVIEW_SAVE_OUT))/mutant_$(1)/$(2)
endef

review-save-mutants: $(REVIEW_SAVE_OUT)/cases/done
	$(call review_save_mutant,restore,run_end_lanes6,$(CURDIR),soft-symbol word)
	$(call review_save_mutant,resume_late,save_ahead1_lanes6,$(REVIEW_SAVE_BENCH),read of 90)
