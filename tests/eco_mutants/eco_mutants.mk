# ============================================================================
# eco_mutants.mk         Mutants and refusals of the grade register
# ============================================================================

# The simulator command GATE_SIMULATE comes from the tool settings, the kit's
# models KIT_CELLS and KIT_SRAMS from the unit benches' include and
# ECO_RTL_DIR from the metal change's include, all ahead of this file.
ECO_MUTANTS_BUILD   ?= build/eco_mutants
ECO_MUTANTS_THREADS ?= 4
ECO_MUTANTS_GRADES  ?= lanes4 lanes6
ECO_MUTANTS_OPTIONS ?= --verilator

ECO_BENCH_MODELS := $(KIT_CELLS) $(KIT_SRAMS) tb/sram_fault.sv
ECO_MUTANTS      := $(PYTHON) tests/eco_mutants/eco_mutants.py --simulate "$(GATE_SIMULATE)" \
                    --models $(ECO_BENCH_MODELS) --threads $(ECO_MUTANTS_THREADS) --cxx-flags "$(UNIT_CXX_FLAGS)"

.PHONY: eco-mutants eco-mutants-refuses eco-grade-refuses

# ----------------------------------------------------------------------------
# Mutation run
# ----------------------------------------------------------------------------

eco-mutants: eco-rtl
	$(if $(GATE_SIMULATE),,$(error GATE_SIMULATE is not set, include the tool settings first))
	$(ECO_MUTANTS) --out $(ECO_MUTANTS_BUILD) $(ECO_MUTANTS_OPTIONS) run --rtl $(ECO_RTL_DIR) \
	    --grades $(ECO_MUTANTS_GRADES)

# The run must fail when the only case is the ring case, which never reads
# GRADE, so that every value mutant survives.
eco-mutants-refuses: eco-rtl
	@rm -rf $(ECO_MUTANTS_BUILD)/refuses && mkdir -p $(ECO_MUTANTS_BUILD)/refuses
	@if $(ECO_MUTANTS) --out $(ECO_MUTANTS_BUILD)/refuses run --rtl $(ECO_RTL_DIR) --grades lanes4 \
	        --cases ring --only 'value_[0-3]_.' > $(ECO_MUTANTS_BUILD)/refuses/run.log 2>&1; then \
	    echo "eco-mutants-refuses: the ring case alone killed every value mutant"; exit 1; fi
	@grep -q "^eco-mutants: 4 mutants survive" $(ECO_MUTANTS_BUILD)/refuses/run.log \
	    || { tail -5 $(ECO_MUTANTS_BUILD)/refuses/run.log; echo "eco-mutants-refuses: failed for another reason"; exit 1; }
	@echo "eco-mutants-refuses: the ring case alone leaves 4 value mutants alive, as it must"

# ----------------------------------------------------------------------------
# Grade cases on the wrong design
# ----------------------------------------------------------------------------

# Each grade case must fail on the other grades and on the release 1.4 RTL,
# where GRADE is unmapped. The eight-lane case and the eight-lane derivative
# join them from release 1.6.
ECO_REFUSALS := designs/lanes4.json:grade_lanes4:"ring access 00000f00012404 answered not done" \
                designs/lanes6.json:grade_lanes6:"ring access 00000f00011a06 answered not done" \
                designs/eco_lanes6.json:grade_lanes4:"read of 000f gave 00011a06, expected 00012404" \
                designs/eco_lanes4.json:grade_lanes6:"read of 000f gave 00012404, expected 00011a06" \
                designs/eco_lanes4.json:grade_lanes8:"read of 000f gave 00012404, expected 00011408" \
                designs/eco_lanes6.json:grade_lanes8:"read of 000f gave 00011a06, expected 00011408" \
                designs/lanes8.json:grade_lanes4:"read of 000f gave 00011408, expected 00012404" \
                designs/lanes8.json:grade_lanes6:"read of 000f gave 00011408, expected 00011a06"

eco-grade-refuses: eco-rtl lanes8-rtl
	@for refusal in $(ECO_REFUSALS); do \
	    design=$${refusal%%:*}; rest=$${refusal#*:}; case=$${rest%%:*}; message=$${rest#*:}; \
	    $(ECO_MUTANTS) --out $(ECO_MUTANTS_BUILD)/refuses $(ECO_MUTANTS_OPTIONS) case --design $$design \
	        --case $$case --expect-fail "$$message" || exit 1; done
